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
set dropped_nets {}
proc drop_hold_buffers {label} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
        set setup [get_property [get_pins [$inst getName]/Y] slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup >= $::eco_setup_floor} { continue }
        lappend candidates [list $setup [$inst getName]]
    }
    set dropped 0
    foreach candidate [lsort -real -index 0 $candidates] {
        set name [lindex $candidate 1]
        set pin [get_pins -quiet $name/Y]
        if {$pin eq ""} { continue }
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold eq "INF" || $hold - $::eco_hold_buffer_delay < $::eco_hold_margin} { continue }
        set inst [[ord::get_db_block] findInst $name]
        set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
        remove_buffers $name
        incr dropped
        foreach net $nets { dict set ::dropped_nets $net 1 }
    }
    puts "eco: $label $dropped of [llength $candidates] hold buffers on paths under the setup floor removed"
}
drop_hold_buffers "routed"

# Registers at either end of each setup path under the setup floor take their SLVT twin, of the same footprint and
# pins, which sets up and launches sooner; with ends_only, only the capturing registers change, since a faster launch
# takes hold from every path that leaves the register. Tree cells are no registers and keep their threshold.
proc register_to_slvt {label ends_only} {
    set names {}
    set ends [find_timing_paths -path_delay max -scene slow -slack_max $::eco_setup_floor -group_path_count 100000 \
        -endpoint_path_count 1]
    foreach path_end $ends {
        set pins [list [$path_end pin]]
        if {!$ends_only} { lappend pins [[[$path_end path] start_path] pin] }
        foreach pin $pins {
            # ports have no instance above them; register pins are named instance/pin
            if {![regexp {/[^/]+$} [get_full_name $pin]]} { continue }
            set cell [get_cells -of_objects $pin]
            set ref [get_property $cell ref_name]
            if {![regexp {^((SDF|DFF|ASYNC_DFF)[A-Za-z0-9]*)_ASAP7_75t_(L|R)$} $ref -> base]} { continue }
            dict set names [get_full_name $cell] ${base}_ASAP7_75t_SL
        }
    }
    dict for {name twin} $names { replace_cell $name $twin }
    puts "eco: $label [dict size $names] registers on setup paths under $::eco_setup_floor ps to SLVT"
}
register_to_slvt "routed" 0

# A RAM whose read data misses setup takes, on the clock gate of its read clock, the SLVT gate of twice the strength,
# with the same pins, so that its read clock comes earlier; where its inputs would then keep less than
# ram_input_floor ps of setup, the gate stays. The gates are synthesis's ICGx1 of RVT, which take 34 to 37 ps of the
# RAMs' clock paths at the slow corner. On the top of build u10 (run w5), count bank 5's read clock came about 26 ps
# after the registers' mean and its read data missed by 17.9 ps; with the faster gate, a trial read it at +0.8 ps and
# the bank's read address at 8.0 ps, down from 22.7 ps.
set ram_gate_cell ICGx2_ASAP7_75t_SL
set ram_input_floor 5
proc ram_read_slack {ram} {
    set path [lindex [find_timing_paths -from [get_cells $ram] -path_delay max -scene slow] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}
proc ram_input_slack {ram} {
    set pins [get_pins -of_objects [get_cells $ram] -filter "direction == input"]
    set path [lindex [find_timing_paths -to $pins -path_delay max -scene slow] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}
proc ram_gates_to_slvt {} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock] || [[$inst getMaster] getName] eq $::slice_master} { continue }
        set ram [$inst getName]
        set read [ram_read_slack $ram]
        if {$read >= 0} { continue }
        set clock [$inst findITerm rclk]
        if {$clock eq "NULL"} { set clock [$inst findITerm clk] }
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
        # the RAM's clock buffer, and the gate that drives it
        set buffer [[[$clock getNet] getFirstOutput] getInst]
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} { continue }
        set gate [[$input getFirstOutput] getInst]
        set master [[$gate getMaster] getName]
        if {![string match ICG* $master] || $master eq $::ram_gate_cell} { continue }
        replace_cell [$gate getName] $::ram_gate_cell
        set new_read [ram_read_slack $ram]
        if {[ram_input_slack $ram] < $::ram_input_floor || $new_read <= $read} {
            replace_cell [$gate getName] $master
            continue
        }
        puts "eco: [$gate getName] to $::ram_gate_cell, read data of $ram from [format %.1f $read] to\
            [format %.1f $new_read] ps"
        incr swapped
    }
    puts "eco: $swapped RAM clock gates to $::ram_gate_cell"
}
ram_gates_to_slvt

# Setup is repaired to a margin: sign-off read count bank 5's read path 0.7 ps worse than this stage did on the top of
# run w5 (-18.5 against -17.8 ps, so_w5) and 0.9 ps worse on run w12 (-0.8 against +0.1 ps, so_w12).
set eco_setup_margin 3
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_pin_swap

# Weak buffers that the earlier repairs left on long wires of paths under 5 ps of setup: a BUFx2 to BUFx4f whose
# output slew at the slow corner is over 40 ps becomes a BUFx6f of its threshold. Hold buffers keep their size. The
# repair above had stopped where further steps cost more area than they gained, with the walker's node banks into the
# dealer's queue 0.8 ps short in the flow and 2.1 ps in sign-off (so_t21), through a BUFx3 at 46 ps of slew.
set upsize_floor 5
set weak {}
foreach path_end [find_timing_paths -path_delay max -scene slow -slack_max $upsize_floor -group_path_count 100000 \
        -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} { continue }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[string match hold* $name]} { continue }
        if {![regexp {^BUFx(2|3|4|4f)_ASAP7_75t_(L|SL)$} [get_property $cell ref_name] -> size vt]} { continue }
        if {[get_property $pin slew_max] <= 40} { continue }
        dict set weak $name BUFx6f_ASAP7_75t_$vt
    }
}
dict for {name master} $weak { replace_cell $name $master }
puts "eco: [dict size $weak] weak buffers on paths under $upsize_floor ps upsized"

# Useful skew for what the repair leaves: a register whose setup stays under the margin, while every path that it
# launches keeps at least skew_launch_floor ps of setup and every path into it skew_hold_floor ps of hold at the fast
# corner, takes its clock through a delay buffer of the tree's kind. On run w12 count bank 5's read data reached
# last_value[7] through six full adders in a row, which the repair could not speed up: the flow read +0.1 ps and
# sign-off -0.8 ps (so_w12), while last_value[7] launched at 217.5 ps of setup and its own paths in had 41.9 ps of
# hold. The hold round below mends what the later launch takes from the register's own paths.
set skew_launch_floor 40
set skew_hold_floor 20
set skewed 0
foreach path_end [find_timing_paths -path_delay max -scene slow -slack_max $eco_setup_margin -group_path_count 1000 \
        -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} { continue }
    set cell [get_cells -of_objects $pin]
    # registers of the kit, whose clock pin is CLK
    set clock {}
    foreach other [get_pins -of_objects $cell] {
        if {[get_property $other lib_pin_name] eq "CLK"} { set clock $other }
    }
    if {$clock eq ""} { continue }
    set launch [lindex [find_timing_paths -from $cell -path_delay max -scene slow] 0]
    set hold [lindex [find_timing_paths -to $pin -path_delay min -scene fast] 0]
    if {$launch ne "" && [get_property $launch slack] < $skew_launch_floor} { continue }
    if {$hold ne "" && [get_property $hold slack] < $skew_hold_floor} { continue }
    set box [[sta::sta_to_db_inst $cell] getBBox]
    insert_buffer -buffer_cell $delay_buffer -load_pins [list $clock] -buffer_name clk_skew_$skewed \
        -net_name clk_skew_${skewed}_net -location [list [microns [$box xMin]] [microns [$box yMin]]]
    # the buffer's name takes a number, so it is found as the driver of the register's clock pin
    set driver [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
    set buffer [get_cells -of_objects $driver]
    set_dont_touch $buffer
    puts "eco: [get_full_name $cell] clocked through [get_full_name $buffer], setup\
        [format %.1f [get_property $path_end slack]] ps"
    incr skewed
}
puts "eco: $skewed registers clocked later for setup"

# Flat timing counts the die ports' reference from the mean clock arrival over every register, the slices' own
# included, and at the fast corner those come earlier than the top's: in flat_u10 the reference fell 12.5 ps before
# the top's own (309.6 against 322.1 ps), so that rec_ready[0] into u_regfile.event_far[0] read hold at -5.3 ps where
# the top alone read +7.4 ps. For this round and the buffer rule after it, the main domain's input ports are taken to
# change port_hold_offset ps before the top's reference, and at the reference again after both.
set port_hold_offset 14
set port_reference [at_mean_arrival clk]
set port_inputs [get_ports {req_valid* req_data* rec_ready* done_valid* done_ctx* rel_ready*}]
set_input_delay {*}$port_reference -min [expr {-$port_hold_offset}] $port_inputs
# The short nets between the die's ports and the slices' pins are kept from repair since placement (place.tcl); for
# this round the hold repair may put buffers on those that enter a slice, and they are kept again after it.
set slice_input_nets [get_nets -quiet -of_objects [get_pins -quiet u_slice_*/* -filter "direction == input"]]
set port_held_nets {}
foreach net $slice_input_nets {
    if {[[ord::get_db_block] findNet [get_full_name $net]] ne "NULL"
            && [[[ord::get_db_block] findNet [get_full_name $net]] isDoNotTouch]} { lappend port_held_nets $net }
}
if {[llength $port_held_nets]} { unset_dont_touch $port_held_nets }
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
if {[llength $port_held_nets]} { set_dont_touch $port_held_nets }
puts "eco: [llength $port_held_nets] held port nets into the slices open to the hold round"
# The hold round also pads ends that the repair reads as narrow for coupling and variation. On the top of build t19
# it put three buffers on the AXI read data from the count banks' sweep (clk into axi_clk), whose hold slack was
# 72.6 ps at the fast corner: the flow read setup there at 0.0 ps and sign-off at -12.6 ps (so_t19_top). The same
# rule goes over the buffers once more after the round.
drop_hold_buffers "repaired"
set_input_delay {*}$port_reference -min 0 $port_inputs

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

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    # cells in the port strips stay free to move, since the hold buffers of the die's inputs go in beside them
    if {[dict exists $fixed $name] && [dict get $fixed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
            && ![in_strip $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $fixed $name] || [dict get $fixed $name] ne $now} {
        lappend moved $inst
    }
}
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

# extraction: ASAP7 has one set of rules, so both corners read the same parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $::env(RESULTS)/eco_$corner.spef
    read_spef -corner $corner $::env(RESULTS)/eco_$corner.spef
}

# the capturing registers of the paths that the extracted wires leave under the floor; the cells keep their
# footprint and pins, so the wires and the extraction stay as they are
register_to_slvt "extracted" 1
save_stage eco

# reports on extracted parasitics
report_corner_slacks $reports/slack.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -digits 1 > $reports/setup_paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > $reports/hold_paths_$corner.rpt
}
