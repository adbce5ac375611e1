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
# Faults
# -----------------------------------------------------------------------------

# The miss table's arbiter counting a grant in every cycle, so that one freed
# entry of a full table lets no waiting miss in; the bench's table_full run
# frees one entry at a time and expects one request for each
[[fault]]
patch = "tests/faults/miss_table_last_entry.patch"
fails = "bench"

# The same BIST fault as the partition's, seen at the top's ports: the bist
# run reads each partition's done bit under the specified run time
[[fault]]
patch = "tests/faults/bist_element_down.patch"
fails = "bench"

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
# 40 VDD and 40 VSS pads of 16.0 um at 50.0 um in a 16 x 5 array, first VDD pad at (29.676, 10.700) um
sources.VDD = [
  ["M9", 31.080, 7.690],
  ["M9", 31.080, 9.290],
  ["M9", 31.080, 10.890],
  ["M9", 31.080, 12.490],
  ["M9", 31.080, 14.090],
  ["M9", 31.080, 15.690],
  ["M9", 31.080, 17.290],
  ["M9", 23.080, 7.690],
  ["M9", 23.080, 9.290],
  ["M9", 23.080, 10.890],
  ["M9", 23.080, 12.490],
  ["M9", 23.080, 14.090],
  ["M9", 23.080, 15.690],
  ["M9", 23.080, 17.290],
  ["M9", 31.080, 103.500],
  ["M9", 31.080, 105.100],
  ["M9", 31.080, 106.700],
  ["M9", 31.080, 108.300],
  ["M9", 31.080, 109.900],
  ["M9", 31.080, 111.500],
  ["M9", 31.080, 113.100],
  ["M9", 31.080, 114.700],
  ["M9", 31.080, 116.300],
  ["M9", 31.080, 117.900],
  ["M9", 23.080, 103.500],
  ["M9", 23.080, 105.100],
  ["M9", 23.080, 106.700],
  ["M9", 23.080, 108.300],
  ["M9", 23.080, 109.900],
  ["M9", 23.080, 111.500],
  ["M9", 23.080, 113.100],
  ["M9", 23.080, 114.700],
  ["M9", 23.080, 116.300],
  ["M9", 23.080, 117.900],
  ["M9", 31.080, 203.690],
  ["M9", 31.080, 205.290],
  ["M9", 31.080, 206.890],
  ["M9", 31.080, 208.490],
  ["M9", 31.080, 210.090],
  ["M9", 31.080, 211.690],
  ["M9", 31.080, 213.290],
  ["M9", 31.080, 214.890],
  ["M9", 23.080, 203.690],
  ["M9", 23.080, 205.290],
  ["M9", 23.080, 206.890],
  ["M9", 23.080, 208.490],
  ["M9", 23.080, 210.090],
  ["M9", 23.080, 211.690],
  ["M9", 23.080, 213.290],
  ["M9", 23.080, 214.890],
  ["M9", 79.080, 53.500],
  ["M9", 79.080, 55.100],
  ["M9", 79.080, 56.700],
  ["M9", 79.080, 58.300],
  ["M9", 79.080, 59.900],
  ["M9", 79.080, 61.500],
  ["M9", 79.080, 63.100],
  ["M9", 79.080, 64.700],
  ["M9", 79.080, 66.300],
  ["M9", 79.080, 67.900],
  ["M9", 79.080, 153.500],
  ["M9", 79.080, 155.100],
  ["M9", 79.080, 156.700],
  ["M9", 79.080, 158.300],
  ["M9", 79.080, 159.900],
  ["M9", 79.080, 161.500],
  ["M9", 79.080, 163.100],
  ["M9", 79.080, 164.700],
  ["M9", 79.080, 166.300],
  ["M9", 79.080, 167.900],
  ["M9", 135.080, 7.690],
  ["M9", 135.080, 9.290],
  ["M9", 135.080, 10.890],
  ["M9", 135.080, 12.490],
  ["M9", 135.080, 14.090],
  ["M9", 135.080, 15.690],
  ["M9", 135.080, 17.290],
  ["M9", 127.080, 7.690],
  ["M9", 127.080, 9.290],
  ["M9", 127.080, 10.890],
  ["M9", 127.080, 12.490],
  ["M9", 127.080, 14.090],
  ["M9", 127.080, 15.690],
  ["M9", 127.080, 17.290],
  ["M9", 135.080, 103.500],
  ["M9", 135.080, 105.100],
  ["M9", 135.080, 106.700],
  ["M9", 135.080, 108.300],
  ["M9", 135.080, 109.900],
  ["M9", 135.080, 111.500],
  ["M9", 135.080, 113.100],
  ["M9", 135.080, 114.700],
  ["M9", 135.080, 116.300],
  ["M9", 135.080, 117.900],
  ["M9", 127.080, 103.500],
  ["M9", 127.080, 105.100],
  ["M9", 127.080, 106.700],
  ["M9", 127.080, 108.300],
  ["M9", 127.080, 109.900],
  ["M9", 127.080, 111.500],
  ["M9", 127.080, 113.100],
  ["M9", 127.080, 114.700],
  ["M9", 127.080, 116.300],
  ["M9", 127.080, 117.900],
  ["M9", 135.080, 203.690],
  ["M9", 135.080, 205.290],
  ["M9", 135.080, 206.890],
  ["M9", 135.080, 208.490],
  ["M9", 135.080, 210.090],
  ["M9", 135.080, 211.690],
  ["M9", 135.080, 213.290],
  ["M9", 135.080, 214.890],
  ["M9", 127.080, 203.690],
  ["M9", 127.080, 205.290],
  ["M9", 127.080, 206.890],
  ["M9", 127.080, 208.490],
  ["M9", 127.080, 210.090],
  ["M9", 127.080, 211.690],
  ["M9", 127.080, 213.290],
  ["M9", 127.080, 214.890],
  ["M9", 183.080, 53.500],
  ["M9", 183.080, 55.100],
  ["M9", 183.080, 56.700],
  ["M9", 183.080, 58.300],
  ["M9", 183.080, 59.900],
  ["M9", 183.080, 61.500],
  ["M9", 183.080, 63.100],
  ["M9", 183.080, 64.700],
  ["M9", 183.080, 66.300],
  ["M9", 183.080, 67.900],
  ["M9", 175.080, 53.500],
  ["M9", 175.080, 55.100],
  ["M9", 175.080, 56.700],
  ["M9", 175.080, 58.300],
  ["M9", 175.080, 59.900],
  ["M9", 175.080, 61.500],
  ["M9", 175.080, 63.100],
  ["M9", 175.080, 64.700],
  ["M9", 175.080, 66.300],
  ["M9", 175.080, 67.900],
  ["M9", 183.080, 153.500],
  ["M9", 183.080, 155.100],
  ["M9", 183.080, 156.700],
  ["M9", 183.080, 158.300],
  ["M9", 183.080, 159.900],
  ["M9", 183.080, 161.500],
  ["M9", 183.080, 163.100],
  ["M9", 183.080, 164.700],
  ["M9", 183.080, 166.300],
  ["M9", 183.080, 167.900],
  ["M9", 175.080, 153.500],
  ["M9", 175.080, 155.100],
  ["M9", 175.080, 156.700],
  ["M9", 175.080, 158.300],
  ["M9", 175.080, 159.900],
  ["M9", 175.080, 161.500],
  ["M9", 175.080, 163.100],
  ["M9", 175.080, 164.700],
  ["M9", 175.080, 166.300],
  ["M9", 175.080, 167.900],
  ["M9", 231.080, 7.690],
  ["M9", 231.080, 9.290],
  ["M9", 231.080, 10.890],
  ["M9", 231.080, 12.490],
  ["M9", 231.080, 14.090],
  ["M9", 231.080, 15.690],
  ["M9", 231.080, 17.290],
  ["M9", 223.080, 7.690],
  ["M9", 223.080, 9.290],
  ["M9", 223.080, 10.890],
  ["M9", 223.080, 12.490],
  ["M9", 223.080, 14.090],
  ["M9", 223.080, 15.690],
  ["M9", 223.080, 17.290],
  ["M9", 231.080, 103.500],
  ["M9", 231.080, 105.100],
  ["M9", 231.080, 106.700],
  ["M9", 231.080, 108.300],
  ["M9", 231.080, 109.900],
  ["M9", 231.080, 111.500],
  ["M9", 231.080, 113.100],
  ["M9", 231.080, 114.700],
  ["M9", 231.080, 116.300],
  ["M9", 231.080, 117.900],
  ["M9", 223.080, 103.500],
  ["M9", 223.080, 105.100],
  ["M9", 223.080, 106.700],
  ["M9", 223.080, 108.300],
  ["M9", 223.080, 109.900],
  ["M9", 223.080, 111.500],
  ["M9", 223.080, 113.100],
  ["M9", 223.080, 114.700],
  ["M9", 223.080, 116.300],
  ["M9", 223.080, 117.900],
  ["M9", 231.080, 203.690],
  ["M9", 231.080, 205.290],
  ["M9", 231.080, 206.890],
  ["M9", 231.080, 208.490],
  ["M9", 231.080, 210.090],
  ["M9", 231.080, 211.690],
  ["M9", 231.080, 213.290],
  ["M9", 231.080, 214.890],
  ["M9", 223.080, 203.690],
  ["M9", 223.080, 205.290],
  ["M9", 223.080, 206.890],
  ["M9", 223.080, 208.490],
  ["M9", 223.080, 210.090],
  ["M9", 223.080, 211.690],
  ["M9", 223.080, 213.290],
  ["M9", 223.080, 214.890],
  ["M9", 279.080, 53.500],
  ["M9", 279.080, 55.100],
  ["M9", 279.080, 56.700],
  ["M9", 279.080, 58.300],
  ["M9", 279.080, 59.900],
  ["M9", 279.080, 61.500],
  ["M9", 279.080, 63.100],
  ["M9", 279.080, 64.700],
  ["M9", 279.080, 66.300],
  ["M9", 279.080, 67.900],
  ["M9", 279.080, 153.500],
  ["M9", 279.080, 155.100],
  ["M9", 279.080, 156.700],
  ["M9", 279.080, 158.300],
  ["M9", 279.080, 159.900],
  ["M9", 279.080, 161.500],
  ["M9", 279.080, 163.100],
  ["M9", 279.080, 164.700],
  ["M9", 279.080, 166.300],
  ["M9", 279.080, 167.900],
  ["M9", 335.080, 7.690],
  ["M9", 335.080, 9.290],
  ["M9", 335.080, 10.890],
  ["M9", 335.080, 12.490],
  ["M9", 335.080, 14.090],
  ["M9", 335.080, 15.690],
  ["M9", 335.080, 17.290],
  ["M9", 327.080, 7.690],
  ["M9", 327.080, 9.290],
  ["M9", 327.080, 10.890],
  ["M9", 327.080, 12.490],
  ["M9", 327.080, 14.090],
  ["M9", 327.080, 15.690],
  ["M9", 327.080, 17.290],
  ["M9", 335.080, 103.500],
  ["M9", 335.080, 105.100],
  ["M9", 335.080, 106.700],
  ["M9", 335.080, 108.300],
  ["M9", 335.080, 109.900],
  ["M9", 335.080, 111.500],
  ["M9", 335.080, 113.100],
  ["M9", 335.080, 114.700],
  ["M9", 335.080, 116.300],
  ["M9", 335.080, 117.900],
  ["M9", 327.080, 103.500],
  ["M9", 327.080, 105.100],
  ["M9", 327.080, 106.700],
  ["M9", 327.080, 108.300],
  ["M9", 327.080, 109.900],
  ["M9", 327.080, 111.500],
  ["M9", 327.080, 113.100],
  ["M9", 327.080, 114.700],
  ["M9", 327.080, 116.300],
  ["M9", 327.080, 117.900],
  ["M9", 335.080, 203.690],
  ["M9", 335.080, 205.290],
  ["M9", 335.080, 206.890],
  ["M9", 335.080, 208.490],
  ["M9", 335.080, 210.090],
  ["M9", 335.080, 211.690],
  ["M9", 335.080, 213.290],
  ["M9", 335.080, 214.890],
  ["M9", 327.080, 203.690],
  ["M9", 327.080, 205.290],
  ["M9", 327.080, 206.890],
  ["M9", 327.080, 208.490],
  ["M9", 327.080, 210.090],
  ["M9", 327.080, 211.690],
  ["M9", 327.080, 213.290],
  ["M9", 327.080, 214.890],
  ["M9", 383.080, 53.500],
  ["M9", 383.080, 55.100],
  ["M9", 383.080, 56.700],
  ["M9", 383.080, 58.300],
  ["M9", 383.080, 59.900],
  ["M9", 383.080, 61.500],
  ["M9", 383.080, 63.100],
  ["M9", 383.080, 64.700],
  ["M9", 383.080, 66.300],
  ["M9", 383.080, 67.900],
  ["M9", 375.080, 53.500],
  ["M9", 375.080, 55.100],
  ["M9", 375.080, 56.700],
  ["M9", 375.080, 58.300],
  ["M9", 375.080, 59.900],
  ["M9", 375.080, 61.500],
  ["M9", 375.080, 63.100],
  ["M9", 375.080, 64.700],
  ["M9", 375.080, 66.300],
  ["M9", 375.080, 67.900],
  ["M9", 383.080, 153.500],
  ["M9", 383.080, 155.100],
  ["M9", 383.080, 156.700],
  ["M9", 383.080, 158.300],
  ["M9", 383.080, 159.900],
  ["M9", 383.080, 161.500],
  ["M9", 383.080, 163.100],
  ["M9", 383.080, 164.700],
  ["M9", 383.080, 166.300],
  ["M9", 383.080, 167.900],
  ["M9", 375.080, 153.500],
  ["M9", 375.080, 155.100],
  ["M9", 375.080, 156.700],
  ["M9", 375.080, 158.300],
  ["M9", 375.080, 159.900],
  ["M9", 375.080, 161.500],
  ["M9", 375.080, 163.100],
  ["M9", 375.080, 164.700],
  ["M9", 375.080, 166.300],
  ["M9", 375.080, 167.900],
  ["M9", 431.080, 7.690],
  ["M9", 431.080, 9.290],
  ["M9", 431.080, 10.890],
  ["M9", 431.080, 12.490],
  ["M9", 431.080, 14.090],
  ["M9", 431.080, 15.690],
  ["M9", 431.080, 17.290],
  ["M9", 423.080, 7.690],
  ["M9", 423.080, 9.290],
  ["M9", 423.080, 10.890],
  ["M9", 423.080, 12.490],
  ["M9", 423.080, 14.090],
  ["M9", 423.080, 15.690],
  ["M9", 423.080, 17.290],
  ["M9", 431.080, 103.500],
  ["M9", 431.080, 105.100],
  ["M9", 431.080, 106.700],
  ["M9", 431.080, 108.300],
  ["M9", 431.080, 109.900],
  ["M9", 431.080, 111.500],
  ["M9", 431.080, 113.100],
  ["M9", 431.080, 114.700],
  ["M9", 431.080, 116.300],
  ["M9", 431.080, 117.900],
  ["M9", 423.080, 103.500],
  ["M9", 423.080, 105.100],
  ["M9", 423.080, 106.700],
  ["M9", 423.080, 108.300],
  ["M9", 423.080, 109.900],
  ["M9", 423.080, 111.500],
  ["M9", 423.080, 113.100],
  ["M9", 423.080, 114.700],
  ["M9", 423.080, 116.300],
  ["M9", 423.080, 117.900],
  ["M9", 431.080, 203.690],
  ["M9", 431.080, 205.290],
  ["M9", 431.080, 206.890],
  ["M9", 431.080, 208.490],
  ["M9", 431.080, 210.090],
  ["M9", 431.080, 211.690],
  ["M9", 431.080, 213.290],
  ["M9", 431.080, 214.890],
  ["M9", 423.080, 203.690],
  ["M9", 423.080, 205.290],
  ["M9", 423.080, 206.890],
  ["M9", 423.080, 208.490],
  ["M9", 423.080, 210.090],
  ["M9", 423.080, 211.690],
  ["M9", 423.080, 213.290],
  ["M9", 423.080, 214.890],
  ["M9", 479.080, 53.500],
  ["M9", 479.080, 55.100],
  ["M9", 479.080, 56.700],
  ["M9", 479.080, 58.300],
  ["M9", 479.080, 59.900],
  ["M9", 479.080, 61.500],
  ["M9", 479.080, 63.100],
  ["M9", 479.080, 64.700],
  ["M9", 479.080, 66.300],
  ["M9", 479.080, 67.900],
  ["M9", 479.080, 153.500],
  ["M9", 479.080, 155.100],
  ["M9", 479.080, 156.700],
  ["M9", 479.080, 158.300],
  ["M9", 479.080, 159.900],
  ["M9", 479.080, 161.500],
  ["M9", 479.080, 163.100],
  ["M9", 479.080, 164.700],
  ["M9", 479.080, 166.300],
  ["M9", 479.080, 167.900],
  ["M9", 535.080, 7.690],
  ["M9", 535.080, 9.290],
  ["M9", 535.080, 10.890],
  ["M9", 535.080, 12.490],
  ["M9", 535.080, 14.090],
  ["M9", 535.080, 15.690],
  ["M9", 535.080, 17.290],
  ["M9", 527.080, 7.690],
  ["M9", 527.080, 9.290],
  ["M9", 527.080, 10.890],
  ["M9", 527.080, 12.490],
  ["M9", 527.080, 14.090],
  ["M9", 527.080, 15.690],
  ["M9", 527.080, 17.290],
  ["M9", 535.080, 103.500],
  ["M9", 535.080, 105.100],
  ["M9", 535.080, 106.700],
  ["M9", 535.080, 108.300],
  ["M9", 535.080, 109.900],
  ["M9", 535.080, 111.500],
  ["M9", 535.080, 113.100],
  ["M9", 535.080, 114.700],
  ["M9", 535.080, 116.300],
  ["M9", 535.080, 117.900],
  ["M9", 527.080, 103.500],
  ["M9", 527.080, 105.100],
  ["M9", 527.080, 106.700],
  ["M9", 527.080, 108.300],
  ["M9", 527.080, 109.900],
  ["M9", 527.080, 111.500],
  ["M9", 527.080, 113.100],
  ["M9", 527.080, 114.700],
  ["M9", 527.080, 116.300],
  ["M9", 527.080, 117.900],
  ["M9", 535.080, 203.690],
  ["M9", 535.080, 205.290],
  ["M9", 535.080, 206.890],
  ["M9", 535.080, 208.490],
  ["M9", 535.080, 210.090],
  ["M9", 535.080, 211.690],
  ["M9", 535.080, 213.290],
  ["M9", 535.080, 214.890],
  ["M9", 527.080, 203.690],
  ["M9", 527.080, 205.290],
  ["M9", 527.080, 206.890],
  ["M9", 527.080, 208.490],
  ["M9", 527.080, 210.090],
  ["M9", 527.080, 211.690],
  ["M9", 527.080, 213.290],
  ["M9", 527.080, 214.890],
  ["M9", 583.080, 53.500],
  ["M9", 583.080, 55.100],
  ["M9", 583.080, 56.700],
  ["M9", 583.080, 58.300],
  ["M9", 583.080, 59.900],
  ["M9", 583.080, 61.500],
  ["M9", 583.080, 63.100],
  ["M9", 583.080, 64.700],
  ["M9", 583.080, 66.300],
  ["M9", 583.080, 67.900],
  ["M9", 575.080, 53.500],
  ["M9", 575.080, 55.100],
  ["M9", 575.080, 56.700],
  ["M9", 575.080, 58.300],
  ["M9", 575.080, 59.900],
  ["M9", 575.080, 61.500],
  ["M9", 575.080, 63.100],
  ["M9", 575.080, 64.700],
  ["M9", 575.080, 66.300],
  ["M9", 575.080, 67.900],
  ["M9", 583.080, 153.500],
  ["M9", 583.080, 155.100],
  ["M9", 583.080, 156.700],
  ["M9", 583.080, 158.300],
  ["M9", 583.080, 159.900],
  ["M9", 583.080, 161.500],
  ["M9", 583.080, 163.100],
  ["M9", 583.080, 164.700],
  ["M9", 583.080, 166.300],
  ["M9", 583.080, 167.900],
  ["M9", 575.080, 153.500],
  ["M9", 575.080, 155.100],
  ["M9", 575.080, 156.700],
  ["M9", 575.080, 158.300],
  ["M9", 575.080, 159.900],
  ["M9", 575.080, 161.500],
  ["M9", 575.080, 163.100],
  ["M9", 575.080, 164.700],
  ["M9", 575.080, 166.300],
  ["M9", 575.080, 167.900],
  ["M9", 631.080, 7.690],
  ["M9", 631.080, 9.290],
  ["M9", 631.080, 10.890],
  ["M9", 631.080, 12.490],
  ["M9", 631.080, 14.090],
  ["M9", 631.080, 15.690],
  ["M9", 631.080, 17.290],
  ["M9", 623.080, 7.690],
  ["M9", 623.080, 9.290],
  ["M9", 623.080, 10.890],
  ["M9", 623.080, 12.490],
  ["M9", 623.080, 14.090],
  ["M9", 623.080, 15.690],
  ["M9", 623.080, 17.290],
  ["M9", 631.080, 103.500],
  ["M9", 631.080, 105.100],
  ["M9", 631.080, 106.700],
  ["M9", 631.080, 108.300],
  ["M9", 631.080, 109.900],
  ["M9", 631.080, 111.500],
  ["M9", 631.080, 113.100],
  ["M9", 631.080, 114.700],
  ["M9", 631.080, 116.300],
  ["M9", 631.080, 117.900],
  ["M9", 623.080, 103.500],
  ["M9", 623.080, 105.100],
  ["M9", 623.080, 106.700],
  ["M9", 623.080, 108.300],
  ["M9", 623.080, 109.900],
  ["M9", 623.080, 111.500],
  ["M9", 623.080, 113.100],
  ["M9", 623.080, 114.700],
  ["M9", 623.080, 116.300],
  ["M9", 623.080, 117.900],
  ["M9", 631.080, 203.690],
  ["M9", 631.080, 205.290],
  ["M9", 631.080, 206.890],
  ["M9", 631.080, 208.490],
  ["M9", 631.080, 210.090],
  ["M9", 631.080, 211.690],
  ["M9", 631.080, 213.290],
  ["M9", 631.080, 214.890],
  ["M9", 623.080, 203.690],
  ["M9", 623.080, 205.290],
  ["M9", 623.080, 206.890],
  ["M9", 623.080, 208.490],
  ["M9", 623.080, 210.090],
  ["M9", 623.080, 211.690],
  ["M9", 623.080, 213.290],
  ["M9", 623.080, 214.890],
  ["M9", 679.080, 53.500],
  ["M9", 679.080, 55.100],
  ["M9", 679.080, 56.700],
  ["M9", 679.080, 58.300],
  ["M9", 679.080, 59.900],
  ["M9", 679.080, 61.500],
  ["M9", 679.080, 63.100],
  ["M9", 679.080, 64.700],
  ["M9", 679.080, 66.300],
  ["M9", 679.080, 67.900],
  ["M9", 679.080, 153.500],
  ["M9", 679.080, 155.100],
  ["M9", 679.080, 156.700],
  ["M9", 679.080, 158.300],
  ["M9", 679.080, 159.900],
  ["M9", 679.080, 161.500],
  ["M9", 679.080, 163.100],
  ["M9", 679.080, 164.700],
  ["M9", 679.080, 166.300],
  ["M9", 679.080, 167.900],
  ["M9", 735.080, 7.690],
  ["M9", 735.080, 9.290],
  ["M9", 735.080, 10.890],
  ["M9", 735.080, 12.490],
  ["M9", 735.080, 14.090],
  ["M9", 735.080, 15.690],
  ["M9", 735.080, 17.290],
  ["M9", 727.080, 7.690],
  ["M9", 727.080, 9.290],
  ["M9", 727.080, 10.890],
  ["M9", 727.080, 12.490],
  ["M9", 727.080, 14.090],
  ["M9", 727.080, 15.690],
  ["M9", 727.080, 17.290],
  ["M9", 735.080, 103.500],
  ["M9", 735.080, 105.100],
  ["M9", 735.080, 106.700],
  ["M9", 735.080, 108.300],
  ["M9", 735.080, 109.900],
  ["M9", 735.080, 111.500],
  ["M9", 735.080, 113.100],
  ["M9", 735.080, 114.700],
  ["M9", 735.080, 116.300],
  ["M9", 735.080, 117.900],
  ["M9", 727.080, 103.500],
  ["M9", 727.080, 105.100],
  ["M9", 727.080, 106.700],
  ["M9", 727.080, 108.300],
  ["M9", 727.080, 109.900],
  ["M9", 727.080, 111.500],
  ["M9", 727.080, 113.100],
  ["M9", 727.080, 114.700],
  ["M9", 727.080, 116.300],
  ["M9", 727.080, 117.900],
  ["M9", 735.080, 203.690],
  ["M9", 735.080, 205.290],
  ["M9", 735.080, 206.890],
  ["M9", 735.080, 208.490],
  ["M9", 735.080, 210.090],
  ["M9", 735.080, 211.690],
  ["M9", 735.080, 213.290],
  ["M9", 735.080, 214.890],
  ["M9", 727.080, 203.690],
  ["M9", 727.080, 205.290],
  ["M9", 727.080, 206.890],
  ["M9", 727.080, 208.490],
  ["M9", 727.080, 210.090],
  ["M9", 727.080, 211.690],
  ["M9", 727.080, 213.290],
  ["M9", 727.080, 214.890],
  ["M9", 783.080, 53.500],
  ["M9", 783.080, 55.100],
  ["M9", 783.080, 56.700],
  ["M9", 783.080, 58.300],
  ["M9", 783.080, 59.900],
  ["M9", 783.080, 61.500],
  ["M9", 783.080, 63.100],
  ["M9", 783.080, 64.700],
  ["M9", 783.080, 66.300],
  ["M9", 783.080, 67.900],
  ["M9", 775.080, 53.500],
  ["M9", 775.080, 55.100],
  ["M9", 775.080, 56.700],
  ["M9", 775.080, 58.300],
  ["M9", 775.080, 59.900],
  ["M9", 775.080, 61.500],
  ["M9", 775.080, 63.100],
  ["M9", 775.080, 64.700],
  ["M9", 775.080, 66.300],
  ["M9", 775.080, 67.900],
  ["M9", 783.080, 153.500],
  ["M9", 783.080, 155.100],
  ["M9", 783.080, 156.700],
  ["M9", 783.080, 158.300],
  ["M9", 783.080, 159.900],
  ["M9", 783.080, 161.500],
  ["M9", 783.080, 163.100],
  ["M9", 783.080, 164.700],
  ["M9", 783.080, 166.300],
  ["M9", 783.080, 167.900],
  ["M9", 775.080, 153.500],
  ["M9", 775.080, 155.100],
  ["M9", 775.080, 156.700],
  ["M9", 775.080, 158.300],
  ["M9", 775.080, 159.900],
  ["M9", 775.080, 161.500],
  ["M9", 775.080, 163.100],
  ["M9", 775.080, 164.700],
  ["M9", 775.080, 166.300],
  ["M9", 775.080, 167.900],
]
sources.VSS = [
  ["M9", 35.080, 53.500],
  ["M9", 35.080, 55.100],
  ["M9", 35.080, 56.700],
  ["M9", 35.080, 58.300],
  ["M9", 35.080, 59.900],
  ["M9", 35.080, 61.500],
  ["M9", 35.080, 63.100],
  ["M9", 35.080, 64.700],
  ["M9", 35.080, 66.300],
  ["M9", 35.080, 67.900],
  ["M9", 27.080, 53.500],
  ["M9", 27.080, 55.100],
  ["M9", 27.080, 56.700],
  ["M9", 27.080, 58.300],
  ["M9", 27.080, 59.900],
  ["M9", 27.080, 61.500],
  ["M9", 27.080, 63.100],
  ["M9", 27.080, 64.700],
  ["M9", 27.080, 66.300],
  ["M9", 27.080, 67.900],
  ["M9", 35.080, 153.500],
  ["M9", 35.080, 155.100],
  ["M9", 35.080, 156.700],
  ["M9", 35.080, 158.300],
  ["M9", 35.080, 159.900],
  ["M9", 35.080, 161.500],
  ["M9", 35.080, 163.100],
  ["M9", 35.080, 164.700],
  ["M9", 35.080, 166.300],
  ["M9", 35.080, 167.900],
  ["M9", 27.080, 153.500],
  ["M9", 27.080, 155.100],
  ["M9", 27.080, 156.700],
  ["M9", 27.080, 158.300],
  ["M9", 27.080, 159.900],
  ["M9", 27.080, 161.500],
  ["M9", 27.080, 163.100],
  ["M9", 27.080, 164.700],
  ["M9", 27.080, 166.300],
  ["M9", 27.080, 167.900],
  ["M9", 83.080, 3.500],
  ["M9", 83.080, 5.100],
  ["M9", 83.080, 6.700],
  ["M9", 83.080, 8.300],
  ["M9", 83.080, 9.900],
  ["M9", 83.080, 11.500],
  ["M9", 83.080, 13.100],
  ["M9", 83.080, 14.700],
  ["M9", 83.080, 16.300],
  ["M9", 83.080, 17.900],
  ["M9", 75.080, 3.500],
  ["M9", 75.080, 5.100],
  ["M9", 75.080, 6.700],
  ["M9", 75.080, 8.300],
  ["M9", 75.080, 9.900],
  ["M9", 75.080, 11.500],
  ["M9", 75.080, 13.100],
  ["M9", 75.080, 14.700],
  ["M9", 75.080, 16.300],
  ["M9", 75.080, 17.900],
  ["M9", 83.080, 103.500],
  ["M9", 83.080, 105.100],
  ["M9", 83.080, 106.700],
  ["M9", 83.080, 108.300],
  ["M9", 83.080, 109.900],
  ["M9", 83.080, 111.500],
  ["M9", 83.080, 113.100],
  ["M9", 83.080, 114.700],
  ["M9", 83.080, 116.300],
  ["M9", 83.080, 117.900],
  ["M9", 75.080, 103.500],
  ["M9", 75.080, 105.100],
  ["M9", 75.080, 106.700],
  ["M9", 75.080, 108.300],
  ["M9", 75.080, 109.900],
  ["M9", 75.080, 111.500],
  ["M9", 75.080, 113.100],
  ["M9", 75.080, 114.700],
  ["M9", 75.080, 116.300],
  ["M9", 75.080, 117.900],
  ["M9", 83.080, 203.500],
  ["M9", 83.080, 205.100],
  ["M9", 83.080, 206.700],
  ["M9", 83.080, 208.300],
  ["M9", 83.080, 209.900],
  ["M9", 83.080, 211.500],
  ["M9", 83.080, 213.100],
  ["M9", 83.080, 214.700],
  ["M9", 83.080, 216.300],
  ["M9", 83.080, 217.900],
  ["M9", 75.080, 203.500],
  ["M9", 75.080, 205.100],
  ["M9", 75.080, 206.700],
  ["M9", 75.080, 208.300],
  ["M9", 75.080, 209.900],
  ["M9", 75.080, 211.500],
  ["M9", 75.080, 213.100],
  ["M9", 75.080, 214.700],
  ["M9", 75.080, 216.300],
  ["M9", 75.080, 217.900],
  ["M9", 131.080, 53.500],
  ["M9", 131.080, 55.100],
  ["M9", 131.080, 56.700],
  ["M9", 131.080, 58.300],
  ["M9", 131.080, 59.900],
  ["M9", 131.080, 61.500],
  ["M9", 131.080, 63.100],
  ["M9", 131.080, 64.700],
  ["M9", 131.080, 66.300],
  ["M9", 131.080, 67.900],
  ["M9", 123.080, 53.500],
  ["M9", 123.080, 55.100],
  ["M9", 123.080, 56.700],
  ["M9", 123.080, 58.300],
  ["M9", 123.080, 59.900],
  ["M9", 123.080, 61.500],
  ["M9", 123.080, 63.100],
  ["M9", 123.080, 64.700],
  ["M9", 123.080, 66.300],
  ["M9", 123.080, 67.900],
  ["M9", 131.080, 153.500],
  ["M9", 131.080, 155.100],
  ["M9", 131.080, 156.700],
  ["M9", 131.080, 158.300],
  ["M9", 131.080, 159.900],
  ["M9", 131.080, 161.500],
  ["M9", 131.080, 163.100],
  ["M9", 131.080, 164.700],
  ["M9", 131.080, 166.300],
  ["M9", 131.080, 167.900],
  ["M9", 123.080, 153.500],
  ["M9", 123.080, 155.100],
  ["M9", 123.080, 156.700],
  ["M9", 123.080, 158.300],
  ["M9", 123.080, 159.900],
  ["M9", 123.080, 161.500],
  ["M9", 123.080, 163.100],
  ["M9", 123.080, 164.700],
  ["M9", 123.080, 166.300],
  ["M9", 123.080, 167.900],
  ["M9", 179.080, 3.500],
  ["M9", 179.080, 5.100],
  ["M9", 179.080, 6.700],
  ["M9", 179.080, 8.300],
  ["M9", 179.080, 9.900],
  ["M9", 179.080, 11.500],
  ["M9", 179.080, 13.100],
  ["M9", 179.080, 14.700],
  ["M9", 179.080, 16.300],
  ["M9", 179.080, 17.900],
  ["M9", 179.080, 103.500],
  ["M9", 179.080, 105.100],
  ["M9", 179.080, 106.700],
  ["M9", 179.080, 108.300],
  ["M9", 179.080, 109.900],
  ["M9", 179.080, 111.500],
  ["M9", 179.080, 113.100],
  ["M9", 179.080, 114.700],
  ["M9", 179.080, 116.300],
  ["M9", 179.080, 117.900],
  ["M9", 179.080, 203.500],
  ["M9", 179.080, 205.100],
  ["M9", 179.080, 206.700],
  ["M9", 179.080, 208.300],
  ["M9", 179.080, 209.900],
  ["M9", 179.080, 211.500],
  ["M9", 179.080, 213.100],
  ["M9", 179.080, 214.700],
  ["M9", 179.080, 216.300],
  ["M9", 179.080, 217.900],
  ["M9", 235.080, 53.500],
  ["M9", 235.080, 55.100],
  ["M9", 235.080, 56.700],
  ["M9", 235.080, 58.300],
  ["M9", 235.080, 59.900],
  ["M9", 235.080, 61.500],
  ["M9", 235.080, 63.100],
  ["M9", 235.080, 64.700],
  ["M9", 235.080, 66.300],
  ["M9", 235.080, 67.900],
  ["M9", 227.080, 53.500],
  ["M9", 227.080, 55.100],
  ["M9", 227.080, 56.700],
  ["M9", 227.080, 58.300],
  ["M9", 227.080, 59.900],
  ["M9", 227.080, 61.500],
  ["M9", 227.080, 63.100],
  ["M9", 227.080, 64.700],
  ["M9", 227.080, 66.300],
  ["M9", 227.080, 67.900],
  ["M9", 235.080, 153.500],
  ["M9", 235.080, 155.100],
  ["M9", 235.080, 156.700],
  ["M9", 235.080, 158.300],
  ["M9", 235.080, 159.900],
  ["M9", 235.080, 161.500],
  ["M9", 235.080, 163.100],
  ["M9", 235.080, 164.700],
  ["M9", 235.080, 166.300],
  ["M9", 235.080, 167.900],
  ["M9", 227.080, 153.500],
  ["M9", 227.080, 155.100],
  ["M9", 227.080, 156.700],
  ["M9", 227.080, 158.300],
  ["M9", 227.080, 159.900],
  ["M9", 227.080, 161.500],
  ["M9", 227.080, 163.100],
  ["M9", 227.080, 164.700],
  ["M9", 227.080, 166.300],
  ["M9", 227.080, 167.900],
  ["M9", 283.080, 3.500],
  ["M9", 283.080, 5.100],
  ["M9", 283.080, 6.700],
  ["M9", 283.080, 8.300],
  ["M9", 283.080, 9.900],
  ["M9", 283.080, 11.500],
  ["M9", 283.080, 13.100],
  ["M9", 283.080, 14.700],
  ["M9", 283.080, 16.300],
  ["M9", 283.080, 17.900],
  ["M9", 275.080, 3.500],
  ["M9", 275.080, 5.100],
  ["M9", 275.080, 6.700],
  ["M9", 275.080, 8.300],
  ["M9", 275.080, 9.900],
  ["M9", 275.080, 11.500],
  ["M9", 275.080, 13.100],
  ["M9", 275.080, 14.700],
  ["M9", 275.080, 16.300],
  ["M9", 275.080, 17.900],
  ["M9", 283.080, 103.500],
  ["M9", 283.080, 105.100],
  ["M9", 283.080, 106.700],
  ["M9", 283.080, 108.300],
  ["M9", 283.080, 109.900],
  ["M9", 283.080, 111.500],
  ["M9", 283.080, 113.100],
  ["M9", 283.080, 114.700],
  ["M9", 283.080, 116.300],
  ["M9", 283.080, 117.900],
  ["M9", 275.080, 103.500],
  ["M9", 275.080, 105.100],
  ["M9", 275.080, 106.700],
  ["M9", 275.080, 108.300],
  ["M9", 275.080, 109.900],
  ["M9", 275.080, 111.500],
  ["M9", 275.080, 113.100],
  ["M9", 275.080, 114.700],
  ["M9", 275.080, 116.300],
  ["M9", 275.080, 117.900],
  ["M9", 283.080, 203.500],
  ["M9", 283.080, 205.100],
  ["M9", 283.080, 206.700],
  ["M9", 283.080, 208.300],
  ["M9", 283.080, 209.900],
  ["M9", 283.080, 211.500],
  ["M9", 283.080, 213.100],
  ["M9", 283.080, 214.700],
  ["M9", 283.080, 216.300],
  ["M9", 283.080, 217.900],
  ["M9", 275.080, 203.500],
  ["M9", 275.080, 205.100],
  ["M9", 275.080, 206.700],
  ["M9", 275.080, 208.300],
  ["M9", 275.080, 209.900],
  ["M9", 275.080, 211.500],
  ["M9", 275.080, 213.100],
  ["M9", 275.080, 214.700],
  ["M9", 275.080, 216.300],
  ["M9", 275.080, 217.900],
  ["M9", 331.080, 53.500],
  ["M9", 331.080, 55.100],
  ["M9", 331.080, 56.700],
  ["M9", 331.080, 58.300],
  ["M9", 331.080, 59.900],
  ["M9", 331.080, 61.500],
  ["M9", 331.080, 63.100],
  ["M9", 331.080, 64.700],
  ["M9", 331.080, 66.300],
  ["M9", 331.080, 67.900],
  ["M9", 323.080, 53.500],
  ["M9", 323.080, 55.100],
  ["M9", 323.080, 56.700],
  ["M9", 323.080, 58.300],
  ["M9", 323.080, 59.900],
  ["M9", 323.080, 61.500],
  ["M9", 323.080, 63.100],
  ["M9", 323.080, 64.700],
  ["M9", 323.080, 66.300],
  ["M9", 323.080, 67.900],
  ["M9", 331.080, 153.500],
  ["M9", 331.080, 155.100],
  ["M9", 331.080, 156.700],
  ["M9", 331.080, 158.300],
  ["M9", 331.080, 159.900],
  ["M9", 331.080, 161.500],
  ["M9", 331.080, 163.100],
  ["M9", 331.080, 164.700],
  ["M9", 331.080, 166.300],
  ["M9", 331.080, 167.900],
  ["M9", 323.080, 153.500],
  ["M9", 323.080, 155.100],
  ["M9", 323.080, 156.700],
  ["M9", 323.080, 158.300],
  ["M9", 323.080, 159.900],
  ["M9", 323.080, 161.500],
  ["M9", 323.080, 163.100],
  ["M9", 323.080, 164.700],
  ["M9", 323.080, 166.300],
  ["M9", 323.080, 167.900],
  ["M9", 379.080, 3.500],
  ["M9", 379.080, 5.100],
  ["M9", 379.080, 6.700],
  ["M9", 379.080, 8.300],
  ["M9", 379.080, 9.900],
  ["M9", 379.080, 11.500],
  ["M9", 379.080, 13.100],
  ["M9", 379.080, 14.700],
  ["M9", 379.080, 16.300],
  ["M9", 379.080, 17.900],
  ["M9", 379.080, 103.500],
  ["M9", 379.080, 105.100],
  ["M9", 379.080, 106.700],
  ["M9", 379.080, 108.300],
  ["M9", 379.080, 109.900],
  ["M9", 379.080, 111.500],
  ["M9", 379.080, 113.100],
  ["M9", 379.080, 114.700],
  ["M9", 379.080, 116.300],
  ["M9", 379.080, 117.900],
  ["M9", 379.080, 203.500],
  ["M9", 379.080, 205.100],
  ["M9", 379.080, 206.700],
  ["M9", 379.080, 208.300],
  ["M9", 379.080, 209.900],
  ["M9", 379.080, 211.500],
  ["M9", 379.080, 213.100],
  ["M9", 379.080, 214.700],
  ["M9", 379.080, 216.300],
  ["M9", 379.080, 217.900],
  ["M9", 435.080, 53.500],
  ["M9", 435.080, 55.100],
  ["M9", 435.080, 56.700],
  ["M9", 435.080, 58.300],
  ["M9", 435.080, 59.900],
  ["M9", 435.080, 61.500],
  ["M9", 435.080, 63.100],
  ["M9", 435.080, 64.700],
  ["M9", 435.080, 66.300],
  ["M9", 435.080, 67.900],
  ["M9", 427.080, 53.500],
  ["M9", 427.080, 55.100],
  ["M9", 427.080, 56.700],
  ["M9", 427.080, 58.300],
  ["M9", 427.080, 59.900],
  ["M9", 427.080, 61.500],
  ["M9", 427.080, 63.100],
  ["M9", 427.080, 64.700],
  ["M9", 427.080, 66.300],
  ["M9", 427.080, 67.900],
  ["M9", 435.080, 153.500],
  ["M9", 435.080, 155.100],
  ["M9", 435.080, 156.700],
  ["M9", 435.080, 158.300],
  ["M9", 435.080, 159.900],
  ["M9", 435.080, 161.500],
  ["M9", 435.080, 163.100],
  ["M9", 435.080, 164.700],
  ["M9", 435.080, 166.300],
  ["M9", 435.080, 167.900],
  ["M9", 427.080, 153.500],
  ["M9", 427.080, 155.100],
  ["M9", 427.080, 156.700],
  ["M9", 427.080, 158.300],
  ["M9", 427.080, 159.900],
  ["M9", 427.080, 161.500],
  ["M9", 427.080, 163.100],
  ["M9", 427.080, 164.700],
  ["M9", 427.080, 166.300],
  ["M9", 427.080, 167.900],
  ["M9", 483.080, 3.500],
  ["M9", 483.080, 5.100],
  ["M9", 483.080, 6.700],
  ["M9", 483.080, 8.300],
  ["M9", 483.080, 9.900],
  ["M9", 483.080, 11.500],
  ["M9", 483.080, 13.100],
  ["M9", 483.080, 14.700],
  ["M9", 483.080, 16.300],
  ["M9", 483.080, 17.900],
  ["M9", 475.080, 3.500],
  ["M9", 475.080, 5.100],
  ["M9", 475.080, 6.700],
  ["M9", 475.080, 8.300],
  ["M9", 475.080, 9.900],
  ["M9", 475.080, 11.500],
  ["M9", 475.080, 13.100],
  ["M9", 475.080, 14.700],
  ["M9", 475.080, 16.300],
  ["M9", 475.080, 17.900],
  ["M9", 483.080, 103.500],
  ["M9", 483.080, 105.100],
  ["M9", 483.080, 106.700],
  ["M9", 483.080, 108.300],
  ["M9", 483.080, 109.900],
  ["M9", 483.080, 111.500],
  ["M9", 483.080, 113.100],
  ["M9", 483.080, 114.700],
  ["M9", 483.080, 116.300],
  ["M9", 483.080, 117.900],
  ["M9", 475.080, 103.500],
  ["M9", 475.080, 105.100],
  ["M9", 475.080, 106.700],
  ["M9", 475.080, 108.300],
  ["M9", 475.080, 109.900],
  ["M9", 475.080, 111.500],
  ["M9", 475.080, 113.100],
  ["M9", 475.080, 114.700],
  ["M9", 475.080, 116.300],
  ["M9", 475.080, 117.900],
  ["M9", 483.080, 203.500],
  ["M9", 483.080, 205.100],
  ["M9", 483.080, 206.700],
  ["M9", 483.080, 208.300],
  ["M9", 483.080, 209.900],
  ["M9", 483.080, 211.500],
  ["M9", 483.080, 213.100],
  ["M9", 483.080, 214.700],
  ["M9", 483.080, 216.300],
  ["M9", 483.080, 217.900],
  ["M9", 475.080, 203.500],
  ["M9", 475.080, 205.100],
  ["M9", 475.080, 206.700],
  ["M9", 475.080, 208.300],
  ["M9", 475.080, 209.900],
  ["M9", 475.080, 211.500],
  ["M9", 475.080, 213.100],
  ["M9", 475.080, 214.700],
  ["M9", 475.080, 216.300],
  ["M9", 475.080, 217.900],
  ["M9", 531.080, 53.500],
  ["M9", 531.080, 55.100],
  ["M9", 531.080, 56.700],
  ["M9", 531.080, 58.300],
  ["M9", 531.080, 59.900],
  ["M9", 531.080, 61.500],
  ["M9", 531.080, 63.100],
  ["M9", 531.080, 64.700],
  ["M9", 531.080, 66.300],
  ["M9", 531.080, 67.900],
  ["M9", 523.080, 53.500],
  ["M9", 523.080, 55.100],
  ["M9", 523.080, 56.700],
  ["M9", 523.080, 58.300],
  ["M9", 523.080, 59.900],
  ["M9", 523.080, 61.500],
  ["M9", 523.080, 63.100],
  ["M9", 523.080, 64.700],
  ["M9", 523.080, 66.300],
  ["M9", 523.080, 67.900],
  ["M9", 531.080, 153.500],
  ["M9", 531.080, 155.100],
  ["M9", 531.080, 156.700],
  ["M9", 531.080, 158.300],
  ["M9", 531.080, 159.900],
  ["M9", 531.080, 161.500],
  ["M9", 531.080, 163.100],
  ["M9", 531.080, 164.700],
  ["M9", 531.080, 166.300],
  ["M9", 531.080, 167.900],
  ["M9", 523.080, 153.500],
  ["M9", 523.080, 155.100],
  ["M9", 523.080, 156.700],
  ["M9", 523.080, 158.300],
  ["M9", 523.080, 159.900],
  ["M9", 523.080, 161.500],
  ["M9", 523.080, 163.100],
  ["M9", 523.080, 164.700],
  ["M9", 523.080, 166.300],
  ["M9", 523.080, 167.900],
  ["M9", 579.080, 3.500],
  ["M9", 579.080, 5.100],
  ["M9", 579.080, 6.700],
  ["M9", 579.080, 8.300],
  ["M9", 579.080, 9.900],
  ["M9", 579.080, 11.500],
  ["M9", 579.080, 13.100],
  ["M9", 579.080, 14.700],
  ["M9", 579.080, 16.300],
  ["M9", 579.080, 17.900],
  ["M9", 579.080, 103.500],
  ["M9", 579.080, 105.100],
  ["M9", 579.080, 106.700],
  ["M9", 579.080, 108.300],
  ["M9", 579.080, 109.900],
  ["M9", 579.080, 111.500],
  ["M9", 579.080, 113.100],
  ["M9", 579.080, 114.700],
  ["M9", 579.080, 116.300],
  ["M9", 579.080, 117.900],
  ["M9", 579.080, 203.500],
  ["M9", 579.080, 205.100],
  ["M9", 579.080, 206.700],
  ["M9", 579.080, 208.300],
  ["M9", 579.080, 209.900],
  ["M9", 579.080, 211.500],
  ["M9", 579.080, 213.100],
  ["M9", 579.080, 214.700],
  ["M9", 579.080, 216.300],
  ["M9", 579.080, 217.900],
  ["M9", 635.080, 53.500],
  ["M9", 635.080, 55.100],
  ["M9", 635.080, 56.700],
  ["M9", 635.080, 58.300],
  ["M9", 635.080, 59.900],
  ["M9", 635.080, 61.500],
  ["M9", 635.080, 63.100],
  ["M9", 635.080, 64.700],
  ["M9", 635.080, 66.300],
  ["M9", 635.080, 67.900],
  ["M9", 627.080, 53.500],
  ["M9", 627.080, 55.100],
  ["M9", 627.080, 56.700],
  ["M9", 627.080, 58.300],
  ["M9", 627.080, 59.900],
  ["M9", 627.080, 61.500],
  ["M9", 627.080, 63.100],
  ["M9", 627.080, 64.700],
  ["M9", 627.080, 66.300],
  ["M9", 627.080, 67.900],
  ["M9", 635.080, 153.500],
  ["M9", 635.080, 155.100],
  ["M9", 635.080, 156.700],
  ["M9", 635.080, 158.300],
  ["M9", 635.080, 159.900],
  ["M9", 635.080, 161.500],
  ["M9", 635.080, 163.100],
  ["M9", 635.080, 164.700],
  ["M9", 635.080, 166.300],
  ["M9", 635.080, 167.900],
  ["M9", 627.080, 153.500],
  ["M9", 627.080, 155.100],
  ["M9", 627.080, 156.700],
  ["M9", 627.080, 158.300],
  ["M9", 627.080, 159.900],
  ["M9", 627.080, 161.500],
  ["M9", 627.080, 163.100],
  ["M9", 627.080, 164.700],
  ["M9", 627.080, 166.300],
  ["M9", 627.080, 167.900],
  ["M9", 683.080, 3.500],
  ["M9", 683.080, 5.100],
  ["M9", 683.080, 6.700],
  ["M9", 683.080, 8.300],
  ["M9", 683.080, 9.900],
  ["M9", 683.080, 11.500],
  ["M9", 683.080, 13.100],
  ["M9", 683.080, 14.700],
  ["M9", 683.080, 16.300],
  ["M9", 683.080, 17.900],
  ["M9", 675.080, 3.500],
  ["M9", 675.080, 5.100],
  ["M9", 675.080, 6.700],
  ["M9", 675.080, 8.300],
  ["M9", 675.080, 9.900],
  ["M9", 675.080, 11.500],
  ["M9", 675.080, 13.100],
  ["M9", 675.080, 14.700],
  ["M9", 675.080, 16.300],
  ["M9", 675.080, 17.900],
  ["M9", 683.080, 103.500],
  ["M9", 683.080, 105.100],
  ["M9", 683.080, 106.700],
  ["M9", 683.080, 108.300],
  ["M9", 683.080, 109.900],
  ["M9", 683.080, 111.500],
  ["M9", 683.080, 113.100],
  ["M9", 683.080, 114.700],
  ["M9", 683.080, 116.300],
  ["M9", 683.080, 117.900],
  ["M9", 675.080, 103.500],
  ["M9", 675.080, 105.100],
  ["M9", 675.080, 106.700],
  ["M9", 675.080, 108.300],
  ["M9", 675.080, 109.900],
  ["M9", 675.080, 111.500],
  ["M9", 675.080, 113.100],
  ["M9", 675.080, 114.700],
  ["M9", 675.080, 116.300],
  ["M9", 675.080, 117.900],
  ["M9", 683.080, 203.500],
  ["M9", 683.080, 205.100],
  ["M9", 683.080, 206.700],
  ["M9", 683.080, 208.300],
  ["M9", 683.080, 209.900],
  ["M9", 683.080, 211.500],
  ["M9", 683.080, 213.100],
  ["M9", 683.080, 214.700],
  ["M9", 683.080, 216.300],
  ["M9", 683.080, 217.900],
  ["M9", 675.080, 203.500],
  ["M9", 675.080, 205.100],
  ["M9", 675.080, 206.700],
  ["M9", 675.080, 208.300],
  ["M9", 675.080, 209.900],
  ["M9", 675.080, 211.500],
  ["M9", 675.080, 213.100],
  ["M9", 675.080, 214.700],
  ["M9", 675.080, 216.300],
  ["M9", 675.080, 217.900],
  ["M9", 731.080, 53.500],
  ["M9", 731.080, 55.100],
  ["M9", 731.080, 56.700],
  ["M9", 731.080, 58.300],
  ["M9", 731.080, 59.900],
  ["M9", 731.080, 61.500],
  ["M9", 731.080, 63.100],
  ["M9", 731.080, 64.700],
  ["M9", 731.080, 66.300],
  ["M9", 731.080, 67.900],
  ["M9", 723.080, 53.500],
  ["M9", 723.080, 55.100],
  ["M9", 723.080, 56.700],
  ["M9", 723.080, 58.300],
  ["M9", 723.080, 59.900],
  ["M9", 723.080, 61.500],
  ["M9", 723.080, 63.100],
  ["M9", 723.080, 64.700],
  ["M9", 723.080, 66.300],
  ["M9", 723.080, 67.900],
  ["M9", 731.080, 153.500],
  ["M9", 731.080, 155.100],
  ["M9", 731.080, 156.700],
  ["M9", 731.080, 158.300],
  ["M9", 731.080, 159.900],
  ["M9", 731.080, 161.500],
  ["M9", 731.080, 163.100],
  ["M9", 731.080, 164.700],
  ["M9", 731.080, 166.300],
  ["M9", 731.080, 167.900],
  ["M9", 723.080, 153.500],
  ["M9", 723.080, 155.100],
  ["M9", 723.080, 156.700],
  ["M9", 723.080, 158.300],
  ["M9", 723.080, 159.900],
  ["M9", 723.080, 161.500],
  ["M9", 723.080, 163.100],
  ["M9", 723.080, 164.700],
  ["M9", 723.080, 166.300],
  ["M9", 723.080, 167.900],
  ["M9", 779.080, 3.500],
  ["M9", 779.080, 5.100],
  ["M9", 779.080, 6.700],
  ["M9", 779.080, 8.300],
  ["M9", 779.080, 9.900],
  ["M9", 779.080, 11.500],
  ["M9", 779.080, 13.100],
  ["M9", 779.080, 14.700],
  ["M9", 779.080, 16.300],
  ["M9", 779.080, 17.900],
  ["M9", 779.080, 103.500],
  ["M9", 779.080, 105.100],
  ["M9", 779.080, 106.700],
  ["M9", 779.080, 108.300],
  ["M9", 779.080, 109.900],
  ["M9", 779.080, 111.500],
  ["M9", 779.080, 113.100],
  ["M9", 779.080, 114.700],
  ["M9", 779.080, 116.300],
  ["M9", 779.080, 117.900],
  ["M9", 779.080, 203.500],
  ["M9", 779.080, 205.100],
  ["M9", 779.080, 206.700],
  ["M9", 779.080, 208.300],
  ["M9", 779.080, 209.900],
  ["M9", 779.080, 211.500],
  ["M9", 779.080, 213.100],
  ["M9", 779.080, 214.700],
  ["M9", 779.080, 216.300],
  ["M9", 779.080, 217.900],
]
# End of generated bump sources
