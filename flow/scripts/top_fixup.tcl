# =============================================================================
# top_fixup.tcl : the last hold and slew repair on the routed boundary stage,
# with its incremental route
# =============================================================================

# The boundary stage's clock leaf buffers move the clocks of the registers
# behind them, after its hold cells were chosen, and its slew scan found no
# pin of an instance whose name holds a bus bit (the database escapes the
# brackets, which the scan escaped again). On run TR4 the boundary route's
# timing of every mode (reports/timing_7_bound_MODE_CORNER.tsv) left one
# hold endpoint at -6.2 ps at FF and one slew pin at 328.4 ps at SS. Here
# each endpoint under the selection threshold of hold slack in a mode and
# corner gets delay cells in front of its pin, the cheapest in setup of the
# kinds and counts below that brings every mode and corner to the margin
# and keeps the setup keep; each net whose extracted wires give a load a
# slew over the limit less the eco slew margin at SS gets a buffer halfway
# to its slow loads. The cells are placed with every other cell locked and
# their nets routed incrementally, as in the mend route.
# reports/fixup_cells.tsv lists each endpoint with its choice.

source flow/scripts/top_common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/top_trim_common.tcl

set modes   {func shift capture}
set corners {SS TT FF}

set fixup_select_ps   2
set fixup_hold_margin 5
set fixup_setup_keep  15

# Delay cells, RVT, and what each adds (ps), as the mend stage measured them
# on run TR4: the least delay that hold reads at each corner and the most
# that setup reads at SS.
set fixup_cells [dict create \
  HB4xp67_ASAP7_75t_R [dict create SS 66 TT 45 FF 33 setup 125] \
  HB2xp67_ASAP7_75t_R [dict create SS 37 TT 24 FF 17 setup 75] \
  HB1xp67_ASAP7_75t_R [dict create SS 23 TT 16 FF 11 setup 52] \
  BUFx2_ASAP7_75t_R   [dict create SS 22 TT 15 FF 10.5 setup 44]]
set fixup_max_cells 3

# -----------------------------------------------------------------------------
# Timing tables
# -----------------------------------------------------------------------------

set holds [dict create]
set room  [dict create]
set summaries {}
foreach mode $modes {
  foreach corner $corners {
    set file $reports/timing_7_bound_${mode}_$corner.tsv
    if {![file exists $file]} { error "timing table $file is missing" }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex [split [lindex $lines 0] \t] 0] ne "summary"} {
      error "timing table $file has no summary line"
    }
    lappend summaries "$mode $corner: [lrange [split [lindex $lines 0] \t] 1 end]"
    foreach line [lrange $lines 1 end] {
      set fields [split $line \t]
      if {[llength $fields] != 3 || [lindex $fields 0] ni {hold setup} || ![string is double -strict [lindex $fields 2]]} {
        error "timing table $file: line not understood: $line"
      }
      lassign $fields kind pin slack
      if {$kind eq "hold"} {
        dict lappend holds $pin [list $mode $corner $slack]
      } elseif {![dict exists $room $pin] || [dict get $room $pin] > $slack} {
        dict set room $pin $slack
      }
    }
  }
}

# fixup_choice ENTRIES SETUP: the cheapest cell and count in setup that
# brings every entry to the margin and keeps the keep, or else the one whose
# worse side is best
proc fixup_choice {entries setup} {
  global fixup_cells fixup_max_cells fixup_hold_margin fixup_setup_keep
  set best {}
  set fallback {}
  foreach cell [dict keys $fixup_cells] {
    for {set count 1} {$count <= $fixup_max_cells} {incr count} {
      set hold 1e9
      foreach entry $entries {
        lassign $entry mode corner slack
        set hold [expr {min($hold, $slack + $count * [dict get $fixup_cells $cell $corner])}]
      }
      set cost [expr {$count * [dict get $fixup_cells $cell setup]}]
      set score [expr {min($hold - $fixup_hold_margin, $setup - $cost - $fixup_setup_keep)}]
      set result [list $cell $count $score $hold [expr {$setup - $cost}] $cost]
      if {$score >= 0 && (![llength $best] || $cost < [lindex $best end])} { set best $result }
      if {![llength $fallback] || $score > [lindex $fallback 2]} { set fallback $result }
    }
  }
  return [lrange [expr {[llength $best] ? $best : $fallback}] 0 end-1]
}

set need [dict create]
dict for {pin entries} $holds {
  set worst [lindex [lsort -real -index 2 $entries] 0]
  if {[lindex $worst 2] >= $fixup_select_ps} continue
  set setup [expr {[dict exists $room $pin] ? [dict get $room $pin] : 250.0}]
  dict set need $pin [list $worst $setup [fixup_choice $entries $setup]]
}
puts "timing tables: [join $summaries {; }]"
puts "endpoints to repair: [dict size $need]"

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

load_top_corners SS
read_db $build/7_bound.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X
read_spef -corner SS $build/bound.spef

set ::clock_tree_built 1
read_constraints [list $sdc_flow]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set snapshot [layout_snapshot $block]
set markers_before [count_markers $reports/bound_drc.rpt]
puts "fill cells removed: [remove_fill $block]"

# iterm_pin ITERM: the timing pin of a database pin, or "". The database
# keeps a bus bit's brackets escaped in an instance name; the escapes are
# taken off and every bracket escaped once for the pattern. A partition
# copy's bus bit is not found by pattern, so it is looked up among its
# instance's pins, which are read once.
set instance_pins [dict create]
proc iterm_pin {iterm} {
  global instance_pins
  set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
  set name $inst_name/[[$iterm getMTerm] getName]
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $found] == 1 && [get_full_name $found] eq $name} { return $found }
  if {![dict exists $instance_pins $inst_name]} {
    set pins [dict create]
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $inst_name]]
    if {[llength $inst] == 1} {
      foreach pin [get_pins -of_objects $inst] { dict set pins [get_full_name $pin] $pin }
    }
    dict set instance_pins $inst_name $pins
  }
  set pins [dict get $instance_pins $inst_name]
  return [expr {[dict exists $pins $name] ? [dict get $pins $name] : ""}]
}

# exact_pin NAME: an endpoint by its full name, bus brackets escaped for the
# pattern, a partition's bus bit found among its instance's pins
proc exact_pin {name} {
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $found] == 1 && [get_full_name $found] eq $name} { return $found }
  set slash [string last / $name]
  set inst [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {[llength $inst] == 1} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_full_name $pin] eq $name} { return $pin }
    }
  }
  error "endpoint $name not found"
}

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# Every load pin of a signal net must be found as a timing pin.
set fixup_slew_limit  320
set fixup_slew_buffer BUFx12f_ASAP7_75t_R
set slew_threshold [expr {$fixup_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set slow_nets [dict create]
set read_pins 0
foreach net [signal_nets $block] {
  if {[$net getSigType] eq "CLOCK"} continue
  set driver ""
  set slow {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    set pin [iterm_pin $iterm]
    if {$pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    incr read_pins
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $slew_threshold} { lappend slow [list $iterm $pin $slew] }
  }
  if {[llength $slow] && $driver ne ""} { dict set slow_nets [$net getName] [list $driver $slow] }
}
puts "slew read at $read_pins load pins"
set slew_buffers 0
dict for {name item} $slow_nets {
  lassign $item driver slow
  lassign [[$driver getInst] getLocation] x0 y0
  set xs {}
  set ys {}
  set pins {}
  foreach load $slow {
    lassign [[[lindex $load 0] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend pins [lindex $load 1]
  }
  set x [expr {($x0 + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0}]
  set y [expr {($y0 + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0}]
  insert_buffer -buffer_cell $fixup_slew_buffer -net $name -load_pins $pins \
    -location [list [microns $x] [microns $y]] -buffer_name fixup_slew -net_name fixup_slew_net
  incr slew_buffers
  puts "slew: net $name, [llength $slow] loads to [format %.0f [lindex [lsort -real -index 2 $slow] end 2]] ps, buffer at [format {%.1f %.1f} [microns $x] [microns $y]]"
}
puts "slew buffers: $slew_buffers"

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------

set channel [open $reports/fixup_cells.tsv w]
puts $channel [join {endpoint worst_mode worst_corner hold_slack_ps setup_room_ps cell count hold_expected_ps setup_expected_ps} \t]
set inserted 0
set short {}
unset_dont_use [get_lib_cells [dict keys $fixup_cells]]
foreach pin [lsort [dict keys $need]] {
  lassign [dict get $need $pin] worst setup choice
  lassign $worst mode corner slack
  lassign $choice cell count score hold_expected setup_expected
  if {$score < 0} { lappend short $pin }
  puts $channel [join [list $pin $mode $corner $slack $setup $cell $count \
    [format %.1f $hold_expected] [format %.1f $setup_expected]] \t]
  set sta_pin [exact_pin $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins $sta_pin \
      -location [list [microns $x] [microns $y]] -buffer_name fixup_hold -net_name fixup_hold_net
    incr inserted
  }
}
set_dont_use $dont_use_cells
close $channel
puts "delay cells: $inserted on [dict size $need] endpoints, [llength $short] short of the margin or keep"

# -----------------------------------------------------------------------------
# Placement and route
# -----------------------------------------------------------------------------

set moved [legalize_changed $block $snapshot]
puts "fixup cells placed: $moved"
filler_placement [fill_masters]
connect_supplies
check_supplies

set rerouted [changed_nets $block $snapshot]
if {![llength $rerouted]} { error "the fixup stage changed no net" }
set channel [open $reports/fixup_nets.txt w]
foreach net $rerouted {
  puts $channel [$net getName]
}
close $channel
puts "nets to route: [llength $rerouted]"

unwire_nets $rerouted
set_routing_layers -signal M2-$route_global_layer -clock M4-$route_global_layer
set_global_routing_layer_adjustment M2-M4 $route_layer_adjustment
set_global_routing_layer_adjustment $route_global_layer 1.0
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/fixup_congestion.rpt

set top_layer [lindex $route_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set fixup_route [route_eco $block $snapshot $rerouted $reports/fixup_drc.rpt $eco_route_iterations]
check_antennas -report_file $reports/fixup_antenna.rpt

save_stage 7_fixup
extract_routed $block $build/fixup.spef {}

set channel [open $reports/fixup.txt w]
foreach {item value} [list markers_before $markers_before endpoints_to_repair [dict size $need] \
    delay_cells $inserted endpoints_short [llength $short] slew_buffers $slew_buffers cells_placed $moved \
    rerouted_nets [dict get $fixup_route nets] markers [dict get $fixup_route markers] \
    other_nets_rewired [dict get $fixup_route rewired] route_seconds [dict get $fixup_route seconds] \
    cells [cell_count]] {
  puts $channel [format "%-28s %s" $item $value]
}
close $channel
puts [exec cat $reports/fixup.txt]
