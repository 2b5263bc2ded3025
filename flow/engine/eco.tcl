set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_corner_views
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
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
