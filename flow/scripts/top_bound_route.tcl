# =============================================================================
# top_bound_route.tcl : incremental route of the boundary stage's nets
# =============================================================================

# The nets that the boundary stage changed (reports/bound_nets.txt) lose their
# wires and guides and are routed again, globally and then in detail; every
# other net keeps its wires, as in the eco stage. The router falls back to a
# full detailed route from the guides only where its incremental tries stop
# on DRT-1231 (eco_common.tcl).

source flow/scripts/top_common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl

load_top_libraries
read_db $build/7_bound_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X

set snapshot [layout_snapshot $block]
set rerouted {}
set channel [open $reports/bound_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "boundary net $name is not in the database" }
  lappend rerouted $net
}
close $channel
if {![llength $rerouted]} { error "the boundary stage changed no net" }
puts "nets to route: [llength $rerouted]"

unwire_nets $rerouted
set_routing_layers -signal M2-$route_global_layer -clock M4-$route_global_layer
set_global_routing_layer_adjustment M2-M4 $route_layer_adjustment
set_global_routing_layer_adjustment $route_global_layer 1.0
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/bound_congestion.rpt

# A net without wires that is not among the changed ones would be taken up
# by the router too; the mend route leaves none, which is checked.
set changed [dict create]
foreach net $rerouted {
  dict set changed [$net getName] 1
}
set unwired {}
foreach net [signal_nets $block] {
  if {[dict exists $changed [$net getName]] || [$net getWire] ne "NULL"} continue
  lappend unwired [$net getName]
}
if {[llength $unwired]} {
  error "[llength $unwired] nets outside the boundary stage have no wires, first: [lrange $unwired 0 4]"
}

set top_layer [lindex $route_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set bound_route [route_eco $block $snapshot $rerouted $reports/bound_drc.rpt $eco_route_iterations]
check_antennas -report_file $reports/bound_antenna.rpt

# The routed database goes on before the extraction.
save_stage 7_bound
extract_routed $block $build/bound.spef {}

set channel [open $reports/bound_route.txt w]
foreach {item value} [list rerouted_nets [dict get $bound_route nets] markers [dict get $bound_route markers] \
    other_nets_rewired [dict get $bound_route rewired] route_seconds [dict get $bound_route seconds]] {
  puts $channel [format "%-28s %s" $item $value]
}
close $channel
puts [exec cat $reports/bound_route.txt]
