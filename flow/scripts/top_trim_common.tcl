# =============================================================================
# top_trim_common.tcl : partition boundary windows and trunk swaps
# =============================================================================

# Worst slack (ps) of the paths given, at one corner
proc worst_slack {min_max corner args} {
  set ends [find_timing_paths -path_delay $min_max -scenes $corner {*}$args]
  if {![llength $ends]} {
    error "no $min_max path at $corner for $args"
  }
  return [get_property [lindex $ends 0] slack]
}

# Sign-off times each corner in a session of its own, where the port
# budgets count from the register nearest that corner's mean arrival. With
# SS and FF loaded, one register is picked for both, so each corner's input
# slack is corrected by that register's distance from the corner's mean (ps,
# mean less the register).
proc reference_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {[llength $chosen] != 1} {
    error "[llength $chosen] reference registers for $name"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set offsets {}
  foreach corner {SS FF} {
    set scene [lsearch -inline -glob [dict keys $means] *$corner*]
    if {$scene eq ""} {
      error "no $corner mean arrival for $name among [dict keys $means]"
    }
    dict set offsets $corner [sta::time_sta_ui [expr {[dict get $means $scene] - [dict get $rising $name $scene]}]]
  }
  return $offsets
}

# Setup at SS and hold at FF into and out of one column's two partitions,
# as {setup_in hold_in setup_out hold_out}, the inputs as sign-off reads
# them. A later trunk gains setup in and hold out, and loses the other two.
proc column_window {column} {
  set cells [get_cells [list u_part$column u_part[expr {$column + 4}]]]
  set_case_analysis 0 [get_ports $::test_controls]
  set setup_in  [expr {[worst_slack max SS -to $cells] - max(0.0, [dict get $::reference_offsets SS])}]
  set setup_out [worst_slack max SS -from $cells]
  unset_case_analysis [get_ports $::test_controls]
  set hold_in  [expr {[worst_slack min FF -to $cells] + min(0.0, [dict get $::reference_offsets FF])}]
  set hold_out [worst_slack min FF -from $cells]
  return [list $setup_in $hold_in $setup_out $hold_out]
}

proc boundary_windows {} {
  set ::reference_offsets [reference_offsets]
  puts [format "reference register: %.1f ps before the mean at SS, %.1f at FF" \
    [dict get $::reference_offsets SS] [dict get $::reference_offsets FF]]
  set windows {}
  for {set column 0} {$column < 4} {incr column} {
    lappend windows [column_window $column]
  }
  return $windows
}

proc window_score {window} {
  return [tcl::mathfunc::min {*}$window]
}

proc windows_score {windows} {
  return [tcl::mathfunc::min {*}[lmap window $windows {window_score $window}]]
}

proc report_windows {windows} {
  set column 0
  foreach window $windows {
    puts [format "column %d: setup in %7.1f, hold in %7.1f, setup out %7.1f, hold out %7.1f ps" \
      $column {*}$window]
    incr column
  }
}

proc write_windows {channel tag windows} {
  set column 0
  foreach window $windows {
    foreach item {setup_in hold_in setup_out hold_out} value $window {
      puts $channel [format "%-28s %.1f" ${tag}_column${column}_$item $value]
    }
    incr column
  }
}

# Trunk buffers of a column, from the root, as groups that are swapped
# together: each shared stage alone, then the two leaf buffers, one for each
# partition of the column.
proc trunk_groups {column} {
  set groups {}
  for {set stage 0} {[$::block findInst clock_trunk${column}_$stage] ne "NULL"} {incr stage} {
    lappend groups [list [$::block findInst clock_trunk${column}_$stage]]
  }
  set leaves [lmap leaf {leaf1 leaf2} {$::block findInst clock_trunk${column}_$leaf}]
  if {![llength $groups] || "NULL" in $leaves} {
    error "column $column has no complete trunk"
  }
  lappend groups $leaves
  return $groups
}

# One flavour step on the first trunk group that takes it, slower (step -1)
# or faster (1). Returns the cells and their masters before the swap, or {}.
proc swap_trunk {column step} {
  foreach group [trunk_groups $column] {
    set others [lmap inst $group {flavour_master [$inst getMaster] $step}]
    if {"NULL" in $others} continue
    set swapped {}
    foreach inst $group other $others {
      lappend swapped [list $inst [$inst getMaster]]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$other getName]] 0]
    }
    return $swapped
  }
  return {}
}

proc unswap_trunk {swapped} {
  foreach item $swapped {
    lassign $item inst master
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
  }
}

# Each column's trunk is moved a flavour step at a time towards the side of
# its window that is short, while the least of its four slacks grows.
# Returns the swaps kept.
proc trim_trunks {moves} {
  set kept 0
  for {set column 0} {$column < 4} {incr column} {
    set window [column_window $column]
    for {set move 0} {$move < $moves} {incr move} {
      lassign $window setup_in hold_in setup_out hold_out
      set step [expr {min($setup_in, $hold_out) < min($hold_in, $setup_out) ? -1 : 1}]
      set swap [swap_trunk $column $step]
      if {![llength $swap]} break
      set trial [column_window $column]
      if {[window_score $trial] <= [window_score $window]} {
        unswap_trunk $swap
        break
      }
      set window $trial
      incr kept
      puts [format "column %d trunk %s: least slack %.1f ps" $column \
        [expr {$step < 0 ? "slower" : "faster"}] [window_score $window]]
    }
  }
  return $kept
}

# Fill and decap cells of every flavour, which the route stage put in every
# free site, so they go out before new cells are legalized.
proc fill_masters {} {
  set names {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend names ${cell}_ASAP7_75t_$vt
    }
  }
  return $names
}

proc remove_fill {block} {
  set masters [fill_masters]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

# Hold repair with the delay cells freed, within what the hold buffer limit
# leaves. The resizer caps its cells by count, as a share of all instances,
# so the area left is turned into a count of the largest hold cell. A repair
# that reaches the cap stops with RSZ-0060 and the stage goes on.
proc repair_hold_cells {margin} {
  global hold_cells hold_buffer_percent block dbu
  lassign [hold_cell_area] cell_area hold_area hold_count
  set largest [[ord::get_db] findMaster [lindex [lsort [lmap pattern $hold_cells {string map {* L} $pattern}]] end]]
  set largest_area [expr {double([$largest getWidth]) * [$largest getHeight] / $dbu / $dbu}]
  set room [expr {int(($hold_buffer_percent / 100.0 * $cell_area - $hold_area) / $largest_area)}]
  puts "hold cell room: $room"
  if {$room <= 0} return
  unset_dont_use [get_lib_cells $hold_cells]
  if {[catch {repair_timing -hold -hold_margin $margin -skip_pin_swap \
        -max_buffer_percent [expr {100.0 * $room / [llength [$block getInsts]]}]} message]} {
    puts "hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells $hold_cells]
}
