# =============================================================================
# top_eco.tcl : timing and slew repair on the routed top
# =============================================================================

source flow/scripts/top_common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl

set corners {SS FF}
load_top_corners $corners

read_db $build/7_route.odb
set ::clock_tree_built 1
read_constraints [list $sdc_flow]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X

# The top's flow constraints hold test_mode at 0, which selects the clock
# multiplexers, so only the scan enable is held for setup and freed for hold.
set test_controls [list $scan_enable_port]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_routed $block $build/eco_before.spef $corners
set before [eco_timing_figures $corners $test_controls]
set markers [count_markers $reports/route_drc.rpt]
puts "routed database: $markers markers, $before"

# -----------------------------------------------------------------------------
# Threshold-voltage swaps
# -----------------------------------------------------------------------------

# The budget keeps the share of SLVT cells well under the limit of the
# specification (32%).
set slvt_budget [expr {int(0.25 * [cell_count])}]
set swaps_faster [swap_faster $eco_passes $slvt_budget $test_controls]
set swaps_slower [swap_slower $eco_passes $eco_setup_keep $test_controls]

# -----------------------------------------------------------------------------
# Fill out
# -----------------------------------------------------------------------------

# The route stage fills every free site before the detailed route, so the
# fill goes out for the new cells and back in after them.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  odb::dbInst_destroy $inst
  incr fill_removed
}
puts "fill cells removed: $fill_removed"

# -----------------------------------------------------------------------------
# Resizing, buffering and hold cells
# -----------------------------------------------------------------------------

# The resizer works on the extracted parasitics and estimates only the nets
# that it changes, from their placement, since the global router's trees are
# not loaded in this session. Hold is repaired last, with scan_en free and
# the delay cells allowed, as after the tree.
est::set_parasitics_src placement
set snapshot [layout_snapshot $block]
puts "clock tree cells held: [hold_clock_tree]"

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports $test_controls]
repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer \
  -repair_tns 0 -max_passes 20
unset_case_analysis [get_ports $test_controls]

# The resizer caps its hold cells by count, as a share of all instances, so
# the area that the hold buffer limit leaves after the tree stage's cells is
# turned into a count of the largest hold cell.
lassign [hold_cell_area] cell_area hold_area hold_count
set largest [[ord::get_db] findMaster [lindex [lsort [lmap pattern $hold_cells {string map {* L} $pattern}]] end]]
set largest_area [expr {double([$largest getWidth]) * [$largest getHeight] / $dbu / $dbu}]
set hold_room [expr {int(($hold_buffer_percent / 100.0 * $cell_area - $hold_area) / $largest_area)}]
set hold_cap [expr {100.0 * $hold_room / [llength [$block getInsts]]}]
puts [format "hold cells before the eco: %d, %.2f%% of cell area, room for %d more" \
  $hold_count [expr {100.0 * $hold_area / $cell_area}] $hold_room]
if {$hold_room > 0} {
  unset_dont_use [get_lib_cells $hold_cells]
  # A repair that reaches the cap stops with RSZ-0060 and the stage goes on.
  if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap \
        -max_buffer_percent $hold_cap} message]} {
    puts "hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells $hold_cells]
}
set moved [legalize_changed $block $snapshot]
puts "eco cells placed: $moved"

free_clock_tree
filler_placement $fill_cells
connect_supplies
check_supplies

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

# Only the changed nets lose their wires and guides and are routed again,
# globally and then in detail. Every other net keeps its wires.
# Global routing sees M8 at no capacity and keeps the reserve on M2 to M4,
# as in the route stage.
set rerouted [changed_nets $block $snapshot]
unwire_nets $rerouted
set_routing_layers -signal M2-$route_global_layer -clock M4-$route_global_layer
set_global_routing_layer_adjustment M2-M4 $route_layer_adjustment
set_global_routing_layer_adjustment $route_global_layer 1.0
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt

# A net that the route stage left without wires keeps none here, since the
# stage routes the changed nets alone. It is marked special and its guides
# are set aside meanwhile, because the router takes up every net that has
# guides.
set changed [dict create]
foreach net $rerouted {
  dict set changed [$net getName] 1
}
set unwired {}
foreach net [signal_nets $block] {
  if {[dict exists $changed [$net getName]] || [$net getWire] ne "NULL"} continue
  lappend unwired [list $net [take_guides $net]]
  $net setSpecial
}
puts "nets left without wires by the route stage: [llength $unwired]"
if {[llength $unwired]} { clear_pin_access $block }

set top_layer [lindex $route_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set eco_route [route_eco $block $snapshot $rerouted $reports/eco_drc.rpt $eco_route_iterations]
foreach item $unwired {
  lassign $item net guides
  $net clearSpecial
  put_guides $net $guides
}
check_antennas -report_file $reports/eco_antenna.rpt

# The routed database goes on before the second extraction.
save_stage 7_eco

extract_routed $block $build/eco_after.spef $corners
set after [eco_timing_figures $corners $test_controls]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

lassign [hold_cell_area] cell_area hold_area hold_count
set figures [list markers_before $markers markers_after [dict get $eco_route markers] \
  eco_cells_placed $moved rerouted_nets [dict get $eco_route nets] \
  other_nets_rewired [dict get $eco_route rewired] route_seconds [dict get $eco_route seconds] \
  unwired_nets [llength $unwired] cells_faster $swaps_faster cells_slower $swaps_slower \
  slvt_cells [slvt_count]]
set areas [list cells [cell_count] cell_area_um2 [format %.1f $cell_area] hold_cells $hold_count \
  hold_area_um2 [format %.1f $hold_area] hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]]
write_eco_summary $reports/eco_summary.txt $figures $corners $before $after $areas
puts [exec cat $reports/eco_summary.txt]

write_eco_paths $reports $corners $test_controls
