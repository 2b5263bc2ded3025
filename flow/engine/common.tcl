proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] { read_lef $lef }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
    if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} { read_liberty $::env(SLICE_LIB) }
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

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
    write_def $::env(RESULTS)/$name.def
}

# where a port's net meets a slice pin: {layer y} of that pin, or nothing
proc slice_pin_place {port} {
    set net [$port getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $::slice_master} continue
        set box [$iterm getBBox]
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
        return [list $layer [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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
            set place [slice_pin_place $term]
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
