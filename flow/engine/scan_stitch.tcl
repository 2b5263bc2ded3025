# a net that nothing reads goes, and with it the cells that only drove it
proc drop_unloaded {net} {
    if {$net eq "NULL"} { return }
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

# the clock port that a flop's clock pin comes from, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            foreach input {CLK A} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL"} { set next [$pin getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

# The net that the port leaves keeps the port's name if it still has loads, such as a slice's scan_out pin on its
# way to the scan-out gate, and a netlist read by names would then join it to the port again, with two drivers and
# a loop through the gate; it takes a name of its own.
proc connect_port {block port_name net} {
    set port [$block findBTerm $port_name]
    set tied [$port getNet]
    if {$tied eq $net} { return }
    $port connect $net
    drop_unloaded $tied
    set left [$block findNet $port_name]
    if {$left ne "NULL" && $left ne $net} {
        regsub -all {[][]} $port_name _ base
        $left rename "${base}chain"
    }
}

# each scan_out port leaves an AND with scan_mode, so that in the functional mode, where scan_mode is held at 0,
# the port stands still and its path across the die from the chain's last flop is not timed. A buffer of its own
# stands between the gate and the port, since port buffering passes a port that case analysis holds.
proc gated_scan_out {block chain net} {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    set output [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set box [[lindex [$port getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    $gate setLocation [$box xMin] [expr {[$box yMax] + round(3 * $dbu)}]
    $gate setPlacementStatus PLACED
    $buffer setLocation [$box xMin] [expr {[$box yMax] + round(1 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend ::scan_out_buffers "scan_out_buffer_$chain"
    connect_port $block "scan_out\[$chain\]" $output
}
set ::scan_out_buffers {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# slice chains: slice s (nw, sw, ne, se) takes top chains 8s to 8s+7
foreach name {u_slice_nw u_slice_sw u_slice_ne u_slice_se} slice {0 1 2 3} {
    set inst [$block findInst $name]
    for {set bit 0} {$bit < 8} {incr bit} {
        set chain [expr {8 * $slice + $bit}]
        set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set pin [$inst findITerm "scan_in\[$bit\]"]
        set old [$pin getNet]
        if {$old ne $scan_in} {
            $pin disconnect
            $pin connect $scan_in
            drop_unloaded $old
        }
        set pin [$inst findITerm "scan_out\[$bit\]"]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
            $pin connect $net
        }
        gated_scan_out $block $chain $net
    }
}

# the top's own flops, by clock domain, then by place: each chain's flops are cut into a stripe by
# height and walked west to east and back in bands, so that the chain's wires stay short
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend flops [clock_source [$inst findITerm CLK]] [list $inst $x $y]
}
foreach domain [dict keys $flops] {
    if {$domain ni [dict values $scan_chains]} { error "scan: flops clocked from '$domain', which has no chain" }
}
foreach domain [lsort -unique [dict values $scan_chains]] {
    set chains [dict keys [dict filter $scan_chains value $domain]]
    set members [lsort -integer -index 2 [expr {[dict exists $flops $domain] ? [dict get $flops $domain] : {}}]]
    set per_chain [expr {max(1, ([llength $members] + [llength $chains] - 1) / [llength $chains])}]
    foreach chain $chains index [lsearch -all $chains *] {
        set stripe [lrange $members [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        set ordered {}
        foreach flop $stripe {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        }
        set ordered [lsort -integer -index 2 [lsort -integer -index 1 $ordered]]

        # scan_in feeds the first flop, each QN the next SI, the last QN drives scan_out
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
        gated_scan_out $block $chain $previous
        puts "scan: chain $chain ($domain) has [llength $ordered] flops"
    }
}
