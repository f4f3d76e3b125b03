# Lucuma-HHD scan shift mode (times in ps, capacitance in fF)

# The crossing and reset bounds of the shared constraints take the
# functional core period.
source constraints/period.sdc

# Core clock, shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock, shift rate
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Every flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# Scan chains
# Chains 0 to 14 shift on clk and chain 15 on cfg_clk. The tester drives and
# samples the chains with 2 ns of the 10 ns shift cycle.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$config -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]
