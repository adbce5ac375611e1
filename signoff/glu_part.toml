# =============================================================================
# glu_part.toml : partition sign-off configuration
# =============================================================================

include = ["signoff/glu_part.limits.toml", "signoff/glu_part_$power_mode.power.toml"]
name    = "glu_part-$power_mode"
design  = "designs/glu_part.json"
patience = 2

[files]
synth = "build/glu_part/1_synth.v"
odb   = "build/glu_part/final.odb"
gds   = "build/glu_part/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/glu_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/glu_part_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/glu_part_capture.sdc"]

# -----------------------------------------------------------------------------
# Port budgets, derived from the top's in the specification, section 9
# -----------------------------------------------------------------------------

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["rsp_*", "miss_*", "fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.3]

# Chain ends, whose last flop also drives scan_out in func
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name       = ["req_*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["rsp_*", "miss_*", "fill_*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 49.5]
output_pct = [0.0, 49.5]

[[timing.port]]
name       = ["cfg_*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 54.0]
output_pct = [0.0, 54.0]

[[timing.port]]
name       = ["rst_n"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 27.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# -----------------------------------------------------------------------------
# Macros: own models that match the views
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Scan and test
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no test multiplexer of its own, since the clock and reset selection for test stands at the top, and the input is kept in the partition's fixed pin list"

# -----------------------------------------------------------------------------
# Inputs that the interface leaves unused
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]",
          "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]",
          "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "CONTROL is the only register written over the cfg bus and holds bits 0 and 1 alone, so the other write data bits are read by no register"

[[allow]]
what   = "unread_input"
names  = ["req_addr[0]", "req_addr[1]", "req_addr[32]", "req_addr[33]", "req_addr[64]", "req_addr[65]",
          "req_addr[96]", "req_addr[97]", "req_addr[128]", "req_addr[129]", "req_addr[160]", "req_addr[161]",
          "req_addr[192]", "req_addr[193]", "req_addr[224]", "req_addr[225]", "req_addr[256]", "req_addr[257]",
          "req_addr[288]", "req_addr[289]", "req_addr[320]", "req_addr[321]", "req_addr[352]", "req_addr[353]",
          "req_addr[384]", "req_addr[385]", "req_addr[416]", "req_addr[417]", "req_addr[448]", "req_addr[449]",
          "req_addr[480]", "req_addr[481]"]
reason = "bits 1:0 of every lane's byte address are ignored, because a lane always reads an aligned 32-bit word (Gather Load Unit Interface, section 1.1)"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The BIST sequencer stepping its March element down (0, 7, 6, 5) instead of
# up, which ends each background after six operations a row instead of ten;
# the bist run's BIST from idle expects done at the specified run time
[[fault]]
patch = "tests/faults/bist_element_down.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The workload is given as plusargs, so that a run outside the bench's list
# can serve. The shift IR variant: -D power_mode=shift -D power_run="test=shift +period_ns=10"
[vars]
power_mode = "func"
power_run  = "test=workload"

# SRAM power for IR is the higher of each macro's view and its estimate in
# the specification. The included file of the power mode adds the difference
# to each instance where the view gives less.
[power]
mode     = "$power_mode"
workload = "+$power_run"
