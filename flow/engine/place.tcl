set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_views
read_db $::env(RESULTS)/floorplan.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# a buffer whose output reaches nothing but a port and buffers already passed toward it
proc port_only_buffer {inst passed} {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {[[$load getInst] getName] ni $passed} { return 0 }
    }
    return 1
}

# the cells between a port and the first registers or slice pins, by tracing the port's net
proc port_cone {term} {
    set cells {}
    set nets [list [$term getNet]]
    set passed {}
    set output [expr {[$term getIoType] eq "OUTPUT"}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] != $output} continue
            set inst [$iterm getInst]
            if {[dict exists $cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
            # Buffers that timing-driven placement put in are no gates of the port. Behind an output they mostly
            # belong to a tree that many ports share, such as a reset gate's, and end the cone, unless they drive
            # this port alone; an input's buffers are passed.
            if {[string match BUF* [[$inst getMaster] getName]]} {
                if {[$inst getName] in $passed} continue
                if {!$output} {
                    lappend passed [$inst getName]
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[port_only_buffer $inst $passed]} {
                    lappend passed [$inst getName]
                    lappend nets [[$inst findITerm A] getNet]
                }
                continue
            }
            dict set cells [$inst getName] $inst
            if {[[$inst getMaster] isSequential]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] == $output} continue
                if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} { lappend nets [$pin getNet] }
            }
        }
    }
    dict values $cells
}

# pipeline registers beside their logic
# A register whose input comes from other registers through at most one gate, such as a synchronous reset, belongs
# beside the logic that it feeds, and a register whose logic feeds only other registers, through at most one such
# gate, belongs beside that logic, so that the plain wire between two registers takes the distance and the logic
# keeps its wires short. Global placement left some such registers far from their logic, as the reference
# counts' underflow event 380 um from the adder that computes it, with nine buffers on the way.
proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}
proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return NULL }
    return $net
}
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
    return $count
}
proc output_net {inst} {
    foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return [signal_net $it] } }
    return NULL
}
# the cell that drives an input pin, past buffers, and the buffers passed that drive nothing else
proc driver_of {iterm} {
    set chain {}
    set net [signal_net $iterm]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list PORT $chain] }
        set driver NULL
        foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
        if {$driver eq "NULL" || ![is_buffer $driver] || [sink_count $net] != 1} { return [list $driver $chain] }
        lappend chain $driver
        set net [signal_net [$driver findITerm A]]
    }
    return [list NULL $chain]
}
# the cell at the root of the buffers that drive an input pin, whatever else they drive
proc source_of {iterm} {
    set net [signal_net $iterm]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return PORT }
        set driver NULL
        foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
        if {$driver eq "NULL" || ![is_buffer $driver]} { return $driver }
        set net [signal_net [$driver findITerm A]]
    }
    return NULL
}
# the input pins that a net reaches past buffers
proc sinks_of {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} { lappend sinks PORT }
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} continue
            set load [$it getInst]
            if {[is_buffer $load] && [output_net $load] ne "NULL"} {
                lappend nets [output_net $load]
            } else {
                lappend sinks $it
            }
        }
    }
    return $sinks
}
proc is_data_pin {iterm} { expr {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} }
# 0 where a register drives the pin past buffers, 1 where one gate does whose inputs all come from registers,
# ports, ties or nets that many registers share, and 2 for deeper logic, a macro or a slice
proc logic_depth {iterm} {
    lassign [driver_of $iterm] driver
    if {$driver eq "NULL" || $driver eq "PORT"} { return 0 }
    if {[[$driver getMaster] isBlock]} { return 2 }
    if {[is_register $driver]} { return 0 }
    foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal] || [signal_net $pin] eq "NULL"} continue
        set source [source_of $pin]
        if {$source eq "NULL" || $source eq "PORT"} continue
        if {[string match TIE* [[$source getMaster] getName]]} continue
        # a net that many registers share, such as a synchronous reset or an enable, is no logic of this one
        if {[llength [sinks_of [output_net $source]]] > $::broadcast_sinks} continue
        if {[[$source getMaster] isBlock] || ![is_register $source]} { return 2 }
    }
    return 1
}
proc mean {values} {
    set sum 0
    foreach value $values { incr sum $value }
    expr {round($sum / double([llength $values]))}
}
proc place_pipeline_registers {min_move} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set to_logic 0
    set to_source 0
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        set d [$inst findITerm D]
        set q [output_net $inst]
        if {$d eq "NULL" || $q eq "NULL"} continue
        # what the register feeds: only registers, directly or through one gate each, or logic
        set feeds_registers 1
        set xs {}
        set ys {}
        set usable 1
        foreach sink [sinks_of $q] {
            if {$sink eq "PORT" || [[[$sink getInst] getMaster] isBlock]} { set usable 0; break }
            set cell [$sink getInst]
            if {[is_register $cell] && [[$sink getMTerm] getName] in {SI SE}} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
            if {[is_data_pin $sink]} continue
            set next [output_net $cell]
            if {[is_register $cell] || $next eq "NULL"} { set feeds_registers 0; continue }
            set after [sinks_of $next]
            if {[llength $after] != 1 || [lindex $after 0] eq "PORT" || ![is_data_pin [lindex $after 0]]} {
                set feeds_registers 0
            }
        }
        if {!$usable || ![llength $xs]} continue
        set depth [logic_depth $d]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$depth <= 1 && !$feeds_registers && $spread <= $::pipeline_cluster * $dbu} {
            # beside the logic that it feeds, where that logic lies together
            set x [mean $xs]
            set y [mean $ys]
            set moved {}
            set kind to_logic
        } elseif {$depth == 2 && $feeds_registers} {
            # beside the logic that feeds it, with the buffers between them
            lassign [driver_of $d] driver chain
            if {[[$driver getMaster] isBlock]} continue
            lassign [$driver getLocation] x y
            set moved $chain
            set kind to_source
        } else {
            continue
        }
        lassign [$inst getLocation] x0 y0
        if {abs($x - $x0) + abs($y - $y0) < $min_move * $dbu} continue
        foreach cell [concat [list $inst] $moved] { $cell setLocation $x $y }
        incr $kind
    }
    puts "place: $to_logic registers moved beside the logic that they feed, $to_source beside the logic that feeds them"
}

proc remove_wire_buffers {} {
    set block [ord::get_db_block]
    set wire_buffers {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set root [source_of [$inst findITerm A]]
        if {$root eq "NULL" || ($root ne "PORT" && ![[$root getMaster] isBlock])} continue
        set sinks [sinks_of [output_net $inst]]
        if {![llength $sinks]} continue
        set plain 1
        foreach sink $sinks {
            if {$sink ne "PORT" && ![[[$sink getInst] getMaster] isBlock]} { set plain 0; break }
        }
        if {$plain} { lappend wire_buffers [$inst getName] }
    }
    if {[llength $wire_buffers]} { remove_buffers {*}$wire_buffers }
    return [llength $wire_buffers]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# synthesis buffers, placed without their wires known, would tie the port nets to far places; repair buffers again
remove_buffers

# the strips beside the slices stay empty until the ports get their buffers, because a cell that global placement
# leaves over a slice is legalized into the nearest free row, which for the outer half of a slice is the strip
set strip_blockages {}
foreach {name orient row side} $slices {
    set box [[$block findInst $name] getBBox]
    if {$side eq "west"} {
        lappend strip_blockages [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        lappend strip_blockages [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
    }
}

# the south end of the spine holds the register file, the AXI slave and the table sequencer, as the plan sets;
# without a region the placer drew the low half of a counter, whose increments come from the spine's centre,
# 270 um away from its high half. The register file's first event stage is left free, to carry the events
# along the spine.
set spine_box [list [[$block findInst u_slice_sw] getBBox] [[$block findInst u_slice_se] getBBox]]
set south_region [odb::dbRegion_create $block south_end]
$south_region setRegionType INCLUSIVE
odb::dbBox_create $south_region [[lindex $spine_box 0] xMax] [$core yMin] [[lindex $spine_box 1] xMin] \
    [expr {[$core yMin] + round($south_end_height * $dbu)}]
set south_group [odb::dbGroup_create $south_region south_end]
set south_count 0
foreach inst [$block getInsts] {
    if {![regexp $south_end_registers [$inst getName]] || [regexp $south_end_free [$inst getName]]} continue
    $south_group addInst $inst
    incr south_count
}
puts "place: $south_count registers of the spine's south end held below [format %.1f $south_end_height] um"

# first placement with the region, legalized clear of the strips
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -random_seed $place_seed
detailed_placement
# the region has set the south end, and buffers that repair adds later may stand in it too
odb::dbGroup_destroy $south_group
odb::dbRegion_destroy $south_region
# The nets between slices, and between ports and slices, carry no logic. Global placement kept the buffers that
# it put on them out of the region, as far as the east strip or the centre channel's mouth, so they come out, and
# the port buffers and repair buffer these nets again along their straight course.
set wire_buffers [remove_wire_buffers]
# a second, incremental placement without the region spreads the cells that the region packed at its edge, and
# the pipeline registers then go beside their logic before the cells are legalized clear of the strips
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1 -random_seed $place_seed
incr wire_buffers [remove_wire_buffers]
puts "place: $wire_buffers buffers taken off the nets between slices and ports"
place_pipeline_registers $pipeline_move
detailed_placement
foreach blockage $strip_blockages { odb::dbBlockage_destroy $blockage }

# the gates between the die's west and east ports and the slices' edge pins go back beside their port, and so do
# the registers that an input's gates feed, such as the record transfer events, so that the port's net stays short
set returned {}
foreach term [$block getBTerms] {
    if {![regexp {^(req|rec)_} [$term getName]] || [$term getNet] eq "NULL"} continue
    set input [expr {[$term getIoType] eq "INPUT"}]
    set gates {}
    foreach inst [port_cone $term] {
        if {[[$inst getMaster] isSequential] && !$input} continue
        set sinks 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isOutputSignal]} { incr sinks }
            }
        }
        # a gate shared by several ports stays where placement put it
        if {$sinks <= 2} { lappend gates $inst }
    }
    if {[llength $gates] > $max_port_gates} continue
    set pin [[lindex [$term getBPins] 0] getBBox]
    set x [expr {[regexp {^req_} [$term getName]] ? [$core xMin] : [$core xMax] - round(2 * $dbu)}]
    foreach inst $gates {
        $inst setLocation $x [$pin yMin]
        lappend returned $inst
    }
}

# the registers that open an edge's ports, and the gates right behind them, sit midway between the ports that they
# gate, or at that edge's end of the centre channel
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set at_ports {}
foreach inst $returned { dict set at_ports [$inst getName] 1 }
foreach {edge pattern} $edge_registers {
    set x [expr {$edge eq "west" ? [$core xMin] + $dbu : [$core xMax] - 2 * $dbu}]
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set group [list $inst]
        set port_ys {}
        set nets [list [[$inst findITerm QN] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {[$load isOutputSignal] || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
                if {[dict exists $at_ports [$gate getName]]} {
                    lappend port_ys [lindex [$gate getLocation] 1]
                    continue
                }
                lappend group $gate
                # through the buffers that synthesis left, to the first gate
                if {[regexp {^(BUF|INV)} [[$gate getMaster] getName]]} { lappend nets [[$gate findITerm Y] getNet] }
            }
        }
        # midway between the port gates that the register drives, or at the channel
        set y $centre_y
        if {[llength $port_ys]} { set y [expr {round(([tcl::mathfunc::min {*}$port_ys] + [tcl::mathfunc::max {*}$port_ys]) / 2.0)}] }
        foreach member $group {
            $member setLocation $x $y
            lappend returned $member
        }
    }
}

# The buffers that global placement put on the west and east ports' nets ran to where the returned gates stood
# before, as far as the centre channel's mouth; they come out, and the port buffers and repair buffer these nets
# again from where their gates stand now.
set port_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set on_port 0
    set net [signal_net [$inst findITerm A]]
    while {$net ne "NULL"} {
        set driver NULL
        foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
        foreach term [$net getBTerms] { if {[regexp {^(req|rec|done|rel)_} [$term getName]]} { set on_port 1 } }
        if {$on_port || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [signal_net [$driver findITerm A]]
    }
    if {!$on_port} {
        foreach sink [sinks_of [output_net $inst]] {
            if {$sink ne "PORT"} continue
            set on_port 1
        }
    }
    if {$on_port} { lappend port_buffers [$inst getName] }
}
# and so did the buffers on the nets of the returned gates and registers
foreach inst $returned {
    foreach pin [$inst getITerms] {
        set net [signal_net $pin]
        if {$net eq "NULL"} continue
        if {[$pin isOutputSignal]} {
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach it [$net getITerms] {
                    set load [$it getInst]
                    if {[$it isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
                    lappend port_buffers [$load getName]
                    if {[output_net $load] ne "NULL"} { lappend nets [output_net $load] }
                }
            }
        } else {
            while {$net ne "NULL"} {
                set driver NULL
                foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
                if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
                lappend port_buffers [$driver getName]
                set net [signal_net [$driver findITerm A]]
            }
        }
    }
}
set port_buffers [lsort -unique $port_buffers]
set kept {}
foreach inst $returned { if {[$inst getName] ni $port_buffers} { lappend kept $inst } }
set returned $kept
if {[llength $port_buffers]} { remove_buffers {*}$port_buffers }
puts "place: [llength $port_buffers] buffers taken off the west and east ports' nets and those of the returned gates"

detailed_placement
foreach inst $returned { $inst setPlacementStatus FIRM }
puts "place: [llength $returned] gates and registers returned beside their ports"
source $flow_dir/scan_stitch.tcl
# the scan-out ports' own buffers stay as they are, since repair may take out a buffer that drives a port
set_dont_touch [get_cells $::scan_out_buffers]

# synthesis leaves one tie cell for every constant, and the slices' unused inputs number thousands
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# ports get their buffers in the edge strips, long and heavy nets get repeaters
estimate_parasitics -placement
buffer_ports

# the short nets beside the west and east ports keep their wiring as it is, because repair would string their
# buffers along a detour through the centre channel
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach term [$net getBTerms] {
        set box [[lindex [$term getBPins] 0] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}
set held {}
foreach term [$block getBTerms] {
    if {![regexp {^(req|rec)_} [$term getName]] || [$term getNet] eq "NULL"} continue
    set nets [list [$term getNet]]
    foreach iterm [[$term getNet] getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" && [$other getNet] ne [$term getNet]} {
                lappend nets [$other getNet]
            }
        }
    }
    foreach net $nets {
        if {[net_span $net] <= $port_net_span * $dbu} { dict set held [$net getName] 1 }
    }
}
set_dont_touch [get_nets [dict keys $held]]
puts "place: [dict size $held] short nets at the west and east ports kept from repair"
# Repair leaves alone a net that case analysis holds constant, and the functional mode holds scan_en and
# scan_mode: their trees, and the reset gates' scan bypass behind them, kept slews of up to 2.2 ns across the
# die, which sign-off judges in every mode. They are repaired with the two ports free, and with the wires of
# those nets estimated anew, since a constant net has none.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
run_hooks engine_place_repair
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
