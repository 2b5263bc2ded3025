set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_corner_views
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $::env(RESULTS)/route
file mkdir $reports

# global route, which must end without overflow
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# setup and hold on the global routes, both corners
estimate_parasitics -global_routing
global_route -start_incremental

# The slices' branches of the tree, which the tree stage timed on an estimate of M5 wires, route on the upper
# layers faster than the spine's own tree: on the extracted wires the slices' pins came 20 to 30 ps further
# ahead of the spine's registers than the tree stage had set. The global routes show that lead within about
# 8 ps, so each slice's branch gets delay cells until its registers, with the slice's own insertion delay, are
# no more than the balance tolerance ahead of the spine's at the slice's corner.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "route: no clock arrival at $pin" }
    expr {($early + $late) / 2}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_sample {}
set index 0
foreach pin [all_registers -clock_pins -clock clk] {
    if {[string match */CLK [get_full_name $pin]] && [incr index] % 10 == 0} { lappend spine_sample $pin }
}
set branch_pads {}
foreach {name orient row side} $slices {
    set corner [dict get $slice_balance $name]
    set insertion [slice_insertion [expr {$corner eq "slow" ? $::env(SLICE_LIB) : $::env(SLICE_LIB_FAST)}]]
    set driver [$block findInst clk_$name]
    for {set round 0} {$round < $max_pads} {incr round} {
        set sum 0.0
        foreach pin $spine_sample { set sum [expr {$sum + [arrival $pin $corner]}] }
        set lead [expr {$sum / [llength $spine_sample] - [arrival $name/clk $corner] - $insertion}]
        if {$lead <= $balance_tolerance} break
        set box [$driver getBBox]
        unset_dont_touch [get_cells clk_$name]
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins clk_$name/A] \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name clk_${name}_route_delay -net_name clk_${name}_route_delay_net
        set_dont_touch [get_cells clk_$name]
        estimate_parasitics -global_routing
    }
    puts "route: $name balanced at the $corner corner with $round delay cells, [format %.1f $lead] ps ahead"
    lappend branch_pads $round
}
set_dont_touch [get_cells -quiet clk_*_route_delay*]
repair_timing -setup -skip_pin_swap
open_strips
repair_timing -hold -hold_margin $hold_margin
detailed_placement
close_strips
global_route -end_incremental

# antennas
# The kit's LEF carries no antenna rules, so the check finds nothing to mend unless the rules change;
# the kit has no diode either, so repair would use metal bridges alone.
if {[check_antennas -report_file $reports/antenna_global.rpt]} {
    repair_antennas -jumper_only -ratio_margin $antenna_margin
}

# decap and fill in every gap of the rows before the wires go in
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
# router violations on the final wires, counted from the checker's report
drt::check_drc -output_file $reports/drc_final.rpt
set drc_count 0
set in [open $reports/drc_final.rpt]
while {[gets $in line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} { incr drc_count }
}
close $in
set out [open $reports/drc_count.rpt w]
puts $out $drc_count
close $out
puts "route: $drc_count router violations"

set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
set wiring_faults [check_wiring]
puts "route: $antenna_faults antenna violations, $wiring_faults wiring faults"

save_stage route

# extraction: ASAP7 has one set of rules, so both corners read the same parasitics
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $::env(RESULTS)/route_$corner.spef
    read_spef -corner $corner $::env(RESULTS)/route_$corner.spef
}

# reports on extracted parasitics
report_corner_slacks $reports/slack.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew -digits 1 > $reports/clock_skew.rpt
