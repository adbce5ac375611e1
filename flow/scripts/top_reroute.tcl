# =============================================================================
# top_reroute.tcl : full detailed route of the eco database
# =============================================================================

source flow/scripts/top_common.tcl
source flow/scripts/eco_common.tcl

load_top_libraries
read_db $build/7_eco.odb
set block [ord::get_db_block]

# The eco's incremental route keeps every unchanged wire, and on run TR2 it
# left 5,643 markers after four iterations (28,512, 6,557, 6,110, 5,643),
# 4,388 of them shorts, while the route stage's full route of the same die
# had ended clean in seven. So when the eco leaves markers, every signal
# wire goes and the die is routed again in detail from the guides, which
# hold the eco's global route of its changed nets and the route stage's of
# the others.
set eco_markers [count_markers $reports/eco_drc.rpt]
set start [clock seconds]
if {$eco_markers > 0} {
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
  set top_layer [lindex $route_layers 1]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  file delete $reports/reroute_drc.rpt
  detailed_route -output_drc $reports/reroute_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_iterations -verbose 1
  set markers [count_markers $reports/reroute_drc.rpt]
  check_antennas -report_file $reports/reroute_antenna.rpt
} else {
  set markers 0
}

set channel [open $reports/reroute.txt w]
puts $channel [format "%-16s %s" eco_markers $eco_markers]
puts $channel [format "%-16s %s" markers $markers]
puts $channel [format "%-16s %s" runtime_s [expr {[clock seconds] - $start}]]
close $channel
puts [exec cat $reports/reroute.txt]

save_stage 7_reroute
