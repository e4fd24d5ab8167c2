include = "signoff/hop_port.limits.toml"
design = "designs/hop_port.json"

[files]
synth = "build/hop_port/synth.v"
def = "build/hop_port/final.def"
gds = "build/hop_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hop_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hop_port/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# the bench stands at the top, whose ledger needs this model too
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL declares the scan ports with the outputs tied low"

# one landing point a rail, on the M6 straps under the top's M7 straps
[power]
sources.VDD = [["M6", 99.9, 92.697]]
sources.VSS = [["M6", 99.9, 92.313]]

# port budgets, split with the top (Timing constraints, Partition budgets)
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["sched_count*"]
modes = ["func"]
input_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["xb_*", "cfg_*", "ready"]
modes = ["func"]
input_ns = [0.0, 0.549]
output_ns = [0.0, 0.549]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.170]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["link_id*"]
modes = ["func"]
input_ns = [0.0, 0.140]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
