# Port, reset, crossing and derate constraints of both modes, read after the
# mode's clocks and case analysis

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the
# clock tree is built, and from the ideal clock before that.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Digest input
set digest_inputs [get_ports {digest_valid digest_key[*]}]
set_input_delay {*}$core -max 295 $digest_inputs
set_input_delay {*}$core -min 0 $digest_inputs

# Export
set_input_delay {*}$core -max 370 [get_ports export_ready]
set_input_delay {*}$core -min 0 [get_ports export_ready]

set export_outputs [get_ports {export_valid export_data[*]}]
set_output_delay {*}$core -max 370 $export_outputs
set_output_delay {*}$core -min 0 $export_outputs

# Register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$config -max 2250 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs

set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config -max 2250 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# Resets
# rst_n and cfg_rst_n are asynchronous to both clocks and reach only the first
# flop of a reset synchronizer. The input delays only give their paths a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# Bound the reset wires to one core period, so that a reset edge reaches its
# synchronizer within a cycle of leaving the pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n cfg_rst_n}]
# A reset edge can come at any time relative to either clock, and the
# synchronizer absorbs it, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register port crossing
# The request and the acknowledge each pass a two-flop synchronizer, and the
# four-phase handshake holds the address, write data and read data stable
# until the synchronized edge has been seen. A crossing value is used at least
# one period of the capturing clock after its launch, so the shorter period,
# the core's, bounds the request, address and write data into clk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge and the read data into cfg_clk are bounded the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks have no fixed phase, so a hold check from cfg_clk to clk has no
# meaning. The synchronizers and the held values cover it.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The same applies from clk to cfg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The counter and key-store macros have a typical view only, so their own
# delays get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
