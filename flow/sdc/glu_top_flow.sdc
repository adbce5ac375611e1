# =============================================================================
# glu_top_flow.sdc : functional constraints for placement and routing
# =============================================================================

# Units are ps and fF. Sign-off reads the mode files alone.

set ::glu_flow 1
source flow/sdc/glu_top_func.sdc

# Repair skips a net held constant, so the scan enable, which reaches every
# scan flop and clock gate, is left free here and timed as a core input.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 444 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0   [get_ports scan_en]

# The phase counter is the only register on test_clk here, and the port is
# held low. A clock on the counter's own clock pins keeps every register of
# the flow's netlist timed without reaching the phase gates.
create_clock -name test_clk -period 2500 [get_pins u_clocks.phase_count*_reg/CLK]
set_clock_groups -asynchronous -group [get_clocks test_clk] -group [get_clocks {clk reg_clk}]

# Scan inputs carry no data in func (glu_top_func.sdc), so their setup is not
# repaired here. Their hold is, because shift mode, which the flow does not
# time, needs it at the same chain ends.
set_false_path -setup -from [get_ports scan_in*] -through [get_pins -quiet {*/SI u_part*/scan_in*}]

# The same holds for scan_out, read only while shifting. Its setup at the
# core clock is not repaired, and its hold stays, for the shift mode.
set_false_path -setup -to [get_ports scan_out*]
