proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
}

proc run_hooks {point} {
    set hook [file join $::env(TOOL_HOOKS) $point.tcl]
    if {[file exists $hook]} { source $hook }
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# DFFHQNxN has the scan twin SDFHxN of the same threshold
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [$master getName] -> size vt]} { return "" }
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

proc excluded_from_scan {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
    }
    if {![dict size $found]} { error "no instance of $master_name" }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# valid bits, ready bits, then data bits, so that two buses of one layout line up bit for bit
proc record_ports {ports prefix} {
    concat \
        [lsort -dictionary [lsearch -all -inline -glob $ports ${prefix}_valid*]] \
        [lsort -dictionary [lsearch -all -inline -glob $ports ${prefix}_ready*]] \
        [lsort -dictionary [lsearch -all -inline -glob $ports ${prefix}_data*]]
}

# pins on one edge, one every pitch from start along the edge, each on the nearest track of its layer, and the next
# free place back; with several layers the pins take them in turn
proc place_edge_pins {ports edge layer_names start pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set length $::pin_length
    foreach layer_name $layer_names {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set width($layer_name) [expr {[$layer getWidth] / double($dbu)}]
        set grid [$block findTrackGrid $layer]
        if {$edge eq "south"} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set offset($layer_name) [expr {[lindex $tracks 0] / double($dbu)}]
        set step($layer_name) [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    }
    set place $start
    set index 0
    foreach port $ports {
        set layer_name [lindex $layer_names [expr {$index % [llength $layer_names]}]]
        set along [expr {$offset($layer_name) + round(($place - $offset($layer_name)) / $step($layer_name)) * $step($layer_name)}]
        switch $edge {
            west  { set location [list [expr {$length / 2}] $along]; set size [list $length $width($layer_name)] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]; set size [list $length $width($layer_name)] }
            south { set location [list $along [expr {$length / 2}]]; set size [list $width($layer_name) $length] }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
        set place [expr {$place + $pitch}]
        incr index
    }
    return $place
}

# both corners in one session, for repair and reports after the clock tree
proc read_corner_views {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }
}

# setup and hold at each corner, worst and total, a line each
proc report_corners {file} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend lines [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $corner $check $worst $total]
        }
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

# cells with no logic: taps, decap and fill
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend names [$master getName] }
        }
    }
    return $names
}

# spine outputs driven by a register, directly or through one inverter, with those cells, and the nets between them
proc spine_output_registers {} {
    set cells_by_port [dict create]
    set nets {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getIoType] ne "OUTPUT" || ![regexp {^(w|e)_} [$term getName]]} continue
        set driver [net_driver [$term getNet]]
        if {$driver eq ""} continue
        set cells [list [$driver getInst]]
        set port_nets [list [$term getNet]]
        if {![[[$driver getInst] getMaster] isSequential]} {
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            set source [net_driver [$input getNet]]
            if {$source eq "" || ![[[$source getInst] getMaster] isSequential]} continue
            lappend cells [$source getInst]
            lappend port_nets [$input getNet]
        }
        dict set cells_by_port [$term getName] $cells
        lappend nets {*}$port_nets
    }
    list $cells_by_port $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
