# =============================================================================
# check_cells.tcl : SLVT share and hold buffer area of a level
# =============================================================================

# Counting rules
#
#   standard cell   an instance of a CORE master with at least one signal pin.
#                   Fill, tap, decap and end caps have only supply pins, so
#                   they are physical-only and never counted. Macros (BLOCK)
#                   and hardened partitions are not cells of this level.
#   SLVT cell       a standard cell whose master ends in _ASAP7_75t_SL
#   hold buffer     a standard cell that repair_timing -hold inserted, or
#                   a delay cell that a top stage put in front of a pin for
#                   hold. repair_timing names each one hold<N> (OpenROAD
#                   26Q2, seen in a trial repair), and the top's mend and
#                   boundary stages name theirs mend_hold<N> and
#                   bound_hold<N>, so the name decides and the master does
#                   not.
#   cell area       the summed master area of all standard cells

set slvt_max_pct 32.0
set hold_max_pct 8.0

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "FAIL input: database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {not named}}] not found"
  exit 1
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "FAIL input: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL input: no block in $::env(CHECK_ODB)"
  exit 1
}

# A self-test case edits the database in memory before it is counted.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

set cells       0
set slvt        0
set physical    0
set area        0.0
set hold_count  0
set hold_area   0.0
set delay_other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} {
    incr physical
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[regexp {^((mend|bound)_)?hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  } elseif {[string match HB* [$master getName]]} {
    incr delay_other
  }
}

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} { incr ::failures }
}

set name [$block getName]
if {!$cells} {
  verdict input 0 "$name has no standard cells"
  exit 1
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
verdict slvt_share [expr {$slvt_pct <= $slvt_max_pct}] \
  [format "%s: %d of %d standard cells are SLVT (%.2f %%, limit %.0f %%)" $name $slvt $cells $slvt_pct $slvt_max_pct]
verdict hold_buffer_area [expr {$hold_pct < $hold_max_pct}] \
  [format "%s: %d hold buffers, %.2f of %.2f um2 cell area (%.2f %%, limit under %.0f %%)" \
     $name $hold_count $hold_area $area $hold_pct $hold_max_pct]
puts [format "NOTE %s: %d physical-only cells left out, %d delay cells not named by hold repair" \
  $name $physical $delay_other]

puts [expr {$failures ? "CELL CHECK FAILED ($failures)" : "CELL CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
