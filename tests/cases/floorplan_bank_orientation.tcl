# =============================================================================
# floorplan_bank_orientation.tcl : west bank left in R0
# =============================================================================
# expect: FAIL macro_orientation

# The first west bank loses its mirror, so its pins face the west edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
