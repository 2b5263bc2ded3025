read_db $::env(NETLIST_FROM)
set block [ord::get_db_block]

# the RTL ties the scan outputs low, so the chains' ends are taken off before the comparison
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} { odb::dbBTerm_destroy $term }
}

write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $::env(NETLIST_OUT)
