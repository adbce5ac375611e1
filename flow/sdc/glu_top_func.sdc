# =============================================================================
# glu_top_func.sdc : top-level constraints, functional mode
# =============================================================================

# Units are ps and fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock clk, core, 900 MHz
# -----------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# Clock reg_clk, register port, 100 MHz, asynchronous to clk
# -----------------------------------------------------------------------------

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold  10 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: the clock multiplexers select clk and reg_clk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds test_clk low in functional mode, which stops the phase
# counter, its only register load here.
set_case_analysis 0 [get_ports test_clk]

source flow/sdc/glu_top_common.sdc

# -----------------------------------------------------------------------------
# Core ports, on clk at every partition
# -----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Warp request
set_input_delay  {*}$outside -max 450 [get_ports {core*_req_valid core*_req_addr* core*_req_mask* core*_req_slot*}]
set_input_delay  {*}$outside -min 0   [get_ports {core*_req_valid core*_req_addr* core*_req_mask* core*_req_slot*}]
set_output_delay {*}$outside -max 450 [get_ports core*_req_ready]
set_output_delay {*}$outside -min 0   [get_ports core*_req_ready]

# Return
set_input_delay  {*}$outside -max 500 [get_ports core*_rsp_ready]
set_input_delay  {*}$outside -min 0   [get_ports core*_rsp_ready]
set_output_delay {*}$outside -max 500 [get_ports {core*_rsp_valid core*_rsp_data* core*_rsp_slot* core*_rsp_half core*_rsp_mask*}]
set_output_delay {*}$outside -min 0   [get_ports {core*_rsp_valid core*_rsp_data* core*_rsp_slot* core*_rsp_half core*_rsp_mask*}]

# -----------------------------------------------------------------------------
# Packet-memory port, on clk
# -----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 550 [get_ports {mem_req_ready mem_fill_valid mem_fill_id* mem_fill_beat mem_fill_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {mem_req_ready mem_fill_valid mem_fill_id* mem_fill_beat mem_fill_data*}]
set_output_delay {*}$outside -max 550 [get_ports {mem_req_valid mem_req_addr* mem_req_id*}]
set_output_delay {*}$outside -min 0   [get_ports {mem_req_valid mem_req_addr* mem_req_id*}]

# -----------------------------------------------------------------------------
# Scan ports, on the clock of the register at the chain end
# -----------------------------------------------------------------------------

# The stitch orders each chain by location, so a chain of the top can begin
# or end in the register port, whose flops run on reg_clk. Such a chain end
# takes reg_clk, and every other one clk.
set reg_chain_ends {}
foreach pin [concat \
    [get_fanin  -to   [all_registers -clock reg_clk -data_pins]   -flat -startpoints_only] \
    [get_fanout -from [all_registers -clock reg_clk -output_pins] -flat -endpoints_only]] {
  if {[regexp {^scan_(in|out)\[} [get_full_name $pin]]} {
    lappend reg_chain_ends [get_full_name $pin]
  }
}
set core_chain_ends [lmap port [get_ports {scan_in* scan_out*}] {
  if {[get_full_name $port] in $reg_chain_ends} continue
  get_full_name $port
}]

set core_chain_in  [get_ports -quiet [lsearch -all -inline $core_chain_ends scan_in*]]
set core_chain_out [get_ports -quiet [lsearch -all -inline $core_chain_ends scan_out*]]
set_input_delay  {*}$outside -max 444.4 $core_chain_in
set_input_delay  {*}$outside -min 0     $core_chain_in
set_output_delay {*}$outside -max 444.4 $core_chain_out
set_output_delay {*}$outside -min 0     $core_chain_out

set reg_chain_in  [get_ports -quiet [lsearch -all -inline $reg_chain_ends scan_in*]]
set reg_chain_out [get_ports -quiet [lsearch -all -inline $reg_chain_ends scan_out*]]
set reg_outside   [at_mean_arrival reg_clk]
if {[llength $reg_chain_in]} {
  set_input_delay  {*}$reg_outside -max 4000 $reg_chain_in
  set_input_delay  {*}$reg_outside -min 0    $reg_chain_in
}
if {[llength $reg_chain_out]} {
  set_output_delay {*}$reg_outside -max 4000 $reg_chain_out
  set_output_delay {*}$reg_outside -min 0    $reg_chain_out
}

# Sign-off alone reads the two exceptions below. The flow has setup-only
# copies of both, so that the chain ends keep their hold repair.
if {![info exists ::glu_flow] || !$::glu_flow} {
  # scan_en is held low, so every scan flop takes its D input and no scan
  # input (SI, and the partitions' scan_in) is captured. The paths from
  # scan_in through them carry no data. The bench run with +scan_noise
  # drives every scan_in at random in func and capture, and its scoreboard
  # sees no change.
  # The synthesized netlist of the early run has no scan flops yet, hence -quiet.
  set_false_path -from [get_ports scan_in*] -through [get_pins -quiet {*/SI u_part*/scan_in*}]

  # The tester reads scan_out only while shifting, which shift mode times.
  set_false_path -to [get_ports scan_out*]
}

# -----------------------------------------------------------------------------
# Register port, on reg_clk
# -----------------------------------------------------------------------------

set outside [at_mean_arrival reg_clk]

set_input_delay  {*}$outside -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$outside -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0    [get_ports {reg_ack reg_rdata*}]

# -----------------------------------------------------------------------------
# Crossings between reg_clk and clk
# -----------------------------------------------------------------------------

# The request enters clk through a two-flop synchronizer, and the command
# words launched with it are captured at least two clk periods later, so
# every reg_clk to clk path is bounded to one clk period, clock latency aside.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Asynchronous clocks have no common edge to check hold against.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge returns through a two-flop synchronizer on reg_clk, and the
# read data launched with it is captured at least two reg_clk periods later,
# so every clk to reg_clk path is bounded to one clk period, clock latency
# aside.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous clocks have no common edge to check hold against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n is asynchronous to every clock and reaches only the reset pins of its
# synchronizer here, so its paths are bounded to one clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous input has no edge to check hold against.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n likewise reaches only the reset pins of the register port's
# synchronizer, bounded to one clk period, the shorter of the two.
set_max_delay 1111 -ignore_clock_latency -from [get_ports reg_rst_n]

# An asynchronous input has no edge to check hold against.
set_false_path -hold -from [get_ports reg_rst_n]
