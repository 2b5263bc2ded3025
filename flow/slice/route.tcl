set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_corner_views
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set reports $::env(RESULTS)/route
file mkdir $reports

# global route, which must end without overflow
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports/global_slack.rpt

# repair on the global routes, then the routes of what moved
# the scan enable's tree is repaired with its case lifted, as after the clock tree
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
run_hooks route_repair
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_corners $reports/global_repaired_slack.rpt

# antennas on the global routes
repair_antennas

# decap and fill before detailed routing, so that the router sees every cell it must route around
# the largest cells go first, so decap takes most of the free rows and fillers close the gaps that no decap fits
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

detailed_route -output_drc $reports/drc_route.rpt -verbose 1
run_hooks route_routed

# router violations on the final wires, counted from the checker's report
drt::check_drc -output_file $reports/drc.rpt
set drc_count 0
set in [open $reports/drc.rpt]
while {[gets $in line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} { incr drc_count }
}
close $in
puts "route: $drc_count router violations"
set out [open $reports/drc_count.rpt w]
puts $out $drc_count
close $out

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations"
set out [open $reports/antenna_count.rpt w]
puts $out $antennas
close $out

# the database and DEF are written before extraction, which drops the router's patches
write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def

# parasitics extracted from the routed wires, a file for each corner
# the kit has one set of extraction rules, so both corners read the same values
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast typical} {
    write_spef $::env(RESULTS)/route_$corner.spef
}
read_spef -corner slow $::env(RESULTS)/route_slow.spef
read_spef -corner fast $::env(RESULTS)/route_fast.spef

# reports on the extracted parasitics
report_corners $reports/slack.rpt
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 > $reports/skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
