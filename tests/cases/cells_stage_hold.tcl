# =============================================================================
# cells_stage_hold.tcl : a top stage's hold cells over 8 % of cell area
# =============================================================================
# expect: FAIL hold_buffer_area

# Unconnected delay cells under the names that the top's mend and boundary
# stages give, half of each, enough for about 9 % of the cell area of the
# placed partition.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set area   0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] eq "CORE"} {
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  }
}
set each [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
for {set i 0} {$i < int(0.09 * $area / $each) + 1} {incr i} {
  odb::dbInst_create $block $master [expr {$i % 2 ? "mend_hold" : "bound_hold"}][expr {900000 + $i}]
}
