set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_views
read_verilog $::env(RESULTS)/synth.v
link_design $design_top
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]

# die: two slices and the centre channel up the height, the square's width shared by the
# port-buffer strips, two slices and the spine
lassign [master_size $slice_master] slice_width slice_height

# slice origins in nm on the common period of the M4 and M6 tracks (48 and 64 nm, both at a 12 nm phase at
# both levels), so that every edge pin of a slice lies on a top track, mirrored or not. A mirrored slice
# needs its origin plus its height at 24 nm in that period, an upright one its origin at 0, and the widest
# channel within the limit that keeps both is 7.848 um.
set track_period 192
set height_nm [expr {round($slice_height * 1000)}]
set south_nm [expr {(24 - $height_nm) % $track_period}]
set channel_nm [expr {round($max_channel * 1000) - (24 + round($max_channel * 1000)) % $track_period}]
set north_nm [expr {$south_nm + $height_nm + $channel_nm}]
set die [expr {ceil(($north_nm + $height_nm) / ($row_height * 1000) - 1e-6) * $row_height}]
set channel [expr {$channel_nm / 1000.0}]
set spine [expr {$die - $port_strip - $east_port_strip - 2 * $slice_width}]
puts "floorplan: slices [format %.3f $slice_width] x [format %.3f $slice_height] um, die [format %.3f $die] um square, centre channel [format %.3f $channel] um, spine [format %.3f $spine] um"
if {$spine < $min_spine} { error "floorplan: the spine is [format %.1f $spine] um, less than $min_spine um, because the slice is too wide for its height" }

# the core stops short of the west and east edges, so that no strap or via of the grid comes near the pins
initialize_floorplan -site $site_name -die_area [list 0 0 $die $die] \
    -core_area [list $pin_clearance 0 [expr {$die - $pin_clearance}] $die]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set m6 [[[ord::get_db] getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

# slices: the north pair R0 and the south pair MX, so that every slice's south edge faces the centre channel.
# Their x stays on the sites and on the M5 tracks of their south pins (432 nm), their y as derived above.
set slice_x(west) [expr {ceil($port_strip / 0.432 - 1e-6) * 0.432}]
set slice_x(east) [expr {floor(($die - $east_port_strip - $slice_width) / 0.432 + 1e-6) * 0.432}]
set slice_y(north) [expr {$north_nm / 1000.0}]
set slice_y(south) [expr {$south_nm / 1000.0}]
foreach {name orient row side} $slices {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no slice $name" }
    place_fixed $inst $slice_x($side) $slice_y($row) $orient 1
}
set spine_left [expr {$slice_x(west) + $slice_width}]
set spine_right $slice_x(east)
set centre [expr {$die / 2}]

# spine RAMs have their pins on the west edge, on M4: the heads are turned (MY) to face the
# node banks across the walker, and the node banks face west
lassign [master_size $head_master] head_width head_height
lassign [master_size $node_master] node_width node_height
lassign [master_size $count_master] count_width count_height
set head_x [snap [expr {$spine_left + $pin_corridor}] $site_width]
set node_x [snap_down [expr {$spine_right - $pin_corridor - $node_width}] $site_width]
set spine_east [expr {$node_x + $node_width}]

# count banks at the north end: two pairs of columns of four, each pair facing across the channel
# that holds its part of the dispatcher
set counts [find_macros $count_master]
set per_column [expr {[llength $counts] / 4}]
set band_height [expr {$per_column * ($count_height + $row_height)}]
set band_bottom [expr {$die - $spine_margin - $band_height}]
set pair_channel [snap_down [expr {($spine_east - $head_x - 4 * $count_width - $count_gap) / 2}] $site_width]
set column_x [list $head_x [expr {$head_x + $count_width + $pair_channel}] \
    [expr {$head_x + 2 * $count_width + $pair_channel + $count_gap}] [expr {$spine_east - $count_width}]]
foreach bank $counts index [lsearch -all $counts *] {
    set column [expr {$index / $per_column}]
    set y [snap [expr {$band_bottom + ($index % $per_column) * ($count_height + $row_height)}] $row_height]
    set x [snap_down [lindex $column_x $column] $site_width]
    place_fixed $bank $x $y [lindex {MY R0 MY R0} $column]
}

# heads and node banks as one block under the count banks, the heads in one column and the node banks
# in the other. Every head feeds every node bank's address, so no head may sit apart from the others.
set node_pitch [snap [expr {$node_height + $row_height}] $row_height]
set head_pitch [snap [expr {$head_height + $row_height}] $row_height]
set block_bottom [snap $spine_margin $row_height]
set block_top [expr {$block_bottom + max(2 * $head_pitch, 4 * $node_pitch)}]
if {$block_top + $row_height > $band_bottom} { error "floorplan: heads and node banks reach into the count banks" }
foreach head [lreverse [find_macros $head_master]] index {0 1} {
    place_fixed $head $head_x [expr {$block_bottom + $index * $head_pitch}] MY
}
foreach node [lreverse [find_macros $node_master]] index {0 1 2 3} {
    place_fixed $node $node_x [expr {$block_bottom + $index * $node_pitch}] R0
}
puts "floorplan: heads and node banks from [format %.2f $block_bottom] to [format %.2f $block_top] um, count banks from [format %.2f $band_bottom] um"

# taps and rows: rows stop a few sites short of the sides of the slices and RAMs, so that the port-buffer
# strips keep theirs and no rail end meets a macro; the end caps are taps, so short rows between macros are
# tapped too
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $row_end_gap -halo_width_y $macro_halo

source $flow_dir/grid.tcl

# pins by edge: requests west, records, done returns and releases east, the rest south under the spine;
# ports that meet a slice pin take its height
puts "floorplan: [align_ports_to_slices {req_*} west] west and [align_ports_to_slices {rec_*} east] east ports aligned to slice pins"
# clk enters at the foot of the spine's clock trunk, on the M5 track nearest the spine's centre
set centre_dbu [expr {round($centre * [$block getDbUnitsPerMicron])}]
# that is clear of the grid's M5 straps, which reach the die's edge: a track under a strap shorts the pin
set m5 [[ord::get_db_tech] findLayer M5]
set strap_spans {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] ne $m5 || [$sbox yMin] > [expr {round(0.6 * [$block getDbUnitsPerMicron])}]} continue
            lappend strap_spans [list [$sbox xMin] [$sbox xMax]]
        }
    }
}
set clear_dbu [expr {round((0.072 + 0.012) * [$block getDbUnitsPerMicron])}]
set clock_x 0
foreach x [[$block findTrackGrid $m5] getGridX] {
    set clear 1
    foreach span $strap_spans {
        lassign $span x0 x1
        if {$x > $x0 - $clear_dbu && $x < $x1 + $clear_dbu} { set clear 0; break }
    }
    if {$clear && abs($x - $centre_dbu) < abs($clock_x - $centre_dbu)} { set clock_x $x }
}
place_pin -pin_name clk -layer M5 -location [list [microns $clock_x] 0.25] -pin_size {0.024 0.5}
foreach bpin [[$block findBTerm clk] getBPins] { $bpin setPlacementStatus FIRM }

set south_edge [format "bottom:%.2f-%.2f" [expr {$spine_left + 2}] [expr {$spine_right - 2}]]
set mouth [format "right:%.2f-%.2f" [expr {$centre - $mouth_span / 2}] [expr {$centre + $mouth_span / 2}]]
set_io_pin_constraint -region left:* -pin_names [get_ports req_*]
set_io_pin_constraint -region $mouth -pin_names [get_ports {done_* rel_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports rec_*]
set_io_pin_constraint -region $south_edge -pin_names [get_ports {s_axi_* irq clk axi_clk rst_n axi_rst_n scan_*}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1 \
    -min_distance 2 -min_distance_in_tracks

set unplaced {}
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: [lrange $unplaced 0 20]" }

source $flow_dir/scan_swap.tcl

save_stage floorplan
