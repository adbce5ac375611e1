# =============================================================================
# cts.tcl : clock tree, SRAM clock taps and timing repair
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/backend.tcl

load_corners {SS FF}
read_db $build/5_place.odb
set ::glu_flow 1
read_constraints [list $sdc_flow]
source $platform/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is for M1 to M3; the tree is
# routed on M5, which has 19.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-[lindex $route_layers 1] -clock M4-[lindex $route_layers 1]

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their pins are taken off and hung on a tap of the
# register tree afterwards.
set sram_iterms {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_iterms $iterm
  }
}
set sram_pins {}
foreach iterm $sram_iterms {
  lappend sram_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  $iterm disconnect
}
puts "sram clock pins: [llength $sram_pins] taken off $clock_port"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set latency [tree_latency clk]
set fast_mean [lindex [dict get $latency FF] 0]
puts "register tree at FF: mean [format %.1f $fast_mean] ps"

# -----------------------------------------------------------------------------
# SRAM clock taps
# -----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, which keeps the
# SRAM's wire off the tree. The buffer is fed from a tree net whose arrival
# at FF, plus the wire to the buffer and the buffer itself, puts the SRAM
# pins the lead ahead of the mean flop arrival. The choice is corrected from
# the measured arrivals until the lead is within the tolerance.
set sram_lead      60.0
set lead_tolerance 10.0
set tap_window     4.0
set tap_master     [[ord::get_db] findMaster $tree_buffer]

# Elmore delay of an M5 wire (19 ohm/um, 0.17 fF/um) into one buffer input
proc wire_delay {distance} {
  return [expr {0.0193 * $distance * (0.1716 * $distance / 2 + 1.0)}]
}

# A tap must be reached from the clock port through buffers alone, never
# behind a clock gate.
proc ungated {inst port} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
  }
  return 0
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tree_buffer} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || ![ungated $inst $clock_port]} continue
  set arrival [pin_arrival [$inst getName]/Y clk]
  if {![dict exists $arrival FF]} continue
  lassign [$inst getLocation] x y
  lappend taps [list [$output getNet] [dict get $arrival FF] [expr {double($x) / $dbu}] \
                  [expr {double($y) / $dbu}] [$inst getName]]
}
puts "ungated tree nets as tap candidates: [llength $taps]"

# The tap whose estimated arrival at the buffer input is nearest the target;
# inside the window the nearer tap wins.
proc choose_tap {taps target window x y scale} {
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set miss [expr {abs($arrival + $scale * [wire_delay $distance] - $target)}]
    set cost [expr {$miss <= $window ? $distance : 1e6 + $miss * 1000 + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

proc hang_on_tap {buffer tap} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [lindex $tap 0]
}

# One buffer for each SRAM, on both clock pins of a two-port macro
set sram_groups {}
foreach iterm $sram_iterms pin $sram_pins {
  dict lappend sram_groups [[$iterm getInst] getName] $pin
}

set buffer_delay 15.0
set tap_buffers {}
set tap_choice {}
set index 0
dict for {name pins} $sram_groups {
  set buffer [odb::dbInst_create $block $tap_master sram_clk_tap_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [[$block findInst $name] findITerm [lindex [split $pin /] end]] connect $net
  }
  set box [[[$block findInst $name] findITerm [lindex [split [lindex $pins 0] /] end]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set x [expr {double($pin_x) / $dbu}]
  set y [expr {double($pin_y) / $dbu}]
  set tap [choose_tap $taps [expr {$fast_mean - $sram_lead - $buffer_delay}] $tap_window $x $y 1.0]
  hang_on_tap $buffer $tap
  dict set tap_buffers $name [list $buffer $x $y]
  dict set tap_choice $name $tap
  incr index
}

for {set pass 1} {$pass <= 5} {incr pass} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  estimate_parasitics -placement

  set moved 0
  dict for {name pins} $sram_groups {
    lassign [dict get $tap_buffers $name] buffer x y
    lassign [dict get $tap_choice $name] net tap_arrival tap_x tap_y
    set at_pin [dict get [pin_arrival [lindex $pins 0] clk] FF]
    set at_input [dict get [pin_arrival [$buffer getName]/A clk] FF]
    set lead [expr {$fast_mean - $at_pin}]
    puts [format "pass %d %-40s tap %-24s lead %6.1f ps" $pass $name [$net getName] $lead]
    if {abs($lead - $sram_lead) <= $lead_tolerance || $pass == 5} continue

    # Scale the wire estimate by what this tap's wire measured
    set estimate [wire_delay [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set scale [expr {max(0.5, min(3.0, ($at_input - $tap_arrival) / max($estimate, 1.0)))}]
    set target [expr {$fast_mean - $sram_lead - ($at_pin - $at_input)}]
    set tap [choose_tap $taps $target $tap_window $x $y $scale]
    if {[lindex $tap 0] eq $net} continue
    hang_on_tap $buffer $tap
    dict set tap_choice $name $tap
    incr moved
  }
  if {!$moved} break
}

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

# The chains are stitched again with the flops of one leaf net consecutive,
# so that few scan hops cross between leaves and need hold cells.
set scan_group_by_leaf 1
source flow/scripts/scan_stitch.tcl

# The scan ports get their port buffers now that the chains are final. In
# run R6 they had none, and sign-off's electrical check found 14 scan_out
# ports driven straight from a flop. The resizer stops on parasitics that
# predate the stitch's edits (EST-0104), so they are estimated first.
estimate_parasitics -placement
set port_buffers [insert_port_buffers {name} {regexp {^scan_(in|out)\[} $name}]
puts "scan port buffers: $port_buffers"
estimate_parasitics -placement

set latency [write_tree_report $reports/cts_tree_before_repair.rpt clk $sram_pins]

# -----------------------------------------------------------------------------
# Timing repair at both corners
# -----------------------------------------------------------------------------

# One set of constraints serves all three modes. With scan_en and test_mode
# free, the shift hops and the functional paths are both timed on clk, and
# hold does not depend on the period, so shift and capture hold are covered.
# Setup in capture and shift counts the same budget fractions of a longer
# period. The mode files are not read here, because with scan_en held at 1
# OpenSTA passes no edge through a clock gate and leaves its registers
# untimed.

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints [list $sdc_flow]
estimate_parasitics -placement
# The slew margin covers what extraction adds to global route's estimate:
# in run R6 sign-off found 73 pins at SS up to 47 ps over the 0.32 ns limit.
repair_design -slew_margin 20 -cap_margin 10

report_clock_latency > $reports/cts_clock_latency.rpt
foreach corner {SS FF} {
  report_clock_latency -scenes $corner >> $reports/cts_clock_latency.rpt
}

set before {}
foreach corner {SS FF} {
  dict set before $corner hold [corner_slack $corner min]
}
hold_test_controls
foreach corner {SS FF} {
  dict set before $corner wns [corner_slack $corner max]
  dict set before $corner tns [corner_tns $corner]
}

repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer
free_test_controls

repair_hold 10

# Delay cells drive their hops weakly, so slew and capacitance are repaired
# again once they are in.
repair_design -slew_margin 20 -cap_margin 10

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Every clock gate keeps its test enable on the scan enable tree, which
# repair may have buffered and hold repair delayed (HB cells).
proc scan_enable_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {!([string match BUF* $master] || [string match HB* $master])} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set gates 0
set loose {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {[scan_enable_source [$inst findITerm SE]] ne $scan_enable_port} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "[llength $loose] clock gates lost their test enable, first: [lrange $loose 0 4]"
}
puts "clock gates: $gates, every test enable on $scan_enable_port"

connect_supplies
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set latency [write_tree_report $reports/cts_tree.rpt clk $sram_pins]
report_clock_skew > $reports/cts_clock_skew.rpt
foreach corner {SS FF} {
  hold_test_controls
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/cts_paths_max_$corner.rpt
  free_test_controls
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
    > $reports/cts_paths_min_$corner.rpt
}

set channel [open $reports/cts_summary.txt w]
foreach corner {SS FF} {
  foreach item {wns tns hold} {
    puts $channel [format "%-28s %s" before_repair_${item}_${corner}_ps [dict get $before $corner $item]]
  }
}
foreach corner {SS FF} {
  dict set after $corner hold [corner_slack $corner min]
}
hold_test_controls
foreach corner {SS FF} {
  puts $channel [format "%-28s %s" wns_${corner}_ps [corner_slack $corner max]]
  puts $channel [format "%-28s %s" tns_${corner}_ps [corner_tns $corner]]
  puts $channel [format "%-28s %s" hold_${corner}_ps [dict get $after $corner hold]]
  lassign [dict get $latency $corner] mean least most
  puts $channel [format "%-28s %.1f" insertion_${corner}_ps $mean]
  puts $channel [format "%-28s %.1f" skew_${corner}_ps [expr {$most - $least}]]
}
free_test_controls
puts $channel [format "%-28s %s" slew_violations [sta::max_slew_violation_count]]
puts $channel [format "%-28s %s" cap_violations [sta::max_capacitance_violation_count]]
dict for {item value} [area_figures] {
  puts $channel [format "%-28s %s" $item $value]
}
close $channel
puts [exec cat $reports/cts_summary.txt]

save_stage 6_cts
