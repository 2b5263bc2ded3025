# a net that nothing reads goes, and with it the cells that only drove it
proc drop_unloaded {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return }
    }
    if {[llength [$net getBTerms]]} { return }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        set used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} { set used 1 } else { lappend inputs [$iterm getNet] }
        }
        if {$used} continue
        odb::dbInst_destroy $driver
        foreach input $inputs { drop_unloaded $input }
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]

# chains by place, so that their wires stay short
# the flops are cut by height into one stripe a chain, and each stripe is walked west to east and back in bands
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set per_chain [expr {($count + $scan_chains - 1) / $scan_chains}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered {}
    foreach flop $stripe {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 2 $ordered]

    # scan_in feeds the first flop, each QN the next SI, and the last QN drives scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # the RTL ties scan_out low: the tie goes, and the port joins the chain's end
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $previous
    drop_unloaded $tied
    puts "scan: chain $chain has [llength $ordered] flops"
}
