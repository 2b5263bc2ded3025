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
