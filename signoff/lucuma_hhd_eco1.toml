# Sign-off configuration of release 1.0.1, the statistics-clear ECO on release
# 1.0. The targets are release 1.0's, and the ECO's own bounds are goals.
include = "signoff/lucuma_hhd.limits.toml"
design = "designs/lucuma_hhd_eco1.json"
patience = 4

[files]
synth = "build/eco1/synth/lucuma_hhd.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains by location after global placement"

# Port budgets outside the specification's functional ones. The scan ports
# carry no data in functional mode and get a nominal 100 ps there. In shift
# mode the tester drives and samples them with 2 ns of the 10 ns cycle. The
# functional ports keep their functional budgets in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "digest_*"
modes = ["shift"]
input_ns = [0.0, 0.295]

[[timing.port]]
name = "export_ready"
modes = ["shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "export_*"
modes = ["shift"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Crossings
# Both resets enter through two plain flops of the clock they serve.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer per clock"

# Register port: request into clk, acknowledge back into cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cfg_port.request", "u_regs.acknowledge"]
modes = ["func"]
reason = "four-phase handshake, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg_port.address", "u_regs.u_cfg_port.write_data", "u_regs.u_cfg_port.write_enable"]
modes = ["func"]
reason = "held by the four-phase protocol from before the request rises until the acknowledge is seen; used only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
modes = ["func"]
reason = "held on the core side from the acknowledge until the request falls; captured only when the synchronized acknowledge rises"

# The ECO
# Release 1.0's routed layout is the start. The new cells are placed in the
# gaps that its fill held, so fill is removed and laid again.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Bounds of the ECO, from the design plan's count of its cells and nets
[[goal]]
figure = "cells_added"
max = 245

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 480
