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
# Port budgets beyond the specification's: scan chain ends
# -----------------------------------------------------------------------------

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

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
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester changes the resets only while the test clock is stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through their two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.cross_req_reg", "u_reg_port.cross_ack_reg"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_we_reg", "u_reg_port.hold_addr*", "u_reg_port.hold_wdata*", "u_reg_port.hold_rdata*"]
reason = "command and read data held stable through the handshake and taken only after the synchronized request or acknowledge"

# -----------------------------------------------------------------------------
# Scan and test
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# -----------------------------------------------------------------------------
# Mutants: the partition's own logic is judged by its own configuration
# -----------------------------------------------------------------------------

[[mutants.keep]]
module = "glu_part"
reason = "the hardened partition, whose mutants its own testbench and configuration judge"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_64x64 = 0.8, fakeregfile_32x46 = 0.5 }
