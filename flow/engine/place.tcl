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
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -random_seed $place_seed
source $flow_dir/scan_stitch.tcl

# synthesis leaves one tie cell for every constant, and the slices' unused inputs number thousands
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# ports get their buffers in the edge strips, long and heavy nets get repeaters
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# the strips keep their port buffers and ties where they stand, and are closed
set strip_ties {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![in_strip $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    if {[string match TIE* [[$inst getMaster] getName]]} { lappend strip_ties [$inst getName] }
}
# repair would otherwise copy the fixed ties into the channel
set_dont_touch [get_cells $strip_ties]
puts "place: [close_strips] decap and fill cells close the port-buffer strips"

# setup repair at the slow corner, ideal clocks
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set reports $::env(RESULTS)/place
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/setup_wns.rpt
report_tns -digits 1 > $reports/setup_tns.rpt
report_worst_slack -min -digits 1 > $reports/hold_wns.rpt
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
run_hooks place_end

save_stage place

# congestion: a global route of the placed design, which is not kept
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
