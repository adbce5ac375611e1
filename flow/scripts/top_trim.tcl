# =============================================================================
# top_trim.tcl : boundary clock trim by flavour swaps
# =============================================================================

source flow/scripts/top_common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/top_trim_common.tcl

set corners {SS FF}
load_top_corners $corners

read_db $build/7_reroute.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X
extract_routed $block $build/trim.spef $corners

# The constraints follow the parasitics, as in sign-off, because the port
# budgets' reference register is picked from the arrivals when they are read.
set ::clock_tree_built 1
read_constraints [list $sdc_flow]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set test_controls [list $scan_enable_port]

set before [eco_timing_figures $corners $test_controls]
set windows_before [boundary_windows]
puts "rerouted database: $before"
report_windows $windows_before

# -----------------------------------------------------------------------------
# Top multiplexer
# -----------------------------------------------------------------------------

# The core ports into a partition are budgeted from the top registers' mean
# arrival and captured at the partition's clock pin, with the 5% derates on
# both latencies and no reconvergence credit between them. The top
# multiplexer (AO22x2) is driven at about 140 ps of slew, so its fastest
# flavour takes about three times as much off the top registers at SS as at
# FF, which widens the window that the trunks then centre.
set top_mux [$block findInst u_clocks.u_top_mux.u_cell]
set mux_master [[$top_mux getMaster] getName]
set mux_fast [regsub {_(R|L|SL)$} $mux_master _SL]
replace_cell [get_cells u_clocks.u_top_mux.u_cell] [lindex [get_lib_cells */$mux_fast] 0]
set windows_mux [boundary_windows]
if {[windows_score $windows_mux] <= [windows_score $windows_before]} {
  replace_cell [get_cells u_clocks.u_top_mux.u_cell] [lindex [get_lib_cells */$mux_master] 0]
  puts "top multiplexer kept as $mux_master"
  set windows_mux $windows_before
} else {
  puts "top multiplexer $mux_master to $mux_fast"
}
report_windows $windows_mux

# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------

set trunk_moves [trim_trunks 12]
set windows_after [boundary_windows]
report_windows $windows_after

# -----------------------------------------------------------------------------
# Threshold-voltage swaps
# -----------------------------------------------------------------------------

set slvt_budget [expr {int(0.25 * [cell_count])}]
set swaps_faster [swap_faster $eco_passes $slvt_budget $test_controls]
set swaps_slower [swap_slower $eco_passes $eco_setup_keep $test_controls]

set after [eco_timing_figures $corners $test_controls]
puts "after the swaps: $after"

set channel [open $reports/trim.txt w]
puts $channel [format "%-28s %s" top_mux [[$top_mux getMaster] getName]]
puts $channel [format "%-28s %s" trunk_swaps $trunk_moves]
puts $channel [format "%-28s %s" cells_faster $swaps_faster]
puts $channel [format "%-28s %s" cells_slower $swaps_slower]
write_windows $channel before $windows_before
write_windows $channel after $windows_after
foreach tag {before after} {
  foreach corner $corners {
    foreach item {wns tns hold} {
      puts $channel [format "%-28s %s" ${tag}_${item}_${corner}_ps [dict get [set $tag] $corner $item]]
    }
  }
}
close $channel
puts [exec cat $reports/trim.txt]

save_stage 7_trim
