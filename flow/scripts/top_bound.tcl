# =============================================================================
# top_bound.tcl : boundary hold cells from flat timing, clock leaf buffers and
# slew repair, on the mended top
# =============================================================================

# Every stage before this one times the partitions through their timing
# views, which give each output its late clock-to-output arc, leave the
# partition's derates out of its input hold checks and take the port
# budgets' reference over the top's registers and the views' clock pins.
# The flat timing check reads the same paths on the partitions' own cells
# and wires, and there the mended top misses hold at the boundary by up to
# 33 ps at FF. Here the mended database is timed flat in every mode at SS
# and FF (reports/flat_7_mend_CORNER_MODE.tsv, top_flat_tables.tcl through
# scripts/flat_timing.tcl, one session each) and on the views in every mode
# at SS, TT and FF (reports/timing_7_mend_MODE_CORNER.tsv). A repair pin
# (a top endpoint, or the partition input pin that a path last crosses) is
# mended where its hold slack lies under the selection threshold in some
# table: delay cells go in front of it, of the kinds and counts below, the
# one that costs setup least while it brings every table to the hold margin
# and keeps the setup keep in both, or else the one whose worse side is best,
# if that beats no cell at all. Clock pins whose extracted wires give a slew
# over the clock limit at SS get a leaf buffer, and data nets over the slew
# threshold a buffer. The cells are placed with every other cell locked;
# the next stage routes their nets. reports/bound_cells.tsv lists each
# repair pin with its choice.

source flow/scripts/top_common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/top_trim_common.tcl

set modes        {func shift capture}
set view_corners {SS TT FF}
set flat_corners {SS FF}

# A repair pin under the selection threshold (ps) of hold slack in any
# table is mended to the margin in all of them.
set bound_select_ps   2
set bound_hold_margin 5

# Setup slack (ps) that a repair pin keeps at least, in every mode and
# corner of either timing
set bound_setup_keep 10

# Slack (ps) over which the tables list no pin: a pin left out of a setup
# list has at least this much room
set view_setup_list 250
set flat_setup_list 150

# Delay cells, RVT, and what each adds (ps), as the mend stage measured them
# on run TR4: the least delay that hold reads at each corner and the most
# that setup reads at SS.
set bound_cells [dict create \
  HB4xp67_ASAP7_75t_R [dict create SS 66 TT 45 FF 33 setup 125] \
  HB2xp67_ASAP7_75t_R [dict create SS 37 TT 24 FF 17 setup 75] \
  HB1xp67_ASAP7_75t_R [dict create SS 23 TT 16 FF 11 setup 52] \
  BUFx2_ASAP7_75t_R   [dict create SS 22 TT 15 FF 10.5 setup 44]]
set bound_max_cells 3

# -----------------------------------------------------------------------------
# Timing tables
# -----------------------------------------------------------------------------

# read_table FILE: the lines of a timing table, the first its summary line
proc read_table {file} {
  if {![file exists $file]} { error "timing table $file is missing" }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex [split [lindex $lines 0] \t] 0] ne "summary"} {
    error "timing table $file has no summary line"
  }
  return $lines
}

set holds     [dict create]
set view_room [dict create]
set flat_room [dict create]
set flat_setup_fail [dict create]
set summaries {}
proc add_room {name pin slack} {
  upvar $name room
  if {![dict exists $room $pin] || [dict get $room $pin] > $slack} { dict set room $pin $slack }
}

foreach mode $modes {
  foreach corner $view_corners {
    set file $reports/timing_7_mend_${mode}_$corner.tsv
    set lines [read_table $file]
    lappend summaries "views $mode $corner: [lrange [split [lindex $lines 0] \t] 1 2]"
    foreach line [lrange $lines 1 end] {
      set fields [split $line \t]
      if {[llength $fields] != 3 || [lindex $fields 0] ni {hold setup} || ![string is double -strict [lindex $fields 2]]} {
        error "timing table $file: line not understood: $line"
      }
      lassign $fields kind pin slack
      if {$kind eq "hold"} {
        dict lappend holds $pin [list views $mode $corner $slack]
      } else {
        add_room view_room $pin $slack
      }
    }
  }
  foreach corner $flat_corners {
    set file $reports/flat_7_mend_${corner}_$mode.tsv
    set lines [read_table $file]
    lappend summaries "flat $mode $corner: [lrange [split [lindex $lines 0] \t] 1 2]"
    if {[lindex [split [lindex $lines end] \t] 0] ne "end"} { error "timing table $file has no end line" }
    foreach line [lrange $lines 1 end-1] {
      set fields [split $line \t]
      if {[llength $fields] != 4 || [lindex $fields 0] ne "pin" || ![string is double -strict [lindex $fields 2]] \
            || ![string is double -strict [lindex $fields 3]]} {
        error "timing table $file: line not understood: $line"
      }
      lassign $fields kind pin setup hold
      if {$hold < 30} { dict lappend holds $pin [list flat $mode $corner $hold] }
      if {$setup < $flat_setup_list} { add_room flat_room $pin $setup }
      if {$setup < 0} { add_room flat_setup_fail $pin $setup }
    }
  }
}

# bound_choice ENTRIES VIEW_ROOM FLAT_ROOM: the cell and count for a repair
# pin, with the score, the hold and the setup room expected after it
proc bound_choice {entries view_room flat_room} {
  global bound_cells bound_max_cells bound_hold_margin bound_setup_keep
  set options [list [list none 0]]
  foreach cell [dict keys $bound_cells] {
    for {set count 1} {$count <= $bound_max_cells} {incr count} { lappend options [list $cell $count] }
  }
  set setup [expr {min($view_room, $flat_room)}]
  set feasible {}
  set fallback {}
  foreach option $options {
    lassign $option cell count
    set hold 1e9
    set view_hold 1e9
    foreach entry $entries {
      lassign $entry timing mode corner slack
      set added [expr {$count ? $count * [dict get $bound_cells $cell $corner] : 0}]
      set hold [expr {min($hold, $slack + $added)}]
      if {$timing eq "views"} { set view_hold [expr {min($view_hold, $slack + $added)}] }
    }
    set cost [expr {$count ? $count * [dict get $bound_cells $cell setup] : 0}]
    # The views are what sign-off times: no cell may leave them short.
    if {$count && ($view_hold < 0 || $view_room - $cost < 0)} continue
    set score [expr {min($hold - $bound_hold_margin, $setup - $cost - $bound_setup_keep)}]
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
  if {[dict exists $flat_setup_fail $pin]} continue
  set worst [lindex [lsort -real -index 3 $entries] 0]
  if {[lindex $worst 3] >= $bound_select_ps} continue
  set view [expr {[dict exists $view_room $pin] ? [dict get $view_room $pin] : $view_setup_list}]
  set flat [expr {[dict exists $flat_room $pin] ? [dict get $flat_room $pin] : $flat_setup_list}]
  dict set need $pin [list $worst $view $flat [bound_choice $entries $view $flat]]
}
puts "timing tables: [join $summaries {; }]"
puts "repair pins to mend: [dict size $need]"

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

load_top_corners SS
read_db $build/7_mend.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_spef -corner SS $build/mend.spef

set ::clock_tree_built 1
read_constraints [list $sdc_flow]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set snapshot [layout_snapshot $block]
set markers_before [count_markers $reports/mend_drc.rpt]
puts "fill cells removed: [remove_fill $block]"

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps at TT. The slow pins hang at the ends
# of long leaf wires, whose slew changes little with the corner: sign-off on
# run TR4 read 74.7 ps at SS and 71.0 ps at TT at the worst of them
# (u_spine_port7.fill_valid_reg/CLK), so the limit here is 57 ps at SS. The
# mend route moved no clock wire, and the patch stage's leaf buffers were
# chosen on the wires before its full detailed route (at 75 ps SS, which
# left those pins over), so flops whose clock pins read over the limit on
# the mend route's extracted wires get a leaf buffer of their own at their
# centre.
set clock_slew_limit 57
set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew < $clock_slew_limit} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend slow_sinks [$net getName] [list [get_full_name $pin] $slew]
}
set leaf_buffers 0
dict for {net sinks} $slow_sinks {
  set xs {}
  set ys {}
  set pins {}
  foreach sink $sinks {
    lassign $sink pin slew
    lappend pins $pin
    lassign [[sta::sta_to_db_inst [[get_pins $pin] instance]] getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  insert_buffer -buffer_cell $clock_buffer -net $net -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name clock_leaf_bound -net_name clock_leaf_bound_net
  incr leaf_buffers
  puts "clock net $net: [llength $pins] pins over $clock_slew_limit ps (worst [format %.1f [lindex [lsort -real -index 1 $sinks] end 1]]), leaf buffer at [format {%.1f %.1f} $x $y]: $pins"
}
puts "clock leaf buffers: $leaf_buffers"

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# On the mend route's extracted wires at SS, read before any cell goes in,
# as in the mend stage: each net with a load over the limit less the eco
# slew margin gets a buffer halfway between its driver and those loads.
set bound_slew_limit  320
set bound_slew_buffer BUFx12f_ASAP7_75t_R
set slew_threshold [expr {$bound_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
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
  insert_buffer -buffer_cell $bound_slew_buffer -net $name -load_pins $pins \
    -location [list [microns $x] [microns $y]] -buffer_name bound_slew -net_name bound_slew_net
  incr slew_buffers
  puts "slew: net $name, [llength $slow] loads to [format %.0f [lindex [lsort -real -index 2 $slow] end 2]] ps, buffer at [format {%.1f %.1f} [microns $x] [microns $y]]"
}
puts "slew buffers: $slew_buffers"

# exact_pin NAME: a repair pin by its full name. Names are matched as
# patterns, so the bus brackets are escaped, and a bus bit of a partition
# pin is found among its instance's pins.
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
  error "repair pin $name not found"
}

# -----------------------------------------------------------------------------
# Setup: hold buffers ahead of the repair pins that flat timing reads short
# -----------------------------------------------------------------------------

# A repair pin whose flat setup slack is negative takes no delay cell. Where
# the fanout-free chain of buffers that drives it (up to three back) holds a
# buffer that an earlier stage's hold repair put in (named hold<N>), the one
# with the largest delay may come out. Its delay is read on the mend route's
# wires at SS; the hold that the pin loses is that delay at SS, and at TT
# and FF scaled as the BUFx2 figures above scale (15 and 10.5 of 22). It
# comes out where that raises the worse side of the pin (hold over the
# margin, setup over the keep), leaves every view hold at zero or more, and
# makes no hold slack negative or a negative one worse.
set scale [dict create SS 1.0 TT [expr {15.0 / 22}] FF [expr {10.5 / 22}]]

# arc_delay INST: the worst rising or falling delay (ps) at SS through a
# buffer, from the latest path through its output
proc arc_delay {inst} {
  set name [$inst getName]
  set delay 0.0
  foreach end [sta::find_timing_paths -through [get_pins $name/Y] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set input ""
    foreach point [get_property $end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$name/A"} { set input [get_property $point arrival] }
      if {$pin_name eq "$name/Y" && $input ne ""} {
        set delay [expr {max($delay, [get_property $point arrival] - $input)}]
      }
    }
  }
  return $delay
}

# feeding_buffers ITERM: the buffers of the fanout-free chain that drives a
# pin, nearest first
proc feeding_buffers {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set i 0} {$i < 3 && $net ne "NULL"} {incr i} {
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other } else { incr loads }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

set channel [open $reports/bound_setup.tsv w]
puts $channel [join {repair_pin flat_setup_ps view_setup_ps hold_slack_ps buffer delay_ss_ps removed} \t]
set removed {}
dict for {pin flat_setup} $flat_setup_fail {
  set sta_pin [exact_pin $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  set candidates {}
  foreach inst [feeding_buffers $iterm] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend candidates [list $inst [arc_delay $inst]] }
  }
  set entries [expr {[dict exists $holds $pin] ? [dict get $holds $pin] : {}}]
  set hold_now [expr {[llength $entries] ? [lindex [lsort -real -index 3 $entries] 0 3] : 30.0}]
  set view [expr {[dict exists $view_room $pin] ? [dict get $view_room $pin] : $view_setup_list}]
  set setup_now [expr {min($flat_setup, $view)}]
  if {![llength $candidates]} {
    puts $channel [join [list $pin $flat_setup $view $hold_now none 0 no] \t]
    continue
  }
  lassign [lindex [lsort -real -index 1 $candidates] end] inst delay
  set hold_after 1e9
  set view_after 1e9
  foreach entry $entries {
    lassign $entry timing mode corner slack
    set after [expr {$slack - $delay * [dict get $scale $corner]}]
    set hold_after [expr {min($hold_after, $after)}]
    if {$timing eq "views"} { set view_after [expr {min($view_after, $after)}] }
  }
  if {![llength $entries]} { set hold_after [expr {30.0 - $delay * [dict get $scale SS]}] }
  set now   [expr {min($hold_now - $bound_hold_margin, $setup_now - $bound_setup_keep)}]
  set later [expr {min($hold_after - $bound_hold_margin, $setup_now + $delay - $bound_setup_keep)}]
  set take [expr {$later > $now && $view_after >= 0 && $hold_after >= min($hold_now, 0.0)}]
  puts $channel [join [list $pin $flat_setup $view $hold_now [$inst getName] [format %.1f $delay] \
    [expr {$take ? "yes" : "no"}]] \t]
  if {$take} { lappend removed [$inst getName] }
}
close $channel
# remove_buffers keeps a buffer whose input is a port, as these are, so
# each one's loads move to its input net by hand and it goes.
foreach name $removed {
  set inst [$block findInst $name]
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
puts "setup: [dict size $flat_setup_fail] repair pins short in flat timing, hold buffers removed: [llength $removed] $removed"

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------

# Each cell goes on the repair pin itself, next to it, so that it delays no
# other load of the net: beside a top cell at its origin, and for a
# partition pin at the pin's own shape on the partition's edge.
set channel [open $reports/bound_cells.tsv w]
puts $channel [join {repair_pin worst_timing worst_mode worst_corner hold_slack_ps view_setup_ps flat_setup_ps cell count hold_expected_ps setup_expected_ps} \t]
set inserted 0
set short {}
unset_dont_use [get_lib_cells [dict keys $bound_cells]]
foreach pin [lsort [dict keys $need]] {
  lassign [dict get $need $pin] worst view flat choice
  lassign $worst timing mode corner slack
  lassign $choice cell count score hold_expected setup_expected
  if {$score < 0} { lappend short $pin }
  puts $channel [join [list $pin $timing $mode $corner $slack $view $flat $cell $count \
    [format %.1f $hold_expected] [format %.1f $setup_expected]] \t]
  if {!$count} continue
  set sta_pin [exact_pin $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[$iterm getInst] getLocation] x y
  }
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $sta_pin \
      -location [list [microns $x] [microns $y]] -buffer_name bound_hold -net_name bound_hold_net
    incr inserted
  }
}
set_dont_use $dont_use_cells
close $channel
puts "delay cells: $inserted on [dict size $need] repair pins, [llength $short] short of the margin or keep"
if {[llength $short]} {
  puts "short: [lrange $short 0 9]"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set moved [legalize_changed $block $snapshot]
puts "bound cells placed: $moved"
filler_placement [fill_masters]
connect_supplies
check_supplies

set channel [open $reports/bound_nets.txt w]
foreach net [changed_nets $block $snapshot] {
  puts $channel [$net getName]
}
close $channel

lassign [hold_cell_area] cell_area hold_area hold_count
set channel [open $reports/bound.txt w]
foreach {item value} [list markers_before $markers_before repair_pins_to_mend [dict size $need] \
    hold_buffers_removed [llength $removed] delay_cells $inserted repair_pins_short [llength $short] clock_leaf_buffers $leaf_buffers \
    slew_buffers $slew_buffers cells_placed $moved changed_nets [llength [changed_nets $block $snapshot]] \
    cells [cell_count]] {
  puts $channel [format "%-28s %s" $item $value]
}
close $channel
puts [exec cat $reports/bound.txt]

save_stage 7_bound_place
