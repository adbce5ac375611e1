# =============================================================================
# eco.tcl : timing and slew repair on the routed database
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl

load_corners {SS FF}
read_db $build/7_route.odb
set ::glu_flow 1
set ::clock_tree_built 1
read_constraints [list $sdc_flow]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

set test_controls [list $scan_enable_port test_mode]
extract_routed $block $build/eco_before.spef {SS FF}
set before [eco_timing_figures {SS FF} $test_controls]
set markers [count_markers $reports/route_drc.rpt]
puts "routed database: $markers markers, $before"

# -----------------------------------------------------------------------------
# Threshold-voltage swaps
# -----------------------------------------------------------------------------

# Passes of each kind, and the setup slack (ps) that a cell must keep to be
# slowed for hold
set eco_passes     6
set eco_setup_keep 30

# The budget keeps the share of SLVT cells well under the limit of the
# specification (32%).
set slvt_budget [expr {int(0.25 * [cell_count])}]
set swaps_faster [swap_faster $eco_passes $slvt_budget $test_controls]
set swaps_slower [swap_slower $eco_passes $eco_setup_keep $test_controls]

# -----------------------------------------------------------------------------
# Resizing, buffering and hold cells
# -----------------------------------------------------------------------------

# The resizer works on the extracted parasitics and estimates only the nets
# that it changes, from their placement. The global router's trees are not
# loaded in this session, and with the source set to the detailed routes
# repair_design builds its trees from them and stops (signal 11). Hold cells
# go on last, so that setup repair cannot undo them, and the flow's
# constraints leave scan_en and test_mode free, so the shift hops are
# repaired with the functional paths at both corners.
est::set_parasitics_src placement
set snapshot [layout_snapshot $block]

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
hold_test_controls
repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer
free_test_controls
repair_hold $eco_hold_margin
set moved [legalize_changed $block $snapshot]
puts "eco cells placed: $moved"

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

# Only the changed nets lose their wires and guides and are routed again,
# globally and then in detail. Every other net keeps its wires.
set rerouted [changed_nets $block $snapshot]

# The nets in the route stage's last markers are routed again with them, so
# that a marker that the router's iterations left in place is cleared here.
set rerouted_names [lmap net $rerouted { $net getName }]
set marker_routed 0
foreach net [marker_nets $block $reports/route_drc.rpt] {
  if {[$net getName] in $rerouted_names} continue
  lappend rerouted $net
  incr marker_routed
}
puts "changed nets: [llength $rerouted], $marker_routed of them from the route's markers"

# The router's last iteration, counted from 0. On the routed database of run
# R13 the eco route left 658, 79, 42 and 18 markers after its first four
# iterations (7 minutes at 12 threads), and the route stage's own last
# markers went only in its eighth, so the eco route may take as many.
set eco_route [reroute_nets $block $snapshot $rerouted eco 7]

# The routed database goes on before the second extraction.
save_stage 7_eco

extract_routed $block $build/eco_after.spef {SS FF}
set after [eco_timing_figures {SS FF} $test_controls]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set figures [list markers_before $markers markers_after [dict get $eco_route markers] \
  eco_cells_placed $moved rerouted_nets [dict get $eco_route nets] marker_nets $marker_routed \
  other_nets_rewired [dict get $eco_route rewired] route_seconds [dict get $eco_route seconds] \
  cells_faster $swaps_faster cells_slower $swaps_slower slvt_cells [slvt_count]]
write_eco_summary $reports/eco_summary.txt $figures {SS FF} $before $after [area_figures]
puts [exec cat $reports/eco_summary.txt]

write_eco_paths $reports {SS FF} $test_controls
