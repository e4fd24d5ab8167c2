include = "signoff/hop_retimer.limits.toml"
design = "design.json"

# the partition's views; an early run may point them at a placed partition
[vars]
port_views = "build/hop_port/views"

[files]
synth = "build/hop_retimer/synth.v"
def = "build/hop_retimer/final.def"
gds = "build/hop_retimer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hop_retimer/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hop_retimer/shift.sdc"]

[[macro]]
name = "hop_port"
lef = "$port_views/hop_port.lef"
gds = "build/hop_port/final.gds"
lib = { slow = "$port_views/hop_port_slow.lib", typical = "$port_views/hop_port_typical.lib", fast = "$port_views/hop_port_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL declares the scan ports with the outputs tied low"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_mgmt.request_level"]
to = ["u_register_core.u_request_sync.sync_stage1"]
reason = "request level of the register port, held until the acknowledge returns, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_core.acknowledge_level"]
to = ["u_register_mgmt.u_acknowledge_sync.sync_stage1"]
reason = "acknowledge level, held until the request falls, into a two-flop synchronizer on mgmt_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_mgmt.held_write", "u_register_mgmt.held_address", "u_register_mgmt.held_write_data"]
reason = "loaded when the request level rises and held while it is high; clk takes them only once the request synchronizer shows the level"

[[crossing]]
scheme = "qualified"
from = ["u_register_core.held_read_data"]
reason = "loaded at the edge that raises the acknowledge and held while it is high; mgmt_clk takes it only once the acknowledge synchronizer shows the level"

# resets
# Shift mode needs no entry, because with scan_en held at 1 every register
# takes its scan input and no crossing is searched there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its own clock"

# bump feed points on M9, one a rail
[power]
sources.VDD = [["M9", 303.0, 202.0]]
sources.VSS = [["M9", 303.0, 210.0]]
