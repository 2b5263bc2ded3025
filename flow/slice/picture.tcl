# layout picture of a saved stage, drawn by openroad from the DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 800 $::env(PICTURE_PNG)
