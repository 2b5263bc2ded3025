set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_corner_views
read_db $::env(RESULTS)/place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# the tree is routed on M5, which has far less resistance than the platform's clock estimate
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS)/cts
file mkdir $reports

# the SRAMs leave the clock net while the tree is built, because the builder would give them a macro tree of
# their own, clocked well before the registers that they exchange data with
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set macro_pins $pin [$pin getNet]
    $pin disconnect
}

clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers

# each SRAM gets a buffer of its own beside its clock pin, fed from the net above the nearest leaf buffer, so that
# it sees the registers' edge. Hung on a leaf net itself, its 25 fF pin came up to 120 ps late.
proc leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers && $driver ne ""} { lappend leaves $driver }
    }
    return $leaves
}

set leaves [leaf_buffers [[$block findBTerm clk] getNet]]
dict for {pin root} $macro_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    $pin connect $feed
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -load_pins [list "[[$pin getInst] getName]/clk"] \
        -buffer_cell [[$best getMaster] getName] -location $location -buffer_name macro_clock
    puts "cts: [[$pin getInst] getName] fed from [$feed getName] beside [$best getName]"
}

# a clock gate with few registers may be left with no buffer below it, which sign-off counts as no tree
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set buffered 0
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isSequential] && [$load getInst] ne $inst} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer
        puts "cts: buffer below [$inst getName]"
    }
}
detailed_placement

# port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_corners $reports/before_repair.rpt

# inputs whose buffer an earlier repair took out get one again, because every switching port must meet a buffer
set rebuffered 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getName] eq "clk" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    set bare 0
    foreach load [$net getITerms] {
        if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer
        incr rebuffered
    }
}
puts "cts: $rebuffered input ports buffered again"
detailed_placement

# scan_en and scan_mode are held at 0 in this mode, which keeps their nets out of repair_design, so the case is
# lifted for that one step and the scan enable of every flop gets a buffer tree within the slew limit
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# setup and hold at both corners, with a margin on hold
run_hooks cts_repair
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# reports
report_corners $reports/slack.rpt
foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 > $reports/skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.rpt
}
report_cts -out_file $reports/tree.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
