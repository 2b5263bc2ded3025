read_db $::env(VIEW_FROM)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_sdc $::env(VIEW_SDC)

# the kit has one set of wire parasitics, so every corner takes the same
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ire_slice_$corner -cell_name ire_slice $::env(VIEW_LIB)

# slack inside the slice at this corner, for the record
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
