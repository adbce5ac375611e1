# =============================================================================
# top_mend.tcl : hold cells from every mode and corner, and slew repair, on
# the patched top
# =============================================================================

# The stages before this one repair hold at SS and FF with the flow's
# constraints, and shift hold one corner a session. None of them times
# capture (see top_mode_timing.tcl) or the typical corner, and the patch
# stage's full detailed route moves wires after its own repair. Here the
# patched database is timed in every mode at SS, TT and FF on its extracted
# wires (reports/timing_7_patch_MODE_CORNER.tsv, one session each). Each
# endpoint whose hold slack lies under the selection threshold in some mode
# and corner gets delay cells in front of its pin: of the kinds and counts
# below, the one that costs setup least while it brings every mode and
# corner to the hold margin and keeps the setup keep, or else the one whose
# worse side is best. Nets whose extracted wires give a slew near the limit
# at SS get a buffer. The
# cells are placed with every other cell locked; the next stage routes their
# nets. reports/mend_cells.tsv lists each endpoint with its choice.

source flow/scripts/top_common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/top_trim_common.tcl

set modes   {func shift capture}
set corners {SS TT FF}

# An endpoint under the selection threshold (ps) of hold slack in any mode
# and corner is mended to the margin in all of them. The threshold leaves
# alone the partitions' core inputs in shift, which sit a few ps over zero
# at FF and whose setup at SS is the functional mode's tightest.
set mend_select_ps   2
set mend_hold_margin 10

# Delay cells, RVT, and what each adds (ps): the least delay that hold reads
# at each corner and the most that setup reads at SS. The figures lie under
# the least (hold) and over the most (setup) that a first placement of this
# stage on run TR4 gave at these endpoints, timed on the patch stage's wires
# with no wire on the new nets: per cell, HB4xp67 37.0 FF and 50.8 TT;
# HB2xp67 18.6 to 24.4 FF and 53.4 to 71.3 setup at SS; HB1xp67 12.4 to
# 12.8 FF, 17.2 to 18.1 TT and 25.5 to 26.4 SS; BUFx2 11.4 to 14.7 FF,
# 17.1 TT and 33.8 to 42.0 setup at SS. Where a corner was not measured the
# kit's tables scale the figure of another.
set mend_cells [dict create \
  HB4xp67_ASAP7_75t_R [dict create SS 66 TT 45 FF 33 setup 125] \
  HB2xp67_ASAP7_75t_R [dict create SS 37 TT 24 FF 17 setup 75] \
  HB1xp67_ASAP7_75t_R [dict create SS 23 TT 16 FF 11 setup 52] \
  BUFx2_ASAP7_75t_R   [dict create SS 22 TT 15 FF 10.5 setup 44]]
set mend_max_cells 3

# Setup slack (ps) that an endpoint keeps at least, in every mode and corner
set mend_setup_keep 15

# -----------------------------------------------------------------------------
# Timing tables
# -----------------------------------------------------------------------------

set holds [dict create]
set room  [dict create]
set summaries {}
foreach mode $modes {
  foreach corner $corners {
    set file $reports/timing_7_patch_${mode}_$corner.tsv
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

# An endpoint is mended where its hold slack lies under the selection
# threshold in some mode and corner. Of the cells and counts that bring every
# mode and corner to the hold margin and keep the setup keep, the one that
# costs setup least is taken; where none does, the one whose worse side
# (hold over the margin or setup over the keep) is best, if that beats no
# cell at all.
proc mend_choice {entries setup} {
  global mend_cells mend_max_cells mend_hold_margin mend_setup_keep
  set options [list [list none 0]]
  foreach cell [dict keys $mend_cells] {
    for {set count 1} {$count <= $mend_max_cells} {incr count} { lappend options [list $cell $count] }
  }
  set feasible {}
  set fallback {}
  foreach option $options {
    lassign $option cell count
    set hold 1e9
    foreach entry $entries {
      lassign $entry mode corner slack
      set added [expr {$count ? $count * [dict get $mend_cells $cell $corner] : 0}]
      set hold [expr {min($hold, $slack + $added)}]
    }
    set cost [expr {$count ? $count * [dict get $mend_cells $cell setup] : 0}]
    set score [expr {min($hold - $mend_hold_margin, $setup - $cost - $mend_setup_keep)}]
    set result [list $cell $count $score $hold [expr {$setup - $cost}]]
    if {$score >= 0 && (![llength $feasible] || $cost < [lindex $feasible end])} {
      set feasible [list {*}$result $cost]
    }
    if {![llength $fallback] || $score > [lindex $fallback 2]} {
      set fallback $result
    }
  }
  return [expr {[llength $feasible] ? [lrange $feasible 0 end-1] : $fallback}]
}

set need [dict create]
dict for {pin entries} $holds {
  set worst [lindex [lsort -real -index 2 $entries] 0]
  if {[lindex $worst 2] >= $mend_select_ps} continue
  set setup [expr {[dict exists $room $pin] ? [dict get $room $pin] : 250.0}]
  dict set need $pin [list $worst $setup [mend_choice $entries $setup]]
}
puts "timing tables: [join $summaries {; }]"
puts "endpoints to mend: [dict size $need]"

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

load_top_corners SS
read_db $build/7_patch.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_spef -corner SS $build/patch.spef

set ::clock_tree_built 1
read_constraints [list $sdc_flow]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set snapshot [layout_snapshot $block]
set markers_before [count_markers $reports/patch_drc.rpt]
puts "fill cells removed: [remove_fill $block]"

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# On the patch route's extracted wires at SS, where slew is worst, read
# before any cell goes in. repair_design estimates wires from placement, and
# in a first run of this stage on TR4 it passed every net that sign-off
# failed: two-pin nets of 130 to 160 um from a BUFx16f to a port buffer or
# a repeater, whose routed wires gave 321 to 369 ps against the kit's
# 320 ps. Each net with a load over the limit less the eco slew margin gets
# a buffer halfway between its driver and those loads.
set mend_slew_limit  320
set mend_slew_buffer BUFx12f_ASAP7_75t_R
set slew_threshold [expr {$mend_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set slow_nets [dict create]
foreach net [signal_nets $block] {
  if {[$net getSigType] eq "CLOCK"} continue
  set driver ""
  set slow {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {[llength $pin] != 1} continue
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $slew_threshold} { lappend slow [list $iterm $pin $slew] }
  }
  if {[llength $slow] && $driver ne ""} { dict set slow_nets [$net getName] [list $driver $slow] }
}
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
  insert_buffer -buffer_cell $mend_slew_buffer -net $name -load_pins $pins \
    -location [list [microns $x] [microns $y]] -buffer_name mend_slew -net_name mend_slew_net
  incr slew_buffers
  puts "slew: net $name, [llength $slow] loads to [format %.0f [lindex [lsort -real -index 2 $slow] end 2]] ps, buffer at [format {%.1f %.1f} [microns $x] [microns $y]]"
}
puts "slew buffers: $slew_buffers"

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------

# An endpoint that no setup table lists has at least 250 ps of setup slack in
# every mode and corner. Each cell goes on the endpoint's own pin, nearest to
# it, so that it delays no other load of the net.
# Names are matched as patterns, so the bus brackets are escaped, and a bus
# bit of a partition pin is found among its instance's pins.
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

set channel [open $reports/mend_cells.tsv w]
puts $channel [join {endpoint worst_mode worst_corner hold_slack_ps setup_room_ps cell count hold_expected_ps setup_expected_ps} \t]
set inserted 0
set short {}
unset_dont_use [get_lib_cells [dict keys $mend_cells]]
foreach pin [lsort [dict keys $need]] {
  lassign [dict get $need $pin] worst setup choice
  lassign $worst mode corner slack
  lassign $choice cell count score hold_expected setup_expected
  if {$score < 0} { lappend short $pin }
  puts $channel [join [list $pin $mode $corner $slack $setup $cell $count \
    [format %.1f $hold_expected] [format %.1f $setup_expected]] \t]
  if {!$count} continue
  set sta_pin [exact_pin $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $sta_pin \
      -location [list [microns $x] [microns $y]] -buffer_name mend_hold -net_name mend_hold_net
    incr inserted
  }
}
set_dont_use $dont_use_cells
close $channel
puts "delay cells: $inserted on [dict size $need] endpoints, [llength $short] endpoints short of the margin or keep"
if {[llength $short]} {
  puts "short: [lrange $short 0 9]"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set moved [legalize_changed $block $snapshot]
puts "mend cells placed: $moved"
filler_placement [fill_masters]
connect_supplies
check_supplies

set channel [open $reports/mend_nets.txt w]
foreach net [changed_nets $block $snapshot] {
  puts $channel [$net getName]
}
close $channel

lassign [hold_cell_area] cell_area hold_area hold_count
set channel [open $reports/mend.txt w]
foreach {item value} [list markers_before $markers_before endpoints_to_mend [dict size $need] \
    delay_cells $inserted endpoints_short [llength $short] slew_buffers $slew_buffers cells_placed $moved \
    changed_nets [llength [changed_nets $block $snapshot]] cells [cell_count]] {
  puts $channel [format "%-28s %s" $item $value]
}
close $channel
puts [exec cat $reports/mend.txt]

save_stage 7_mend_place
