# =============================================================================
# glu_part_func.sdc : partition constraints, functional mode
# =============================================================================

# Units are ps and fF. The driving cells stand in glu_part_drive.sdc, which is
# left out only when the timing views are written (set ::glu_views 1).

# Partition port budgets, derived from the top's budgets
#
#   req_*         500 ps  top core request budget 450 ps, plus 50 ps for the
#                         top's port buffer and the 12 um spine channel that
#                         the core signals cross to reach the north edge
#   rsp_*         550 ps  top core return budget 500 ps, plus the same 50 ps
#   miss_*        550 ps  a top spine flop in the channel north of the
#   fill_*                partition, its buffered run along the span and the
#                         clock skew between the levels, held to the 550 ps
#                         that the top grants a crossing of the spine
#   cfg_*         600 ps  a top flop in the top logic region and the central
#                         channel run to column 3 (about 600 um, buffered)
#   rst_n         300 ps  the last reset distribution flop of the top, placed
#                         in the channel beside the partition's west pins
#   scan_*        40 %    chain ends joined to the top's scan ports in test
#
# In shift and capture the same fractions of the period apply (45.0 %, 49.5 %,
# 54.0 %, 27.0 % and 40.0 %), as the top's test-mode budgets scale with the period.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock clk, 900 MHz
# -----------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: test clocking and scan shift are off. Placement reads this
# file with ::glu_flow set and leaves scan_en free, because repair skips a net
# held constant and would leave the scan enable tree unbuffered.
if {![info exists ::glu_flow] || !$::glu_flow} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Derates and loads
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs get 10 % each way.
foreach master {fakeram_256x64 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
  set views [get_lib_cells -quiet */$master]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late  1.10 -cell_delay $views
  }
}

set_load 10 [all_outputs]

if {![info exists ::glu_views] || !$::glu_views} {
  source flow/sdc/glu_part_drive.sdc
}

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Warp request from the core
set_input_delay  {*}$outside -max 500 [get_ports {req_valid req_addr* req_mask* req_slot*}]
set_input_delay  {*}$outside -min 0   [get_ports {req_valid req_addr* req_mask* req_slot*}]
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0   [get_ports req_ready]

# Response to the core
set_input_delay  {*}$outside -max 550 [get_ports rsp_ready]
set_input_delay  {*}$outside -min 0   [get_ports rsp_ready]
set_output_delay {*}$outside -max 550 [get_ports {rsp_valid rsp_data* rsp_slot* rsp_half rsp_mask*}]
set_output_delay {*}$outside -min 0   [get_ports {rsp_valid rsp_data* rsp_slot* rsp_half rsp_mask*}]

# Miss and fill spine
set_input_delay  {*}$outside -max 550 [get_ports {miss_ready fill_valid fill_beat fill_addr* fill_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {miss_ready fill_valid fill_beat fill_addr* fill_data*}]
set_output_delay {*}$outside -max 550 [get_ports {miss_valid miss_addr*}]
set_output_delay {*}$outside -min 0   [get_ports {miss_valid miss_addr*}]

# Register bus and reset from the top logic region
set_input_delay  {*}$outside -max 600 [get_ports {cfg_sel cfg_we cfg_addr* cfg_wdata*}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_sel cfg_we cfg_addr* cfg_wdata*}]

# The reset gates req_ready, rsp_valid and miss_valid in the same cycle, so
# its budget is the short one of the last distribution flop beside the pin.
set_input_delay  {*}$outside -max 300 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_output_delay {*}$outside -max 600 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0   [get_ports cfg_rdata*]

# Test controls, timed only while placement leaves them free
if {[info exists ::glu_flow] && $::glu_flow} {
  set_input_delay {*}$outside -max 444 [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0   [get_ports {test_mode scan_en}]
}

# Scan chain ends
set_input_delay  {*}$outside -max 444 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# Sign-off alone reads the two exceptions below. The flow keeps the chain
# ends timed for hold repair, and the timing views keep their scan arcs,
# which the top times in shift.
if {(![info exists ::glu_flow] || !$::glu_flow) && (![info exists ::glu_views] || !$::glu_views)} {
  # scan_en is held low, so every scan flop takes its D input and no scan
  # input (SI) is captured. The paths from scan_in through them carry no
  # data. The bench run with +scan_noise drives every scan_in at random and
  # sees no output but scan_out move.
  set_false_path -from [get_ports scan_in*] -through [get_pins */SI]

  # The tester reads scan_out only while shifting, which shift mode times.
  set_false_path -to [get_ports scan_out*]
}
