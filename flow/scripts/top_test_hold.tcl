# =============================================================================
# top_test_hold.tcl : hold repair in one test mode and corner
# =============================================================================

source flow/scripts/top_common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/top_trim_common.tcl

# MODE is shift, CORNER SS or FF. The flow's constraints time the register
# port's crossings as asynchronous, while in shift both sides are clocked by
# one phase, so their hold is repaired here with the mode's own file. That
# file reads the partitions' clock arrivals and the view's insertion as it is
# read, which mixes corners when two are loaded, so each session holds one
# corner. Capture is not repaired here: OpenSTA passes no edge through the
# kit's clock gates with their enable held at 1, so a flow session leaves it
# untimed (sign-off times it). Its hold misses on run TR2 were the shift
# mode's, at the same register port endpoints.
set mode   $::env(MODE)
set corner $::env(CORNER)
set order  {shift_FF shift_SS}
set step   [lsearch $order ${mode}_$corner]
if {$step < 0} {
  error "MODE $mode and CORNER $corner name no test-mode hold step"
}
set source [expr {$step ? "7_trim_[lindex $order [expr {$step - 1}]]" : "7_trim"}]
set target 7_trim_${mode}_$corner

set corners [list $corner]
load_top_corners $corners
read_db $build/$source.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The trim stage's extraction holds every net that this stage finds wired;
# the nets that the first test mode splits are estimated from placement.
read_spef -corner $corner $build/trim.spef
source $platform/setRC.tcl
est::set_parasitics_src placement

# The shift constraints capture report_clock_latency, which OpenROAD refuses
# inside read_constraints' own capture (UTL-0102).
set ::clock_tree_built 1
read_sdc flow/sdc/glu_top_$mode.sdc
set_dont_use $dont_use_cells

set hold_before [corner_slack $corner min]
puts "$mode hold at $corner before: $hold_before ps"

# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------

set snapshot [layout_snapshot $block]
puts "fill cells removed: [remove_fill $block]"
puts "clock tree cells held: [hold_clock_tree]"
lassign [hold_cell_area] cell_area hold_area hold_count

# The margin is smaller than the functional one, because in shift the core
# ports into the partitions sit a few ps under it, and each ps of delay that
# they take costs about two of functional setup at SS.
repair_hold_cells 3
set moved [legalize_changed $block $snapshot]
free_clock_tree

# The patch stage routes these nets with its own.
set channel [open $reports/trim_${mode}_${corner}_nets.txt w]
foreach net [changed_nets $block $snapshot] {
  puts $channel [$net getName]
}
close $channel

set hold_after [corner_slack $corner min]
lassign [hold_cell_area] cell_area hold_area hold_total

set channel [open $reports/trim_${mode}_$corner.txt w]
puts $channel [format "%-28s %.1f" hold_before_ps $hold_before]
puts $channel [format "%-28s %.1f" hold_after_ps $hold_after]
puts $channel [format "%-28s %d" hold_cells_added [expr {$hold_total - $hold_count}]]
puts $channel [format "%-28s %d" cells_placed $moved]
close $channel
puts [exec cat $reports/trim_${mode}_$corner.txt]

save_stage $target
