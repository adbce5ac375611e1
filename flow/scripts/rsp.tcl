# =============================================================================
# rsp.tcl : response port ECO on the routed partition
# =============================================================================
#
# The response queue's clock gates take their enables from rsp_ready, and the
# same input selects the data of the registers behind them. The gates are
# clocked early in the tree and the registers at its leaves, so the port
# carries a setup check at the gates and a hold check at the registers about
# 170 ps of clock apart at SS. Timed flat, the port's window is then too
# narrow for both (the flat timing check on the top). This stage rewrites
# that logic on the routed database (flow/scripts/rsp_plan.py): each enable
# becomes rsp_ready ? X : Y with X and Y from registers only, and each data
# select that rsp_ready reached is driven from registers only, with the same
# value wherever its register loads. The new cells are placed with every
# other cell locked, only the changed nets are routed again, and the paths
# that still miss after extraction take flavour swaps as in the swap stage.

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco_common.tcl

load_corners {SS FF}
read_db $build/7_swap.odb
set ::glu_flow 1
set ::clock_tree_built 1
read_constraints [list $sdc_flow]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
set test_controls [list $scan_enable_port test_mode]
set work $build/rsp
file mkdir $work

# -----------------------------------------------------------------------------
# Timing of the port before the edits
# -----------------------------------------------------------------------------

# The swap stage changed flavours only, so its database has the wires of
# its extraction.
foreach corner {SS FF} {
  read_spef -corner $corner $build/swap.spef
}

# Worst slack (ps) of the paths from a port, by check and corner, read from
# the endpoint reports that port_reports writes
proc port_figures {tag} {
  global reports
  set result {}
  foreach corner {SS FF} {
    foreach kind {max min} {
      set file $reports/rsp_${tag}_ends_${kind}_$corner.rpt
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp -line {^\S+.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $text -> slack]} {
        error "no endpoint read in $file"
      }
      dict set result ${kind}_$corner $slack
    }
  }
  return $result
}

proc port_reports {port tag} {
  global reports
  foreach corner {SS FF} {
    report_checks -from [get_ports $port] -path_delay max -scenes $corner -group_path_count 10 \
      -format end > $reports/rsp_${tag}_ends_max_$corner.rpt
    report_checks -from [get_ports $port] -path_delay min -scenes $corner -group_path_count 10 \
      -format end > $reports/rsp_${tag}_ends_min_$corner.rpt
    report_checks -from [get_ports $port] -path_delay max -scenes $corner -digits 1 \
      -fields {slew cap fanout} -format full_clock_expanded > $reports/rsp_${tag}_path_max_$corner.rpt
    report_checks -from [get_ports $port] -path_delay min -scenes $corner -digits 1 \
      -format full_clock_expanded > $reports/rsp_${tag}_path_min_$corner.rpt
  }
}

# The router's markers that the eco stage's incremental route left (run
# R14: 564, which sign-off's DRC passes). The markers are counted over the
# whole die, and this stage may add none.
set markers_before [count_markers $reports/eco_drc.rpt]

port_reports rsp_ready before
set port_before [port_figures before]
set before [eco_timing_figures {SS FF} $test_controls]
puts "before: $before; rsp_ready $port_before"

# -----------------------------------------------------------------------------
# Netlist dump for the planner
# -----------------------------------------------------------------------------

proc dump_netlist {block file} {
  set channel [open $file w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    puts $channel "I [$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      puts $channel "P [[$iterm getMTerm] getName] [$net getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $channel "B [$bterm getName] [$bterm getIoType] [$net getName]"
  }
  puts $channel "E"
  close $channel
}

set libraries [lsort [glob $build/lib/asap7sc7p5t_*_SS_*.lib]]
set map_libraries [lsort [glob $build/lib/asap7sc7p5t_*_RVT_SS_*.lib]]
dump_netlist $block $work/before.txt
exec python3 flow/scripts/rsp_plan.py --netlist $work/before.txt --liberty {*}$libraries \
  --map-liberty {*}$map_libraries --dont-use {*}$dont_use_cells --out $work/edits.tcl \
  --work $work >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set snapshot [layout_snapshot $block]
set rsp_loose {}

proc rsp_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "rsp edits: no net $name"
  }
  return $net
}

proc rsp_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "rsp edits: no instance $name"
  }
  return $inst
}

proc rsp_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "rsp edits: net $name exists already"
  }
  odb::dbNet_create $block $name
  return $name
}

# A new cell at its anchor's place, its pins on the nets named
proc rsp_cell {master_name name connections anchor} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "rsp edits: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "rsp edits: instance $name not created"
  }
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "rsp edits: $master_name has no pin $pin"
    }
    $iterm connect [rsp_find_net $net_name]
  }
  set place [rsp_find_inst $anchor]
  $inst setLocation {*}[$place getLocation]
  $inst setPlacementStatus PLACED
  return $name
}

# A load pin moved to another net; the net it leaves may lose its last load.
proc rsp_move {inst_name pin net_name} {
  set iterm [[rsp_find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "rsp edits: $inst_name/$pin is not connected"
  }
  lappend ::rsp_loose [$old getName]
  $iterm disconnect
  $iterm connect [rsp_find_net $net_name]
}

# A driver taken off its net, whose new driver follows.
proc rsp_free {inst_name pin} {
  set iterm [[rsp_find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  set spare [odb::dbNet_create [ord::get_db_block] rsp_eco_freed_[llength $::rsp_loose]]
  $iterm connect $spare
  lappend ::rsp_loose [$spare getName]
}

source $work/edits.tcl

# Cells whose outputs no longer reach a load are removed, from the nets that
# the edits left, back through their cones. Registers, clock gates, macros
# and the clock tree's cells are never removed.
proc rsp_sweep {names} {
  set block [ord::get_db_block]
  set removed 0
  set queue $names
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fake)} $master] || [[$inst getMaster] isBlock]
        || [string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} continue
    set live 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
        foreach load [$other getITerms] {
          if {![$load isOutputSignal]} { set live 1 }
        }
        if {[llength [$other getBTerms]]} { set live 1 }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$live} continue
    odb::dbInst_destroy $inst
    foreach other $outputs {
      odb::dbNet_destroy $other
    }
    incr removed
    lappend queue {*}$inputs
  }
  return $removed
}

set removed [rsp_sweep $rsp_loose]
set added [llength $rsp_new_cells]
puts "rsp edits: $added cells added, $removed removed, $rsp_figures"

# The planner's check on the edited netlist: every gated register's next
# state, every enable and every other endpoint of a changed net as before.
dump_netlist $block $work/after.txt
exec python3 flow/scripts/rsp_plan.py --verify --netlist $work/before.txt --after $work/after.txt \
  --liberty {*}$libraries >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Placement and incremental route
# -----------------------------------------------------------------------------

connect_supplies
check_supplies
set moved [legalize_changed $block $snapshot]
puts "rsp cells placed: $moved"

set rerouted [changed_nets $block $snapshot]
puts "changed nets: [llength $rerouted]"
set rsp_route [reroute_nets $block $snapshot $rerouted rsp 7]

# -----------------------------------------------------------------------------
# Timing after the edits
# -----------------------------------------------------------------------------

extract_routed $block $build/rsp.spef {SS FF}
set after [eco_timing_figures {SS FF} $test_controls]
puts "after the edits: $after"

# Flavour swaps as in the swap stage, for paths that the edits changed. A
# flavour shares its layout with the others, so no wire changes, and the
# extraction keeps the router's wires.
set slvt_budget [expr {int(0.25 * [cell_count])}]
set swaps_faster [swap_faster 6 $slvt_budget $test_controls]
set swaps_slower [swap_slower 6 30 $test_controls]
set after_swaps [eco_timing_figures {SS FF} $test_controls]
port_reports rsp_ready after
set port_after [port_figures after]

save_stage 7_rsp

set channel [open $reports/rsp_summary.txt w]
dict for {item value} [dict merge $rsp_figures [dict create cells_added $added cells_removed $removed \
    cells_placed $moved rerouted_nets [dict get $rsp_route nets] markers_before $markers_before \
    markers [dict get $rsp_route markers] \
    other_nets_rewired [dict get $rsp_route rewired] route_seconds [dict get $rsp_route seconds] \
    cells_faster $swaps_faster cells_slower $swaps_slower]] {
  puts $channel [format "%-28s %s" $item $value]
}
dict for {item value} $port_before {
  puts $channel [format "%-28s %s" rsp_ready_before_${item}_ps $value]
}
dict for {item value} $port_after {
  puts $channel [format "%-28s %s" rsp_ready_after_${item}_ps $value]
}
puts $channel [format "%-28s %s" before $before]
puts $channel [format "%-28s %s" after $after]
puts $channel [format "%-28s %s" after_swaps $after_swaps]
close $channel
puts [exec cat $reports/rsp_summary.txt]

if {[dict get $rsp_route markers] > $markers_before} {
  error "rsp route left [dict get $rsp_route markers] markers, more than the eco stage's $markers_before"
}
