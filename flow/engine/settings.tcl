set design_top ire_engine

# floorplan: die side from the slice's height and the centre channel, spine from what is left
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set max_channel 8.0
# the west strip is wide enough for the request ports' wires to pass the grid's M6 straps there
set port_strip 5.0
# the east strip holds the buffers of 4,112 record ports beside the east slices' record pins. Its width also sets
# where the grid's first M6 strap of the strip falls against the east slices' M6 edge pins: at 7.0 um on the slice of
# run u14 a VDD strap stood 0.036 um inside that edge and the router left 187 shorts on M6 (w17a), at 7.432 um a VSS
# strap began 0.204 um from it, and at 7.864 um the first strap begins 0.636 um from it, beyond strap_clearance.
set east_port_strip 7.864
set pin_clearance 1.08
set min_spine 100.0
set spine_margin 4.0
# the head and node columns stand back from the slices' spine-side pins, whose wires climb to M5 and M6 there
set pin_corridor 10.0
# rows and their rails end short of the macros and slices beside them, clear of the M1 and M2 spacing rules
set row_end_gap 0.216
set macro_halo 2.0
# least distance of the spine's M6 straps from the west slices' spine-side edge, where the slices' M6 pins stand
set strap_clearance 0.54
# the two middle columns of count banks stand apart by this much, since their edges break metal spacing when they abut
set count_gap 0.54
set head_master fakeram7_2048x39
set node_master fakeram7_256x256
set count_master fakeregfile_64x64
set slice_master ire_slice
set slices {u_slice_nw R0 north west u_slice_ne R0 north east u_slice_sw MX south west u_slice_se MX south east}

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set mouth_span 14.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set antenna_margin 10

# decap and fill in every threshold, since a gap takes the implant of its neighbours; RVT holds only the RAMs'
# clock gates
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL DECAPx10_ASAP7_75t_R
    DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_R}

# clock trees: the trunk up the spine and the slice branches by hand, the register trees below them by
# the tree builder
# Every clock cell is SLVT like the slice's own tree, so that the top's and the slices' insertion delays scale
# alike between the corners; in LVT the spine's tree scaled by 1.64 and the slices' by 1.45, and the west slices
# came 90 ps early at the slow corner when balanced at the fast one.
set min_clock_layer M4
set trunk_buffer BUFx16f_ASAP7_75t_SL
set slice_buffer BUFx24_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL
# The spine's delay chain, which holds its registers back to the slices' at the slow corner, is made of large
# buffers: lightly loaded, the kit's BUFx24 is 1.48 to 1.55 times slower at SS than at FF, BUFx2 1.61 to 1.74.
# With BUFx2 the chain scaled by 1.88 (derates included) against the slices' 1.5, so the slices' registers came
# about 20 ps after the spine's at the fast corner, where the request ports' hold binds.
set spine_delay_buffer BUFx24_ASAP7_75t_SL
set ram_buffer BUFx8_ASAP7_75t_SL
set ram_tap BUFx12f_ASAP7_75t_SL
set ram_lead 20
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set trunk_step 60.0
set branch_inset 6.0
set max_skew 25
set balance_tolerance 8
# each slice is balanced at one corner, since its own tree and the spine's scale apart by corner. All four are
# balanced at the slow corner, where setup binds: balanced at the fast corner, the west slices' registers came
# 44 ps ahead of the spine's at the slow corner after the tree, and the request ports into them failed setup by
# 145 ps after routing, while the hold that they met at the fast corner is mended by hold repair at the ports
set slice_balance {u_slice_nw slow u_slice_sw slow u_slice_ne slow u_slice_se slow}
set max_pads 30
set hold_margin 10
# the eco round on extracted wires aims a little clear of sign-off, which read the fast corner's hold 3 ps worse
# than the route stage
set eco_hold_margin 6
# hold buffers on paths under this setup slack may go in the eco stage, and one is taken to hold this much at the fast corner
set eco_setup_floor 15
set eco_hold_buffer_delay 12

# scan: the top's own chains, by clock domain
set scan_chains {32 clk 33 clk 34 clk 35 axi_clk}
set scan_exclude {*gate_stages* *sync_stages*}
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_out_buffer BUFx4_ASAP7_75t_L

# placement
set place_density 0.60
# a port whose cone holds more gates than this keeps them where placement put them
set max_port_gates 8
# registers that open the ports of an edge, by name
set edge_registers {west ^req_open_q west ^u_main_reset.g_gate..0 east ^u_main_reset.g_gate..[2-4]}
# a net at a west or east port that spans no more than this is kept from repair
set port_net_span 12.0
set tap_distance 25
# registers held in the south end of the spine, and those of them left free
set south_end_registers {^(u_regfile|u_axi_slave|u_table_seq)\.}
set south_end_free {^u_regfile\.event_far}
set south_end_height 110.0
set place_seed 2
# a pipeline register further than this from its logic goes beside it
set pipeline_move 20.0
# and goes beside the logic that it feeds only where that logic lies within this half perimeter
set pipeline_cluster 40.0
# a net with more loads than this, such as a reset, counts as a control net and not as logic
set broadcast_sinks 32
