# =============================================================================
# top_flat_tables.tcl : boundary timing tables from the flat timing check
# =============================================================================

# Sourced by scripts/flat_timing.tcl through FLAT_CASE, after the flat
# design, its parasitics and one mode's sign-off constraints are read at one
# corner, so the tables read every path as the check does: the partitions'
# own cells and wires, their derates, and the port budgets' reference taken
# over every register. FLAT_TABLE names the file, tab-separated:
#   summary  setup_wns_ps hold_wns_ps
#   pin      PIN SETUP_PS HOLD_PS
# one line for each repair pin at the top whose hold slack lies under
# hold_list_ps or whose setup slack lies under setup_list_ps. A repair pin is
# where a top stage can add delay to the end of a path alone: a top
# endpoint's own pin, or for a path that ends inside a partition copy, the
# copy's input pin on the top net that the path last crosses. Its slacks are
# the worst over every path through it (a partition pin's, over the leaf
# loads behind it). A pin that is left out has at least hold_list_ps of hold
# and setup_list_ps of setup slack, and a path that never leaves one
# partition copy has no repair pin.
#   end      no_pin COUNT    endpoints under the limits with no repair pin

if {![info exists ::env(FLAT_TABLE)] || $::env(FLAT_TABLE) eq ""} { error "FLAT_TABLE not set" }
set table_file $::env(FLAT_TABLE)
set hold_list_ps  30
set setup_list_ps 150

set top_instance [sta::top_instance]

# top_pin PIN: the pin is a port or belongs to a cell of the top itself (a
# partition copy's own pin is hierarchical, not a cell's)
proc top_pin {pin} {
  if {[$pin is_top_level_port]} { return 1 }
  if {![$pin is_leaf]} { return 0 }
  return [expr {[[$pin instance] parent] eq $::top_instance}]
}

# partition_of PIN: the partition copy that holds a leaf pin, or ""
proc partition_of {pin} {
  set instance [$pin instance]
  while {$instance ne "NULL" && [$instance parent] ne $::top_instance} {
    set instance [$instance parent]
  }
  if {$instance eq "NULL" || [get_property $instance ref_name] ne "glu_part"} { return "" }
  return $instance
}

# repair_pin END: the repair pin of a path end, or ""
proc repair_pin {end} {
  set pin [$end pin]
  if {[top_pin $pin]} { return $pin }
  # The points run from the start unless the first is the end's own pin.
  set points [get_property $end points]
  if {[get_property [lindex $points 0] pin] eq $pin} { set points [lreverse $points] }
  set last_top ""
  set after ""
  foreach point $points {
    set point_pin [get_property $point pin]
    if {[top_pin $point_pin]} {
      set last_top $point_pin
      set after ""
    } elseif {$last_top ne "" && $after eq ""} {
      set after $point_pin
    }
  }
  if {$last_top eq "" || $after eq ""} { return "" }
  set part [partition_of $after]
  if {$part eq ""} { return "" }
  # The copy's pin on the net that the last top pin drives
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $last_top]] {
    if {[$pin instance] eq $part} { return $pin }
  }
  error "no pin of [get_full_name $part] on the net of [get_full_name $last_top]"
}

# pin_slacks PIN: worst setup and hold slack (ps) over the paths through a
# repair pin. A partition pin has no timing node of its own, so its slacks
# are the worst over the leaf loads behind it in the copy, found from the
# top net's driver across the hierarchy.
proc pin_slacks {pin} {
  if {[top_pin $pin]} {
    set loads [list $pin]
  } else {
    set part [$pin instance]
    set driver ""
    set net [get_nets -quiet -of_objects $pin]
    foreach other [get_pins -quiet -of_objects $net] {
      if {[top_pin $other] && [$other is_driver]} { set driver $other }
    }
    if {$driver eq ""} {
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { set driver [sta::get_port_pin $port] }
      }
    }
    if {$driver eq ""} { error "no driver at the top on the net of [get_full_name $pin]" }
    set loads {}
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] || [$other is_driver]} continue
      if {[partition_of $other] eq $part} { lappend loads $other }
    }
    $connected finish
    if {![llength $loads]} { error "no load behind [get_full_name $pin]" }
  }
  set slacks {}
  foreach property {slack_max slack_min} {
    set value 1e9
    foreach load $loads {
      set slack [get_property $load $property]
      if {[string is double -strict $slack]} { set value [expr {min($value, $slack)}] }
    }
    lappend slacks $value
  }
  return $slacks
}

# The repair pins are found first and their slacks read after, since a
# slack query may search again and free the path ends of a search. Pins are
# objects of the netlist, which a search leaves in place.
set names [dict create]
set no_pin 0
foreach {side limit} [list min $hold_list_ps max $setup_list_ps] {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $limit] {
    set pin [repair_pin $end]
    if {$pin eq ""} { incr no_pin; continue }
    dict set names [get_full_name $pin] $pin
  }
  puts "FLAT table: $side paths read, [dict size $names] repair pins so far"
}
set pins [dict create]
dict for {name pin} $names {
  dict set pins $name [pin_slacks $pin]
}

set channel [open $table_file.tmp w]
puts $channel [join [list summary [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]] \t]
foreach name [lsort [dict keys $pins]] {
  lassign [dict get $pins $name] setup hold
  if {$setup >= $setup_list_ps && $hold >= $hold_list_ps} continue
  puts $channel [join [list pin $name [format %.1f $setup] [format %.1f $hold]] \t]
}
puts $channel [join [list end no_pin $no_pin] \t]
close $channel
file rename -force $table_file.tmp $table_file
puts "FLAT table: [dict size $pins] repair pins, $no_pin endpoints with none, in $table_file"
