# =============================================================================
# glu_top.toml : top level sign-off configuration
# =============================================================================

include  = "signoff/glu_top.limits.toml"
design   = "designs/glu_top.json"
patience = 4

[files]
synth = "build/glu_top/1_synth.v"
odb   = "build/glu_top/final.odb"
gds   = "build/glu_top/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/glu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/glu_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/glu_top_capture.sdc"]

# -----------------------------------------------------------------------------
# Hardened partition and the macros inside it
# -----------------------------------------------------------------------------

[[macro]]
name = "glu_part"
lef  = "build/glu_part/views/glu_part.lef"
gds  = "build/glu_part/final.gds"
lib  = { slow = "build/glu_part/views/glu_part_SS.lib", typical = "build/glu_part/views/glu_part_TT.lib", fast = "build/glu_part/views/glu_part_FF.lib" }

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

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_64x64 = 0.8, fakeregfile_32x46 = 0.5 }
