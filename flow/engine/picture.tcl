read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 1200 $::env(PICTURE_PNG)
