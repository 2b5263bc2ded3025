set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_views
read_db $::env(RESULTS)/floorplan.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# first placement, then the scan chains by place
lassign [spine_output_registers] ::spine_output_cells ::spine_output_nets
foreach net $::spine_output_nets { $net setDoNotTouch 1 }
global_placement -timing_driven -routability_driven -density $place_density
source $flow_dir/port_registers.tcl
source $flow_dir/scan_stitch.tcl

# ports get buffers, long and heavy nets get repeaters
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner, with ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set reports $::env(RESULTS)/place
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/setup_wns.rpt
report_tns -digits 1 > $reports/setup_tns.rpt
report_worst_slack -min -digits 1 > $reports/hold_wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
run_hooks place_end

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def

# congestion, from a global route that is not kept
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
