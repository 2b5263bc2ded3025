source [file join [file dirname [info script]] common.tcl]

read_db $::env(NETLIST_FROM)
set block [ord::get_db_block]

# the RTL ties the scan outputs low, so the chains' ends are taken off before the comparison,
# but kept in the hand-off netlist
if {![info exists ::env(NETLIST_KEEP_SCAN)]} {
    foreach term [$block getBTerms] {
        if {[string match {scan_out*} [$term getName]]} { odb::dbBTerm_destroy $term }
    }
}

write_verilog -remove_cells [physical_only_masters] $::env(NETLIST_OUT)
