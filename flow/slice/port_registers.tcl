# each register that drives a spine output pin, directly or through one inverter, goes beside its pin,
# because the output budget leaves too little time to cross the slice after the register
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($port_register_inset * $dbu)}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set moved {}
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || ![regexp {^(w|e)_} [$term getName] -> side]} continue
    set driver [driver_of [$term getNet]]
    if {$driver eq ""} continue
    set cells [list [$driver getInst]]
    if {![[[$driver getInst] getMaster] isSequential]} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set source [driver_of [$input getNet]]
        if {$source eq "" || ![[[$source getInst] getMaster] isSequential]} continue
        lappend cells [$source getInst]
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {$side eq "w" ? [$core xMin] + $inset : [$core xMax] - $inset}]
    foreach cell $cells {
        $cell setLocation $x $y
        lappend moved $cell
    }
}
puts "place: [llength $moved] spine port registers moved beside their pins"

# the moved registers are legalized and held while the rest is placed again around them
detailed_placement
foreach cell $moved { $cell setPlacementStatus FIRM }
global_placement -timing_driven -routability_driven -density $place_density
foreach cell $moved { $cell setPlacementStatus PLACED }
