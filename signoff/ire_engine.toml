include = "signoff/ire_engine.limits.toml"
design = "designs/ire_engine.json"
related_clocks = [["clk", "axi_clk"]]

# the slice's views, written from its own layout
[vars]
slice_lef = "build/ire_slice/views/ire_slice.lef"
slice_slow = "build/ire_slice/views/ire_slice_slow.lib"
slice_fast = "build/ire_slice/views/ire_slice_fast.lib"
slice_typical = "build/ire_slice/views/ire_slice_typical.lib"

[files]
synth = "build/ire_engine/synth.v"
def = "build/ire_engine/eco.def"
gds = "build/ire_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ire_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ire_engine_shift.sdc"]

# the scan ports in the functional mode, where the tester holds the chains still
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the slice's own memories, which its RTL holds
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "ire_slice"
lef = "$slice_lef"
gds = "build/ire_slice/final.gds"
lib = { slow = "$slice_slow", fast = "$slice_fast", typical = "$slice_typical" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into its own domain by a two-flop synchronizer whose output is the domain's synchronous reset; each port gate is a chain of two flops that the input clears at once, the first sampling that synchronous reset, so the gates release two edges after it"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both reset synchronizers released while the chains shift"

# the AXI4-Lite slave takes every access as a full word (Beaver-IRE interface, section Registers)
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "address bits 1:0, the write strobes and the protection signals are ignored, since every register access is a full 32-bit word"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose codes differ in bit 1 alone"

# synthesis rebuilds the register file's split counters, whose carry and high words then differ register by
# register from the RTL, while the whole netlist proves equal to it
[[retimed]]
registers = ["u_regfile.count_high*", "u_regfile.count_carry*"]
reason = "synthesis re-encodes the carry between the split counter words; the equivalence check proves the routed netlist equal to the RTL"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after the first global placement"

# the saturation arm of the drop statistics backlog
[[coverage.exclude]]
module = "ire_prune"
text = ["stat_pending[f] <= stat_total[f][STAT_W] ? '1"]
reason = "a class of events saturates only after it outruns the drain of three a cycle by 61, but a slice reads at most two members and one source a cycle and holds no more than 18 member reads (two reorder buffers of 9) and 4 source misses, so the backlog stays far below 61"

# supplies fed at the bumps of the project's own bump plan, not over the whole M9 mesh
[power]
mode = "func"
# bump plan: written by scripts/bump_plan.py from the routed top, do not edit by hand
sources.VDD = [["M9", 19.080, 17.220], ["M9", 19.080, 23.220], ["M9", 19.080, 29.220], ["M9", 24.680, 17.220], ["M9", 24.680, 23.220], ["M9", 24.680, 29.220], ["M9", 30.280, 17.220], ["M9", 30.280, 23.220], ["M9", 30.280, 29.220], ["M9", 103.080, 17.220], ["M9", 103.080, 23.220], ["M9", 103.080, 29.220], ["M9", 108.680, 17.220], ["M9", 108.680, 23.220], ["M9", 108.680, 29.220], ["M9", 114.280, 17.220], ["M9", 114.280, 23.220], ["M9", 114.280, 29.220], ["M9", 192.680, 17.220], ["M9", 192.680, 23.220], ["M9", 192.680, 29.220], ["M9", 198.280, 17.220], ["M9", 198.280, 23.220], ["M9", 198.280, 29.220], ["M9", 276.680, 17.220], ["M9", 276.680, 23.220], ["M9", 276.680, 29.220], ["M9", 282.280, 17.220], ["M9", 282.280, 23.220], ["M9", 282.280, 29.220], ["M9", 287.880, 17.220], ["M9", 287.880, 23.220], ["M9", 287.880, 29.220], ["M9", 366.280, 17.220], ["M9", 366.280, 23.220], ["M9", 366.280, 29.220], ["M9", 371.880, 17.220], ["M9", 371.880, 23.220], ["M9", 371.880, 29.220], ["M9", 450.280, 17.220], ["M9", 450.280, 23.220], ["M9", 450.280, 29.220], ["M9", 455.880, 17.220], ["M9", 455.880, 23.220], ["M9", 455.880, 29.220], ["M9", 461.480, 17.220], ["M9", 461.480, 23.220], ["M9", 461.480, 29.220], ["M9", 63.880, 60.420], ["M9", 63.880, 66.420], ["M9", 63.880, 72.420], ["M9", 69.480, 60.420], ["M9", 69.480, 66.420], ["M9", 69.480, 72.420], ["M9", 147.880, 60.420], ["M9", 147.880, 66.420], ["M9", 147.880, 72.420], ["M9", 153.480, 60.420], ["M9", 153.480, 66.420], ["M9", 153.480, 72.420], ["M9", 159.080, 60.420], ["M9", 159.080, 66.420], ["M9", 159.080, 72.420], ["M9", 237.480, 60.420], ["M9", 237.480, 66.420], ["M9", 237.480, 72.420], ["M9", 243.080, 60.420], ["M9", 243.080, 66.420], ["M9", 243.080, 72.420], ["M9", 321.480, 60.420], ["M9", 321.480, 66.420], ["M9", 321.480, 72.420], ["M9", 327.080, 60.420], ["M9", 327.080, 66.420], ["M9", 327.080, 72.420], ["M9", 332.680, 60.420], ["M9", 332.680, 66.420], ["M9", 332.680, 72.420], ["M9", 405.480, 60.420], ["M9", 405.480, 66.420], ["M9", 405.480, 72.420], ["M9", 411.080, 60.420], ["M9", 411.080, 66.420], ["M9", 411.080, 72.420], ["M9", 416.680, 60.420], ["M9", 416.680, 66.420], ["M9", 416.680, 72.420], ["M9", 19.080, 103.620], ["M9", 19.080, 109.620], ["M9", 19.080, 115.620], ["M9", 24.680, 103.620], ["M9", 24.680, 109.620], ["M9", 24.680, 115.620], ["M9", 30.280, 103.620], ["M9", 30.280, 109.620], ["M9", 30.280, 115.620], ["M9", 103.080, 103.620], ["M9", 103.080, 109.620], ["M9", 103.080, 115.620], ["M9", 108.680, 103.620], ["M9", 108.680, 109.620], ["M9", 108.680, 115.620], ["M9", 114.280, 103.620], ["M9", 114.280, 109.620], ["M9", 114.280, 115.620], ["M9", 192.680, 103.620], ["M9", 192.680, 109.620], ["M9", 192.680, 115.620], ["M9", 198.280, 103.620], ["M9", 198.280, 109.620], ["M9", 198.280, 115.620], ["M9", 276.680, 103.620], ["M9", 276.680, 109.620], ["M9", 276.680, 115.620], ["M9", 282.280, 103.620], ["M9", 282.280, 109.620], ["M9", 282.280, 115.620], ["M9", 287.880, 103.620], ["M9", 287.880, 109.620], ["M9", 287.880, 115.620], ["M9", 366.280, 103.620], ["M9", 366.280, 109.620], ["M9", 366.280, 115.620], ["M9", 371.880, 103.620], ["M9", 371.880, 109.620], ["M9", 371.880, 115.620], ["M9", 450.280, 103.620], ["M9", 450.280, 109.620], ["M9", 450.280, 115.620], ["M9", 455.880, 103.620], ["M9", 455.880, 109.620], ["M9", 455.880, 115.620], ["M9", 461.480, 103.620], ["M9", 461.480, 109.620], ["M9", 461.480, 115.620], ["M9", 63.880, 146.820], ["M9", 63.880, 152.820], ["M9", 63.880, 158.820], ["M9", 69.480, 146.820], ["M9", 69.480, 152.820], ["M9", 69.480, 158.820], ["M9", 147.880, 146.820], ["M9", 147.880, 152.820], ["M9", 147.880, 158.820], ["M9", 153.480, 146.820], ["M9", 153.480, 152.820], ["M9", 153.480, 158.820], ["M9", 159.080, 146.820], ["M9", 159.080, 152.820], ["M9", 159.080, 158.820], ["M9", 237.480, 146.820], ["M9", 237.480, 152.820], ["M9", 237.480, 158.820], ["M9", 243.080, 146.820], ["M9", 243.080, 152.820], ["M9", 243.080, 158.820], ["M9", 321.480, 146.820], ["M9", 321.480, 152.820], ["M9", 321.480, 158.820], ["M9", 327.080, 146.820], ["M9", 327.080, 152.820], ["M9", 327.080, 158.820], ["M9", 332.680, 146.820], ["M9", 332.680, 152.820], ["M9", 332.680, 158.820], ["M9", 405.480, 146.820], ["M9", 405.480, 152.820], ["M9", 405.480, 158.820], ["M9", 411.080, 146.820], ["M9", 411.080, 152.820], ["M9", 411.080, 158.820], ["M9", 416.680, 146.820], ["M9", 416.680, 152.820], ["M9", 416.680, 158.820], ["M9", 19.080, 190.020], ["M9", 19.080, 196.020], ["M9", 19.080, 202.020], ["M9", 24.680, 190.020], ["M9", 24.680, 196.020], ["M9", 24.680, 202.020], ["M9", 30.280, 190.020], ["M9", 30.280, 196.020], ["M9", 30.280, 202.020], ["M9", 103.080, 190.020], ["M9", 103.080, 196.020], ["M9", 103.080, 202.020], ["M9", 108.680, 190.020], ["M9", 108.680, 196.020], ["M9", 108.680, 202.020], ["M9", 114.280, 190.020], ["M9", 114.280, 196.020], ["M9", 114.280, 202.020], ["M9", 192.680, 190.020], ["M9", 192.680, 196.020], ["M9", 192.680, 202.020], ["M9", 198.280, 190.020], ["M9", 198.280, 196.020], ["M9", 198.280, 202.020], ["M9", 276.680, 190.020], ["M9", 276.680, 196.020], ["M9", 276.680, 202.020], ["M9", 282.280, 190.020], ["M9", 282.280, 196.020], ["M9", 282.280, 202.020], ["M9", 287.880, 190.020], ["M9", 287.880, 196.020], ["M9", 287.880, 202.020], ["M9", 366.280, 190.020], ["M9", 366.280, 196.020], ["M9", 366.280, 202.020], ["M9", 371.880, 190.020], ["M9", 371.880, 196.020], ["M9", 371.880, 202.020], ["M9", 450.280, 190.020], ["M9", 450.280, 196.020], ["M9", 450.280, 202.020], ["M9", 455.880, 190.020], ["M9", 455.880, 196.020], ["M9", 455.880, 202.020], ["M9", 461.480, 190.020], ["M9", 461.480, 196.020], ["M9", 461.480, 202.020], ["M9", 63.880, 233.220], ["M9", 63.880, 239.220], ["M9", 63.880, 245.220], ["M9", 69.480, 233.220], ["M9", 69.480, 239.220], ["M9", 69.480, 245.220], ["M9", 147.880, 233.220], ["M9", 147.880, 239.220], ["M9", 147.880, 245.220], ["M9", 153.480, 233.220], ["M9", 153.480, 239.220], ["M9", 153.480, 245.220], ["M9", 159.080, 233.220], ["M9", 159.080, 239.220], ["M9", 159.080, 245.220], ["M9", 237.480, 233.220], ["M9", 237.480, 239.220], ["M9", 237.480, 245.220], ["M9", 243.080, 233.220], ["M9", 243.080, 239.220], ["M9", 243.080, 245.220], ["M9", 321.480, 233.220], ["M9", 321.480, 239.220], ["M9", 321.480, 245.220], ["M9", 327.080, 233.220], ["M9", 327.080, 239.220], ["M9", 327.080, 245.220], ["M9", 332.680, 233.220], ["M9", 332.680, 239.220], ["M9", 332.680, 245.220], ["M9", 405.480, 233.220], ["M9", 405.480, 239.220], ["M9", 405.480, 245.220], ["M9", 411.080, 233.220], ["M9", 411.080, 239.220], ["M9", 411.080, 245.220], ["M9", 416.680, 233.220], ["M9", 416.680, 239.220], ["M9", 416.680, 245.220], ["M9", 19.080, 276.420], ["M9", 19.080, 282.420], ["M9", 19.080, 288.420], ["M9", 24.680, 276.420], ["M9", 24.680, 282.420], ["M9", 24.680, 288.420], ["M9", 30.280, 276.420], ["M9", 30.280, 282.420], ["M9", 30.280, 288.420], ["M9", 103.080, 276.420], ["M9", 103.080, 282.420], ["M9", 103.080, 288.420], ["M9", 108.680, 276.420], ["M9", 108.680, 282.420], ["M9", 108.680, 288.420], ["M9", 114.280, 276.420], ["M9", 114.280, 282.420], ["M9", 114.280, 288.420], ["M9", 192.680, 276.420], ["M9", 192.680, 282.420], ["M9", 192.680, 288.420], ["M9", 198.280, 276.420], ["M9", 198.280, 282.420], ["M9", 198.280, 288.420], ["M9", 276.680, 276.420], ["M9", 276.680, 282.420], ["M9", 276.680, 288.420], ["M9", 282.280, 276.420], ["M9", 282.280, 282.420], ["M9", 282.280, 288.420], ["M9", 287.880, 276.420], ["M9", 287.880, 282.420], ["M9", 287.880, 288.420], ["M9", 366.280, 276.420], ["M9", 366.280, 282.420], ["M9", 366.280, 288.420], ["M9", 371.880, 276.420], ["M9", 371.880, 282.420], ["M9", 371.880, 288.420], ["M9", 450.280, 276.420], ["M9", 450.280, 282.420], ["M9", 450.280, 288.420], ["M9", 455.880, 276.420], ["M9", 455.880, 282.420], ["M9", 455.880, 288.420], ["M9", 461.480, 276.420], ["M9", 461.480, 282.420], ["M9", 461.480, 288.420], ["M9", 63.880, 319.620], ["M9", 63.880, 325.620], ["M9", 63.880, 331.620], ["M9", 69.480, 319.620], ["M9", 69.480, 325.620], ["M9", 69.480, 331.620], ["M9", 147.880, 319.620], ["M9", 147.880, 325.620], ["M9", 147.880, 331.620], ["M9", 153.480, 319.620], ["M9", 153.480, 325.620], ["M9", 153.480, 331.620], ["M9", 159.080, 319.620], ["M9", 159.080, 325.620], ["M9", 159.080, 331.620], ["M9", 237.480, 319.620], ["M9", 237.480, 325.620], ["M9", 237.480, 331.620], ["M9", 243.080, 319.620], ["M9", 243.080, 325.620], ["M9", 243.080, 331.620], ["M9", 321.480, 319.620], ["M9", 321.480, 325.620], ["M9", 321.480, 331.620], ["M9", 327.080, 319.620], ["M9", 327.080, 325.620], ["M9", 327.080, 331.620], ["M9", 332.680, 319.620], ["M9", 332.680, 325.620], ["M9", 332.680, 331.620], ["M9", 405.480, 319.620], ["M9", 405.480, 325.620], ["M9", 405.480, 331.620], ["M9", 411.080, 319.620], ["M9", 411.080, 325.620], ["M9", 411.080, 331.620], ["M9", 416.680, 319.620], ["M9", 416.680, 325.620], ["M9", 416.680, 331.620], ["M9", 19.080, 362.820], ["M9", 19.080, 368.820], ["M9", 19.080, 374.820], ["M9", 24.680, 362.820], ["M9", 24.680, 368.820], ["M9", 24.680, 374.820], ["M9", 30.280, 362.820], ["M9", 30.280, 368.820], ["M9", 30.280, 374.820], ["M9", 103.080, 362.820], ["M9", 103.080, 368.820], ["M9", 103.080, 374.820], ["M9", 108.680, 362.820], ["M9", 108.680, 368.820], ["M9", 108.680, 374.820], ["M9", 114.280, 362.820], ["M9", 114.280, 368.820], ["M9", 114.280, 374.820], ["M9", 192.680, 362.820], ["M9", 192.680, 368.820], ["M9", 192.680, 374.820], ["M9", 198.280, 362.820], ["M9", 198.280, 368.820], ["M9", 198.280, 374.820], ["M9", 276.680, 362.820], ["M9", 276.680, 368.820], ["M9", 276.680, 374.820], ["M9", 282.280, 362.820], ["M9", 282.280, 368.820], ["M9", 282.280, 374.820], ["M9", 287.880, 362.820], ["M9", 287.880, 368.820], ["M9", 287.880, 374.820], ["M9", 366.280, 362.820], ["M9", 366.280, 368.820], ["M9", 366.280, 374.820], ["M9", 371.880, 362.820], ["M9", 371.880, 368.820], ["M9", 371.880, 374.820], ["M9", 450.280, 362.820], ["M9", 450.280, 368.820], ["M9", 450.280, 374.820], ["M9", 455.880, 362.820], ["M9", 455.880, 368.820], ["M9", 455.880, 374.820], ["M9", 461.480, 362.820], ["M9", 461.480, 368.820], ["M9", 461.480, 374.820], ["M9", 63.880, 406.020], ["M9", 63.880, 412.020], ["M9", 63.880, 418.020], ["M9", 69.480, 406.020], ["M9", 69.480, 412.020], ["M9", 69.480, 418.020], ["M9", 147.880, 406.020], ["M9", 147.880, 412.020], ["M9", 147.880, 418.020], ["M9", 153.480, 406.020], ["M9", 153.480, 412.020], ["M9", 153.480, 418.020], ["M9", 159.080, 406.020], ["M9", 159.080, 412.020], ["M9", 159.080, 418.020], ["M9", 237.480, 406.020], ["M9", 237.480, 412.020], ["M9", 237.480, 418.020], ["M9", 243.080, 406.020], ["M9", 243.080, 412.020], ["M9", 243.080, 418.020], ["M9", 321.480, 406.020], ["M9", 321.480, 412.020], ["M9", 321.480, 418.020], ["M9", 327.080, 406.020], ["M9", 327.080, 412.020], ["M9", 327.080, 418.020], ["M9", 332.680, 406.020], ["M9", 332.680, 412.020], ["M9", 332.680, 418.020], ["M9", 405.480, 406.020], ["M9", 405.480, 412.020], ["M9", 405.480, 418.020], ["M9", 411.080, 406.020], ["M9", 411.080, 412.020], ["M9", 411.080, 418.020], ["M9", 416.680, 406.020], ["M9", 416.680, 412.020], ["M9", 416.680, 418.020], ["M9", 19.080, 449.220], ["M9", 19.080, 455.220], ["M9", 19.080, 461.220], ["M9", 24.680, 449.220], ["M9", 24.680, 455.220], ["M9", 24.680, 461.220], ["M9", 30.280, 449.220], ["M9", 30.280, 455.220], ["M9", 30.280, 461.220], ["M9", 103.080, 449.220], ["M9", 103.080, 455.220], ["M9", 103.080, 461.220], ["M9", 108.680, 449.220], ["M9", 108.680, 455.220], ["M9", 108.680, 461.220], ["M9", 114.280, 449.220], ["M9", 114.280, 455.220], ["M9", 114.280, 461.220], ["M9", 192.680, 449.220], ["M9", 192.680, 455.220], ["M9", 192.680, 461.220], ["M9", 198.280, 449.220], ["M9", 198.280, 455.220], ["M9", 198.280, 461.220], ["M9", 276.680, 449.220], ["M9", 276.680, 455.220], ["M9", 276.680, 461.220], ["M9", 282.280, 449.220], ["M9", 282.280, 455.220], ["M9", 282.280, 461.220], ["M9", 287.880, 449.220], ["M9", 287.880, 455.220], ["M9", 287.880, 461.220], ["M9", 366.280, 449.220], ["M9", 366.280, 455.220], ["M9", 366.280, 461.220], ["M9", 371.880, 449.220], ["M9", 371.880, 455.220], ["M9", 371.880, 461.220], ["M9", 450.280, 449.220], ["M9", 450.280, 455.220], ["M9", 450.280, 461.220], ["M9", 455.880, 449.220], ["M9", 455.880, 455.220], ["M9", 455.880, 461.220], ["M9", 461.480, 449.220], ["M9", 461.480, 455.220], ["M9", 461.480, 461.220]]
sources.VSS = [["M9", 61.080, 17.220], ["M9", 61.080, 23.220], ["M9", 61.080, 29.220], ["M9", 66.680, 17.220], ["M9", 66.680, 23.220], ["M9", 66.680, 29.220], ["M9", 72.280, 17.220], ["M9", 72.280, 23.220], ["M9", 72.280, 29.220], ["M9", 150.680, 17.220], ["M9", 150.680, 23.220], ["M9", 150.680, 29.220], ["M9", 156.280, 17.220], ["M9", 156.280, 23.220], ["M9", 156.280, 29.220], ["M9", 234.680, 17.220], ["M9", 234.680, 23.220], ["M9", 234.680, 29.220], ["M9", 240.280, 17.220], ["M9", 240.280, 23.220], ["M9", 240.280, 29.220], ["M9", 245.880, 17.220], ["M9", 245.880, 23.220], ["M9", 245.880, 29.220], ["M9", 318.680, 17.220], ["M9", 318.680, 23.220], ["M9", 318.680, 29.220], ["M9", 324.280, 17.220], ["M9", 324.280, 23.220], ["M9", 324.280, 29.220], ["M9", 329.880, 17.220], ["M9", 329.880, 23.220], ["M9", 329.880, 29.220], ["M9", 408.280, 17.220], ["M9", 408.280, 23.220], ["M9", 408.280, 29.220], ["M9", 413.880, 17.220], ["M9", 413.880, 23.220], ["M9", 413.880, 29.220], ["M9", 16.280, 60.420], ["M9", 16.280, 66.420], ["M9", 16.280, 72.420], ["M9", 21.880, 60.420], ["M9", 21.880, 66.420], ["M9", 21.880, 72.420], ["M9", 27.480, 60.420], ["M9", 27.480, 66.420], ["M9", 27.480, 72.420], ["M9", 105.880, 60.420], ["M9", 105.880, 66.420], ["M9", 105.880, 72.420], ["M9", 111.480, 60.420], ["M9", 111.480, 66.420], ["M9", 111.480, 72.420], ["M9", 189.880, 60.420], ["M9", 189.880, 66.420], ["M9", 189.880, 72.420], ["M9", 195.480, 60.420], ["M9", 195.480, 66.420], ["M9", 195.480, 72.420], ["M9", 201.080, 60.420], ["M9", 201.080, 66.420], ["M9", 201.080, 72.420], ["M9", 279.480, 60.420], ["M9", 279.480, 66.420], ["M9", 279.480, 72.420], ["M9", 285.080, 60.420], ["M9", 285.080, 66.420], ["M9", 285.080, 72.420], ["M9", 363.480, 60.420], ["M9", 363.480, 66.420], ["M9", 363.480, 72.420], ["M9", 369.080, 60.420], ["M9", 369.080, 66.420], ["M9", 369.080, 72.420], ["M9", 374.680, 60.420], ["M9", 374.680, 66.420], ["M9", 374.680, 72.420], ["M9", 453.080, 60.420], ["M9", 453.080, 66.420], ["M9", 453.080, 72.420], ["M9", 458.680, 60.420], ["M9", 458.680, 66.420], ["M9", 458.680, 72.420], ["M9", 61.080, 103.620], ["M9", 61.080, 109.620], ["M9", 61.080, 115.620], ["M9", 66.680, 103.620], ["M9", 66.680, 109.620], ["M9", 66.680, 115.620], ["M9", 72.280, 103.620], ["M9", 72.280, 109.620], ["M9", 72.280, 115.620], ["M9", 150.680, 103.620], ["M9", 150.680, 109.620], ["M9", 150.680, 115.620], ["M9", 156.280, 103.620], ["M9", 156.280, 109.620], ["M9", 156.280, 115.620], ["M9", 234.680, 103.620], ["M9", 234.680, 109.620], ["M9", 234.680, 115.620], ["M9", 240.280, 103.620], ["M9", 240.280, 109.620], ["M9", 240.280, 115.620], ["M9", 245.880, 103.620], ["M9", 245.880, 109.620], ["M9", 245.880, 115.620], ["M9", 318.680, 103.620], ["M9", 318.680, 109.620], ["M9", 318.680, 115.620], ["M9", 324.280, 103.620], ["M9", 324.280, 109.620], ["M9", 324.280, 115.620], ["M9", 329.880, 103.620], ["M9", 329.880, 109.620], ["M9", 329.880, 115.620], ["M9", 408.280, 103.620], ["M9", 408.280, 109.620], ["M9", 408.280, 115.620], ["M9", 413.880, 103.620], ["M9", 413.880, 109.620], ["M9", 413.880, 115.620], ["M9", 16.280, 146.820], ["M9", 16.280, 152.820], ["M9", 16.280, 158.820], ["M9", 21.880, 146.820], ["M9", 21.880, 152.820], ["M9", 21.880, 158.820], ["M9", 27.480, 146.820], ["M9", 27.480, 152.820], ["M9", 27.480, 158.820], ["M9", 105.880, 146.820], ["M9", 105.880, 152.820], ["M9", 105.880, 158.820], ["M9", 111.480, 146.820], ["M9", 111.480, 152.820], ["M9", 111.480, 158.820], ["M9", 189.880, 146.820], ["M9", 189.880, 152.820], ["M9", 189.880, 158.820], ["M9", 195.480, 146.820], ["M9", 195.480, 152.820], ["M9", 195.480, 158.820], ["M9", 201.080, 146.820], ["M9", 201.080, 152.820], ["M9", 201.080, 158.820], ["M9", 279.480, 146.820], ["M9", 279.480, 152.820], ["M9", 279.480, 158.820], ["M9", 285.080, 146.820], ["M9", 285.080, 152.820], ["M9", 285.080, 158.820], ["M9", 363.480, 146.820], ["M9", 363.480, 152.820], ["M9", 363.480, 158.820], ["M9", 369.080, 146.820], ["M9", 369.080, 152.820], ["M9", 369.080, 158.820], ["M9", 374.680, 146.820], ["M9", 374.680, 152.820], ["M9", 374.680, 158.820], ["M9", 453.080, 146.820], ["M9", 453.080, 152.820], ["M9", 453.080, 158.820], ["M9", 458.680, 146.820], ["M9", 458.680, 152.820], ["M9", 458.680, 158.820], ["M9", 61.080, 190.020], ["M9", 61.080, 196.020], ["M9", 61.080, 202.020], ["M9", 66.680, 190.020], ["M9", 66.680, 196.020], ["M9", 66.680, 202.020], ["M9", 72.280, 190.020], ["M9", 72.280, 196.020], ["M9", 72.280, 202.020], ["M9", 150.680, 190.020], ["M9", 150.680, 196.020], ["M9", 150.680, 202.020], ["M9", 156.280, 190.020], ["M9", 156.280, 196.020], ["M9", 156.280, 202.020], ["M9", 234.680, 190.020], ["M9", 234.680, 196.020], ["M9", 234.680, 202.020], ["M9", 240.280, 190.020], ["M9", 240.280, 196.020], ["M9", 240.280, 202.020], ["M9", 245.880, 190.020], ["M9", 245.880, 196.020], ["M9", 245.880, 202.020], ["M9", 318.680, 190.020], ["M9", 318.680, 196.020], ["M9", 318.680, 202.020], ["M9", 324.280, 190.020], ["M9", 324.280, 196.020], ["M9", 324.280, 202.020], ["M9", 329.880, 190.020], ["M9", 329.880, 196.020], ["M9", 329.880, 202.020], ["M9", 408.280, 190.020], ["M9", 408.280, 196.020], ["M9", 408.280, 202.020], ["M9", 413.880, 190.020], ["M9", 413.880, 196.020], ["M9", 413.880, 202.020], ["M9", 16.280, 233.220], ["M9", 16.280, 239.220], ["M9", 16.280, 245.220], ["M9", 21.880, 233.220], ["M9", 21.880, 239.220], ["M9", 21.880, 245.220], ["M9", 27.480, 233.220], ["M9", 27.480, 239.220], ["M9", 27.480, 245.220], ["M9", 105.880, 233.220], ["M9", 105.880, 239.220], ["M9", 105.880, 245.220], ["M9", 111.480, 233.220], ["M9", 111.480, 239.220], ["M9", 111.480, 245.220], ["M9", 189.880, 233.220], ["M9", 189.880, 239.220], ["M9", 189.880, 245.220], ["M9", 195.480, 233.220], ["M9", 195.480, 239.220], ["M9", 195.480, 245.220], ["M9", 201.080, 233.220], ["M9", 201.080, 239.220], ["M9", 201.080, 245.220], ["M9", 279.480, 233.220], ["M9", 279.480, 239.220], ["M9", 279.480, 245.220], ["M9", 285.080, 233.220], ["M9", 285.080, 239.220], ["M9", 285.080, 245.220], ["M9", 363.480, 233.220], ["M9", 363.480, 239.220], ["M9", 363.480, 245.220], ["M9", 369.080, 233.220], ["M9", 369.080, 239.220], ["M9", 369.080, 245.220], ["M9", 374.680, 233.220], ["M9", 374.680, 239.220], ["M9", 374.680, 245.220], ["M9", 453.080, 233.220], ["M9", 453.080, 239.220], ["M9", 453.080, 245.220], ["M9", 458.680, 233.220], ["M9", 458.680, 239.220], ["M9", 458.680, 245.220], ["M9", 61.080, 276.420], ["M9", 61.080, 282.420], ["M9", 61.080, 288.420], ["M9", 66.680, 276.420], ["M9", 66.680, 282.420], ["M9", 66.680, 288.420], ["M9", 72.280, 276.420], ["M9", 72.280, 282.420], ["M9", 72.280, 288.420], ["M9", 150.680, 276.420], ["M9", 150.680, 282.420], ["M9", 150.680, 288.420], ["M9", 156.280, 276.420], ["M9", 156.280, 282.420], ["M9", 156.280, 288.420], ["M9", 234.680, 276.420], ["M9", 234.680, 282.420], ["M9", 234.680, 288.420], ["M9", 240.280, 276.420], ["M9", 240.280, 282.420], ["M9", 240.280, 288.420], ["M9", 245.880, 276.420], ["M9", 245.880, 282.420], ["M9", 245.880, 288.420], ["M9", 318.680, 276.420], ["M9", 318.680, 282.420], ["M9", 318.680, 288.420], ["M9", 324.280, 276.420], ["M9", 324.280, 282.420], ["M9", 324.280, 288.420], ["M9", 329.880, 276.420], ["M9", 329.880, 282.420], ["M9", 329.880, 288.420], ["M9", 408.280, 276.420], ["M9", 408.280, 282.420], ["M9", 408.280, 288.420], ["M9", 413.880, 276.420], ["M9", 413.880, 282.420], ["M9", 413.880, 288.420], ["M9", 16.280, 319.620], ["M9", 16.280, 325.620], ["M9", 16.280, 331.620], ["M9", 21.880, 319.620], ["M9", 21.880, 325.620], ["M9", 21.880, 331.620], ["M9", 27.480, 319.620], ["M9", 27.480, 325.620], ["M9", 27.480, 331.620], ["M9", 105.880, 319.620], ["M9", 105.880, 325.620], ["M9", 105.880, 331.620], ["M9", 111.480, 319.620], ["M9", 111.480, 325.620], ["M9", 111.480, 331.620], ["M9", 189.880, 319.620], ["M9", 189.880, 325.620], ["M9", 189.880, 331.620], ["M9", 195.480, 319.620], ["M9", 195.480, 325.620], ["M9", 195.480, 331.620], ["M9", 201.080, 319.620], ["M9", 201.080, 325.620], ["M9", 201.080, 331.620], ["M9", 279.480, 319.620], ["M9", 279.480, 325.620], ["M9", 279.480, 331.620], ["M9", 285.080, 319.620], ["M9", 285.080, 325.620], ["M9", 285.080, 331.620], ["M9", 363.480, 319.620], ["M9", 363.480, 325.620], ["M9", 363.480, 331.620], ["M9", 369.080, 319.620], ["M9", 369.080, 325.620], ["M9", 369.080, 331.620], ["M9", 374.680, 319.620], ["M9", 374.680, 325.620], ["M9", 374.680, 331.620], ["M9", 453.080, 319.620], ["M9", 453.080, 325.620], ["M9", 453.080, 331.620], ["M9", 458.680, 319.620], ["M9", 458.680, 325.620], ["M9", 458.680, 331.620], ["M9", 61.080, 362.820], ["M9", 61.080, 368.820], ["M9", 61.080, 374.820], ["M9", 66.680, 362.820], ["M9", 66.680, 368.820], ["M9", 66.680, 374.820], ["M9", 72.280, 362.820], ["M9", 72.280, 368.820], ["M9", 72.280, 374.820], ["M9", 150.680, 362.820], ["M9", 150.680, 368.820], ["M9", 150.680, 374.820], ["M9", 156.280, 362.820], ["M9", 156.280, 368.820], ["M9", 156.280, 374.820], ["M9", 234.680, 362.820], ["M9", 234.680, 368.820], ["M9", 234.680, 374.820], ["M9", 240.280, 362.820], ["M9", 240.280, 368.820], ["M9", 240.280, 374.820], ["M9", 245.880, 362.820], ["M9", 245.880, 368.820], ["M9", 245.880, 374.820], ["M9", 318.680, 362.820], ["M9", 318.680, 368.820], ["M9", 318.680, 374.820], ["M9", 324.280, 362.820], ["M9", 324.280, 368.820], ["M9", 324.280, 374.820], ["M9", 329.880, 362.820], ["M9", 329.880, 368.820], ["M9", 329.880, 374.820], ["M9", 408.280, 362.820], ["M9", 408.280, 368.820], ["M9", 408.280, 374.820], ["M9", 413.880, 362.820], ["M9", 413.880, 368.820], ["M9", 413.880, 374.820], ["M9", 16.280, 406.020], ["M9", 16.280, 412.020], ["M9", 16.280, 418.020], ["M9", 21.880, 406.020], ["M9", 21.880, 412.020], ["M9", 21.880, 418.020], ["M9", 27.480, 406.020], ["M9", 27.480, 412.020], ["M9", 27.480, 418.020], ["M9", 105.880, 406.020], ["M9", 105.880, 412.020], ["M9", 105.880, 418.020], ["M9", 111.480, 406.020], ["M9", 111.480, 412.020], ["M9", 111.480, 418.020], ["M9", 189.880, 406.020], ["M9", 189.880, 412.020], ["M9", 189.880, 418.020], ["M9", 195.480, 406.020], ["M9", 195.480, 412.020], ["M9", 195.480, 418.020], ["M9", 201.080, 406.020], ["M9", 201.080, 412.020], ["M9", 201.080, 418.020], ["M9", 279.480, 406.020], ["M9", 279.480, 412.020], ["M9", 279.480, 418.020], ["M9", 285.080, 406.020], ["M9", 285.080, 412.020], ["M9", 285.080, 418.020], ["M9", 363.480, 406.020], ["M9", 363.480, 412.020], ["M9", 363.480, 418.020], ["M9", 369.080, 406.020], ["M9", 369.080, 412.020], ["M9", 369.080, 418.020], ["M9", 374.680, 406.020], ["M9", 374.680, 412.020], ["M9", 374.680, 418.020], ["M9", 453.080, 406.020], ["M9", 453.080, 412.020], ["M9", 453.080, 418.020], ["M9", 458.680, 406.020], ["M9", 458.680, 412.020], ["M9", 458.680, 418.020], ["M9", 61.080, 449.220], ["M9", 61.080, 455.220], ["M9", 61.080, 461.220], ["M9", 66.680, 449.220], ["M9", 66.680, 455.220], ["M9", 66.680, 461.220], ["M9", 72.280, 449.220], ["M9", 72.280, 455.220], ["M9", 72.280, 461.220], ["M9", 150.680, 449.220], ["M9", 150.680, 455.220], ["M9", 150.680, 461.220], ["M9", 156.280, 449.220], ["M9", 156.280, 455.220], ["M9", 156.280, 461.220], ["M9", 234.680, 449.220], ["M9", 234.680, 455.220], ["M9", 234.680, 461.220], ["M9", 240.280, 449.220], ["M9", 240.280, 455.220], ["M9", 240.280, 461.220], ["M9", 245.880, 449.220], ["M9", 245.880, 455.220], ["M9", 245.880, 461.220], ["M9", 318.680, 449.220], ["M9", 318.680, 455.220], ["M9", 318.680, 461.220], ["M9", 324.280, 449.220], ["M9", 324.280, 455.220], ["M9", 324.280, 461.220], ["M9", 329.880, 449.220], ["M9", 329.880, 455.220], ["M9", 329.880, 461.220], ["M9", 408.280, 449.220], ["M9", 408.280, 455.220], ["M9", 408.280, 461.220], ["M9", 413.880, 449.220], ["M9", 413.880, 455.220], ["M9", 413.880, 461.220]]
# end of bump plan
