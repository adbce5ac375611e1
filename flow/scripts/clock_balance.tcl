# =============================================================================
# clock_balance.tcl : port register clock arrivals on a routed database
# =============================================================================

# Sign-off holds every register on a port path within 5% of the period of
# the mean register arrival, at every corner. In run R13 the 256 registers
# of the return queue's first data entry sat under one clock gate with a
# three-level subtree and arrived 40 to 75 ps after the mean at SS, while the
# other port registers lay between 44 ps early and 20 ps late. A flavour
# swap of a clock cell keeps its footprint and pins, so the routed database
# stands; only cells whose port registers all lie on the side to be moved
# are swapped.

# Registers on port paths, by their full names: endpoints of paths from the
# data inputs and startpoints of paths to the outputs with the test
# controls held low, as in the functional mode, and the chain ends on the
# scan ports, as in the shift mode. With the controls free every scan flop
# would count, through its scan enable. Clock gates and macros are no sinks.
proc port_registers {clock_port controls scan_pattern} {
  set inputs {}
  set scan_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq $clock_port || $name in $controls} continue
    lappend inputs $port
    if {[regexp $scan_pattern $name]} { lappend scan_inputs $port }
  }
  set scan_outputs {}
  foreach port [all_outputs] {
    if {[regexp $scan_pattern [get_full_name $port]]} { lappend scan_outputs $port }
  }
  if {![llength $scan_inputs] || ![llength $scan_outputs]} {
    error "no scan port matches $scan_pattern"
  }
  set pins {}
  set_case_analysis 0 [get_ports $controls]
  set pins [port_path_pins $inputs [all_outputs]]
  unset_case_analysis [get_ports $controls]
  set_case_analysis 1 [get_ports $controls]
  set pins [concat $pins [port_path_pins $scan_inputs $scan_outputs]]
  unset_case_analysis [get_ports $controls]

  set registers [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {$db_inst eq "NULL" || [$db_inst isBlock] || [string match ICG* [[$db_inst getMaster] getName]]} continue
    if {[$db_inst findITerm CLK] eq "NULL"} continue
    dict set registers [get_full_name [$pin instance]] $db_inst
  }
  if {![dict size $registers]} {
    error "no register on a port path"
  }
  return $registers
}

# Endpoint pins of paths from the inputs and startpoint pins of paths to the
# outputs. A search frees the paths of the one before, so each is read
# before the next.
proc port_path_pins {inputs outputs} {
  set limit 100000
  set pins {}
  set ends [find_timing_paths -from $inputs -path_delay max -group_path_count $limit \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] >= $limit} {
    error "port register search from the inputs reached its limit of $limit paths"
  }
  foreach path_end $ends {
    lappend pins [[$path_end vertex] pin]
  }
  set ends [find_timing_paths -to $outputs -path_delay max -group_path_count $limit \
              -endpoint_path_count $limit -unique_paths_to_endpoint]
  if {[llength $ends] >= $limit} {
    error "port register search to the outputs reached its limit of $limit paths"
  }
  foreach path_end $ends {
    lappend pins [get_property $path_end startpoint]
  }
  return $pins
}

# Clock cells from a register's clock pin up to the port, nearest the port
# first
proc clock_path_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin of [$inst getName] is not connected"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set cells [linsert $cells 0 $cell]
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm CLK] }
    if {$iterm eq "NULL"} {
      error "clock path of [$inst getName] passes [$cell getName] ([[$cell getMaster] getName]), which has no clock input"
    }
  }
  return $cells
}

# Each port register's arrival less the mean register arrival, in ps, by
# corner, from one measure of every register as the port budgets take it
proc port_clock_offsets {registers clock corners} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin by_corner} $pins {
    set inst_name [get_full_name [$pin instance]]
    if {![dict exists $registers $inst_name]} continue
    foreach corner $corners {
      if {![dict exists $by_corner $corner] || ![dict exists $means $corner]} {
        error "no clock arrival at $inst_name at $corner"
      }
      dict set offsets $inst_name $corner \
        [sta::time_sta_ui [expr {[dict get $by_corner $corner] - [dict get $means $corner]}]]
    }
  }
  if {[dict size $offsets] != [dict size $registers]} {
    error "clock arrivals found at [dict size $offsets] of [dict size $registers] port registers"
  }
  return $offsets
}

# The largest offset either way over all port registers and corners
proc port_clock_extremes {offsets} {
  set late -1e9
  set early 1e9
  dict for {name corners} $offsets {
    dict for {corner value} $corners {
      set late [expr {max($late, $value)}]
      set early [expr {min($early, $value)}]
    }
  }
  return [list $early $late]
}

# Swaps clock cells one flavour faster above registers later than the target
# (ps) and one slower above those earlier than its negative, in passes. In
# each pass every register out of the window takes the cell nearest the port
# on its clock path that can still move and that clocks no port register on
# the other side of the mean. Returns the swaps and the extremes before and
# after.
proc balance_port_clocks {registers clock corners target passes} {
  set paths [dict create]
  set below [dict create]
  dict for {name inst} $registers {
    set cells [clock_path_cells $inst]
    dict set paths $name $cells
    foreach cell $cells {
      dict lappend below [$cell getName] $name
    }
  }
  set offsets [port_clock_offsets $registers $clock $corners]
  set first [port_clock_extremes $offsets]
  set swaps 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set chosen [dict create]
    dict for {name corners_offsets} $offsets {
      set late [tcl::mathfunc::max {*}[dict values $corners_offsets]]
      set early [tcl::mathfunc::min {*}[dict values $corners_offsets]]
      if {$late > $target} {
        set step 1
      } elseif {$early < -$target} {
        set step -1
      } else {
        continue
      }
      foreach cell [dict get $paths $name] {
        if {[dict exists $chosen [$cell getName]]} break
        if {[flavour_master [$cell getMaster] $step] eq "NULL"} continue
        set same_side 1
        foreach other [dict get $below [$cell getName]] {
          foreach value [dict values [dict get $offsets $other]] {
            if {$value * $step <= 0} { set same_side 0 }
          }
        }
        if {$same_side} {
          dict set chosen [$cell getName] [list $cell $step]
          break
        }
      }
    }
    if {![dict size $chosen]} break
    dict for {cell_name choice} $chosen {
      lassign $choice cell step
      set master [flavour_master [$cell getMaster] $step]
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */[$master getName]] 0]
      puts "clock balance pass $pass: $cell_name to [$master getName], [llength [dict get $below $cell_name]] port registers"
      incr swaps
    }
    set offsets [port_clock_offsets $registers $clock $corners]
    lassign [port_clock_extremes $offsets] early late
    puts [format "clock balance pass %d: port registers from %.1f to %.1f ps of the mean" $pass $early $late]
  }
  return [list $swaps $first [port_clock_extremes $offsets]]
}

# A scan hop from a register of a group that the balance made earlier into
# one of a group that it left has no gate between the two flops, so the
# data-path swaps find no cell for its hold (in the first balanced swap
# stage of run R13, one hop from the return queue's gate _53504_ into
# _53502_ missed by 0.2 ps at FF). Such a hop's launching flop takes the
# next slower flavour while its own pins keep the setup margin (keep, ps).
# Returns the flops swapped.
proc swap_launch_slower {passes keep controls} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set flops [dict create]
    set endpoints 0
    foreach corner {FF SS} {
      set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0]
      incr endpoints [llength $ends]
      foreach path_end $ends {
        set start [get_property $path_end startpoint]
        if {[$start is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$start instance]]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          dict set flops [$inst getName] $inst
        }
      }
      unset ends
    }
    if {!$endpoints} break
    set count 0
    set_case_analysis 0 [get_ports $controls]
    dict for {name inst} $flops {
      set slower [flavour_master [$inst getMaster] -1]
      if {$slower eq "NULL" || [setup_slack $inst] < $keep} continue
      set master [$inst getMaster]
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$slower getName]] 0]
      if {[setup_slack $inst] < 0} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
        continue
      }
      puts "launching flop $name to [$slower getName]"
      incr count
    }
    unset_case_analysis [get_ports $controls]
    incr total $count
    puts "launch hold pass $pass: $endpoints endpoints, $count flops slower, hold [corner_slack FF min] FF, [corner_slack SS min] SS"
    if {!$count} break
  }
  return $total
}
