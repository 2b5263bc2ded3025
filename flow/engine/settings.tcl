set design_top ire_engine

# floorplan: die side from the slice's height and the centre channel, spine from what is left
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set max_channel 8.0
set port_strip 3.0
set pin_clearance 1.08
set min_spine 100.0
set spine_margin 4.0
set macro_halo 2.0
set head_master fakeram7_2048x39
set node_master fakeram7_256x256
set count_master fakeregfile_64x64
set slice_master ire_slice
set slices {u_slice_nw R0 north west u_slice_ne R0 north east u_slice_sw MX south west u_slice_se MX south east}

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set mouth_span 60.0

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan: the top's own chains, by clock domain
set scan_chains {32 clk 33 clk 34 clk 35 axi_clk}
set scan_exclude {*gate_stages* *sync_stages*}

# placement
set place_density 0.60
set tap_distance 25
set place_seed 2
