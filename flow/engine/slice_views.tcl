# the slice's abstract and slow-corner timing view, from its placement
read_db $::env(SLICE_PLACED)
write_abstract_lef -bloat_occupied_layers $::env(SLICE_PLACED_LEF)

foreach lib [concat $::env(SLOW_LIBS) $::env(SLICE_MACRO_LIBS)] { read_liberty $lib }
read_sdc $::env(SLICE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ire_slice_slow -cell_name ire_slice $::env(SLICE_LIB)
