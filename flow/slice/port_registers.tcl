# each register that drives a spine output pin, directly or through one inverter, goes beside its pin, because the
# output budget leaves too little time to cross the slice after the register. The registers are found before the
# first placement (spine_output_registers), whose timing repair would hide them behind buffers, and their nets stay
# unbuffered until they are moved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($port_register_inset * $dbu)}]

set moved {}
dict for {name cells} $::spine_output_cells {
    set term [$block findBTerm $name]
    regexp {^(w|e)_} $name -> side
    set box [[lindex [$term getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {$side eq "w" ? [$core xMin] + $inset : [$core xMax] - $inset}]
    foreach cell $cells {
        $cell setLocation $x $y
        lappend moved $cell
    }
}
foreach net $::spine_output_nets { $net setDoNotTouch 0 }
puts "place: [llength $moved] spine port registers moved beside their pins"

# the copy queues' age registers connect to little but one another, and the placer left them up to 130 um west of
# their queue, so they go beside the queue's pins as well
set aged_moved 0
foreach queue [find_macros $copy_queue_master] {
    set name [$queue getName]
    set prefix [string range $name 0 [expr {[string first u_copies $name] - 1}]]
    set box [$queue getBBox]
    set x [expr {[$box xMin] - round(($macro_halo + 3.0) * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [$block getInsts] {
        set cell [$inst getName]
        if {![string equal -length [string length $prefix] $prefix $cell]} continue
        if {![regexp {^(write_history|history_slot|aged|force_read)} [string range $cell [string length $prefix] end]]} {
            continue
        }
        if {![[$inst getMaster] isSequential]} continue
        $inst setLocation $x $y
        lappend moved $inst
        incr aged_moved
    }
}
puts "place: $aged_moved copy queue age registers moved beside their queues"

# each edge's spine gate goes beside the middle of the spine outputs that it gates
set spine_gates [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_reset_(west|east)\.g_gate\\?\[1\\?\]\.gate_stages} [$inst getName] -> edge]} {
        dict set spine_gates [string index $edge 0] $inst
    }
}
foreach side {w e} {
    if {![dict exists $spine_gates $side]} { error "place: no spine gate flop on the $side edge" }
    set ys {}
    foreach name [list ${side}_mem_ready\[0\] ${side}_mem_ready\[1\] ${side}_drop_valid] {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} { error "place: no port $name" }
        set box [[lindex [$term getBPins] 0] getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set x [expr {$side eq "w" ? [$core xMin] + $inset : [$core xMax] - $inset}]
    set inst [dict get $spine_gates $side]
    $inst setLocation $x $y
    lappend moved $inst
    puts "place: [$inst getName] beside its spine outputs"
}

# the moved registers are legalized and held while the rest is placed again around them
detailed_placement
foreach cell $moved { $cell setPlacementStatus FIRM }
global_placement -timing_driven -routability_driven -density $place_density
foreach cell $moved { $cell setPlacementStatus PLACED }
