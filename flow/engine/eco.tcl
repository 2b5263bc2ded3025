set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_corner_views
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# The port budgets' reference register is chosen when the SDC is read, as the register nearest the mean clock
# arrival, so the extracted wires are read first. Read before them, on the estimated wires, it was
# g_port[0].u_queue.ready_reg, 9.6 ps before the slow corner's mean of the extracted tree and 11.7 ps before the
# fast corner's, and the flow read the request valid into the north-west slice at +8.9 ps where sign-off read
# -1.1 ps (top of run t5); read after them, the register is within 0.8 ps of both means, and the flow reads -3.6 ps.
# They are read again after the SDC, whose port loads come later.
read_spef -corner slow $::env(RESULTS)/route_slow.spef
read_spef -corner fast $::env(RESULTS)/route_fast.spef
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef -corner slow $::env(RESULTS)/route_slow.spef
read_spef -corner fast $::env(RESULTS)/route_fast.spef

set reports $::env(RESULTS)/eco
file mkdir $reports
report_corner_slacks $reports/route_slack.rpt

# setup, then hold, on the extracted wires in one incremental round
# The tree, its delay cells and the cells in place stay as routed; only new and resized cells move.
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set fixed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Hold buffers on paths that are short of setup go while their hold slack, less the buffer's own delay at the fast
# corner, stays above the round's margin; the hold round below puts back what is short. On the request inputs into
# the slices such a buffer took 24 ps of the setup window at the slow corner where the fast corner's hold had about
# 32 ps to spare in sign-off. With the reference read on the extracted wires, run t13 removed 27 of 34 of them on
# the routed top of run t5, and sign-off read setup at +2.5 ps and hold at +10.5 ps (so_t5f).
set dropped {}
set dropped_nets {}
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set setup [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup >= $eco_setup_floor} { continue }
    lappend candidates [list $setup [$inst getName]]
}
foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set pin [get_pins -quiet $name/Y]
    if {$pin eq ""} { continue }
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold - $eco_hold_buffer_delay < $eco_hold_margin} { continue }
    set inst [[ord::get_db_block] findInst $name]
    set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
    remove_buffers $name
    lappend dropped $name
    foreach net $nets { dict set dropped_nets $net 1 }
}
puts "eco: [llength $dropped] of [llength $candidates] hold buffers on paths under the setup floor removed"

repair_timing -setup -skip_cell_moves -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

# Small buffers that the earlier stages' repair left on wide nets: in sign-off of build t4 a BUFx2 drove 45
# scan-enable pins of the dealer at 386 ps of slew, over the 320 ps limit, where the route stage read it under.
# Every buffer of strength 2 or 3 that drives more than 24 pins becomes a BUFx8 of its threshold.
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUFx[23]_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> vt] || [$inst isDoNotTouch]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 25} { continue }
    replace_cell [$inst getName] BUFx8_ASAP7_75t_$vt
    incr upsized
}
puts "eco: $upsized small buffers on wide nets upsized"

set moved {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $fixed $name] && [dict get $fixed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
puts "eco: [llength $moved] cells new, resized or moved"

# the wires of every net on a changed cell are routed again
set touched {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        dict set touched [$net getName] $net
    }
}
# and those of the nets that a removed hold buffer joined
foreach name [dict keys $dropped_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/drc_route.rpt -bottom_routing_layer $min_routing_layer \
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
puts "eco: $drc_count router violations"

set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
set wiring_faults [check_wiring]
puts "eco: $antenna_faults antenna violations, $wiring_faults wiring faults"

save_stage eco

# extraction: ASAP7 has one set of rules, so both corners read the same parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $::env(RESULTS)/eco_$corner.spef
    read_spef -corner $corner $::env(RESULTS)/eco_$corner.spef
}

# reports on extracted parasitics
report_corner_slacks $reports/slack.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -digits 1 > $reports/setup_paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > $reports/hold_paths_$corner.rpt
}
