proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] { read_lef $lef }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
    if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} { read_liberty $::env(SLICE_LIB) }
}

# both corners, for the stages from the clock tree on; the spine RAMs have one view for both
proc read_corner_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] { read_lef $lef }
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(SLICE_LIB)] { read_liberty -corner slow $lib }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(SLICE_LIB_FAST)] { read_liberty -corner fast $lib }
}

# worst and total setup and hold slack of each corner, one line each, to the log and a file
proc report_corner_slacks {file} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend lines [format "%-5s %-5s worst %8.1f ps  total %11.1f ps" $corner $check $worst $total]
        }
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

# port-buffer strips
# The strips beside the west and east edges reach the spine only through the centre channel, because the
# slices block M1 to M6, so a repeater that setup repair puts there can leave a horizontal wire across a
# slice. The strips are closed with decap and fill while setup is repaired, and opened for hold repair,
# whose buffers in the strips sit on the port nets there.
proc in_strip {inst} {
    if {![info exists ::strip_edge]} {
        foreach {name orient row side} $::slices {
            set box [[[ord::get_db_block] findInst $name] getBBox]
            set ::strip_edge($side) [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
        }
    }
    set box [$inst getBBox]
    expr {[$box xMax] <= $::strip_edge(west) || [$box xMin] >= $::strip_edge(east)}
}

proc close_strips {} {
    filler_placement $::fill_cells
    set filled 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_cells} continue
        if {[in_strip $inst]} {
            $inst setPlacementStatus FIRM
            incr filled
        } else {
            odb::dbInst_destroy $inst
        }
    }
    return $filled
}

proc open_strips {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells && [in_strip $inst]} { odb::dbInst_destroy $inst }
    }
}

proc run_hooks {point} {
    set hook [file join $::env(TOOL_HOOKS) $point.tcl]
    if {[file exists $hook]} { source $hook }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no LEF view of $name" }
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# DFFHQNxN has the scan twin SDFHxN of the same threshold, with the same polarity at QN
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

# place_macro moves a macro by less than a track pitch so that its pins lie on the routing tracks, unless
# it is told to place it exactly
proc place_fixed {inst x y orient {exact 0}} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient {*}[expr {$exact ? "-exact" : ""}]
    $inst setPlacementStatus FIRM
}

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
    write_def $::env(RESULTS)/$name.def
}

# where a port's net meets a slice pin on the slice's side toward the port's edge, directly or through one gate:
# {layer y} of that pin, or nothing
proc slice_pin_place {port edge} {
    set net [$port getNet]
    if {$net eq "NULL"} { return {} }
    set nets [list $net]
    # an output follows its driver's inputs and an input its loads' outputs, so that logic that only reads the
    # port's net (the record counters read rec_valid) does not lead to another pin's height
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::slice_master} continue
        if {[$iterm isOutputSignal] != $output} continue
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] == $output} continue
            if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$other getNet]
            }
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne $::slice_master} continue
            set box [$iterm getBBox]
            set slice [[$iterm getInst] getBBox]
            set reach [[ord::get_db_block] getDbUnitsPerMicron]
            if {$edge eq "west" ? [$box xMin] > [$slice xMin] + $reach : [$box xMax] < [$slice xMax] - $reach} continue
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
            return [list $layer [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return {}
}

# a port on the west or east edge at the height of the slice pin that its net reaches, on that
# pin's layer, so that the wire crosses the port-buffer strip straight
proc align_ports_to_slices {patterns edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set aligned 0
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set term [$block findBTerm [get_full_name $port]]
            set place [slice_pin_place $term $edge]
            if {![llength $place]} continue
            lassign $place layer y
            set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
            set x [expr {$edge eq "west" ? 0.25 : [microns [$die xMax]] - 0.25}]
            place_pin -pin_name [$term getName] -layer $layer -location [list $x $y] -pin_size [list 0.5 $width]
            foreach bpin [$term getBPins] { $bpin setPlacementStatus FIRM }
            incr aligned
        }
    }
    return $aligned
}

# the slice's clk to its registers, at the least input slew of the view's table
proc slice_insertion {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set at [string first {pin("clk")} $text]
    if {$at >= 0} { set at [string first max_clock_tree_path $text $at] }
    if {$at < 0 || ![regexp -start $at {values\("([-0-9.]+)} $text -> delay]} {
        error "no insertion delay of clk in $lib"
    }
    return $delay
}
