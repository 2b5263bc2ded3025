include = "signoff/ire_slice.limits.toml"
design = "designs/ire_slice.json"

# The timing audit traces each of the 1,808 input bits on its own, before and after the path exceptions, at 1.3 to 2.5 s
# a search on the routed slice, so its session needs about 110 minutes a mode against the 60-minute default.
patience = 5

[files]
synth = "build/ire_slice/synth.v"
def = "build/ire_slice/eco.def"
gds = "build/ire_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ire_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ire_slice_shift.sdc"]

# port budgets of the slice, by interface
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["rqin_*", "ftin_*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rqout_*", "ftout_*", "rec_*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# the drop ready leaves a register of the top and drives the load enables of the drop report in the slice
[[timing.port]]
name = ["w_drop_ready", "e_drop_ready"]
input_ns = [0.0, 0.360]

# the spine's inputs keep 40 ps more than its outputs, from flat timing's reading of the top's side (the slice's
# constraints give the figures)
[[timing.port]]
name = ["w_*", "e_*"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.200]
output_ns = [0.0, 3.200]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# the bench runs the whole engine, so its memories need their models too
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The engine's ports show neither the slice's handshake gates during its reset, nor scan_mode on its reset
# synchronizers, nor the stopped clock of its unused feedthrough, so the slice also has a bench on its own ports.
[[extra_bench]]
top = "ire_slice_ports_tb"
files = ["models/ICGx1_ASAP7_75t_R.sv", "tests/unit/ire_slice_ports_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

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

[[crossing]]
scheme = "static"
from = ["pos_east"]
reason = "position strap, tied to a constant at the top for each slice instance, so it never changes in operation"
