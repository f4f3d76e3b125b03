# Sign-off configuration of release 1.5, release 1.4's function at four
# levels (12 counter macros and the two key-store macros) in an outline of its
# own, at the 1.5 GHz grade's targets, with the bound on workload power.
include = "signoff/lucuma_hhd_levels4.limits.toml"
design = "designs/lucuma_hhd_levels4.json"
patience = 4

# The routed DEF can be named on the command line (-D def=PATH), so that the
# power check can also read a faulted copy.
[vars]
def = "build/levels4/pnr/6_final.def"

[files]
synth = "build/levels4/synth/lucuma_hhd.v"
def = "$def"
gds = "build/levels4/pnr/6_final.gds"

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
