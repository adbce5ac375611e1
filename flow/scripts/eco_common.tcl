# =============================================================================
# eco_common.tcl : extraction and incremental routing on a routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend nets $net
  }
  return $nets
}

# Extraction puts every routed wire in its own order and drops the router's
# patches on the way (in run R6 sign-off then found 14,803 M2 minimum-area
# markers). Each wire is kept as a second wire of its net across the
# extraction and copied back after it.
proc keep_wires {block} {
  set kept {}
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $net 1]
    $copy append $wire
    lappend kept [list $net $copy [$wire count]]
  }
  return $kept
}

proc restore_wires {kept} {
  foreach item $kept {
    lassign $item net copy entries
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered 0
    if {[$wire count] != $entries} {
      error "wire of [$net getName] not restored after extraction"
    }
  }
}

# Parasitics of every corner from the routed wires, written to FILE. The
# platform has one set of rules, which serves both corners.
proc extract_routed {block spef corners} {
  global platform
  set kept [keep_wires $block]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  restore_wires $kept
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction wrote no parasitics to $spef"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc count_markers {report} {
  if {![file exists $report]} {
    error "no detailed route report at $report"
  }
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $channel
  return $count
}

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# Master and place of every instance, and the pins and wire size of every
# signal net
proc layout_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  set wires [dict create]
  foreach net [signal_nets $block] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
    dict set wires [$net getName] [wire_size $net]
  }
  return [list $insts $nets $wires]
}

proc wire_size {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire count]}]
}

# Nets outside the rerouted list whose wires the router changed
proc rewired_nets {block snapshot rerouted} {
  set wires [lindex $snapshot 2]
  set skip [dict create]
  foreach net $rerouted {
    dict set skip [$net getName] 1
  }
  set changed {}
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $skip $name] || ![dict exists $wires $name]} continue
    if {[dict get $wires $name] != [wire_size $net]} { lappend changed $net }
  }
  return $changed
}

# Instances that are new or have another master than in the snapshot
proc changed_insts {block snapshot} {
  set insts [lindex $snapshot 0]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name] || [lindex [dict get $insts $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets that are new, have other pins, or reach an instance that was
# added, resized or moved since the snapshot
proc changed_nets {block snapshot} {
  lassign $snapshot insts nets wires
  set changed [dict create]
  foreach net [signal_nets $block] {
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set before [expr {[dict exists $insts [$inst getName]] ? [dict get $insts [$inst getName]] : ""}]
      if {$before ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set changed $name $net
    }
  }
  return [dict values $changed]
}

# Signal nets named in the markers of a detailed route report
proc marker_nets {block report} {
  if {![file exists $report]} {
    error "no detailed route report at $report"
  }
  set found [dict create]
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![string match "srcs:*" [string trim $line]]} continue
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net eq "NULL"} {
        error "marker net $name of $report is not in the database"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set found [$net getName] $net
    }
  }
  close $channel
  return [dict values $found]
}

# Legalizes the instances that are new or resized, with every other one
# locked in its place, so that no unchanged cell moves.
proc legalize_changed {block snapshot} {
  set changed [dict create]
  foreach inst [changed_insts $block $snapshot] {
    dict set changed $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [dict size $changed]
}

# -----------------------------------------------------------------------------
# Guides
# -----------------------------------------------------------------------------

# A net's guides, removed from it and returned, and put back
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    odb::dbGuide_destroy $guide
  }
  return $guides
}

proc put_guides {net guides} {
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
}

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

# Wires and guides of the changed nets go, and the global router takes up
# these nets alone.
proc unwire_nets {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    grt::add_net_to_route $net
  }
}

# Pin access patterns are cleared on every instance, so that the router
# computes them afresh for the old cells and the new. With nets held as
# special nets and the route stage's patterns left on the old cells, the
# router ended in a fault as it wrote the access points back (signal 11 in
# updateDbAccessPoints, DRT-0300, or heap corruption). With the wires kept,
# the new patterns no longer meet the old wires (run R13: 1,950 markers
# after the first iteration, then DRT-1231), so the patterns are cleared only
# where nets are held.
proc clear_pin_access {block} {
  set patterns -1
  set masters [dict create]
  foreach inst [$block getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $patterns} {incr index} { $mpin clearPinAccess $index }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  puts "pin access patterns cleared: [expr {$patterns + 1}] on [dict size $masters] masters"
}

# Detailed route of the changed nets, up to the last iteration given
# (counted from 0). Returns the markers left. The router keeps the wires of
# every other net and reroutes one only to clear a marker. Holding those
# nets as special nets instead, to keep the router off them, lost all of
# their wires once the router wrote its results back (run R13, 41,451 nets).
# The router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that it did not change (run R13: the scan enable of
# u_lane_state.mask[9][0]_reg). The nets of the pins that it names lose
# their wires too, their guides stay, and the incremental route is run
# again, up to access_tries times. Only then does every wire go, and the
# whole die is routed again in detail from its guides, with the route
# stage's iteration limit.
set access_tries 4

proc route_changed {block rerouted report iterations} {
  set report [file normalize $report]
  for {set try 1} {$try <= $::access_tries} {incr try} {
    file delete $report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 1 \
                         -droute_end_iter $iterations -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return [count_markers $report]
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "incremental route stopped on DRT-1231, and its log names no pin"
    }
    set nets {}
    foreach {line pin} $pins {
      # The router names the pin as the database does, brackets escaped.
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL"} {
        error "DRT-1231 names pin $pin, which is not in the database"
      }
      if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "incremental route try $try stopped on DRT-1231 at [llength $nets] pins ([lindex $pins 1]), their nets unwired"
  }
  puts "incremental route stopped on DRT-1231 in $::access_tries tries, routing every net from its guides"
  foreach net [signal_nets $block] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  file delete $report
  detailed_route -output_drc $report -drc_report_iter_step 1 \
    -droute_end_iter [expr {max($iterations, $::route_iterations)}] -verbose 1
  return [count_markers $report]
}

# Detailed route of the changed nets as route_changed, with its figures: the
# markers left, the nets routed, the other nets that the router rewired and
# the time taken (s)
proc route_eco {block snapshot rerouted report iterations} {
  set start [clock seconds]
  set markers [route_changed $block $rerouted $report $iterations]
  set seconds [expr {[clock seconds] - $start}]
  set rewired [llength [rewired_nets $block $snapshot $rerouted]]
  puts "incremental route: [llength $rerouted] nets, $seconds s, $markers markers, $rewired other nets rewired"
  return [list markers $markers nets [llength $rerouted] rewired $rewired seconds $seconds]
}

# The changed nets of an ECO lose their wires and guides and are routed
# again, globally and then in detail with route_eco's last iteration given
# (counted from 0); every other net keeps its wires. The reports are named
# after the stage (congestion, drc, antenna). Returns route_eco's figures.
proc reroute_nets {block snapshot rerouted stage iterations} {
  global route_layers reports
  unwire_nets $rerouted
  set_routing_layers -signal M2-[lindex $route_layers 1] -clock M4-[lindex $route_layers 1]
  set_global_routing_layer_adjustment M2-[lindex $route_layers 1] 0.25
  global_route -congestion_iterations 50 -congestion_report_file $reports/${stage}_congestion.rpt
  connect_supplies
  check_supplies
  set figures [route_eco $block $snapshot $rerouted $reports/${stage}_drc.rpt $iterations]
  check_antennas -report_file $reports/${stage}_antenna.rpt
  return $figures
}

# -----------------------------------------------------------------------------
# Threshold-voltage swaps
# -----------------------------------------------------------------------------

# The kit's three flavours of a cell share one layout except for the
# implant, so a swap changes no wire and the routed database needs no new
# route. Setup misses take faster flavours, hold misses slower ones where
# the cell keeps setup slack. Flops, clock gates, the clock tree and the
# macros keep their masters.
set flavours {R L SL}

proc flavour_master {master step} {
  global flavours
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $flavours $index]]
}

proc swappable {inst} {
  if {$inst eq "NULL" || [$inst isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DLL|ICG|DHL|DLH)} $name] || [string match clkbuf* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc path_cells {path_ends} {
  set cells [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {![swappable $db_inst]} continue
      dict set cells [$db_inst getName] $db_inst
    }
  }
  return $cells
}

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Least setup slack at the instance's pins, in ps, with the test controls held
proc setup_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Setup at SS with the test controls held, in passes over the failing
# paths' cells, each taking the next faster flavour while the SLVT count
# stays within the budget. Returns the cells swapped.
proc swap_faster {passes budget controls} {
  set total 0
  set_case_analysis 0 [get_ports $controls]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} break
    set endpoints [llength $ends]
    set cells [path_cells $ends]
    unset ends
    set slvt [slvt_count]
    set count 0
    dict for {name inst} $cells {
      set faster [flavour_master [$inst getMaster] 1]
      if {$faster eq "NULL"} continue
      if {[string match *_SL [$faster getName]]} {
        if {$slvt >= $budget} continue
        incr slvt
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$faster getName]] 0]
      incr count
    }
    incr total $count
    puts "setup pass $pass: $endpoints endpoints, $count cells faster, WNS [corner_slack SS max]"
    if {!$count} break
  }
  unset_case_analysis [get_ports $controls]
  return $total
}

# Hold at both corners, each cell only while it keeps the setup margin
# (keep, ps). Returns the cells swapped.
proc swap_slower {passes keep controls} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # A search frees the paths of the one before, so each corner's cells are
    # taken before the next.
    set endpoints 0
    set cells [dict create]
    foreach corner {FF SS} {
      set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0]
      incr endpoints [llength $ends]
      set cells [dict merge $cells [path_cells $ends]]
      unset ends
    }
    if {!$endpoints} break
    set count 0
    set_case_analysis 0 [get_ports $controls]
    dict for {name inst} $cells {
      set slower [flavour_master [$inst getMaster] -1]
      if {$slower eq "NULL" || [setup_slack $inst] < $keep} continue
      set master [$inst getMaster]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$slower getName]] 0]
      if {[setup_slack $inst] < 0} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
        continue
      }
      incr count
    }
    unset_case_analysis [get_ports $controls]
    incr total $count
    puts "hold pass $pass: $endpoints endpoints, $count cells slower, hold [corner_slack FF min] FF, [corner_slack SS min] SS"
    if {!$count} break
  }
  return $total
}

# -----------------------------------------------------------------------------
# Figures and reports
# -----------------------------------------------------------------------------

# Hold with the test controls free, so that the shift hops count, and setup
# with them held low, as the repair takes them
proc eco_timing_figures {corners controls} {
  set result {}
  foreach corner $corners {
    dict set result $corner hold [corner_slack $corner min]
  }
  dict set result slew [sta::max_slew_violation_count]
  dict set result cap [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports $controls]
  foreach corner $corners {
    dict set result $corner wns [corner_slack $corner max]
    dict set result $corner tns [corner_tns $corner]
  }
  unset_case_analysis [get_ports $controls]
  return $result
}

# Figures given in order, the timing before and after, then the area figures
proc write_eco_summary {file figures corners before after areas} {
  set channel [open $file w]
  foreach {item value} $figures {
    puts $channel [format "%-28s %s" $item $value]
  }
  foreach tag {before after} {
    set timing [set $tag]
    foreach corner $corners {
      foreach item {wns tns hold} {
        puts $channel [format "%-28s %s" ${tag}_${item}_${corner}_ps [dict get $timing $corner $item]]
      }
    }
    puts $channel [format "%-28s %s" ${tag}_slew_violations [dict get $timing slew]]
    puts $channel [format "%-28s %s" ${tag}_cap_violations [dict get $timing cap]]
  }
  dict for {item value} $areas {
    puts $channel [format "%-28s %s" $item $value]
  }
  close $channel
}

proc write_eco_paths {reports corners controls} {
  foreach corner $corners {
    set_case_analysis 0 [get_ports $controls]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 \
      -fields {slew cap fanout} > $reports/eco_paths_max_$corner.rpt
    unset_case_analysis [get_ports $controls]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
      > $reports/eco_paths_min_$corner.rpt
  }
}
