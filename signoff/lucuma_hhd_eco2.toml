# Sign-off configuration of release 1.3.1, the metal-only ECO on release 1.3
# that resets the epoch lengths to 2^18 and reads the metal revision in
# PARAMS. The targets are the grade's, and the ECO's own bounds are goals.
include = "signoff/lucuma_hhd_1500.limits.toml"
design = "designs/lucuma_hhd_eco2.json"
patience = 4

[files]
synth = "build/eco2/synth/lucuma_hhd.v"
def = "build/eco2/pnr/6_final.def"
gds = "build/eco2/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1500.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Power
# The design description follows release 1.0.1's, whose bench runs clk at
# 735 ps.
# The workload that gives the activity runs it at the grade's period.
[power]
workload = "test=workload +period_ns=0.666"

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
# Release 1.3's routed layout is the start. Every cell, fill included, keeps
# its master, place and orientation, and only wires and vias of M1 to M7
# change, so M8, M9 and the vias that reach them (V7, V8) stay as they are.
[frozen]
start = "build/spares/pnr/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V7", "M9", "V8"]
reason = "a metal-only change on spare cells"

# Bounds of the ECO (design plan, Metal-only ECO)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change touches 34 nets. In the trial stage E5 the router also moved
# wires of two untouched signal nets beside them in the register unit (a
# write-data fan-out and a scan-enable branch), and no clock net, so the
# bound is the trial's 36.
[[goal]]
figure = "nets_rerouted"
max = 36
