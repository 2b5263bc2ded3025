set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_views
read_db $::env(RESULTS)/eco.odb

# the routed top as handed to the GDS merge: every row gap filled, every net wired
set reports $::env(RESULTS)/final
file mkdir $reports
check_placement
set faults [check_wiring]
if {$faults} { error "final: $faults wiring faults in the routed top" }
report_design_area > $reports/area.rpt

save_stage final
