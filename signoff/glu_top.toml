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
name   = "glu_part"
lef    = "build/glu_part/views/glu_part.lef"
gds    = "build/glu_part/final.gds"
report = "build/signoff/glu_part-func/report.json"
lib    = { slow = "build/glu_part/views/glu_part_SS.lib", typical = "build/glu_part/views/glu_part_TT.lib", fast = "build/glu_part/views/glu_part_FF.lib" }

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
scheme = "other"
from   = ["u_reg_port.hold_*", "u_reg_port.cross_req_reg"]
to     = ["scan_out*"]
reason = "a register of the register port that ends a scan chain (a held command register, or the request flop ahead of its synchronizer, as the stitch by location orders the chain) reaches its scan_out port through the scan path alone, and the tester reads scan_out only while shifting, when every register runs on the test clock"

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock root, inserted by the stitch after the clock tree"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL, the only register that the port writes with data, takes bits 0 to 15 (one select and one bit for each partition), so the upper half of the write data is read by no register"

# -----------------------------------------------------------------------------
# Mutants: the partition's own logic is judged by its own configuration
# -----------------------------------------------------------------------------

[[mutants.keep]]
module = "glu_part"
reason = "the hardened partition, whose mutants its own testbench and configuration judge"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "glu_part_ctrl"
text   = ["ADDR_DROPS:  cfg_rdata <=", "default:     cfg_rdata <="]
reason = "the top's register port reads only the STATUS and HITS registers of a partition, so the DROPS and CONTROL reads are reached only from the partition's own testbench, which covers them"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The workload is given as plusargs, so that a run outside the bench's list
# can serve. The shift IR variant: -D power_mode=shift -D power_run="test=shift"
[vars]
power_mode = "func"
power_run  = "test=workload +seed=1"

# The SRAMs sit inside the partition, whose power the tool takes from the
# partition's own sign-off run, so no macro power is named here.
[power]
mode     = "$power_mode"
workload = "+$power_run"

# Bump sources, generated by scripts/bumps.tcl (make top-bumps)
# 80 VDD and 64 VSS pads of 16.0 um at 50.0 um, first VDD pad at (17.176, 10.700) um
sources.VDD = [
  ["M9", 23.080, 6.700],
  ["M9", 23.080, 10.700],
  ["M9", 23.080, 14.700],
  ["M9", 15.080, 6.700],
  ["M9", 15.080, 10.700],
  ["M9", 15.080, 14.700],
  ["M9", 23.080, 56.700],
  ["M9", 23.080, 60.700],
  ["M9", 23.080, 64.700],
  ["M9", 15.080, 56.700],
  ["M9", 15.080, 60.700],
  ["M9", 15.080, 64.700],
  ["M9", 23.080, 106.700],
  ["M9", 23.080, 110.700],
  ["M9", 23.080, 114.700],
  ["M9", 15.080, 106.700],
  ["M9", 15.080, 110.700],
  ["M9", 15.080, 114.700],
  ["M9", 23.080, 156.700],
  ["M9", 23.080, 160.700],
  ["M9", 23.080, 164.700],
  ["M9", 15.080, 156.700],
  ["M9", 15.080, 160.700],
  ["M9", 15.080, 164.700],
  ["M9", 23.080, 206.700],
  ["M9", 23.080, 210.700],
  ["M9", 23.080, 214.700],
  ["M9", 15.080, 206.700],
  ["M9", 15.080, 210.700],
  ["M9", 15.080, 214.700],
  ["M9", 71.080, 6.700],
  ["M9", 71.080, 10.700],
  ["M9", 71.080, 14.700],
  ["M9", 63.080, 6.700],
  ["M9", 63.080, 10.700],
  ["M9", 63.080, 14.700],
  ["M9", 71.080, 56.700],
  ["M9", 71.080, 60.700],
  ["M9", 71.080, 64.700],
  ["M9", 63.080, 56.700],
  ["M9", 63.080, 60.700],
  ["M9", 63.080, 64.700],
  ["M9", 71.080, 106.700],
  ["M9", 71.080, 110.700],
  ["M9", 71.080, 114.700],
  ["M9", 63.080, 106.700],
  ["M9", 63.080, 110.700],
  ["M9", 63.080, 114.700],
  ["M9", 71.080, 156.700],
  ["M9", 71.080, 160.700],
  ["M9", 71.080, 164.700],
  ["M9", 63.080, 156.700],
  ["M9", 63.080, 160.700],
  ["M9", 63.080, 164.700],
  ["M9", 71.080, 206.700],
  ["M9", 71.080, 210.700],
  ["M9", 71.080, 214.700],
  ["M9", 63.080, 206.700],
  ["M9", 63.080, 210.700],
  ["M9", 63.080, 214.700],
  ["M9", 119.080, 6.700],
  ["M9", 119.080, 10.700],
  ["M9", 119.080, 14.700],
  ["M9", 111.080, 6.700],
  ["M9", 111.080, 10.700],
  ["M9", 111.080, 14.700],
  ["M9", 119.080, 56.700],
  ["M9", 119.080, 60.700],
  ["M9", 119.080, 64.700],
  ["M9", 111.080, 56.700],
  ["M9", 111.080, 60.700],
  ["M9", 111.080, 64.700],
  ["M9", 119.080, 106.700],
  ["M9", 119.080, 110.700],
  ["M9", 119.080, 114.700],
  ["M9", 111.080, 106.700],
  ["M9", 111.080, 110.700],
  ["M9", 111.080, 114.700],
  ["M9", 119.080, 156.700],
  ["M9", 119.080, 160.700],
  ["M9", 119.080, 164.700],
  ["M9", 111.080, 156.700],
  ["M9", 111.080, 160.700],
  ["M9", 111.080, 164.700],
  ["M9", 119.080, 206.700],
  ["M9", 119.080, 210.700],
  ["M9", 119.080, 214.700],
  ["M9", 111.080, 206.700],
  ["M9", 111.080, 210.700],
  ["M9", 111.080, 214.700],
  ["M9", 175.080, 6.700],
  ["M9", 175.080, 10.700],
  ["M9", 175.080, 14.700],
  ["M9", 167.080, 6.700],
  ["M9", 167.080, 10.700],
  ["M9", 167.080, 14.700],
  ["M9", 175.080, 56.700],
  ["M9", 175.080, 60.700],
  ["M9", 175.080, 64.700],
  ["M9", 167.080, 56.700],
  ["M9", 167.080, 60.700],
  ["M9", 167.080, 64.700],
  ["M9", 175.080, 106.700],
  ["M9", 175.080, 110.700],
  ["M9", 175.080, 114.700],
  ["M9", 167.080, 106.700],
  ["M9", 167.080, 110.700],
  ["M9", 167.080, 114.700],
  ["M9", 175.080, 156.700],
  ["M9", 175.080, 160.700],
  ["M9", 175.080, 164.700],
  ["M9", 167.080, 156.700],
  ["M9", 167.080, 160.700],
  ["M9", 167.080, 164.700],
  ["M9", 175.080, 206.700],
  ["M9", 175.080, 210.700],
  ["M9", 175.080, 214.700],
  ["M9", 167.080, 206.700],
  ["M9", 167.080, 210.700],
  ["M9", 167.080, 214.700],
  ["M9", 223.080, 6.700],
  ["M9", 223.080, 10.700],
  ["M9", 223.080, 14.700],
  ["M9", 215.080, 6.700],
  ["M9", 215.080, 10.700],
  ["M9", 215.080, 14.700],
  ["M9", 223.080, 56.700],
  ["M9", 223.080, 60.700],
  ["M9", 223.080, 64.700],
  ["M9", 215.080, 56.700],
  ["M9", 215.080, 60.700],
  ["M9", 215.080, 64.700],
  ["M9", 223.080, 106.700],
  ["M9", 223.080, 110.700],
  ["M9", 223.080, 114.700],
  ["M9", 215.080, 106.700],
  ["M9", 215.080, 110.700],
  ["M9", 215.080, 114.700],
  ["M9", 223.080, 156.700],
  ["M9", 223.080, 160.700],
  ["M9", 223.080, 164.700],
  ["M9", 215.080, 156.700],
  ["M9", 215.080, 160.700],
  ["M9", 215.080, 164.700],
  ["M9", 223.080, 206.700],
  ["M9", 223.080, 210.700],
  ["M9", 223.080, 214.700],
  ["M9", 215.080, 206.700],
  ["M9", 215.080, 210.700],
  ["M9", 215.080, 214.700],
  ["M9", 271.080, 6.700],
  ["M9", 271.080, 10.700],
  ["M9", 271.080, 14.700],
  ["M9", 263.080, 6.700],
  ["M9", 263.080, 10.700],
  ["M9", 263.080, 14.700],
  ["M9", 271.080, 56.700],
  ["M9", 271.080, 60.700],
  ["M9", 271.080, 64.700],
  ["M9", 263.080, 56.700],
  ["M9", 263.080, 60.700],
  ["M9", 263.080, 64.700],
  ["M9", 271.080, 106.700],
  ["M9", 271.080, 110.700],
  ["M9", 271.080, 114.700],
  ["M9", 263.080, 106.700],
  ["M9", 263.080, 110.700],
  ["M9", 263.080, 114.700],
  ["M9", 271.080, 156.700],
  ["M9", 271.080, 160.700],
  ["M9", 271.080, 164.700],
  ["M9", 263.080, 156.700],
  ["M9", 263.080, 160.700],
  ["M9", 263.080, 164.700],
  ["M9", 271.080, 206.700],
  ["M9", 271.080, 210.700],
  ["M9", 271.080, 214.700],
  ["M9", 263.080, 206.700],
  ["M9", 263.080, 210.700],
  ["M9", 263.080, 214.700],
  ["M9", 319.080, 6.700],
  ["M9", 319.080, 10.700],
  ["M9", 319.080, 14.700],
  ["M9", 311.080, 6.700],
  ["M9", 311.080, 10.700],
  ["M9", 311.080, 14.700],
  ["M9", 319.080, 56.700],
  ["M9", 319.080, 60.700],
  ["M9", 319.080, 64.700],
  ["M9", 311.080, 56.700],
  ["M9", 311.080, 60.700],
  ["M9", 311.080, 64.700],
  ["M9", 319.080, 106.700],
  ["M9", 319.080, 110.700],
  ["M9", 319.080, 114.700],
  ["M9", 311.080, 106.700],
  ["M9", 311.080, 110.700],
  ["M9", 311.080, 114.700],
  ["M9", 319.080, 156.700],
  ["M9", 319.080, 160.700],
  ["M9", 319.080, 164.700],
  ["M9", 311.080, 156.700],
  ["M9", 311.080, 160.700],
  ["M9", 311.080, 164.700],
  ["M9", 319.080, 206.700],
  ["M9", 319.080, 210.700],
  ["M9", 319.080, 214.700],
  ["M9", 311.080, 206.700],
  ["M9", 311.080, 210.700],
  ["M9", 311.080, 214.700],
  ["M9", 375.080, 6.700],
  ["M9", 375.080, 10.700],
  ["M9", 375.080, 14.700],
  ["M9", 367.080, 6.700],
  ["M9", 367.080, 10.700],
  ["M9", 367.080, 14.700],
  ["M9", 375.080, 56.700],
  ["M9", 375.080, 60.700],
  ["M9", 375.080, 64.700],
  ["M9", 367.080, 56.700],
  ["M9", 367.080, 60.700],
  ["M9", 367.080, 64.700],
  ["M9", 375.080, 106.700],
  ["M9", 375.080, 110.700],
  ["M9", 375.080, 114.700],
  ["M9", 367.080, 106.700],
  ["M9", 367.080, 110.700],
  ["M9", 367.080, 114.700],
  ["M9", 375.080, 156.700],
  ["M9", 375.080, 160.700],
  ["M9", 375.080, 164.700],
  ["M9", 367.080, 156.700],
  ["M9", 367.080, 160.700],
  ["M9", 367.080, 164.700],
  ["M9", 375.080, 206.700],
  ["M9", 375.080, 210.700],
  ["M9", 375.080, 214.700],
  ["M9", 367.080, 206.700],
  ["M9", 367.080, 210.700],
  ["M9", 367.080, 214.700],
  ["M9", 423.080, 6.700],
  ["M9", 423.080, 10.700],
  ["M9", 423.080, 14.700],
  ["M9", 415.080, 6.700],
  ["M9", 415.080, 10.700],
  ["M9", 415.080, 14.700],
  ["M9", 423.080, 56.700],
  ["M9", 423.080, 60.700],
  ["M9", 423.080, 64.700],
  ["M9", 415.080, 56.700],
  ["M9", 415.080, 60.700],
  ["M9", 415.080, 64.700],
  ["M9", 423.080, 106.700],
  ["M9", 423.080, 110.700],
  ["M9", 423.080, 114.700],
  ["M9", 415.080, 106.700],
  ["M9", 415.080, 110.700],
  ["M9", 415.080, 114.700],
  ["M9", 423.080, 156.700],
  ["M9", 423.080, 160.700],
  ["M9", 423.080, 164.700],
  ["M9", 415.080, 156.700],
  ["M9", 415.080, 160.700],
  ["M9", 415.080, 164.700],
  ["M9", 423.080, 206.700],
  ["M9", 423.080, 210.700],
  ["M9", 423.080, 214.700],
  ["M9", 415.080, 206.700],
  ["M9", 415.080, 210.700],
  ["M9", 415.080, 214.700],
  ["M9", 471.080, 6.700],
  ["M9", 471.080, 10.700],
  ["M9", 471.080, 14.700],
  ["M9", 463.080, 6.700],
  ["M9", 463.080, 10.700],
  ["M9", 463.080, 14.700],
  ["M9", 471.080, 56.700],
  ["M9", 471.080, 60.700],
  ["M9", 471.080, 64.700],
  ["M9", 463.080, 56.700],
  ["M9", 463.080, 60.700],
  ["M9", 463.080, 64.700],
  ["M9", 471.080, 106.700],
  ["M9", 471.080, 110.700],
  ["M9", 471.080, 114.700],
  ["M9", 463.080, 106.700],
  ["M9", 463.080, 110.700],
  ["M9", 463.080, 114.700],
  ["M9", 471.080, 156.700],
  ["M9", 471.080, 160.700],
  ["M9", 471.080, 164.700],
  ["M9", 463.080, 156.700],
  ["M9", 463.080, 160.700],
  ["M9", 463.080, 164.700],
  ["M9", 471.080, 206.700],
  ["M9", 471.080, 210.700],
  ["M9", 471.080, 214.700],
  ["M9", 463.080, 206.700],
  ["M9", 463.080, 210.700],
  ["M9", 463.080, 214.700],
  ["M9", 519.080, 6.700],
  ["M9", 519.080, 10.700],
  ["M9", 519.080, 14.700],
  ["M9", 511.080, 6.700],
  ["M9", 511.080, 10.700],
  ["M9", 511.080, 14.700],
  ["M9", 519.080, 56.700],
  ["M9", 519.080, 60.700],
  ["M9", 519.080, 64.700],
  ["M9", 511.080, 56.700],
  ["M9", 511.080, 60.700],
  ["M9", 511.080, 64.700],
  ["M9", 519.080, 106.700],
  ["M9", 519.080, 110.700],
  ["M9", 519.080, 114.700],
  ["M9", 511.080, 106.700],
  ["M9", 511.080, 110.700],
  ["M9", 511.080, 114.700],
  ["M9", 519.080, 156.700],
  ["M9", 519.080, 160.700],
  ["M9", 519.080, 164.700],
  ["M9", 511.080, 156.700],
  ["M9", 511.080, 160.700],
  ["M9", 511.080, 164.700],
  ["M9", 519.080, 206.700],
  ["M9", 519.080, 210.700],
  ["M9", 519.080, 214.700],
  ["M9", 511.080, 206.700],
  ["M9", 511.080, 210.700],
  ["M9", 511.080, 214.700],
  ["M9", 575.080, 6.700],
  ["M9", 575.080, 10.700],
  ["M9", 575.080, 14.700],
  ["M9", 567.080, 6.700],
  ["M9", 567.080, 10.700],
  ["M9", 567.080, 14.700],
  ["M9", 575.080, 56.700],
  ["M9", 575.080, 60.700],
  ["M9", 575.080, 64.700],
  ["M9", 567.080, 56.700],
  ["M9", 567.080, 60.700],
  ["M9", 567.080, 64.700],
  ["M9", 575.080, 106.700],
  ["M9", 575.080, 110.700],
  ["M9", 575.080, 114.700],
  ["M9", 567.080, 106.700],
  ["M9", 567.080, 110.700],
  ["M9", 567.080, 114.700],
  ["M9", 575.080, 156.700],
  ["M9", 575.080, 160.700],
  ["M9", 575.080, 164.700],
  ["M9", 567.080, 156.700],
  ["M9", 567.080, 160.700],
  ["M9", 567.080, 164.700],
  ["M9", 575.080, 206.700],
  ["M9", 575.080, 210.700],
  ["M9", 575.080, 214.700],
  ["M9", 567.080, 206.700],
  ["M9", 567.080, 210.700],
  ["M9", 567.080, 214.700],
  ["M9", 623.080, 6.700],
  ["M9", 623.080, 10.700],
  ["M9", 623.080, 14.700],
  ["M9", 615.080, 6.700],
  ["M9", 615.080, 10.700],
  ["M9", 615.080, 14.700],
  ["M9", 623.080, 56.700],
  ["M9", 623.080, 60.700],
  ["M9", 623.080, 64.700],
  ["M9", 615.080, 56.700],
  ["M9", 615.080, 60.700],
  ["M9", 615.080, 64.700],
  ["M9", 623.080, 106.700],
  ["M9", 623.080, 110.700],
  ["M9", 623.080, 114.700],
  ["M9", 615.080, 106.700],
  ["M9", 615.080, 110.700],
  ["M9", 615.080, 114.700],
  ["M9", 623.080, 156.700],
  ["M9", 623.080, 160.700],
  ["M9", 623.080, 164.700],
  ["M9", 615.080, 156.700],
  ["M9", 615.080, 160.700],
  ["M9", 615.080, 164.700],
  ["M9", 623.080, 206.700],
  ["M9", 623.080, 210.700],
  ["M9", 623.080, 214.700],
  ["M9", 615.080, 206.700],
  ["M9", 615.080, 210.700],
  ["M9", 615.080, 214.700],
  ["M9", 671.080, 6.700],
  ["M9", 671.080, 10.700],
  ["M9", 671.080, 14.700],
  ["M9", 663.080, 6.700],
  ["M9", 663.080, 10.700],
  ["M9", 663.080, 14.700],
  ["M9", 671.080, 56.700],
  ["M9", 671.080, 60.700],
  ["M9", 671.080, 64.700],
  ["M9", 663.080, 56.700],
  ["M9", 663.080, 60.700],
  ["M9", 663.080, 64.700],
  ["M9", 671.080, 106.700],
  ["M9", 671.080, 110.700],
  ["M9", 671.080, 114.700],
  ["M9", 663.080, 106.700],
  ["M9", 663.080, 110.700],
  ["M9", 663.080, 114.700],
  ["M9", 671.080, 156.700],
  ["M9", 671.080, 160.700],
  ["M9", 671.080, 164.700],
  ["M9", 663.080, 156.700],
  ["M9", 663.080, 160.700],
  ["M9", 663.080, 164.700],
  ["M9", 671.080, 206.700],
  ["M9", 671.080, 210.700],
  ["M9", 671.080, 214.700],
  ["M9", 663.080, 206.700],
  ["M9", 663.080, 210.700],
  ["M9", 663.080, 214.700],
  ["M9", 719.080, 6.700],
  ["M9", 719.080, 10.700],
  ["M9", 719.080, 14.700],
  ["M9", 711.080, 6.700],
  ["M9", 711.080, 10.700],
  ["M9", 711.080, 14.700],
  ["M9", 719.080, 56.700],
  ["M9", 719.080, 60.700],
  ["M9", 719.080, 64.700],
  ["M9", 711.080, 56.700],
  ["M9", 711.080, 60.700],
  ["M9", 711.080, 64.700],
  ["M9", 719.080, 106.700],
  ["M9", 719.080, 110.700],
  ["M9", 719.080, 114.700],
  ["M9", 711.080, 106.700],
  ["M9", 711.080, 110.700],
  ["M9", 711.080, 114.700],
  ["M9", 719.080, 156.700],
  ["M9", 719.080, 160.700],
  ["M9", 719.080, 164.700],
  ["M9", 711.080, 156.700],
  ["M9", 711.080, 160.700],
  ["M9", 711.080, 164.700],
  ["M9", 719.080, 206.700],
  ["M9", 719.080, 210.700],
  ["M9", 719.080, 214.700],
  ["M9", 711.080, 206.700],
  ["M9", 711.080, 210.700],
  ["M9", 711.080, 214.700],
  ["M9", 775.080, 6.700],
  ["M9", 775.080, 10.700],
  ["M9", 775.080, 14.700],
  ["M9", 767.080, 6.700],
  ["M9", 767.080, 10.700],
  ["M9", 767.080, 14.700],
  ["M9", 775.080, 56.700],
  ["M9", 775.080, 60.700],
  ["M9", 775.080, 64.700],
  ["M9", 767.080, 56.700],
  ["M9", 767.080, 60.700],
  ["M9", 767.080, 64.700],
  ["M9", 775.080, 106.700],
  ["M9", 775.080, 110.700],
  ["M9", 775.080, 114.700],
  ["M9", 767.080, 106.700],
  ["M9", 767.080, 110.700],
  ["M9", 767.080, 114.700],
  ["M9", 775.080, 156.700],
  ["M9", 775.080, 160.700],
  ["M9", 775.080, 164.700],
  ["M9", 767.080, 156.700],
  ["M9", 767.080, 160.700],
  ["M9", 767.080, 164.700],
  ["M9", 775.080, 206.700],
  ["M9", 775.080, 210.700],
  ["M9", 775.080, 214.700],
  ["M9", 767.080, 206.700],
  ["M9", 767.080, 210.700],
  ["M9", 767.080, 214.700],
]
sources.VSS = [
  ["M9", 43.080, 31.700],
  ["M9", 43.080, 35.700],
  ["M9", 43.080, 39.700],
  ["M9", 35.080, 31.700],
  ["M9", 35.080, 35.700],
  ["M9", 35.080, 39.700],
  ["M9", 43.080, 81.700],
  ["M9", 43.080, 85.700],
  ["M9", 43.080, 89.700],
  ["M9", 35.080, 81.700],
  ["M9", 35.080, 85.700],
  ["M9", 35.080, 89.700],
  ["M9", 43.080, 131.700],
  ["M9", 43.080, 135.700],
  ["M9", 43.080, 139.700],
  ["M9", 35.080, 131.700],
  ["M9", 35.080, 135.700],
  ["M9", 35.080, 139.700],
  ["M9", 43.080, 181.700],
  ["M9", 43.080, 185.700],
  ["M9", 43.080, 189.700],
  ["M9", 35.080, 181.700],
  ["M9", 35.080, 185.700],
  ["M9", 35.080, 189.700],
  ["M9", 99.080, 31.700],
  ["M9", 99.080, 35.700],
  ["M9", 99.080, 39.700],
  ["M9", 91.080, 31.700],
  ["M9", 91.080, 35.700],
  ["M9", 91.080, 39.700],
  ["M9", 99.080, 81.700],
  ["M9", 99.080, 85.700],
  ["M9", 99.080, 89.700],
  ["M9", 91.080, 81.700],
  ["M9", 91.080, 85.700],
  ["M9", 91.080, 89.700],
  ["M9", 99.080, 131.700],
  ["M9", 99.080, 135.700],
  ["M9", 99.080, 139.700],
  ["M9", 91.080, 131.700],
  ["M9", 91.080, 135.700],
  ["M9", 91.080, 139.700],
  ["M9", 99.080, 181.700],
  ["M9", 99.080, 185.700],
  ["M9", 99.080, 189.700],
  ["M9", 91.080, 181.700],
  ["M9", 91.080, 185.700],
  ["M9", 91.080, 189.700],
  ["M9", 147.080, 31.700],
  ["M9", 147.080, 35.700],
  ["M9", 147.080, 39.700],
  ["M9", 139.080, 31.700],
  ["M9", 139.080, 35.700],
  ["M9", 139.080, 39.700],
  ["M9", 147.080, 81.700],
  ["M9", 147.080, 85.700],
  ["M9", 147.080, 89.700],
  ["M9", 139.080, 81.700],
  ["M9", 139.080, 85.700],
  ["M9", 139.080, 89.700],
  ["M9", 147.080, 131.700],
  ["M9", 147.080, 135.700],
  ["M9", 147.080, 139.700],
  ["M9", 139.080, 131.700],
  ["M9", 139.080, 135.700],
  ["M9", 139.080, 139.700],
  ["M9", 147.080, 181.700],
  ["M9", 147.080, 185.700],
  ["M9", 147.080, 189.700],
  ["M9", 139.080, 181.700],
  ["M9", 139.080, 185.700],
  ["M9", 139.080, 189.700],
  ["M9", 195.080, 31.700],
  ["M9", 195.080, 35.700],
  ["M9", 195.080, 39.700],
  ["M9", 187.080, 31.700],
  ["M9", 187.080, 35.700],
  ["M9", 187.080, 39.700],
  ["M9", 195.080, 81.700],
  ["M9", 195.080, 85.700],
  ["M9", 195.080, 89.700],
  ["M9", 187.080, 81.700],
  ["M9", 187.080, 85.700],
  ["M9", 187.080, 89.700],
  ["M9", 195.080, 131.700],
  ["M9", 195.080, 135.700],
  ["M9", 195.080, 139.700],
  ["M9", 187.080, 131.700],
  ["M9", 187.080, 135.700],
  ["M9", 187.080, 139.700],
  ["M9", 195.080, 181.700],
  ["M9", 195.080, 185.700],
  ["M9", 195.080, 189.700],
  ["M9", 187.080, 181.700],
  ["M9", 187.080, 185.700],
  ["M9", 187.080, 189.700],
  ["M9", 243.080, 31.700],
  ["M9", 243.080, 35.700],
  ["M9", 243.080, 39.700],
  ["M9", 235.080, 31.700],
  ["M9", 235.080, 35.700],
  ["M9", 235.080, 39.700],
  ["M9", 243.080, 81.700],
  ["M9", 243.080, 85.700],
  ["M9", 243.080, 89.700],
  ["M9", 235.080, 81.700],
  ["M9", 235.080, 85.700],
  ["M9", 235.080, 89.700],
  ["M9", 243.080, 131.700],
  ["M9", 243.080, 135.700],
  ["M9", 243.080, 139.700],
  ["M9", 235.080, 131.700],
  ["M9", 235.080, 135.700],
  ["M9", 235.080, 139.700],
  ["M9", 243.080, 181.700],
  ["M9", 243.080, 185.700],
  ["M9", 243.080, 189.700],
  ["M9", 235.080, 181.700],
  ["M9", 235.080, 185.700],
  ["M9", 235.080, 189.700],
  ["M9", 299.080, 31.700],
  ["M9", 299.080, 35.700],
  ["M9", 299.080, 39.700],
  ["M9", 291.080, 31.700],
  ["M9", 291.080, 35.700],
  ["M9", 291.080, 39.700],
  ["M9", 299.080, 81.700],
  ["M9", 299.080, 85.700],
  ["M9", 299.080, 89.700],
  ["M9", 291.080, 81.700],
  ["M9", 291.080, 85.700],
  ["M9", 291.080, 89.700],
  ["M9", 299.080, 131.700],
  ["M9", 299.080, 135.700],
  ["M9", 299.080, 139.700],
  ["M9", 291.080, 131.700],
  ["M9", 291.080, 135.700],
  ["M9", 291.080, 139.700],
  ["M9", 299.080, 181.700],
  ["M9", 299.080, 185.700],
  ["M9", 299.080, 189.700],
  ["M9", 291.080, 181.700],
  ["M9", 291.080, 185.700],
  ["M9", 291.080, 189.700],
  ["M9", 347.080, 31.700],
  ["M9", 347.080, 35.700],
  ["M9", 347.080, 39.700],
  ["M9", 339.080, 31.700],
  ["M9", 339.080, 35.700],
  ["M9", 339.080, 39.700],
  ["M9", 347.080, 81.700],
  ["M9", 347.080, 85.700],
  ["M9", 347.080, 89.700],
  ["M9", 339.080, 81.700],
  ["M9", 339.080, 85.700],
  ["M9", 339.080, 89.700],
  ["M9", 347.080, 131.700],
  ["M9", 347.080, 135.700],
  ["M9", 347.080, 139.700],
  ["M9", 339.080, 131.700],
  ["M9", 339.080, 135.700],
  ["M9", 339.080, 139.700],
  ["M9", 347.080, 181.700],
  ["M9", 347.080, 185.700],
  ["M9", 347.080, 189.700],
  ["M9", 339.080, 181.700],
  ["M9", 339.080, 185.700],
  ["M9", 339.080, 189.700],
  ["M9", 395.080, 31.700],
  ["M9", 395.080, 35.700],
  ["M9", 395.080, 39.700],
  ["M9", 387.080, 31.700],
  ["M9", 387.080, 35.700],
  ["M9", 387.080, 39.700],
  ["M9", 395.080, 81.700],
  ["M9", 395.080, 85.700],
  ["M9", 395.080, 89.700],
  ["M9", 387.080, 81.700],
  ["M9", 387.080, 85.700],
  ["M9", 387.080, 89.700],
  ["M9", 395.080, 131.700],
  ["M9", 395.080, 135.700],
  ["M9", 395.080, 139.700],
  ["M9", 387.080, 131.700],
  ["M9", 387.080, 135.700],
  ["M9", 387.080, 139.700],
  ["M9", 395.080, 181.700],
  ["M9", 395.080, 185.700],
  ["M9", 395.080, 189.700],
  ["M9", 387.080, 181.700],
  ["M9", 387.080, 185.700],
  ["M9", 387.080, 189.700],
  ["M9", 443.080, 31.700],
  ["M9", 443.080, 35.700],
  ["M9", 443.080, 39.700],
  ["M9", 435.080, 31.700],
  ["M9", 435.080, 35.700],
  ["M9", 435.080, 39.700],
  ["M9", 443.080, 81.700],
  ["M9", 443.080, 85.700],
  ["M9", 443.080, 89.700],
  ["M9", 435.080, 81.700],
  ["M9", 435.080, 85.700],
  ["M9", 435.080, 89.700],
  ["M9", 443.080, 131.700],
  ["M9", 443.080, 135.700],
  ["M9", 443.080, 139.700],
  ["M9", 435.080, 131.700],
  ["M9", 435.080, 135.700],
  ["M9", 435.080, 139.700],
  ["M9", 443.080, 181.700],
  ["M9", 443.080, 185.700],
  ["M9", 443.080, 189.700],
  ["M9", 435.080, 181.700],
  ["M9", 435.080, 185.700],
  ["M9", 435.080, 189.700],
  ["M9", 499.080, 31.700],
  ["M9", 499.080, 35.700],
  ["M9", 499.080, 39.700],
  ["M9", 491.080, 31.700],
  ["M9", 491.080, 35.700],
  ["M9", 491.080, 39.700],
  ["M9", 499.080, 81.700],
  ["M9", 499.080, 85.700],
  ["M9", 499.080, 89.700],
  ["M9", 491.080, 81.700],
  ["M9", 491.080, 85.700],
  ["M9", 491.080, 89.700],
  ["M9", 499.080, 131.700],
  ["M9", 499.080, 135.700],
  ["M9", 499.080, 139.700],
  ["M9", 491.080, 131.700],
  ["M9", 491.080, 135.700],
  ["M9", 491.080, 139.700],
  ["M9", 499.080, 181.700],
  ["M9", 499.080, 185.700],
  ["M9", 499.080, 189.700],
  ["M9", 491.080, 181.700],
  ["M9", 491.080, 185.700],
  ["M9", 491.080, 189.700],
  ["M9", 547.080, 31.700],
  ["M9", 547.080, 35.700],
  ["M9", 547.080, 39.700],
  ["M9", 539.080, 31.700],
  ["M9", 539.080, 35.700],
  ["M9", 539.080, 39.700],
  ["M9", 547.080, 81.700],
  ["M9", 547.080, 85.700],
  ["M9", 547.080, 89.700],
  ["M9", 539.080, 81.700],
  ["M9", 539.080, 85.700],
  ["M9", 539.080, 89.700],
  ["M9", 547.080, 131.700],
  ["M9", 547.080, 135.700],
  ["M9", 547.080, 139.700],
  ["M9", 539.080, 131.700],
  ["M9", 539.080, 135.700],
  ["M9", 539.080, 139.700],
  ["M9", 547.080, 181.700],
  ["M9", 547.080, 185.700],
  ["M9", 547.080, 189.700],
  ["M9", 539.080, 181.700],
  ["M9", 539.080, 185.700],
  ["M9", 539.080, 189.700],
  ["M9", 595.080, 31.700],
  ["M9", 595.080, 35.700],
  ["M9", 595.080, 39.700],
  ["M9", 587.080, 31.700],
  ["M9", 587.080, 35.700],
  ["M9", 587.080, 39.700],
  ["M9", 595.080, 81.700],
  ["M9", 595.080, 85.700],
  ["M9", 595.080, 89.700],
  ["M9", 587.080, 81.700],
  ["M9", 587.080, 85.700],
  ["M9", 587.080, 89.700],
  ["M9", 595.080, 131.700],
  ["M9", 595.080, 135.700],
  ["M9", 595.080, 139.700],
  ["M9", 587.080, 131.700],
  ["M9", 587.080, 135.700],
  ["M9", 587.080, 139.700],
  ["M9", 595.080, 181.700],
  ["M9", 595.080, 185.700],
  ["M9", 595.080, 189.700],
  ["M9", 587.080, 181.700],
  ["M9", 587.080, 185.700],
  ["M9", 587.080, 189.700],
  ["M9", 643.080, 31.700],
  ["M9", 643.080, 35.700],
  ["M9", 643.080, 39.700],
  ["M9", 635.080, 31.700],
  ["M9", 635.080, 35.700],
  ["M9", 635.080, 39.700],
  ["M9", 643.080, 81.700],
  ["M9", 643.080, 85.700],
  ["M9", 643.080, 89.700],
  ["M9", 635.080, 81.700],
  ["M9", 635.080, 85.700],
  ["M9", 635.080, 89.700],
  ["M9", 643.080, 131.700],
  ["M9", 643.080, 135.700],
  ["M9", 643.080, 139.700],
  ["M9", 635.080, 131.700],
  ["M9", 635.080, 135.700],
  ["M9", 635.080, 139.700],
  ["M9", 643.080, 181.700],
  ["M9", 643.080, 185.700],
  ["M9", 643.080, 189.700],
  ["M9", 635.080, 181.700],
  ["M9", 635.080, 185.700],
  ["M9", 635.080, 189.700],
  ["M9", 699.080, 31.700],
  ["M9", 699.080, 35.700],
  ["M9", 699.080, 39.700],
  ["M9", 691.080, 31.700],
  ["M9", 691.080, 35.700],
  ["M9", 691.080, 39.700],
  ["M9", 699.080, 81.700],
  ["M9", 699.080, 85.700],
  ["M9", 699.080, 89.700],
  ["M9", 691.080, 81.700],
  ["M9", 691.080, 85.700],
  ["M9", 691.080, 89.700],
  ["M9", 699.080, 131.700],
  ["M9", 699.080, 135.700],
  ["M9", 699.080, 139.700],
  ["M9", 691.080, 131.700],
  ["M9", 691.080, 135.700],
  ["M9", 691.080, 139.700],
  ["M9", 699.080, 181.700],
  ["M9", 699.080, 185.700],
  ["M9", 699.080, 189.700],
  ["M9", 691.080, 181.700],
  ["M9", 691.080, 185.700],
  ["M9", 691.080, 189.700],
  ["M9", 747.080, 31.700],
  ["M9", 747.080, 35.700],
  ["M9", 747.080, 39.700],
  ["M9", 739.080, 31.700],
  ["M9", 739.080, 35.700],
  ["M9", 739.080, 39.700],
  ["M9", 747.080, 81.700],
  ["M9", 747.080, 85.700],
  ["M9", 747.080, 89.700],
  ["M9", 739.080, 81.700],
  ["M9", 739.080, 85.700],
  ["M9", 739.080, 89.700],
  ["M9", 747.080, 131.700],
  ["M9", 747.080, 135.700],
  ["M9", 747.080, 139.700],
  ["M9", 739.080, 131.700],
  ["M9", 739.080, 135.700],
  ["M9", 739.080, 139.700],
  ["M9", 747.080, 181.700],
  ["M9", 747.080, 185.700],
  ["M9", 747.080, 189.700],
  ["M9", 739.080, 181.700],
  ["M9", 739.080, 185.700],
  ["M9", 739.080, 189.700],
  ["M9", 795.080, 31.700],
  ["M9", 795.080, 35.700],
  ["M9", 795.080, 39.700],
  ["M9", 787.080, 31.700],
  ["M9", 787.080, 35.700],
  ["M9", 787.080, 39.700],
  ["M9", 795.080, 81.700],
  ["M9", 795.080, 85.700],
  ["M9", 795.080, 89.700],
  ["M9", 787.080, 81.700],
  ["M9", 787.080, 85.700],
  ["M9", 787.080, 89.700],
  ["M9", 795.080, 131.700],
  ["M9", 795.080, 135.700],
  ["M9", 795.080, 139.700],
  ["M9", 787.080, 131.700],
  ["M9", 787.080, 135.700],
  ["M9", 787.080, 139.700],
  ["M9", 795.080, 181.700],
  ["M9", 795.080, 185.700],
  ["M9", 795.080, 189.700],
  ["M9", 787.080, 181.700],
  ["M9", 787.080, 185.700],
  ["M9", 787.080, 189.700],
]
# End of generated bump sources
