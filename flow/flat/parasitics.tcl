foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(FLAT_FROM)
set block [ord::get_db_block]

# routed wires are extracted, a placed stage gets the placer's estimate
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}
puts "parasitics: [file tail $::env(FLAT_FROM)] [expr {$routed ? {extracted from the routed wires} : {estimated from the placement}}]"

# cells without a logic view stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
            || [string match {DECAP*} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
