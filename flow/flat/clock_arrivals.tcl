# clock arrival at every register clock pin, with the register's level and the ports or slice edges it talks to
set slices {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
set quiet_ports {clk axi_clk rst_n axi_rst_n scan_en scan_mode}

proc level_of {name} {
    set head [lindex [split $name /] 0]
    if {$head in $::slices} { return $head }
    return top
}

proc mark {cells flag} {
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name ne ""} { dict lappend ::flags $name $flag }
    }
}

set flags [dict create]
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $quiet_ports ? [continue] : $port} }]
set outputs [lmap port [all_outputs] { expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port} }]
mark [get_fanout -from $inputs -endpoints_only -only_cells] port
mark [get_fanin -to $outputs -startpoints_only -only_cells] port

# registers on either side of each slice edge
foreach instance $slices {
    set into {}
    set out_of {}
    foreach pin [get_pins $instance/*] {
        set name [lindex [split [get_full_name $pin] /] end]
        if {[regexp {^(clk|rst_n|scan_|pos_east)} $name]} continue
        if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend out_of $pin }
    }
    mark [get_fanin -to $into -startpoints_only -only_cells] outside_$instance
    mark [get_fanout -from $out_of -endpoints_only -only_cells] outside_$instance
    mark [get_fanout -from $into -endpoints_only -only_cells] inside_$instance
    mark [get_fanin -to $out_of -startpoints_only -only_cells] inside_$instance
}

# registers on paths between clk and axi_clk
set axi_outputs [all_registers -clock axi_clk -output_pins]
set axi_inputs [all_registers -clock axi_clk -data_pins]
mark [get_fanout -from $axi_outputs -endpoints_only -only_cells] crossing
mark [get_fanin -to $axi_inputs -startpoints_only -only_cells] crossing

set dump [open $reports/clock_arrivals.tsv w]
puts $dump "# clocks $::env(FLAT_CLOCKS)"
foreach instance $slices {
    set pin [get_pins $instance/clk]
    puts $dump "slice_clock\t$instance\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set register [file dirname $name]
    set register_flags [expr {[dict exists $flags $register] ? [join [lsort -unique [dict get $flags $register]] ,] : "-"}]
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    puts $dump "register\t[level_of $name]\t$name\t[join $clocks ,]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]\t$register_flags"
}
close $dump
