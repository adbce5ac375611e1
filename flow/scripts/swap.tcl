# =============================================================================
# swap.tcl : threshold-voltage swaps on the extracted eco database
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/clock_balance.tcl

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

# Port registers into sign-off's window first (5% of the period about the
# mean arrival), with 10 ps kept for the typical corner, which the flow does
# not load, and for sign-off's own extraction. The setup and hold swaps
# below then see the balanced tree.
set window [expr {0.05 * $clock_period}]
set registers [port_registers $clock_port $test_controls {^scan_(in|out)\[}]
puts "port registers: [dict size $registers]"
lassign [balance_port_clocks $registers $clock_port {SS FF} [expr {$window - 10.0}] 4] \
  clock_swaps clock_before clock_after
puts "clock cells swapped: $clock_swaps, port registers $clock_before ps before, $clock_after ps after"

set slvt_budget [expr {int(0.25 * [cell_count])}]
set swaps_faster [swap_faster 6 $slvt_budget $test_controls]
set swaps_slower [swap_slower 6 30 $test_controls]
set flops_slower [swap_launch_slower 3 30 $test_controls]
set after [eco_timing_figures {SS FF} $test_controls]
puts "after swaps: $after"

save_stage 7_swap

set figures [list port_registers [dict size $registers] clock_cells_swapped $clock_swaps \
               port_clock_before_ps [format "%.1f %.1f" {*}$clock_before] \
               port_clock_after_ps [format "%.1f %.1f" {*}$clock_after] cells_faster $swaps_faster cells_slower $swaps_slower flops_slower $flops_slower slvt_cells [slvt_count]]
write_eco_summary $reports/swap_summary.txt $figures {SS FF} $before $after [area_figures]
puts [exec cat $reports/swap_summary.txt]
