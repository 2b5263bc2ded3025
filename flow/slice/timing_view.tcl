read_db $::env(VIEW_FROM)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }

# the routed slice's own parasitics and its built tree, so the arcs carry the clock latency that the top sees
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ire_slice_$corner -cell_name ire_slice $::env(VIEW_LIB)

# slack inside the slice at this corner, for the record
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
