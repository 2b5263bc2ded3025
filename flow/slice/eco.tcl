set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_corner_views
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_spef -corner slow $::env(RESULTS)/route_slow.spef
read_spef -corner fast $::env(RESULTS)/route_fast.spef

set reports $::env(RESULTS)/eco
file mkdir $reports
report_corners $reports/route_slack.rpt

# the SLVT share is brought under the specification's 32% with a point to spare, and a swap may not take an
# endpoint under its slack before or under swap_floor
set slvt_target 0.31
set swap_floor 5
set swap_batch 400

# the round aims at the margin of the earlier stages (hold_margin); at 15 ps it put in 4,346 hold buffers (build t4)
# whose detours left internal paths of the endpoint lookup 2.5 ps short of setup, against 1,843 at 10 ps (trial t16)
set eco_hold_margin 10
set eco_hold_floor 6
set eco_slew_margin 5
# sign-off reads input paths about 7 ps worse than this flow, with a later mean clock arrival and a slower port stage
# (so_u6: w_pkt_desc[91] into its register at -7.1 ps against -0.3 ps; so_u7: 30 inputs at -4.4 ps at worst)
set input_margin 14
# Sign-off also reads the hold of input paths 9 to 13 ps worse than this flow, since its reference's clock arrival
# carries the early derate (u13: rqin_data[163] into a gated queue entry at -7.8 ps against +1.2 ps here, 131
# endpoints), and the extracted wires read some of them up to 7 ps worse than this round's estimate, so no change of
# this round takes an input path's hold under input_hold_target (at 10 ps, w_pkt_desc[63] read -3.7 ps in sign-off,
# and -1.1 ps at 14 ps). Within that, a swap on input paths may take the share up to input_slvt_limit, under the
# specification's 32%.
set input_hold_target 20
set input_slvt_limit 0.318

# SLVT count of the logic cells, without taps, decap, fill and macros
proc vt_share {} {
    set slvt 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
        incr total
        if {$vt eq "SL"} { incr slvt }
    }
    list $slvt $total
}

# worst setup slack through any signal pin of an instance, in ps
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# setup endpoints under the floor, with their slack in ps
proc low_endpoints {} {
    set low {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $::swap_floor -group_path_count 100000 -endpoint_path_count 1] {
        dict set low [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
    }
    return $low
}

proc endpoints_worse {before} {
    set worse 0
    dict for {pin slack} [low_endpoints] {
        if {![dict exists $before $pin] || $slack < [dict get $before $pin] - 0.05} { incr worse }
    }
    return $worse
}

# SLVT to LVT of the same footprint, cells with most setup slack first, in batches checked against every endpoint.
# Cells with a pin on a clock net (tree buffers and registers) keep their threshold, so that the tree stays as balanced.
proc swap_slvt {label} {
    lassign [vt_share] slvt total
    set limit [expr {int(floor($::slvt_target * $total))}]
    puts [format "eco: %s SLVT %d of %d cells, %.2f%%" $label $slvt $total [expr {100.0 * $slvt / $total}]]
    if {$slvt <= $limit} { return 0 }

    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
        if {[$inst isDoNotTouch]} { continue }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} { continue }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if {$twin eq "NULL"} { continue }
        # a cell on a net that the mode holds constant (the scan enable's tree) has no slack to judge by
        set slack [cell_slack $inst]
        if {$slack < 3 * $::swap_floor || $slack >= 1e29} { continue }
        lappend candidates [list $slack $inst $name ${base}_ASAP7_75t_L]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    puts "eco: [llength $candidates] SLVT cells with $::swap_floor ps or more to spare"

    set before [low_endpoints]
    set swapped 0
    set position 0
    while {$slvt - $swapped > $limit && $position < [llength $candidates]} {
        set count [expr {min($::swap_batch, $slvt - $swapped - $limit)}]
        set batch [lrange $candidates $position [expr {$position + $count - 1}]]
        incr position $count
        foreach candidate $batch {
            replace_cell [[lindex $candidate 1] getName] [lindex $candidate 3]
        }
        set kept [llength $batch]

        # back out the cells that a worse endpoint runs through, then the batch if one is left
        if {[endpoints_worse $before]} {
            foreach candidate $batch {
                if {[cell_slack [lindex $candidate 1]] < 2 * $::swap_floor} {
                    replace_cell [[lindex $candidate 1] getName] [lindex $candidate 2]
                    incr kept -1
                }
            }
            if {[endpoints_worse $before]} {
                foreach candidate $batch {
                    replace_cell [[lindex $candidate 1] getName] [lindex $candidate 2]
                }
                set kept 0
            }
        }
        incr swapped $kept
    }
    lassign [vt_share] slvt total
    puts [format "eco: %s swapped %d, SLVT %d of %d cells, %.2f%%" $label $swapped $slvt $total [expr {100.0 * $slvt / $total}]]
    return $swapped
}

# Registers at either end of a setup path under the floor take their SLVT twin, which sets up and launches sooner;
# the tree keeps its cells. The share stays under register_slvt_limit. With ends_only, only the capturing registers
# change, since a faster launch takes hold from every path that leaves the register.
set register_slvt_limit 0.315
proc register_to_slvt {label ends_only} {
    lassign [vt_share] slvt total
    set room [expr {int(floor($::register_slvt_limit * $total)) - $slvt}]
    set names {}
    set ends [find_timing_paths -path_delay max -scene slow -slack_max $::swap_floor -group_path_count 100000 \
        -endpoint_path_count 1]
    foreach path_end $ends {
        set pins [list [$path_end pin]]
        if {!$ends_only} { lappend pins [[[$path_end path] start_path] pin] }
        foreach pin $pins {
            # ports have no instance above them; register pins are named instance/pin
            if {![regexp {/[^/]+$} [get_full_name $pin]]} { continue }
            set cell [get_cells -of_objects $pin]
            set inst [get_full_name $cell]
            set ref [get_property $cell ref_name]
            if {![regexp {^((SDF|DFF|ASYNC_DFF)[A-Za-z0-9]*)_ASAP7_75t_(L|R)$} $ref -> base]} { continue }
            dict set names $inst ${base}_ASAP7_75t_SL
        }
    }
    set swapped 0
    dict for {name twin} $names {
        if {$swapped >= $room} { break }
        replace_cell $name $twin
        incr swapped
    }
    puts "eco: $label [dict size $names] registers on setup paths under $::swap_floor ps, $swapped to SLVT"
    return $swapped
}

# The logic cells and hold buffers of input paths under input_margin take their SLVT twin, worst paths first, within
# the registers' share limit, on the extracted wires, and a cell goes back where its hold slack falls under the
# round's floor.
proc cell_hold {inst_name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc input_paths_to_slvt {} {
    lassign [vt_share] slvt total
    set room [expr {int(floor($::input_slvt_limit * $total)) - $slvt}]
    set names {}
    foreach path_end [find_timing_paths -path_delay max -scene slow -from [all_inputs] -slack_max $::input_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {![regexp {/[^/]+$} [get_full_name $pin]]} { continue }
            set cell [get_cells -of_objects $pin]
            set inst [get_full_name $cell]
            set ref [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|ASYNC_DFF)} $ref] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $ref -> base]} { continue }
            if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} { continue }
            dict set names $inst ${base}_ASAP7_75t_SL
        }
    }
    set swapped 0
    set back 0
    dict for {name twin} $names {
        if {$swapped >= $room} { break }
        set master [get_property [get_cells $name] ref_name]
        replace_cell $name $twin
        if {[cell_hold $name] < $::input_hold_target} {
            replace_cell $name $master
            incr back
            continue
        }
        incr swapped
    }
    puts "eco: [dict size $names] cells on input paths under $::input_margin ps, $swapped to SLVT, $back kept for hold"
}

swap_slvt "routed"
register_to_slvt "routed" 0
report_corners $reports/swap_slack.rpt

# setup, then hold, on the extracted wires in one incremental round
# the clock tree and the cells in place stay as routed, and no cell goes back to SLVT
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set fixed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Hold buffers that an earlier stage put on a path, against a clock tree that routing has since balanced again,
# can hold far more delay than the extracted fast corner needs, and on a port path they take its setup. Each
# one on a path under the setup floor goes while the hold slack through it, less the most such a buffer can
# give at the fast corner, stays above the round's margin; the hold round below puts back what is short.
set hold_buffer_delay 20
set dropped {}
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set setup [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup >= $swap_floor} { continue }
    lappend candidates [list $setup [$inst getName]]
}
foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set pin [get_pins -quiet $name/Y]
    if {$pin eq ""} { continue }
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold - $hold_buffer_delay < $eco_hold_margin} { continue }
    set inst [[ord::get_db_block] findInst $name]
    set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
    remove_buffers $name
    lappend dropped $name
    foreach net $nets { dict set ::dropped_nets $net 1 }
}
puts "eco: [llength $dropped] of [llength $candidates] hold buffers on paths under the setup floor removed"

# two of the route stage's buffers came out 2% over the slew limit in sign-off (so_u6)
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -skip_cell_moves -skip_vt_swap

# The repair leaves x1 and x2 drivers on long wires to the output ports (u14b: an INVx1 at 85 ps of slew on
# ftout_data[493], -29.6 ps), where its area price stops it. The cells of each setup path still under zero take the
# next drive strength of their own threshold, worst paths first, each kept only where its path gains, and a path's
# changes go back where another endpoint under the floor loses.
proc end_slack {name} {
    set end [get_pins -quiet $name]
    if {$end eq ""} { set end [get_ports $name] }
    sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scene slow -to $end] 0] slack]
}

proc upsize_setup_paths {} {
    set sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} $name -> base size strong vt]} { continue }
            if {[regexp {^(ICG|DFFHQx4|DFFL)} $name]} { continue }
            dict lappend sizes ${base}_$vt [list [expr {$size + ($strong eq "f" ? 0.5 : 0)}] $name]
        }
    }
    dict for {family list} $sizes { dict set sizes $family [lsort -real -index 0 $list] }

    # paths as names, since a changed cell makes the timer's path objects stale
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -scene slow -slack_max 0 -group_path_count 2000 \
            -endpoint_path_count 1] {
        set drivers {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output" || ![regexp {/[^/]+$} [get_full_name $pin]]} { continue }
            lappend drivers [get_full_name [get_cells -of_objects $pin]]
        }
        lappend paths [list [get_full_name [$path_end pin]] $drivers]
    }

    set before [low_endpoints]
    set tried {}
    set kept 0
    foreach path $paths {
        lassign $path end_name drivers
        set changes {}
        foreach inst $drivers {
            if {[dict exists $tried $inst]} { continue }
            dict set tried $inst 1
            set ref [get_property [get_cells $inst] ref_name]
            if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} $ref -> base size strong vt]} { continue }
            if {![dict exists $sizes ${base}_$vt]} { continue }
            set next ""
            set found 0
            foreach entry [dict get $sizes ${base}_$vt] {
                if {$found} {
                    set next [lindex $entry 1]
                    break
                }
                if {[lindex $entry 1] eq $ref} { set found 1 }
            }
            if {$next eq ""} { continue }
            set slack [end_slack $end_name]
            replace_cell $inst $next
            if {[end_slack $end_name] > $slack + 0.1} {
                lappend changes [list $inst $ref]
            } else {
                replace_cell $inst $ref
            }
        }
        if {![llength $changes]} { continue }
        if {[endpoints_worse $before]} {
            foreach change $changes { replace_cell {*}$change }
        } else {
            incr kept [llength $changes]
            set before [low_endpoints]
        }
    }
    puts "eco: [dict size $tried] cells on setup paths under zero tried, $kept upsized"
}
upsize_setup_paths
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

# ends that cannot reach the full margin without a setup miss get what covers the disagreement with sign-off
repair_timing -hold -hold_margin $eco_hold_floor -skip_cell_moves

# On input paths under input_margin whose cells are all SLVT already (so_u9: e_tbl_addr[5] with two hold buffers,
# -3.9 ps), a hold buffer goes where the hold slack through it, less its own delay at the fast corner, stays at
# input_hold_target, and a weak buffer becomes BUFx6f where hold allows. The pads above stay.
proc trim_input_paths {} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -scene slow -from [all_inputs] -slack_max $::input_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {![regexp {^(.*)/Y$} [get_full_name $pin] -> name] || [string match input_hold_* $name]} { continue }
            set ref [get_property [get_cells $name] ref_name]
            if {[regexp {^BUFx(2|3|4|5)[a-z]*_ASAP7_75t_(L|R|SL)$} $ref]} { dict set candidates $name $ref }
        }
    }
    set removed 0
    set resized 0
    dict for {name ref} $candidates {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { continue }
        set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
        if {[string match hold* $name]} {
            if {[cell_hold $name] - $delay < $::input_hold_target} { continue }
            foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] { dict set ::dropped_nets [$net getName] 1 }
            remove_buffers $name
            incr removed
        } else {
            replace_cell $name BUFx6f_ASAP7_75t_SL
            if {[cell_hold $name] < $::input_hold_target} {
                replace_cell $name $ref
                continue
            }
            incr resized
        }
    }
    puts "eco: $removed hold buffers taken off input paths under $::input_margin ps, $resized buffers made BUFx6f"
}
# A register fed from an input whose hold is under input_hold_target takes a buffer on its own D pin, so that no other
# load of the input waits for it, and keeps it only where the register's setup slack stays at pad_setup_floor.
# The spine's inputs keep 12 ps more input budget here than in sign-off (ire_slice_flow.sdc), so their pads may take
# setup down to spine_pad_setup_floor, which leaves them the same margin as the other inputs.
set pad_cell BUFx2_ASAP7_75t_L
set pad_setup_floor 5
set spine_pad_setup_floor -7
proc pad_input_holds {round} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ends {}
    foreach scene {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -scene $scene -from [all_inputs] \
                -slack_max $::input_hold_target -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [$path_end pin]]
            set start [get_full_name [lindex [[$path_end path] pins] 0]]
            set spine [expr {[regexp {^[we]_} $start] && ![string match *_drop_ready $start]}]
            if {[regexp {/D$} $pin]} { dict set ends $pin $spine }
        }
    }
    set kept 0
    set index 0
    foreach pin [dict keys $ends] {
        set floor [expr {[dict get $ends $pin] ? $::spine_pad_setup_floor : $::pad_setup_floor}]
        set setup [get_property [get_pins $pin] slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup < $floor} { continue }
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        set box [$inst getBBox]
        set name input_hold_${round}_$index
        incr index
        insert_buffer -buffer_cell $::pad_cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] \
            -filter "direction == output"]]
        if {[get_property [get_pins $pin] slack_max] < $floor} {
            remove_buffers [get_full_name $buffer]
            continue
        }
        incr kept
    }
    puts "eco: [dict size $ends] input registers under $::input_hold_target ps of hold, $kept padded in round $round"
}
pad_input_holds 1
pad_input_holds 2

trim_input_paths

# The pads and trims above load the nets that they join again, so the slew repair runs a second time, at twice the
# first pass's margin. scan_en is held constant in this mode, which leaves its tree without slews for the repair,
# and sign-off read it at 0.334 ns on ten SE pins of the record feedthrough queues against 0.32 ns (the first two
# whole runs on u13), so the constant is lifted for this pass.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin [expr {2 * $eco_slew_margin}]
set_case_analysis 0 [get_ports scan_en]

# only the new and resized cells move; the rest is locked for legalization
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
if {[info exists ::dropped_nets]} {
    dict for {name one} $::dropped_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $name $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

detailed_route -output_drc $reports/drc_route.rpt -verbose 1

# router violations on the final wires, counted from the checker's report
drt::check_drc -output_file $reports/drc.rpt
set drc_count 0
set in [open $reports/drc.rpt]
while {[gets $in line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} { incr drc_count }
}
close $in
puts "eco: $drc_count router violations"
set out [open $reports/drc_count.rpt w]
puts $out $drc_count
close $out

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "eco: $antennas antenna violations"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast typical} {
    write_spef $::env(RESULTS)/eco_$corner.spef
}
read_spef -corner slow $::env(RESULTS)/eco_slow.spef
read_spef -corner fast $::env(RESULTS)/eco_fast.spef

# the capturing registers of the paths that the extracted wires leave under the floor; the cells keep their
# footprint and pins, so the wires and the extraction stay as they are
register_to_slvt "extracted" 1
input_paths_to_slvt
write_db $::env(RESULTS)/eco.odb
write_def $::env(RESULTS)/eco.def

report_corners $reports/slack.rpt
lassign [vt_share] slvt total
set out [open $reports/vt.rpt w]
puts $out [format "SLVT %d of %d cells, %.2f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
close $out
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
