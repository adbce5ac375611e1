# =============================================================================
# top_route.tcl : top fill, global and detailed routing
# =============================================================================

source flow/scripts/top_common.tcl

load_top_libraries
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints [list $sdc_flow]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]

# Signals stay on M2 to M7, so M8 and M9 carry the supply alone. Global
# routing also sees M8, at no capacity, so that M7 over the partitions keeps
# its tracks (see the settings).
set top_layer [lindex $route_layers 1]
set_routing_layers -signal M2-$route_global_layer -clock M4-$route_global_layer
set_global_routing_layer_adjustment M2-M4 $route_layer_adjustment
set_global_routing_layer_adjustment $route_global_layer 1.0

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The tree's root nets carry a double-spacing rule, which global routing
# drops again net by net, rerunning its iterations each time, once the
# channels are crowded. The rule is cleared here, so the nets are routed
# at the default width and spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# An overflow is reported and the stage goes on, so that the detailed
# router's markers show where the floorplan falls short.
set start [clock seconds]
utl::teeStringBegin
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $reports/congestion.rpt -verbose
set route_text [utl::teeStringEnd]
puts "global route: [expr {[clock seconds] - $start}] s"

# The router's table of use and overflow by layer is kept for the record.
set overflow ""
set channel [open $reports/grt_layers.txt w]
foreach line [split $route_text \n] {
  if {[regexp {^(M[0-9]|Total)\s+\d+\s+\d+\s+[0-9.]+%} $line]} { puts $channel $line }
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> h v total]} {
    set overflow $total
  }
}
close $channel
if {$overflow eq ""} {
  error "global route: no overflow total in the router's report"
}
puts "global route: overflow $overflow"

estimate_parasitics -global_routing
set grt_wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

# -----------------------------------------------------------------------------
# Repair at global route
# -----------------------------------------------------------------------------

# Setup is repaired on the global routes' parasitics with scan_en held low, as
# in the earlier stages, and the changed nets are routed again. With overflow
# the repair is skipped: in run T6a repair_design alone ran for over 40
# minutes, each repeater rerouting its nets through the crowded edge. A few
# overflowing gcells are allowed (route_repair_overflow): with the reserve
# on M2 to M4, the partial gcells on the die's east edge kept no M4 track
# for the scan_in ports there and overflowed by 5 on run TR1's tree.
if {$overflow <= $route_repair_overflow} {
  set start [clock seconds]
  global_route -start_incremental
  set_dont_use $dont_use_cells
  repair_design
  repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer \
    -repair_tns 0 -max_passes 20
  detailed_placement -max_displacement $place_displacement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  puts "repair at global route: [expr {[clock seconds] - $start}] s"
} else {
  puts "repair at global route skipped: overflow $overflow"
}

# The configuration broadcast repeaters and their nets carry the database's
# escaped brackets of a bus bit inside their names, which write_spef writes
# in a form that read_spef refuses (STA-1670). They are renamed here, after
# the last legalization, since the new names in the placement stage changed
# its repair and legalization then stopped on a fault (signal 11 in
# placeGroups2, run FP7).
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![string match *_broadcast* $name] || [string first "\\" $name] < 0} continue
  $object rename [string map {\\ ""} $name]
  incr renamed
}
puts "broadcast names without escapes: $renamed"

write_guides $build/route.guide

# A guide on the upper layer would stop the detailed router.
set channel [open $build/route.guide r]
set above [regexp -all -line "\\s$route_global_layer\$" [read $channel]]
close $channel
if {$above} {
  error "global route: $above guides on $route_global_layer"
}

estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 10 > $reports/grt_endpoints.rpt
report_checks -path_delay min -format end -group_path_count 10 >> $reports/grt_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} > $reports/grt_paths_max.rpt
set grt_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set grt_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# -----------------------------------------------------------------------------
# Column trunks at global route
# -----------------------------------------------------------------------------

# Routed length of each trunk's nets, from its column multiplexer to the two
# partition clock pins, and the pins' clock arrival at SS
proc routed_length {nets} {
  utl::teeStringBegin
  report_wire_length -net $nets -global_route
  set text [utl::teeStringEnd]
  set lengths [regexp -all -inline -line {global route wire length:?\s+([0-9.]+)\s*um} $text]
  if {[llength $lengths] != 2 * [llength $nets]} {
    error "trunk report: [llength $nets] nets, [expr {[llength $lengths] / 2}] lengths read from: $text"
  }
  set total 0.0
  foreach {line length} $lengths {
    set total [expr {$total + $length}]
  }
  return $total
}

sta::worst_slack_cmd max
set channel [open $reports/trunks_global.txt w]
puts $channel [format "%-8s %6s %10s %12s %12s" column stages routed_um north_ps south_ps]
for {set column 0} {$column < 4} {incr column} {
  set mux [$block findInst u_clocks.u_column_mux$column.u_cell]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} { set nets [list [[$iterm getNet] getName]] }
  }
  set stages 0
  while {[$block findInst clock_trunk${column}_$stages] ne "NULL"} {
    lappend nets clock_trunk${column}_${stages}_net
    incr stages
  }
  lappend nets clock_trunk${column}_leaf1_net clock_trunk${column}_leaf2_net
  set arrivals [lmap p [list $column [expr {$column + 4}]] {
    get_property [get_pins u_part$p/clk] arrival_max_rise
  }]
  puts $channel [format "%-8d %6d %10.1f %12.1f %12.1f" $column $stages [routed_length $nets] {*}$arrivals]
}
close $channel
puts [exec cat $reports/trunks_global.txt]

# A run to global route only (make top-global) stops here, so that a change
# to placement or the tree is judged by its overflow and slack before the
# detailed router's hours. Its database and estimated parasitics are kept
# for timing at other corners.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  set channel [open $reports/global_only.txt w]
  puts $channel [format "%-22s %s" overflow $overflow]
  puts $channel [format "%-22s %.1f" wns_before_repair_ps $grt_wns_before]
  puts $channel [format "%-22s %.1f" wns_ps $grt_wns]
  puts $channel [format "%-22s %.1f" hold_ps $grt_hold]
  close $channel
  puts [exec cat $reports/global_only.txt]
  estimate_parasitics -global_routing -spef_file $build/7_global.spef
  save_stage 7_global
  exit
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Each threshold voltage gets fill of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# The placement keep-out at the top logic region's corner is taken away, so
# that fill covers its rows.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
connect_supplies
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The detailed router takes its layers from set_routing_layers, so M8 is
# taken away again here.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# With a large overflow the router cannot clear its markers, and its first
# iteration alone took about two hours at 4 threads and passed 20 GB (top run
# R1), so above route_overflow_cap it stops after that iteration (the limit
# counts from 0). A few hundred overflowing gcells leave most of the die
# clean after the first iteration, and the later ones work on the markers
# alone.
set iterations [expr {$overflow > $route_overflow_cap ? 0 : $route_iterations}]
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $iterations -verbose 1
set route_s [expr {[clock seconds] - $start}]

if {![file exists $reports/route_drc.rpt]} {
  error "detailed route wrote no report at $reports/route_drc.rpt"
}
set channel [open $reports/route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# -----------------------------------------------------------------------------
# Report and checkpoint
# -----------------------------------------------------------------------------

set channel [open $reports/route.txt w]
foreach {label value} [list \
    grt_overflow      $overflow \
    grt_wns_before_ps [format %.1f $grt_wns_before] \
    grt_wns_ps        [format %.1f $grt_wns] \
    grt_hold_wns_ps   [format %.1f $grt_hold] \
    drt_violations    $violations \
    drt_runtime_s     $route_s] {
  puts $channel [format "%-18s %s" $label $value]
}
close $channel
puts [exec cat $reports/route.txt]

save_stage 7_route
