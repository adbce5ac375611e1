# =============================================================================
# top_patch.tcl : port buffers, slew and hold patch on the routed top
# =============================================================================

source flow/scripts/top_common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/top_trim_common.tcl

set corners {SS FF}
load_top_corners $corners

read_db $build/7_trim_shift_SS.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X
foreach corner $corners {
  read_spef -corner $corner $build/trim.spef
}
source $platform/setRC.tcl
est::set_parasitics_src placement

set ::clock_tree_built 1
read_constraints [list $sdc_flow]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set test_controls [list $scan_enable_port]

set snapshot [layout_snapshot $block]
set markers_before [count_markers $reports/reroute_drc.rpt]

# -----------------------------------------------------------------------------
# Scan output buffers
# -----------------------------------------------------------------------------

# The top's own chains are stitched after placement, so their scan_out ports
# are driven straight from the last flop.
proc unbuffered {name} {
  if {![string match scan_out* $name]} { return 0 }
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 1 }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [expr {![string match BUF* [$master getName]]}]
}
set scan_buffers [insert_port_buffers {name} {unbuffered $name}]
puts "scan_out port buffers: $scan_buffers"

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# Flops that hang on a trunk net of the tree with a long wire get a leaf
# buffer of their own at their centre. Sign-off holds clock pins to 60 ps at
# TT, which is about 75 ps at SS.
set clock_slew_limit 75
set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew < $clock_slew_limit} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend slow_sinks [$net getName] [get_full_name $pin]
}
set leaf_buffers 0
dict for {net pins} $slow_sinks {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [[get_pins $pin] instance]] getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  insert_buffer -buffer_cell $clock_buffer -net $net -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name clock_leaf_patch -net_name clock_leaf_patch_net
  incr leaf_buffers
  puts "clock net $net: [llength $pins] pins over $clock_slew_limit ps, leaf buffer at [format {%.1f %.1f} $x $y]"
}

# -----------------------------------------------------------------------------
# Slew and hold
# -----------------------------------------------------------------------------

puts "clock tree cells held: [hold_clock_tree]"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# The trim stage's swaps left the miss table's compare paths, whose cells
# are all SLVT already, short at SS.
set_case_analysis 0 [get_ports $test_controls]
repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer \
  -repair_tns 0 -max_passes 20
unset_case_analysis [get_ports $test_controls]

repair_hold_cells $eco_hold_margin

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The shift hold stages took the fill out.
remove_fill $block
set moved [legalize_changed $block $snapshot]
puts "patch cells placed: $moved"
free_clock_tree
filler_placement [fill_masters]
connect_supplies
check_supplies

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The nets of this stage and of the shift hold stages
set rerouted [dict create]
foreach net [changed_nets $block $snapshot] {
  dict set rerouted [$net getName] $net
}
foreach step {shift_FF shift_SS} {
  set channel [open $reports/trim_${step}_nets.txt]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set rerouted $name $net }
  }
  close $channel
}
set rerouted [dict values $rerouted]
puts "nets to route: [llength $rerouted]"

unwire_nets $rerouted
set_routing_layers -signal M2-$route_global_layer -clock M4-$route_global_layer
set_global_routing_layer_adjustment M2-M4 $route_layer_adjustment
set_global_routing_layer_adjustment $route_global_layer 1.0
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/patch_congestion.rpt

# Every signal wire goes and the die is routed again in detail from the
# guides, which hold this global route of the changed nets and the route
# stage's of the others. An incremental route of the changed nets alone
# stopped on DRT-1231 at scan enable pins of unchanged flops in every try
# (fill_data[1831]_reg/SE, then fill_data[409]_reg/SE) and left 1,461
# markers after two iterations, as TR2's eco route had left 5,643, while
# the reroute stage's full route of TR2 ended clean.
set top_layer [lindex $route_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set unguided {}
foreach net [signal_nets $block] {
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets have no guides, first: [lrange $unguided 0 4]"
}
foreach net [signal_nets $block] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set route_start [clock seconds]
file delete $reports/patch_drc.rpt
detailed_route -output_drc $reports/patch_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1
set markers [count_markers $reports/patch_drc.rpt]
set route_seconds [expr {[clock seconds] - $route_start}]
check_antennas -report_file $reports/patch_antenna.rpt

# -----------------------------------------------------------------------------
# Trunks and swaps on the routed wires
# -----------------------------------------------------------------------------

extract_routed $block $build/patch.spef $corners
set before [eco_timing_figures $corners $test_controls]
set windows_before [boundary_windows]
report_windows $windows_before
set trunk_moves [trim_trunks 6]
set slvt_budget [expr {int(0.25 * [cell_count])}]
set swaps_faster [swap_faster $eco_passes $slvt_budget $test_controls]
set swaps_slower [swap_slower $eco_passes $eco_setup_keep $test_controls]
set after [eco_timing_figures $corners $test_controls]
set windows_after [boundary_windows]
report_windows $windows_after

lassign [hold_cell_area] cell_area hold_area hold_total
set channel [open $reports/patch.txt w]
foreach {item value} [list markers_before $markers_before scan_port_buffers $scan_buffers \
    clock_leaf_buffers $leaf_buffers cells_placed $moved rerouted_nets [llength $rerouted] \
    markers $markers route_seconds $route_seconds trunk_swaps $trunk_moves \
    cells_faster $swaps_faster cells_slower $swaps_slower slvt_cells [slvt_count] \
    cells [cell_count] hold_cells $hold_total \
    hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]] {
  puts $channel [format "%-28s %s" $item $value]
}
write_windows $channel before $windows_before
write_windows $channel after $windows_after
foreach tag {before after} {
  foreach corner $corners {
    foreach item {wns tns hold} {
      puts $channel [format "%-28s %s" ${tag}_${item}_${corner}_ps [dict get [set $tag] $corner $item]]
    }
  }
  puts $channel [format "%-28s %s" ${tag}_slew_violations [dict get [set $tag] slew]]
}
close $channel
puts [exec cat $reports/patch.txt]

save_stage 7_patch
