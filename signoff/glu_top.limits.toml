# glu_top: the gather load unit top level, with eight glu_part copies,
# the shared miss table, the register port and the test clocking.
# Limits from the gather load unit specification.

kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.8                  # top share of 2.4% (3% at 1.25 x worst power), partition has 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["shift_ph*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# Every port: driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Warp request, 450 ps (the core abuts)
[[timing.port]]
name = ["core*_req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["core*_req_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.5]
output_pct = [0.0, 40.5]

# Return, 500 ps (the core abuts)
[[timing.port]]
name = ["core*_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["core*_rsp_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Packet-memory port, 550 ps (across the spine)
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["mem_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 49.5]
output_pct = [0.0, 49.5]

# Register port, 4 ns on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Hit latency at the core ports: first data within 10 cycles of the request
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 10

# Shared miss table: one miss per cycle to the packet-memory port
[[goal]]
figure = "bench_max_miss_issue_cycles"
max = 1.0
