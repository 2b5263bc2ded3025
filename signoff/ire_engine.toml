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
sources.VDD = [["M9", 19.080, 15.870], ["M9", 19.080, 21.870], ["M9", 19.080, 27.870], ["M9", 24.680, 15.870], ["M9", 24.680, 21.870], ["M9", 24.680, 27.870], ["M9", 103.080, 15.870], ["M9", 103.080, 21.870], ["M9", 103.080, 27.870], ["M9", 108.680, 15.870], ["M9", 108.680, 21.870], ["M9", 108.680, 27.870], ["M9", 114.280, 15.870], ["M9", 114.280, 21.870], ["M9", 114.280, 27.870], ["M9", 192.680, 15.870], ["M9", 192.680, 21.870], ["M9", 192.680, 27.870], ["M9", 198.280, 15.870], ["M9", 198.280, 21.870], ["M9", 198.280, 27.870], ["M9", 276.680, 15.870], ["M9", 276.680, 21.870], ["M9", 276.680, 27.870], ["M9", 282.280, 15.870], ["M9", 282.280, 21.870], ["M9", 282.280, 27.870], ["M9", 287.880, 15.870], ["M9", 287.880, 21.870], ["M9", 287.880, 27.870], ["M9", 360.680, 15.870], ["M9", 360.680, 21.870], ["M9", 360.680, 27.870], ["M9", 366.280, 15.870], ["M9", 366.280, 21.870], ["M9", 366.280, 27.870], ["M9", 371.880, 15.870], ["M9", 371.880, 21.870], ["M9", 371.880, 27.870], ["M9", 450.280, 15.870], ["M9", 450.280, 21.870], ["M9", 450.280, 27.870], ["M9", 455.880, 15.870], ["M9", 455.880, 21.870], ["M9", 455.880, 27.870], ["M9", 58.280, 59.070], ["M9", 58.280, 65.070], ["M9", 58.280, 71.070], ["M9", 63.880, 59.070], ["M9", 63.880, 65.070], ["M9", 63.880, 71.070], ["M9", 69.480, 59.070], ["M9", 69.480, 65.070], ["M9", 69.480, 71.070], ["M9", 147.880, 59.070], ["M9", 147.880, 65.070], ["M9", 147.880, 71.070], ["M9", 153.480, 59.070], ["M9", 153.480, 65.070], ["M9", 153.480, 71.070], ["M9", 231.880, 59.070], ["M9", 231.880, 65.070], ["M9", 231.880, 71.070], ["M9", 237.480, 59.070], ["M9", 237.480, 65.070], ["M9", 237.480, 71.070], ["M9", 243.080, 59.070], ["M9", 243.080, 65.070], ["M9", 243.080, 71.070], ["M9", 321.480, 59.070], ["M9", 321.480, 65.070], ["M9", 321.480, 71.070], ["M9", 327.080, 59.070], ["M9", 327.080, 65.070], ["M9", 327.080, 71.070], ["M9", 405.480, 59.070], ["M9", 405.480, 65.070], ["M9", 405.480, 71.070], ["M9", 411.080, 59.070], ["M9", 411.080, 65.070], ["M9", 411.080, 71.070], ["M9", 416.680, 59.070], ["M9", 416.680, 65.070], ["M9", 416.680, 71.070], ["M9", 19.080, 102.270], ["M9", 19.080, 108.270], ["M9", 19.080, 114.270], ["M9", 24.680, 102.270], ["M9", 24.680, 108.270], ["M9", 24.680, 114.270], ["M9", 103.080, 102.270], ["M9", 103.080, 108.270], ["M9", 103.080, 114.270], ["M9", 108.680, 102.270], ["M9", 108.680, 108.270], ["M9", 108.680, 114.270], ["M9", 114.280, 102.270], ["M9", 114.280, 108.270], ["M9", 114.280, 114.270], ["M9", 192.680, 102.270], ["M9", 192.680, 108.270], ["M9", 192.680, 114.270], ["M9", 198.280, 102.270], ["M9", 198.280, 108.270], ["M9", 198.280, 114.270], ["M9", 276.680, 102.270], ["M9", 276.680, 108.270], ["M9", 276.680, 114.270], ["M9", 282.280, 102.270], ["M9", 282.280, 108.270], ["M9", 282.280, 114.270], ["M9", 287.880, 102.270], ["M9", 287.880, 108.270], ["M9", 287.880, 114.270], ["M9", 360.680, 102.270], ["M9", 360.680, 108.270], ["M9", 360.680, 114.270], ["M9", 366.280, 102.270], ["M9", 366.280, 108.270], ["M9", 366.280, 114.270], ["M9", 371.880, 102.270], ["M9", 371.880, 108.270], ["M9", 371.880, 114.270], ["M9", 450.280, 102.270], ["M9", 450.280, 108.270], ["M9", 450.280, 114.270], ["M9", 455.880, 102.270], ["M9", 455.880, 108.270], ["M9", 455.880, 114.270], ["M9", 58.280, 145.470], ["M9", 58.280, 151.470], ["M9", 58.280, 157.470], ["M9", 63.880, 145.470], ["M9", 63.880, 151.470], ["M9", 63.880, 157.470], ["M9", 69.480, 145.470], ["M9", 69.480, 151.470], ["M9", 69.480, 157.470], ["M9", 147.880, 145.470], ["M9", 147.880, 151.470], ["M9", 147.880, 157.470], ["M9", 153.480, 145.470], ["M9", 153.480, 151.470], ["M9", 153.480, 157.470], ["M9", 231.880, 145.470], ["M9", 231.880, 151.470], ["M9", 231.880, 157.470], ["M9", 237.480, 145.470], ["M9", 237.480, 151.470], ["M9", 237.480, 157.470], ["M9", 243.080, 145.470], ["M9", 243.080, 151.470], ["M9", 243.080, 157.470], ["M9", 321.480, 145.470], ["M9", 321.480, 151.470], ["M9", 321.480, 157.470], ["M9", 327.080, 145.470], ["M9", 327.080, 151.470], ["M9", 327.080, 157.470], ["M9", 405.480, 145.470], ["M9", 405.480, 151.470], ["M9", 405.480, 157.470], ["M9", 411.080, 145.470], ["M9", 411.080, 151.470], ["M9", 411.080, 157.470], ["M9", 416.680, 145.470], ["M9", 416.680, 151.470], ["M9", 416.680, 157.470], ["M9", 19.080, 188.670], ["M9", 19.080, 194.670], ["M9", 19.080, 200.670], ["M9", 24.680, 188.670], ["M9", 24.680, 194.670], ["M9", 24.680, 200.670], ["M9", 103.080, 188.670], ["M9", 103.080, 194.670], ["M9", 103.080, 200.670], ["M9", 108.680, 188.670], ["M9", 108.680, 194.670], ["M9", 108.680, 200.670], ["M9", 114.280, 188.670], ["M9", 114.280, 194.670], ["M9", 114.280, 200.670], ["M9", 192.680, 188.670], ["M9", 192.680, 194.670], ["M9", 192.680, 200.670], ["M9", 198.280, 188.670], ["M9", 198.280, 194.670], ["M9", 198.280, 200.670], ["M9", 276.680, 188.670], ["M9", 276.680, 194.670], ["M9", 276.680, 200.670], ["M9", 282.280, 188.670], ["M9", 282.280, 194.670], ["M9", 282.280, 200.670], ["M9", 287.880, 188.670], ["M9", 287.880, 194.670], ["M9", 287.880, 200.670], ["M9", 360.680, 188.670], ["M9", 360.680, 194.670], ["M9", 360.680, 200.670], ["M9", 366.280, 188.670], ["M9", 366.280, 194.670], ["M9", 366.280, 200.670], ["M9", 371.880, 188.670], ["M9", 371.880, 194.670], ["M9", 371.880, 200.670], ["M9", 450.280, 188.670], ["M9", 450.280, 194.670], ["M9", 450.280, 200.670], ["M9", 455.880, 188.670], ["M9", 455.880, 194.670], ["M9", 455.880, 200.670], ["M9", 58.280, 231.870], ["M9", 58.280, 237.870], ["M9", 58.280, 243.870], ["M9", 63.880, 231.870], ["M9", 63.880, 237.870], ["M9", 63.880, 243.870], ["M9", 69.480, 231.870], ["M9", 69.480, 237.870], ["M9", 69.480, 243.870], ["M9", 147.880, 231.870], ["M9", 147.880, 237.870], ["M9", 147.880, 243.870], ["M9", 153.480, 231.870], ["M9", 153.480, 237.870], ["M9", 153.480, 243.870], ["M9", 231.880, 231.870], ["M9", 231.880, 237.870], ["M9", 231.880, 243.870], ["M9", 237.480, 231.870], ["M9", 237.480, 237.870], ["M9", 237.480, 243.870], ["M9", 243.080, 231.870], ["M9", 243.080, 237.870], ["M9", 243.080, 243.870], ["M9", 321.480, 231.870], ["M9", 321.480, 237.870], ["M9", 321.480, 243.870], ["M9", 327.080, 231.870], ["M9", 327.080, 237.870], ["M9", 327.080, 243.870], ["M9", 405.480, 231.870], ["M9", 405.480, 237.870], ["M9", 405.480, 243.870], ["M9", 411.080, 231.870], ["M9", 411.080, 237.870], ["M9", 411.080, 243.870], ["M9", 416.680, 231.870], ["M9", 416.680, 237.870], ["M9", 416.680, 243.870], ["M9", 19.080, 275.070], ["M9", 19.080, 281.070], ["M9", 19.080, 287.070], ["M9", 24.680, 275.070], ["M9", 24.680, 281.070], ["M9", 24.680, 287.070], ["M9", 103.080, 275.070], ["M9", 103.080, 281.070], ["M9", 103.080, 287.070], ["M9", 108.680, 275.070], ["M9", 108.680, 281.070], ["M9", 108.680, 287.070], ["M9", 114.280, 275.070], ["M9", 114.280, 281.070], ["M9", 114.280, 287.070], ["M9", 192.680, 275.070], ["M9", 192.680, 281.070], ["M9", 192.680, 287.070], ["M9", 198.280, 275.070], ["M9", 198.280, 281.070], ["M9", 198.280, 287.070], ["M9", 276.680, 275.070], ["M9", 276.680, 281.070], ["M9", 276.680, 287.070], ["M9", 282.280, 275.070], ["M9", 282.280, 281.070], ["M9", 282.280, 287.070], ["M9", 287.880, 275.070], ["M9", 287.880, 281.070], ["M9", 287.880, 287.070], ["M9", 360.680, 275.070], ["M9", 360.680, 281.070], ["M9", 360.680, 287.070], ["M9", 366.280, 275.070], ["M9", 366.280, 281.070], ["M9", 366.280, 287.070], ["M9", 371.880, 275.070], ["M9", 371.880, 281.070], ["M9", 371.880, 287.070], ["M9", 450.280, 275.070], ["M9", 450.280, 281.070], ["M9", 450.280, 287.070], ["M9", 455.880, 275.070], ["M9", 455.880, 281.070], ["M9", 455.880, 287.070], ["M9", 58.280, 318.270], ["M9", 58.280, 324.270], ["M9", 58.280, 330.270], ["M9", 63.880, 318.270], ["M9", 63.880, 324.270], ["M9", 63.880, 330.270], ["M9", 69.480, 318.270], ["M9", 69.480, 324.270], ["M9", 69.480, 330.270], ["M9", 147.880, 318.270], ["M9", 147.880, 324.270], ["M9", 147.880, 330.270], ["M9", 153.480, 318.270], ["M9", 153.480, 324.270], ["M9", 153.480, 330.270], ["M9", 231.880, 318.270], ["M9", 231.880, 324.270], ["M9", 231.880, 330.270], ["M9", 237.480, 318.270], ["M9", 237.480, 324.270], ["M9", 237.480, 330.270], ["M9", 243.080, 318.270], ["M9", 243.080, 324.270], ["M9", 243.080, 330.270], ["M9", 321.480, 318.270], ["M9", 321.480, 324.270], ["M9", 321.480, 330.270], ["M9", 327.080, 318.270], ["M9", 327.080, 324.270], ["M9", 327.080, 330.270], ["M9", 405.480, 318.270], ["M9", 405.480, 324.270], ["M9", 405.480, 330.270], ["M9", 411.080, 318.270], ["M9", 411.080, 324.270], ["M9", 411.080, 330.270], ["M9", 416.680, 318.270], ["M9", 416.680, 324.270], ["M9", 416.680, 330.270], ["M9", 19.080, 361.470], ["M9", 19.080, 367.470], ["M9", 19.080, 373.470], ["M9", 24.680, 361.470], ["M9", 24.680, 367.470], ["M9", 24.680, 373.470], ["M9", 103.080, 361.470], ["M9", 103.080, 367.470], ["M9", 103.080, 373.470], ["M9", 108.680, 361.470], ["M9", 108.680, 367.470], ["M9", 108.680, 373.470], ["M9", 114.280, 361.470], ["M9", 114.280, 367.470], ["M9", 114.280, 373.470], ["M9", 192.680, 361.470], ["M9", 192.680, 367.470], ["M9", 192.680, 373.470], ["M9", 198.280, 361.470], ["M9", 198.280, 367.470], ["M9", 198.280, 373.470], ["M9", 276.680, 361.470], ["M9", 276.680, 367.470], ["M9", 276.680, 373.470], ["M9", 282.280, 361.470], ["M9", 282.280, 367.470], ["M9", 282.280, 373.470], ["M9", 287.880, 361.470], ["M9", 287.880, 367.470], ["M9", 287.880, 373.470], ["M9", 360.680, 361.470], ["M9", 360.680, 367.470], ["M9", 360.680, 373.470], ["M9", 366.280, 361.470], ["M9", 366.280, 367.470], ["M9", 366.280, 373.470], ["M9", 371.880, 361.470], ["M9", 371.880, 367.470], ["M9", 371.880, 373.470], ["M9", 450.280, 361.470], ["M9", 450.280, 367.470], ["M9", 450.280, 373.470], ["M9", 455.880, 361.470], ["M9", 455.880, 367.470], ["M9", 455.880, 373.470], ["M9", 58.280, 404.670], ["M9", 58.280, 410.670], ["M9", 58.280, 416.670], ["M9", 63.880, 404.670], ["M9", 63.880, 410.670], ["M9", 63.880, 416.670], ["M9", 69.480, 404.670], ["M9", 69.480, 410.670], ["M9", 69.480, 416.670], ["M9", 147.880, 404.670], ["M9", 147.880, 410.670], ["M9", 147.880, 416.670], ["M9", 153.480, 404.670], ["M9", 153.480, 410.670], ["M9", 153.480, 416.670], ["M9", 231.880, 404.670], ["M9", 231.880, 410.670], ["M9", 231.880, 416.670], ["M9", 237.480, 404.670], ["M9", 237.480, 410.670], ["M9", 237.480, 416.670], ["M9", 243.080, 404.670], ["M9", 243.080, 410.670], ["M9", 243.080, 416.670], ["M9", 321.480, 404.670], ["M9", 321.480, 410.670], ["M9", 321.480, 416.670], ["M9", 327.080, 404.670], ["M9", 327.080, 410.670], ["M9", 327.080, 416.670], ["M9", 405.480, 404.670], ["M9", 405.480, 410.670], ["M9", 405.480, 416.670], ["M9", 411.080, 404.670], ["M9", 411.080, 410.670], ["M9", 411.080, 416.670], ["M9", 416.680, 404.670], ["M9", 416.680, 410.670], ["M9", 416.680, 416.670], ["M9", 19.080, 447.870], ["M9", 19.080, 453.870], ["M9", 19.080, 459.870], ["M9", 24.680, 447.870], ["M9", 24.680, 453.870], ["M9", 24.680, 459.870], ["M9", 103.080, 447.870], ["M9", 103.080, 453.870], ["M9", 103.080, 459.870], ["M9", 108.680, 447.870], ["M9", 108.680, 453.870], ["M9", 108.680, 459.870], ["M9", 114.280, 447.870], ["M9", 114.280, 453.870], ["M9", 114.280, 459.870], ["M9", 192.680, 447.870], ["M9", 192.680, 453.870], ["M9", 192.680, 459.870], ["M9", 198.280, 447.870], ["M9", 198.280, 453.870], ["M9", 198.280, 459.870], ["M9", 276.680, 447.870], ["M9", 276.680, 453.870], ["M9", 276.680, 459.870], ["M9", 282.280, 447.870], ["M9", 282.280, 453.870], ["M9", 282.280, 459.870], ["M9", 287.880, 447.870], ["M9", 287.880, 453.870], ["M9", 287.880, 459.870], ["M9", 360.680, 447.870], ["M9", 360.680, 453.870], ["M9", 360.680, 459.870], ["M9", 366.280, 447.870], ["M9", 366.280, 453.870], ["M9", 366.280, 459.870], ["M9", 371.880, 447.870], ["M9", 371.880, 453.870], ["M9", 371.880, 459.870], ["M9", 450.280, 447.870], ["M9", 450.280, 453.870], ["M9", 450.280, 459.870], ["M9", 455.880, 447.870], ["M9", 455.880, 453.870], ["M9", 455.880, 459.870]]
sources.VSS = [["M9", 61.080, 15.870], ["M9", 61.080, 21.870], ["M9", 61.080, 27.870], ["M9", 66.680, 15.870], ["M9", 66.680, 21.870], ["M9", 66.680, 27.870], ["M9", 145.080, 15.870], ["M9", 145.080, 21.870], ["M9", 145.080, 27.870], ["M9", 150.680, 15.870], ["M9", 150.680, 21.870], ["M9", 150.680, 27.870], ["M9", 156.280, 15.870], ["M9", 156.280, 21.870], ["M9", 156.280, 27.870], ["M9", 234.680, 15.870], ["M9", 234.680, 21.870], ["M9", 234.680, 27.870], ["M9", 240.280, 15.870], ["M9", 240.280, 21.870], ["M9", 240.280, 27.870], ["M9", 318.680, 15.870], ["M9", 318.680, 21.870], ["M9", 318.680, 27.870], ["M9", 324.280, 15.870], ["M9", 324.280, 21.870], ["M9", 324.280, 27.870], ["M9", 329.880, 15.870], ["M9", 329.880, 21.870], ["M9", 329.880, 27.870], ["M9", 408.280, 15.870], ["M9", 408.280, 21.870], ["M9", 408.280, 27.870], ["M9", 413.880, 15.870], ["M9", 413.880, 21.870], ["M9", 413.880, 27.870], ["M9", 16.280, 59.070], ["M9", 16.280, 65.070], ["M9", 16.280, 71.070], ["M9", 21.880, 59.070], ["M9", 21.880, 65.070], ["M9", 21.880, 71.070], ["M9", 27.480, 59.070], ["M9", 27.480, 65.070], ["M9", 27.480, 71.070], ["M9", 105.880, 59.070], ["M9", 105.880, 65.070], ["M9", 105.880, 71.070], ["M9", 111.480, 59.070], ["M9", 111.480, 65.070], ["M9", 111.480, 71.070], ["M9", 189.880, 59.070], ["M9", 189.880, 65.070], ["M9", 189.880, 71.070], ["M9", 195.480, 59.070], ["M9", 195.480, 65.070], ["M9", 195.480, 71.070], ["M9", 201.080, 59.070], ["M9", 201.080, 65.070], ["M9", 201.080, 71.070], ["M9", 279.480, 59.070], ["M9", 279.480, 65.070], ["M9", 279.480, 71.070], ["M9", 285.080, 59.070], ["M9", 285.080, 65.070], ["M9", 285.080, 71.070], ["M9", 363.480, 59.070], ["M9", 363.480, 65.070], ["M9", 363.480, 71.070], ["M9", 369.080, 59.070], ["M9", 369.080, 65.070], ["M9", 369.080, 71.070], ["M9", 447.480, 59.070], ["M9", 447.480, 65.070], ["M9", 447.480, 71.070], ["M9", 453.080, 59.070], ["M9", 453.080, 65.070], ["M9", 453.080, 71.070], ["M9", 458.680, 59.070], ["M9", 458.680, 65.070], ["M9", 458.680, 71.070], ["M9", 61.080, 102.270], ["M9", 61.080, 108.270], ["M9", 61.080, 114.270], ["M9", 66.680, 102.270], ["M9", 66.680, 108.270], ["M9", 66.680, 114.270], ["M9", 145.080, 102.270], ["M9", 145.080, 108.270], ["M9", 145.080, 114.270], ["M9", 150.680, 102.270], ["M9", 150.680, 108.270], ["M9", 150.680, 114.270], ["M9", 156.280, 102.270], ["M9", 156.280, 108.270], ["M9", 156.280, 114.270], ["M9", 234.680, 102.270], ["M9", 234.680, 108.270], ["M9", 234.680, 114.270], ["M9", 240.280, 102.270], ["M9", 240.280, 108.270], ["M9", 240.280, 114.270], ["M9", 318.680, 102.270], ["M9", 318.680, 108.270], ["M9", 318.680, 114.270], ["M9", 324.280, 102.270], ["M9", 324.280, 108.270], ["M9", 324.280, 114.270], ["M9", 329.880, 102.270], ["M9", 329.880, 108.270], ["M9", 329.880, 114.270], ["M9", 408.280, 102.270], ["M9", 408.280, 108.270], ["M9", 408.280, 114.270], ["M9", 413.880, 102.270], ["M9", 413.880, 108.270], ["M9", 413.880, 114.270], ["M9", 16.280, 145.470], ["M9", 16.280, 151.470], ["M9", 16.280, 157.470], ["M9", 21.880, 145.470], ["M9", 21.880, 151.470], ["M9", 21.880, 157.470], ["M9", 27.480, 145.470], ["M9", 27.480, 151.470], ["M9", 27.480, 157.470], ["M9", 105.880, 145.470], ["M9", 105.880, 151.470], ["M9", 105.880, 157.470], ["M9", 111.480, 145.470], ["M9", 111.480, 151.470], ["M9", 111.480, 157.470], ["M9", 189.880, 145.470], ["M9", 189.880, 151.470], ["M9", 189.880, 157.470], ["M9", 195.480, 145.470], ["M9", 195.480, 151.470], ["M9", 195.480, 157.470], ["M9", 201.080, 145.470], ["M9", 201.080, 151.470], ["M9", 201.080, 157.470], ["M9", 279.480, 145.470], ["M9", 279.480, 151.470], ["M9", 279.480, 157.470], ["M9", 285.080, 145.470], ["M9", 285.080, 151.470], ["M9", 285.080, 157.470], ["M9", 363.480, 145.470], ["M9", 363.480, 151.470], ["M9", 363.480, 157.470], ["M9", 369.080, 145.470], ["M9", 369.080, 151.470], ["M9", 369.080, 157.470], ["M9", 447.480, 145.470], ["M9", 447.480, 151.470], ["M9", 447.480, 157.470], ["M9", 453.080, 145.470], ["M9", 453.080, 151.470], ["M9", 453.080, 157.470], ["M9", 458.680, 145.470], ["M9", 458.680, 151.470], ["M9", 458.680, 157.470], ["M9", 61.080, 188.670], ["M9", 61.080, 194.670], ["M9", 61.080, 200.670], ["M9", 66.680, 188.670], ["M9", 66.680, 194.670], ["M9", 66.680, 200.670], ["M9", 145.080, 188.670], ["M9", 145.080, 194.670], ["M9", 145.080, 200.670], ["M9", 150.680, 188.670], ["M9", 150.680, 194.670], ["M9", 150.680, 200.670], ["M9", 156.280, 188.670], ["M9", 156.280, 194.670], ["M9", 156.280, 200.670], ["M9", 234.680, 188.670], ["M9", 234.680, 194.670], ["M9", 234.680, 200.670], ["M9", 240.280, 188.670], ["M9", 240.280, 194.670], ["M9", 240.280, 200.670], ["M9", 318.680, 188.670], ["M9", 318.680, 194.670], ["M9", 318.680, 200.670], ["M9", 324.280, 188.670], ["M9", 324.280, 194.670], ["M9", 324.280, 200.670], ["M9", 329.880, 188.670], ["M9", 329.880, 194.670], ["M9", 329.880, 200.670], ["M9", 408.280, 188.670], ["M9", 408.280, 194.670], ["M9", 408.280, 200.670], ["M9", 413.880, 188.670], ["M9", 413.880, 194.670], ["M9", 413.880, 200.670], ["M9", 16.280, 231.870], ["M9", 16.280, 237.870], ["M9", 16.280, 243.870], ["M9", 21.880, 231.870], ["M9", 21.880, 237.870], ["M9", 21.880, 243.870], ["M9", 27.480, 231.870], ["M9", 27.480, 237.870], ["M9", 27.480, 243.870], ["M9", 105.880, 231.870], ["M9", 105.880, 237.870], ["M9", 105.880, 243.870], ["M9", 111.480, 231.870], ["M9", 111.480, 237.870], ["M9", 111.480, 243.870], ["M9", 189.880, 231.870], ["M9", 189.880, 237.870], ["M9", 189.880, 243.870], ["M9", 195.480, 231.870], ["M9", 195.480, 237.870], ["M9", 195.480, 243.870], ["M9", 201.080, 231.870], ["M9", 201.080, 237.870], ["M9", 201.080, 243.870], ["M9", 279.480, 231.870], ["M9", 279.480, 237.870], ["M9", 279.480, 243.870], ["M9", 285.080, 231.870], ["M9", 285.080, 237.870], ["M9", 285.080, 243.870], ["M9", 363.480, 231.870], ["M9", 363.480, 237.870], ["M9", 363.480, 243.870], ["M9", 369.080, 231.870], ["M9", 369.080, 237.870], ["M9", 369.080, 243.870], ["M9", 447.480, 231.870], ["M9", 447.480, 237.870], ["M9", 447.480, 243.870], ["M9", 453.080, 231.870], ["M9", 453.080, 237.870], ["M9", 453.080, 243.870], ["M9", 458.680, 231.870], ["M9", 458.680, 237.870], ["M9", 458.680, 243.870], ["M9", 61.080, 275.070], ["M9", 61.080, 281.070], ["M9", 61.080, 287.070], ["M9", 66.680, 275.070], ["M9", 66.680, 281.070], ["M9", 66.680, 287.070], ["M9", 145.080, 275.070], ["M9", 145.080, 281.070], ["M9", 145.080, 287.070], ["M9", 150.680, 275.070], ["M9", 150.680, 281.070], ["M9", 150.680, 287.070], ["M9", 156.280, 275.070], ["M9", 156.280, 281.070], ["M9", 156.280, 287.070], ["M9", 234.680, 275.070], ["M9", 234.680, 281.070], ["M9", 234.680, 287.070], ["M9", 240.280, 275.070], ["M9", 240.280, 281.070], ["M9", 240.280, 287.070], ["M9", 318.680, 275.070], ["M9", 318.680, 281.070], ["M9", 318.680, 287.070], ["M9", 324.280, 275.070], ["M9", 324.280, 281.070], ["M9", 324.280, 287.070], ["M9", 329.880, 275.070], ["M9", 329.880, 281.070], ["M9", 329.880, 287.070], ["M9", 408.280, 275.070], ["M9", 408.280, 281.070], ["M9", 408.280, 287.070], ["M9", 413.880, 275.070], ["M9", 413.880, 281.070], ["M9", 413.880, 287.070], ["M9", 16.280, 318.270], ["M9", 16.280, 324.270], ["M9", 16.280, 330.270], ["M9", 21.880, 318.270], ["M9", 21.880, 324.270], ["M9", 21.880, 330.270], ["M9", 27.480, 318.270], ["M9", 27.480, 324.270], ["M9", 27.480, 330.270], ["M9", 105.880, 318.270], ["M9", 105.880, 324.270], ["M9", 105.880, 330.270], ["M9", 111.480, 318.270], ["M9", 111.480, 324.270], ["M9", 111.480, 330.270], ["M9", 189.880, 318.270], ["M9", 189.880, 324.270], ["M9", 189.880, 330.270], ["M9", 195.480, 318.270], ["M9", 195.480, 324.270], ["M9", 195.480, 330.270], ["M9", 201.080, 318.270], ["M9", 201.080, 324.270], ["M9", 201.080, 330.270], ["M9", 279.480, 318.270], ["M9", 279.480, 324.270], ["M9", 279.480, 330.270], ["M9", 285.080, 318.270], ["M9", 285.080, 324.270], ["M9", 285.080, 330.270], ["M9", 363.480, 318.270], ["M9", 363.480, 324.270], ["M9", 363.480, 330.270], ["M9", 369.080, 318.270], ["M9", 369.080, 324.270], ["M9", 369.080, 330.270], ["M9", 447.480, 318.270], ["M9", 447.480, 324.270], ["M9", 447.480, 330.270], ["M9", 453.080, 318.270], ["M9", 453.080, 324.270], ["M9", 453.080, 330.270], ["M9", 458.680, 318.270], ["M9", 458.680, 324.270], ["M9", 458.680, 330.270], ["M9", 61.080, 361.470], ["M9", 61.080, 367.470], ["M9", 61.080, 373.470], ["M9", 66.680, 361.470], ["M9", 66.680, 367.470], ["M9", 66.680, 373.470], ["M9", 145.080, 361.470], ["M9", 145.080, 367.470], ["M9", 145.080, 373.470], ["M9", 150.680, 361.470], ["M9", 150.680, 367.470], ["M9", 150.680, 373.470], ["M9", 156.280, 361.470], ["M9", 156.280, 367.470], ["M9", 156.280, 373.470], ["M9", 234.680, 361.470], ["M9", 234.680, 367.470], ["M9", 234.680, 373.470], ["M9", 240.280, 361.470], ["M9", 240.280, 367.470], ["M9", 240.280, 373.470], ["M9", 318.680, 361.470], ["M9", 318.680, 367.470], ["M9", 318.680, 373.470], ["M9", 324.280, 361.470], ["M9", 324.280, 367.470], ["M9", 324.280, 373.470], ["M9", 329.880, 361.470], ["M9", 329.880, 367.470], ["M9", 329.880, 373.470], ["M9", 408.280, 361.470], ["M9", 408.280, 367.470], ["M9", 408.280, 373.470], ["M9", 413.880, 361.470], ["M9", 413.880, 367.470], ["M9", 413.880, 373.470], ["M9", 16.280, 404.670], ["M9", 16.280, 410.670], ["M9", 16.280, 416.670], ["M9", 21.880, 404.670], ["M9", 21.880, 410.670], ["M9", 21.880, 416.670], ["M9", 27.480, 404.670], ["M9", 27.480, 410.670], ["M9", 27.480, 416.670], ["M9", 105.880, 404.670], ["M9", 105.880, 410.670], ["M9", 105.880, 416.670], ["M9", 111.480, 404.670], ["M9", 111.480, 410.670], ["M9", 111.480, 416.670], ["M9", 189.880, 404.670], ["M9", 189.880, 410.670], ["M9", 189.880, 416.670], ["M9", 195.480, 404.670], ["M9", 195.480, 410.670], ["M9", 195.480, 416.670], ["M9", 201.080, 404.670], ["M9", 201.080, 410.670], ["M9", 201.080, 416.670], ["M9", 279.480, 404.670], ["M9", 279.480, 410.670], ["M9", 279.480, 416.670], ["M9", 285.080, 404.670], ["M9", 285.080, 410.670], ["M9", 285.080, 416.670], ["M9", 363.480, 404.670], ["M9", 363.480, 410.670], ["M9", 363.480, 416.670], ["M9", 369.080, 404.670], ["M9", 369.080, 410.670], ["M9", 369.080, 416.670], ["M9", 447.480, 404.670], ["M9", 447.480, 410.670], ["M9", 447.480, 416.670], ["M9", 453.080, 404.670], ["M9", 453.080, 410.670], ["M9", 453.080, 416.670], ["M9", 458.680, 404.670], ["M9", 458.680, 410.670], ["M9", 458.680, 416.670], ["M9", 61.080, 447.870], ["M9", 61.080, 453.870], ["M9", 61.080, 459.870], ["M9", 66.680, 447.870], ["M9", 66.680, 453.870], ["M9", 66.680, 459.870], ["M9", 145.080, 447.870], ["M9", 145.080, 453.870], ["M9", 145.080, 459.870], ["M9", 150.680, 447.870], ["M9", 150.680, 453.870], ["M9", 150.680, 459.870], ["M9", 156.280, 447.870], ["M9", 156.280, 453.870], ["M9", 156.280, 459.870], ["M9", 234.680, 447.870], ["M9", 234.680, 453.870], ["M9", 234.680, 459.870], ["M9", 240.280, 447.870], ["M9", 240.280, 453.870], ["M9", 240.280, 459.870], ["M9", 318.680, 447.870], ["M9", 318.680, 453.870], ["M9", 318.680, 459.870], ["M9", 324.280, 447.870], ["M9", 324.280, 453.870], ["M9", 324.280, 459.870], ["M9", 329.880, 447.870], ["M9", 329.880, 453.870], ["M9", 329.880, 459.870], ["M9", 408.280, 447.870], ["M9", 408.280, 453.870], ["M9", 408.280, 459.870], ["M9", 413.880, 447.870], ["M9", 413.880, 453.870], ["M9", 413.880, 459.870]]
# end of bump plan
