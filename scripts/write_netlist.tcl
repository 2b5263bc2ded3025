# the whole netlist of a layout stage, scan ports included, without cells that have no signal pin
read_db $::env(NETLIST_FROM)

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
