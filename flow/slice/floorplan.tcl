set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_views
read_verilog $::env(RESULTS)/synth.v
link_design $design_top
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measured area, flops as their scan twins and macros by their outlines
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne "" && ![excluded_from_scan [$inst getName]]} { set master $twin }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# utilization counts cells and macros over the whole core, as sign-off's placement check does,
# so keep-outs and channels come out of the cells' share
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, core [format %.1f $core_area] um2"

# the top's plan gives the proportions and the pins the least height
set ports [lmap term [$block getBTerms] { $term getName }]
set west_south [llength [lsearch -all -inline -regexp $ports {^(w_|rqin_)}]]
set east_south [llength [lsearch -all -inline -regexp $ports {^(e_|rqout_)}]]
set record_count [llength [lsearch -all -inline -glob $ports rec_*]]
set spine_top [expr {$spine_pin_start + max($west_south, $east_south) * $pin_pitch_m4}]
set record_bottom [expr {$spine_top + $record_gap}]
set record_top [expr {$record_bottom + $record_count * $pin_pitch_m6}]
set pin_height [expr {$record_top + $spine_pin_start}]

set row_height 0.27
set site_width 0.054
proc core_outline {core_area} {
    set core_height [expr {max(sqrt($core_area * $::slice_aspect), $::pin_height - 2 * $::core_margin)}]
    set core_height [expr {ceil($core_height / $::row_height) * $::row_height}]
    set highest [expr {floor(($::max_die_height - 2 * $::core_margin) / $::row_height + 1e-6) * $::row_height}]
    set core_height [expr {min($core_height, $highest)}]
    set core_width [expr {ceil($core_area / $core_height / $::site_width) * $::site_width}]
    list $core_width $core_height
}
proc die_of {outline} {
    lassign $outline width height
    expr {($width + 2 * $::core_margin) * ($height + 2 * $::core_margin)}
}
lassign [core_outline $core_area] core_width core_height
# The outline is a limit of the specification: where the target utilization would need a larger die, the core
# shrinks to the largest that fits, and the utilization rises above the target by what the floorplan check allows.
if {[die_of [list $core_width $core_height]] > $max_die_area} {
    set fitted $core_area
    while {[die_of [core_outline $fitted]] > $max_die_area} { set fitted [expr {$fitted - 10.0}] }
    lassign [core_outline $fitted] core_width core_height
    puts "floorplan: [format %.3f $core_utilization] would need a die over [format %.0f $max_die_area] um2; the core\
        shrinks to [format %.1f [expr {$core_width * $core_height}]] um2, utilization\
        [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
}

# least width for the bank columns, the header builders and the copy queues
set bank_lef [[ord::get_db] findMaster $endpoint_master]
set queue_lef [[ord::get_db] findMaster $copy_queue_master]
set macro_columns [expr {$west_band + 2 * (2 * [$bank_lef getWidth] / double($dbu) + $pair_channel) \
    + 2 * $macro_halo + $pair_gap + 2 * $macro_halo + $header_gap + [$queue_lef getWidth] / double($dbu) + $east_band}]
if {$core_width < $macro_columns} {
    puts "floorplan: the macros need [format %.1f $macro_columns] um of width, more than the cells' [format %.1f $core_width] um"
    set core_width [expr {ceil($macro_columns / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, pins need [format %.1f $pin_height] um of height"

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 tracks on the M4 tracks' 12 nm phase, in place of the kit's 16 nm: with both layers' edge pins on one
# phase, a mirrored slice can still stand with every pin on the top's tracks, which no origin allows otherwise
set m6 [[[ord::get_db] getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# endpoint banks in two columns of pairs at the west, each pair facing across its pin channel
set banks [find_macros $endpoint_master]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $pair_channel}]
set column_gap [expr {2 * $macro_halo + $pair_gap}]
set row_gap [expr {2 * $macro_halo + $pair_gap}]
set bank_x0 [snap [expr {$core_x0 + $west_band}] $site_width]
set bank_y0 [snap [expr {$core_y1 - $north_band - 2 * $bank_height - $row_gap}] $row_height]
set index 0
foreach bank $banks {
    set pair [expr {$index / 2}]
    set column [expr {$pair % 2}]
    set row [expr {$pair / 2}]
    set x [expr {$bank_x0 + $column * ($pair_width + $column_gap)}]
    set y [expr {$bank_y0 + $row * ($bank_height + $row_gap)}]
    # the west bank of a pair is mirrored so that its pins face the channel
    if {$index % 2 == 0} {
        place_macro -macro_name [$bank getName] -location [list [snap $x $site_width] $y] -orientation MY
    } else {
        set x [expr {$x + $bank_width + $pair_channel}]
        place_macro -macro_name [$bank getName] -location [list [snap $x $site_width] $y] -orientation R0
    }
    incr index
}

# copy queues at the east edge in the record band, pins facing the header builders
set queues [find_macros $copy_queue_master]
set queue_master [[lindex $queues 0] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set queue_stack [expr {[llength $queues] * $queue_height + ([llength $queues] - 1) * (2 * $macro_halo + $pair_gap)}]
set queue_x [snap [expr {$core_x1 - $east_band - $queue_width}] $site_width]
set queue_y [snap [expr {($record_bottom + $record_top - $queue_stack) / 2}] $row_height]
foreach queue $queues {
    place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0
    set queue_y [snap [expr {$queue_y + $queue_height + 2 * $macro_halo + $pair_gap}] $row_height]
}

# keep-outs, as halos and as placement blockages
foreach macro [concat $banks $queues] {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    $macro setPlacementStatus FIRM
    odb::dbBox_create $macro $halo $halo $halo $halo
    create_blockage -inst [$macro getName] -region [list \
        [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# taps and rows
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/grid.tcl

# pins
# the spine interface and the requests take M4 and M6 in turn, because on M4 alone their wires at the top filled
# the horizontal tracks beside the west slices' east edge
set y [place_edge_pins [lsort -dictionary [lsearch -all -inline -regexp $ports {^w_}]] west $spine_pin_layers $spine_pin_start $pin_pitch_m4]
place_edge_pins [lsort -dictionary [lsearch -all -inline -regexp $ports {^rqin_}]] west $spine_pin_layers $y $pin_pitch_m4
set y [place_edge_pins [lsort -dictionary [lsearch -all -inline -regexp $ports {^e_}]] east $spine_pin_layers $spine_pin_start $pin_pitch_m4]
place_edge_pins [lsort -dictionary [lsearch -all -inline -regexp $ports {^rqout_}]] east $spine_pin_layers $y $pin_pitch_m4

# records: bit i of rec_* on the east edge and bit i of ftin_* on the west edge share one M6 track,
# because a west slice's records run straight across the spine into the east slice's feedthrough
place_edge_pins [record_ports $ports rec] east M6 $record_bottom $pin_pitch_m6
place_edge_pins [record_ports $ports ftin] west M6 $record_bottom $pin_pitch_m6
place_edge_pins [record_ports $ports ftout] east M4 $record_bottom $pin_pitch_m6

set south [lsort -dictionary [lsearch -all -inline -regexp $ports {^(clk|rst_n|scan_|pos_east)}]]
set x [expr {$die_width / 2 - [llength $south] * $south_pin_spacing / 2}]
place_edge_pins $south south M5 $x $south_pin_spacing

set unplaced {}
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: [lrange $unplaced 0 20]" }

source $flow_dir/scan_swap.tcl

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
