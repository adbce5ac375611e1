# =============================================================================
# swap.tcl : threshold-voltage swaps on the extracted eco database
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl

load_corners {SS FF}
read_db $build/7_eco.odb
set ::glu_flow 1
set ::clock_tree_built 1
read_constraints [list $sdc_flow]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# The eco stage's own route moves wires near its new cells, so the last
# setup misses show only on its extraction. A flavour shares its layout with
# the others, so these swaps need no wire and the routed database stands.
set test_controls [list $scan_enable_port test_mode]
extract_routed $block $build/swap.spef {SS FF}
set before [eco_timing_figures {SS FF} $test_controls]
puts "eco database: $before"

set slvt_budget [expr {int(0.25 * [cell_count])}]
set swaps_faster [swap_faster 6 $slvt_budget $test_controls]
set swaps_slower [swap_slower 6 30 $test_controls]
set after [eco_timing_figures {SS FF} $test_controls]
puts "after swaps: $after"

save_stage 7_swap

set figures [list cells_faster $swaps_faster cells_slower $swaps_slower slvt_cells [slvt_count]]
write_eco_summary $reports/swap_summary.txt $figures {SS FF} $before $after [area_figures]
puts [exec cat $reports/swap_summary.txt]
