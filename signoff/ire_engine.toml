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
def = "build/ire_engine/route.def"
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
reason = "asynchronous reset inputs, each taken into its own domain by the two-flop reset synchronizer"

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
sources.VDD = [["M9", 8.280, 16.140], ["M9", 8.280, 22.140], ["M9", 8.280, 28.140], ["M9", 94.680, 16.140], ["M9", 94.680, 22.140], ["M9", 94.680, 28.140], ["M9", 181.080, 16.140], ["M9", 181.080, 22.140], ["M9", 181.080, 28.140], ["M9", 267.480, 16.140], ["M9", 267.480, 22.140], ["M9", 267.480, 28.140], ["M9", 353.880, 16.140], ["M9", 353.880, 22.140], ["M9", 353.880, 28.140], ["M9", 440.280, 16.140], ["M9", 440.280, 22.140], ["M9", 440.280, 28.140], ["M9", 51.480, 59.340], ["M9", 51.480, 65.340], ["M9", 51.480, 71.340], ["M9", 137.880, 59.340], ["M9", 137.880, 65.340], ["M9", 137.880, 71.340], ["M9", 224.280, 59.340], ["M9", 224.280, 65.340], ["M9", 224.280, 71.340], ["M9", 310.680, 59.340], ["M9", 310.680, 65.340], ["M9", 310.680, 71.340], ["M9", 397.080, 59.340], ["M9", 397.080, 65.340], ["M9", 397.080, 71.340], ["M9", 8.280, 102.540], ["M9", 8.280, 108.540], ["M9", 8.280, 114.540], ["M9", 94.680, 102.540], ["M9", 94.680, 108.540], ["M9", 94.680, 114.540], ["M9", 181.080, 102.540], ["M9", 181.080, 108.540], ["M9", 181.080, 114.540], ["M9", 267.480, 102.540], ["M9", 267.480, 108.540], ["M9", 267.480, 114.540], ["M9", 353.880, 102.540], ["M9", 353.880, 108.540], ["M9", 353.880, 114.540], ["M9", 440.280, 102.540], ["M9", 440.280, 108.540], ["M9", 440.280, 114.540], ["M9", 51.480, 145.740], ["M9", 51.480, 151.740], ["M9", 51.480, 157.740], ["M9", 137.880, 145.740], ["M9", 137.880, 151.740], ["M9", 137.880, 157.740], ["M9", 224.280, 145.740], ["M9", 224.280, 151.740], ["M9", 224.280, 157.740], ["M9", 310.680, 145.740], ["M9", 310.680, 151.740], ["M9", 310.680, 157.740], ["M9", 397.080, 145.740], ["M9", 397.080, 151.740], ["M9", 397.080, 157.740], ["M9", 8.280, 188.940], ["M9", 8.280, 194.940], ["M9", 8.280, 200.940], ["M9", 94.680, 188.940], ["M9", 94.680, 194.940], ["M9", 94.680, 200.940], ["M9", 181.080, 188.940], ["M9", 181.080, 194.940], ["M9", 181.080, 200.940], ["M9", 267.480, 188.940], ["M9", 267.480, 194.940], ["M9", 267.480, 200.940], ["M9", 353.880, 188.940], ["M9", 353.880, 194.940], ["M9", 353.880, 200.940], ["M9", 440.280, 188.940], ["M9", 440.280, 194.940], ["M9", 440.280, 200.940], ["M9", 51.480, 232.140], ["M9", 51.480, 238.140], ["M9", 51.480, 244.140], ["M9", 137.880, 232.140], ["M9", 137.880, 238.140], ["M9", 137.880, 244.140], ["M9", 224.280, 232.140], ["M9", 224.280, 238.140], ["M9", 224.280, 244.140], ["M9", 310.680, 232.140], ["M9", 310.680, 238.140], ["M9", 310.680, 244.140], ["M9", 397.080, 232.140], ["M9", 397.080, 238.140], ["M9", 397.080, 244.140], ["M9", 8.280, 275.340], ["M9", 8.280, 281.340], ["M9", 8.280, 287.340], ["M9", 94.680, 275.340], ["M9", 94.680, 281.340], ["M9", 94.680, 287.340], ["M9", 181.080, 275.340], ["M9", 181.080, 281.340], ["M9", 181.080, 287.340], ["M9", 267.480, 275.340], ["M9", 267.480, 281.340], ["M9", 267.480, 287.340], ["M9", 353.880, 275.340], ["M9", 353.880, 281.340], ["M9", 353.880, 287.340], ["M9", 440.280, 275.340], ["M9", 440.280, 281.340], ["M9", 440.280, 287.340], ["M9", 51.480, 318.540], ["M9", 51.480, 324.540], ["M9", 51.480, 330.540], ["M9", 137.880, 318.540], ["M9", 137.880, 324.540], ["M9", 137.880, 330.540], ["M9", 224.280, 318.540], ["M9", 224.280, 324.540], ["M9", 224.280, 330.540], ["M9", 310.680, 318.540], ["M9", 310.680, 324.540], ["M9", 310.680, 330.540], ["M9", 397.080, 318.540], ["M9", 397.080, 324.540], ["M9", 397.080, 330.540], ["M9", 8.280, 361.740], ["M9", 8.280, 367.740], ["M9", 8.280, 373.740], ["M9", 94.680, 361.740], ["M9", 94.680, 367.740], ["M9", 94.680, 373.740], ["M9", 181.080, 361.740], ["M9", 181.080, 367.740], ["M9", 181.080, 373.740], ["M9", 267.480, 361.740], ["M9", 267.480, 367.740], ["M9", 267.480, 373.740], ["M9", 353.880, 361.740], ["M9", 353.880, 367.740], ["M9", 353.880, 373.740], ["M9", 440.280, 361.740], ["M9", 440.280, 367.740], ["M9", 440.280, 373.740], ["M9", 51.480, 404.940], ["M9", 51.480, 410.940], ["M9", 51.480, 416.940], ["M9", 137.880, 404.940], ["M9", 137.880, 410.940], ["M9", 137.880, 416.940], ["M9", 224.280, 404.940], ["M9", 224.280, 410.940], ["M9", 224.280, 416.940], ["M9", 310.680, 404.940], ["M9", 310.680, 410.940], ["M9", 310.680, 416.940], ["M9", 397.080, 404.940], ["M9", 397.080, 410.940], ["M9", 397.080, 416.940], ["M9", 8.280, 448.140], ["M9", 8.280, 454.140], ["M9", 8.280, 460.140], ["M9", 94.680, 448.140], ["M9", 94.680, 454.140], ["M9", 94.680, 460.140], ["M9", 181.080, 448.140], ["M9", 181.080, 454.140], ["M9", 181.080, 460.140], ["M9", 267.480, 448.140], ["M9", 267.480, 454.140], ["M9", 267.480, 460.140], ["M9", 353.880, 448.140], ["M9", 353.880, 454.140], ["M9", 353.880, 460.140], ["M9", 440.280, 448.140], ["M9", 440.280, 454.140], ["M9", 440.280, 460.140]]
sources.VSS = [["M9", 48.280, 16.140], ["M9", 48.280, 22.140], ["M9", 48.280, 28.140], ["M9", 134.680, 16.140], ["M9", 134.680, 22.140], ["M9", 134.680, 28.140], ["M9", 221.080, 16.140], ["M9", 221.080, 22.140], ["M9", 221.080, 28.140], ["M9", 307.480, 16.140], ["M9", 307.480, 22.140], ["M9", 307.480, 28.140], ["M9", 393.880, 16.140], ["M9", 393.880, 22.140], ["M9", 393.880, 28.140], ["M9", 5.080, 59.340], ["M9", 5.080, 65.340], ["M9", 5.080, 71.340], ["M9", 91.480, 59.340], ["M9", 91.480, 65.340], ["M9", 91.480, 71.340], ["M9", 177.880, 59.340], ["M9", 177.880, 65.340], ["M9", 177.880, 71.340], ["M9", 264.280, 59.340], ["M9", 264.280, 65.340], ["M9", 264.280, 71.340], ["M9", 350.680, 59.340], ["M9", 350.680, 65.340], ["M9", 350.680, 71.340], ["M9", 437.080, 59.340], ["M9", 437.080, 65.340], ["M9", 437.080, 71.340], ["M9", 48.280, 102.540], ["M9", 48.280, 108.540], ["M9", 48.280, 114.540], ["M9", 134.680, 102.540], ["M9", 134.680, 108.540], ["M9", 134.680, 114.540], ["M9", 221.080, 102.540], ["M9", 221.080, 108.540], ["M9", 221.080, 114.540], ["M9", 307.480, 102.540], ["M9", 307.480, 108.540], ["M9", 307.480, 114.540], ["M9", 393.880, 102.540], ["M9", 393.880, 108.540], ["M9", 393.880, 114.540], ["M9", 5.080, 145.740], ["M9", 5.080, 151.740], ["M9", 5.080, 157.740], ["M9", 91.480, 145.740], ["M9", 91.480, 151.740], ["M9", 91.480, 157.740], ["M9", 177.880, 145.740], ["M9", 177.880, 151.740], ["M9", 177.880, 157.740], ["M9", 264.280, 145.740], ["M9", 264.280, 151.740], ["M9", 264.280, 157.740], ["M9", 350.680, 145.740], ["M9", 350.680, 151.740], ["M9", 350.680, 157.740], ["M9", 437.080, 145.740], ["M9", 437.080, 151.740], ["M9", 437.080, 157.740], ["M9", 48.280, 188.940], ["M9", 48.280, 194.940], ["M9", 48.280, 200.940], ["M9", 134.680, 188.940], ["M9", 134.680, 194.940], ["M9", 134.680, 200.940], ["M9", 221.080, 188.940], ["M9", 221.080, 194.940], ["M9", 221.080, 200.940], ["M9", 307.480, 188.940], ["M9", 307.480, 194.940], ["M9", 307.480, 200.940], ["M9", 393.880, 188.940], ["M9", 393.880, 194.940], ["M9", 393.880, 200.940], ["M9", 5.080, 232.140], ["M9", 5.080, 238.140], ["M9", 5.080, 244.140], ["M9", 91.480, 232.140], ["M9", 91.480, 238.140], ["M9", 91.480, 244.140], ["M9", 177.880, 232.140], ["M9", 177.880, 238.140], ["M9", 177.880, 244.140], ["M9", 264.280, 232.140], ["M9", 264.280, 238.140], ["M9", 264.280, 244.140], ["M9", 350.680, 232.140], ["M9", 350.680, 238.140], ["M9", 350.680, 244.140], ["M9", 437.080, 232.140], ["M9", 437.080, 238.140], ["M9", 437.080, 244.140], ["M9", 48.280, 275.340], ["M9", 48.280, 281.340], ["M9", 48.280, 287.340], ["M9", 134.680, 275.340], ["M9", 134.680, 281.340], ["M9", 134.680, 287.340], ["M9", 221.080, 275.340], ["M9", 221.080, 281.340], ["M9", 221.080, 287.340], ["M9", 307.480, 275.340], ["M9", 307.480, 281.340], ["M9", 307.480, 287.340], ["M9", 393.880, 275.340], ["M9", 393.880, 281.340], ["M9", 393.880, 287.340], ["M9", 5.080, 318.540], ["M9", 5.080, 324.540], ["M9", 5.080, 330.540], ["M9", 91.480, 318.540], ["M9", 91.480, 324.540], ["M9", 91.480, 330.540], ["M9", 177.880, 318.540], ["M9", 177.880, 324.540], ["M9", 177.880, 330.540], ["M9", 264.280, 318.540], ["M9", 264.280, 324.540], ["M9", 264.280, 330.540], ["M9", 350.680, 318.540], ["M9", 350.680, 324.540], ["M9", 350.680, 330.540], ["M9", 437.080, 318.540], ["M9", 437.080, 324.540], ["M9", 437.080, 330.540], ["M9", 48.280, 361.740], ["M9", 48.280, 367.740], ["M9", 48.280, 373.740], ["M9", 134.680, 361.740], ["M9", 134.680, 367.740], ["M9", 134.680, 373.740], ["M9", 221.080, 361.740], ["M9", 221.080, 367.740], ["M9", 221.080, 373.740], ["M9", 307.480, 361.740], ["M9", 307.480, 367.740], ["M9", 307.480, 373.740], ["M9", 393.880, 361.740], ["M9", 393.880, 367.740], ["M9", 393.880, 373.740], ["M9", 5.080, 404.940], ["M9", 5.080, 410.940], ["M9", 5.080, 416.940], ["M9", 91.480, 404.940], ["M9", 91.480, 410.940], ["M9", 91.480, 416.940], ["M9", 177.880, 404.940], ["M9", 177.880, 410.940], ["M9", 177.880, 416.940], ["M9", 264.280, 404.940], ["M9", 264.280, 410.940], ["M9", 264.280, 416.940], ["M9", 350.680, 404.940], ["M9", 350.680, 410.940], ["M9", 350.680, 416.940], ["M9", 437.080, 404.940], ["M9", 437.080, 410.940], ["M9", 437.080, 416.940], ["M9", 48.280, 448.140], ["M9", 48.280, 454.140], ["M9", 48.280, 460.140], ["M9", 134.680, 448.140], ["M9", 134.680, 454.140], ["M9", 134.680, 460.140], ["M9", 221.080, 448.140], ["M9", 221.080, 454.140], ["M9", 221.080, 460.140], ["M9", 307.480, 448.140], ["M9", 307.480, 454.140], ["M9", 307.480, 460.140], ["M9", 393.880, 448.140], ["M9", 393.880, 454.140], ["M9", 393.880, 460.140]]
# end of bump plan

