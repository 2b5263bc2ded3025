set design_top ire_slice

# floorplan
# cells and macros over the core, with the core sized from the synthesized cells as scan flops
set core_utilization 0.66
# taps add about 0.006 at the floorplan, and row and site rounding less than 0.001
set utilization_tolerance 0.01
# the specification's limit on the slice's outline (die_area_um2 among the slice's limits)
set max_die_area 43300.0
# the top's square holds two slices' heights, the 7.848 um centre channel and up to 0.192 um of track phase,
# rounded up to a row: within the top's limit of 232,000 um2 (481.66 um at most) a slice is 236.6 um high at most
set max_die_height 236.6
# port buffers and repair may raise the placed utilization this far above the target
set placement_growth 0.05
# height over width, from the top's plan of 172 x 224 um a slice
set slice_aspect 1.30
set site_name asap7sc7p5t
set core_margin 1.08
set tap_distance 25

# macros
set endpoint_master fakeram_256x128
set copy_queue_master fakeram7_64x256
set macro_halo 2.0
set pair_channel 10.0
set pair_gap 4.0
set west_band 8.0
set north_band 3.0
set east_band 6.0
set header_gap 4.0

# pins
set pin_pitch_m4 0.096
set spine_pin_layers {M4 M6}
set pin_pitch_m6 0.128
set spine_pin_start 3.0
set record_gap 4.0
set south_pin_spacing 1.0
set pin_length 0.5
set pin_layers {M4 M5 M6}

# grid
set strap_pitch 10.8

# scan
set scan_chains 8
set scan_exclude {*gate_stages* *sync_stages*}
set scan_band 5.4

# placement
set place_density 0.70
set port_register_inset 3.0

# clock tree
# skew at the port registers comes out of the port budgets, which count from the mean arrival
set clock_max_skew 10
set clock_wire_layer M5
# SLVT buffers give the tree about 250 ps of insertion against 310 in LVT, and the 5% derates act on less of it
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set small_clock_buffer BUFx4_ASAP7_75t_SL
set port_buffer BUFx4_ASAP7_75t_L
# flat timing of the engine reads hold inside a slice a few ps worse than the slice alone
set hold_margin 10

# routing
set min_routing_layer M2
set max_routing_layer M6
# decap and fill in every threshold, since a gap takes the implant of its neighbours
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
