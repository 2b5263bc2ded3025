# run as: gatesyn tools/synth_engine.tcl, with the settings of tools/synth.tcl in the environment, and
# SYNTH_EXTRA_LIBS for the hardened slice's timing view, where there is one

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "" } { error "synth_engine.tcl: $name is not set" }
    return $default
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS 4]

# standard cells, the flops' threshold first, then macros and the slice
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lib [concat [setting SYNTH_MACRO_LIBS none] [setting SYNTH_EXTRA_LIBS none]] {
    if {$lib ne "none"} { read_liberty $lib }
}
foreach lef [setting SYNTH_LEFS none] {
    if {$lef ne "none"} { read_lef $lef }
}
set_dont_use [setting SYNTH_DONT_USE]
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# registers one for one with the RTL, for sign-off's rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

set boxes {}
foreach module [setting SYNTH_BLACKBOXES none] {
    if {$module ne "none"} { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$boxes {*}[setting SYNTH_FILES]
link_design $top
foreach sdc [setting SYNTH_SDC] {
    read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc
}

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 30 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv

# the top's own cells, without the slices and RAMs
set blackbox_names [setting SYNTH_BLACKBOXES none]
set own 0
set flops 0
set clock_gates 0
set macros 0
set blocks 0
set cell_area 0.0
set macro_area 0.0
array set by_vt {L 0 SL 0 R 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} { set area 0.0 }
    if {$master in $blackbox_names} {
        incr blocks
        continue
    }
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr own
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} { incr flops }
    if {[regexp {^ICG} $master]} { incr clock_gates }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        incr by_vt($vt)
    } else {
        incr by_vt(other)
    }
}
set counts [open $out_dir/synth_counts.txt w]
puts $counts "top $top"
puts $counts "standard_cells $own"
puts $counts "macros $macros"
puts $counts "hardened_blocks $blocks"
puts $counts "flops $flops"
puts $counts "clock_gates $clock_gates"
puts $counts "cell_area_um2 [format %.1f $cell_area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
foreach vt {L SL R other} {
    puts $counts "vt_$vt $by_vt($vt) [format %.1f [expr {$own ? 100.0 * $by_vt($vt) / $own : 0}]]%"
}
close $counts
