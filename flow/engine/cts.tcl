set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_corner_views
read_db $::env(RESULTS)/place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's clock wire value is an average over M2 and up, at 51 ohm/um; the trees run on M5 and up
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm axi_clk] getNet]

# macro clock pins come off clk: the slices get branches of their own, the RAMs join the register tree
# once it stands
# A RAM clocked through its own clock gate leaves with the gate.
proc gates_a_ram {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach load [$net getITerms] {
        if {[[$load getInst] isBlock]} { return 1 }
    }
    return 0
}
set slice_pins {}
set ram_pins {}
set ram_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slice_pins $iterm
    } elseif {[$inst isBlock]} {
        lappend ram_pins $iterm
    } elseif {[gates_a_ram $inst]} {
        lappend ram_gates $iterm
    }
}
foreach iterm [concat $slice_pins $ram_pins $ram_gates] { $iterm disconnect }

# the spine's registers move to a net of their own, under the root of their tree
set spine_net [odb::dbNet_create $block clk_spine]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $spine_net
}

proc clock_cell {name master location input output} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lassign $location x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre_of {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# trunk: from the clk pin at the foot of the spine straight up to the hub at the centre line
lassign [centre_of [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] trunk_x foot_y
set hub_y [microns [expr {[[$block getDieArea] yMax] / 2}]]
set stages [expr {int(ceil(($hub_y - $foot_y) / $trunk_step))}]
set trunk_cells {}
set net $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set output [odb::dbNet_create $block clk_trunk_${stage}_net]
    set y [expr {$foot_y + $stage * ($hub_y - $foot_y) / $stages}]
    lappend trunk_cells [clock_cell clk_trunk_$stage $trunk_buffer [list $trunk_x $y] $net $output]
    set net $output
}
set hub_net $net

# the hub feeds the spine's tree and one branch along each half of the centre channel, where every
# slice's clk pin faces the channel; each slice pin has its own driver below or above it
lappend trunk_cells [clock_cell clk_spine_root $trunk_buffer [list $trunk_x $hub_y] $hub_net $spine_net]
set spine_left [microns [[[$block findInst [lindex $slices 0]] getBBox] xMax]]
foreach {name orient row side} $slices {
    set box [[$block findInst $name] getBBox]
    if {$side eq "west"} { set mouth($side) [expr {[microns [$box xMax]] - $branch_inset}] }
    if {$side eq "east"} { set mouth($side) [expr {[microns [$box xMin]] + $branch_inset}] }
}
foreach side {west east} {
    set branch_net($side) [odb::dbNet_create $block clk_branch_${side}_net]
    lappend trunk_cells [clock_cell clk_branch_$side $trunk_buffer [list $mouth($side) $hub_y] $hub_net $branch_net($side)]
}
set slice_drivers {}
foreach iterm $slice_pins {
    set name [[$iterm getInst] getName]
    set side [lindex $slices [expr {[lsearch $slices $name] + 3}]]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set output [odb::dbNet_create $block clk_${name}_net]
    set driver [clock_cell clk_$name $slice_buffer [list $pin_x $hub_y] $branch_net($side) $output]
    $iterm connect $output
    lappend trunk_cells $driver
    dict set slice_drivers $name $driver
}
global_connect
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
puts "cts: trunk of $stages stages from y [format %.1f $foot_y] to the hub at [format %.1f $hub_y] um, x [format %.2f $trunk_x] um"

# register trees of the spine and of axi_clk
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$spine_net getName] [$axi_net getName]] -buf_list $clock_buffers \
    -root_buf $trunk_buffer -max_skew $max_skew -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] &&
        ![regexp {\(axi_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [arrival $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

# mean over the two corners of how much later the pins are clocked than the reference
proc lateness {pins reference} {
    set late 0.0
    foreach corner {slow fast} {
        set late [expr {$late + ([mean_arrival $pins $corner] - [mean_arrival $reference $corner]) / 2}]
    }
    return $late
}

# registers of the spine, without the RAMs, whose clock pins are in lower case; every tenth stands for
# the tree while it is balanced
set spine_registers {}
set axi_registers {}
foreach {clock list} {clk spine_registers axi_clk axi_registers} {
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[string match */CLK [get_full_name $pin]]} { lappend $list $pin }
    }
}
set spine_sample {}
foreach pin $spine_registers index [lsearch -all $spine_registers *] {
    if {$index % 10 == 0} { lappend spine_sample $pin }
}

# RAMs on the register tree
# A RAM's clock pins load a leaf as much as a dozen registers, so each RAM gets a buffer of its own. It
# is fed from the net of the tree above the RAM's nearest leaf that brings the RAM nearest to the
# registers' mean.
set leaves {}
set parent {}
set nets [list $spine_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend next [$output getNet]
            dict set parent [[$output getNet] getName] $net
            foreach load [[$output getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "CLK"} {
                    dict set leaves [$inst getName] [list $net [centre_of [$inst getBBox]]]
                    break
                }
            }
        }
    }
    set nets [lsort -unique $next]
}
# A gated RAM clock gets its buffer below the gate, and the gate, moved beside the buffer, takes the buffer's
# place on the tree.
set rams {}
foreach iterm $ram_pins { dict lappend rams [[$iterm getInst] getName] [list $iterm] }
foreach iterm $ram_gates {
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach load [$gated_net getITerms] {
        if {[[$load getInst] isBlock]} { lappend pins $load }
    }
    dict lappend rams [$gate getName] [concat [list $iterm] $pins]
}
set ram_buffers {}
set ram_inputs {}
dict for {name feeds} $rams {
    set feed [lindex $feeds 0]
    set gate_clock [expr {[[[lindex $feed 0] getInst] isBlock] ? "" : [lindex $feed 0]}]
    set pins [expr {$gate_clock eq "" ? [lmap one $feeds { lindex $one 0 }] : [lrange $feed 1 end]}]
    lassign [centre_of [[lindex $pins 0] getBBox]] pin_x pin_y
    set best_distance 1e9
    dict for {leaf place} $leaves {
        lassign $place feed_candidate location
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set feed_net $feed_candidate; set best_distance $distance }
    }
    set index [dict size $ram_buffers]
    set output [odb::dbNet_create $block clk_ram_${index}_net]
    foreach iterm $pins { $iterm disconnect }
    if {$gate_clock eq ""} {
        set buffer [clock_cell clk_ram_$index $ram_buffer [list $pin_x $pin_y] $feed_net $output]
        dict set ram_inputs $name [$buffer findITerm A]
    } else {
        set gate [$gate_clock getInst]
        set gated_net [[$gate findITerm GCLK] getNet]
        set buffer [clock_cell clk_ram_$index $ram_buffer [list $pin_x $pin_y] $gated_net $output]
        $gate setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
        $gate_clock connect $feed_net
        dict set ram_inputs $name $gate_clock
    }
    dict set ram_buffers $name $buffer
    foreach iterm $pins { $iterm connect $output }
}
# Each RAM's clock leaves the tree through a tap buffer of its own beside the driver of the net that feeds it, so
# that its long wire to the RAM loads no net of the tree. Without it, the walk below hung up to 14 RAM wires on one
# net near the root, whose buffer then took 122 ps, and walker bank 0's read data missed setup by 88 ps (run w16).
proc driver_location {net} {
    centre_of [[[$net getFirstOutput] getInst] getBBox]
}
set ram_taps {}
dict for {name buffer} $ram_buffers {
    set input [dict get $ram_inputs $name]
    set feed [$input getNet]
    set index [dict size $ram_taps]
    set tap_net [odb::dbNet_create $block clk_tap_${index}_net]
    $input disconnect
    $input connect $tap_net
    dict set ram_taps $name [clock_cell clk_tap_$index $ram_tap [driver_location $feed] $feed $tap_net]
}
global_connect
detailed_placement
estimate_parasitics -placement
# A RAM's clock climbs the tree to the level that brings it nearest ram_lead ps ahead of the registers' mean, since
# the read paths bind before the RAMs' inputs do and the routed clock to a RAM comes later than this estimate.
set levels_up 0
dict for {name buffer} $ram_buffers {
    set tap [dict get $ram_taps $name]
    set input [$tap findITerm A]
    set pin [get_pins [$buffer getName]/Y]
    set best [[$input getNet] getName]
    set best_late [expr {[lateness [list $pin] $spine_sample] + $ram_lead}]
    while {[dict exists $parent $best] && $best_late > $balance_tolerance} {
        set up [dict get $parent $best]
        set location [$tap getLocation]
        $input disconnect
        $input connect $up
        lassign [driver_location $up] x y
        $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        estimate_parasitics -placement
        set late [expr {[lateness [list $pin] $spine_sample] + $ram_lead}]
        if {abs($late) >= abs($best_late)} {
            $input disconnect
            $input connect [$block findNet $best]
            $tap setLocation {*}$location
            break
        }
        set best [$up getName]
        set best_late $late
        incr levels_up
    }
}
detailed_placement
estimate_parasitics -placement
puts "cts: [dict size $rams] RAM clocks, [llength $ram_gates] of them gated, on clock buffers of their own beside [dict size $leaves] register leaves, $levels_up levels up in all"

# balance
# Each slice's own tree adds its insertion delay behind its clk pin, so the branch to a slice is made
# that much earlier than the spine's registers. axi_clk's registers are brought to the mean of the clk
# registers that they exchange data with. Delay cells go in front of a branch's driver, or in front of
# the spine's root where the slices come late.

proc pad {pin name location {cell ""}} {
    if {$cell eq ""} { set cell $::delay_buffer }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
        -buffer_name $name -net_name ${name}_net
}

set insertion(slow) [slice_insertion $::env(SLICE_LIB)]
set insertion(fast) [slice_insertion $::env(SLICE_LIB_FAST)]
foreach corner {slow fast} {
    set root_offset($corner) [expr {[mean_arrival $spine_sample $corner] - [arrival clk_spine_root/A $corner]}]
}

# how much later the spine's registers are clocked than each slice's registers, at the slice's corner
proc slice_gaps {} {
    set gaps {}
    dict for {name driver} $::slice_drivers {
        set corner [dict get $::slice_balance $name]
        set spine [expr {$::root_offset($corner) + [arrival clk_spine_root/A $corner]}]
        dict set gaps $name [expr {$spine - [arrival $name/clk $corner] - $::insertion($corner)}]
    }
    return $gaps
}

set pads 0
for {set round 0} {$round < $max_pads && [tcl::mathfunc::min {*}[dict values [slice_gaps]]] < -$balance_tolerance} {incr round} {
    pad clk_spine_root/A clk_spine_delay [list $trunk_x $hub_y] $::spine_delay_buffer
    incr pads
}
# a slice balanced at the slow corner is padded until it is no earlier than the spine, since the record
# ports' hold binds when it is early
dict for {name driver} $slice_drivers {
    set location [centre_of [$driver getBBox]]
    set limit [expr {[dict get $slice_balance $name] eq "slow" ? 0 : $balance_tolerance}]
    for {set round 0} {$round < $max_pads && [dict get [slice_gaps] $name] > $limit} {incr round} {
        pad [$driver getName]/A clk_${name}_delay $location
        incr pads
    }
}

# registers of clk at either end of a path to or from axi_clk
set crossing {}
foreach {from to end} {axi_clk clk endpoint clk axi_clk startpoint} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set pin [get_property $path $end]
        if {[$pin is_top_level_port] || [get_property [$pin instance] is_macro]} continue
        foreach other [get_pins -of_objects [$pin instance]] {
            if {[string match */CLK [get_full_name $other]]} { lappend crossing $other }
        }
    }
}
set crossing [lsort -unique $crossing]
set axi_root [get_full_name [lindex [get_pins -of_objects [get_nets [$axi_net getName]] -filter "direction == input"] 0]]
for {set round 0} {$round < $max_pads} {incr round} {
    if {[lateness $crossing $axi_registers] < $balance_tolerance} break
    pad $axi_root axi_clk_delay [centre_of [[$block findInst [lindex [split $axi_root /] 0]] getBBox]]
    incr pads
}
puts "cts: $pads delay cells, [llength $crossing] clk registers that exchange data with axi_clk"

# repair keeps off the hand-built part of the tree and its delay cells
set_dont_touch [concat [lmap inst $trunk_cells { get_cells [$inst getName] }] [get_cells -quiet {*_delay* clk_ram_* clk_tap_*}]]

detailed_placement

# timing with propagated clocks, the port budgets from the tree as built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
open_strips
repair_timing -hold -hold_margin $hold_margin
detailed_placement
close_strips
check_placement
estimate_parasitics -placement

# reports
set reports $::env(RESULTS)/cts
file mkdir $reports
report_corner_slacks $reports/slack.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -digits 1 > $reports/setup_paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > $reports/hold_paths_$corner.rpt
}

# insertion delay and skew of each tree, over every register and for each slice's clk pin with its own
# insertion delay
set file [open $reports/clock_trees.rpt w]
foreach corner {slow fast} {
    set ram_clock_pins [get_pins -of_objects [get_nets clk_ram_*] -filter "direction == input"]
    foreach {tree pins} [list clk $spine_registers axi_clk $axi_registers rams $ram_clock_pins] {
        set times [lmap pin $pins { arrival $pin $corner }]
        puts $file [format "%-8s %-5s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" $tree $corner \
            [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    set own $insertion($corner)
    dict for {name driver} $slice_drivers {
        puts $file [format "%-8s %-5s clk pin %6.1f ps, with the slice's own %6.1f ps" $name $corner [arrival $name/clk $corner] \
            [expr {[arrival $name/clk $corner] + $own}]]
    }
}
close $file
report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage cts
