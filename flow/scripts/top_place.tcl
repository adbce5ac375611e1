# =============================================================================
# top_place.tcl : top placement, port buffers and repair
# =============================================================================

source flow/scripts/top_common.tcl

load_top_libraries
read_db $build/4_pdn.odb
read_constraints [list $sdc_flow]
source $platform/setRC.tcl

set block [ord::get_db_block]

# The platform's clock wire estimate is for M1 to M3, and the trunks run on
# M5 and above.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-[lindex $route_layers 1] -clock M4-[lindex $route_layers 1]

# -----------------------------------------------------------------------------
# Clock root
# -----------------------------------------------------------------------------

# The clock multiplexers and phase gates stand in one row of the central
# channel at the west edge, where every trunk starts. They are fixed before
# global placement, so the trunks and the top's tree share one root.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $clock_root root_x root_y
set row_y [expr {$core_margin + round(($root_y - $core_margin) / $row_height) * $row_height}]
set root_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clocks.*u_cell [$inst getName]]} { lappend root_cells $inst }
}
set root_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_cells]

proc overlaps_placed {x0 y0 x1 y1} {
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set x [um $root_x]
set y [um $row_y]
set site [um $site_width]
set x [expr {[um $core_margin] + (($x - [um $core_margin]) / $site) * $site}]
foreach inst $root_cells {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  while {[overlaps_placed $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
    incr x $site
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [expr {$width + 2 * $site}]
}
puts "clock root: [llength $root_cells] cells at ([format %.2f $root_x], [format %.2f $row_y]) um"

# -----------------------------------------------------------------------------
# Top logic fence
# -----------------------------------------------------------------------------

# The miss table, register port, resets and clocking are fenced into the top
# logic region. Left free, the placer spread them along the central channel
# over columns 0 and 1, and their nets to both spine channels then ran north
# and south over partitions 0 and 4, where M7 is the only layer in that
# direction. Members are the registers that top_logic_cells names, the
# gates of their input cones and their clock gates.
proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![is_register $master] && ![string match u_clocks.* [$inst getName]]} continue
  foreach pattern $top_logic_cells {
    if {[string match $pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
      break
    }
  }
}
set seeds [dict size $members]

set queue [dict values $members]
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [dict exists $members [$source getName]]} continue
        if {[$iterm isClocked] ? ![string match ICG* [$master getName]] : [is_register $master]} continue
        dict set members [$source getName] $source
        lappend next $source
      }
    }
  }
  set queue $next
}

# Gates fed by members alone join them. Left out, the fence pushed them to
# its east edge, where their inputs crossed into the partitions' rows and
# global routing overflowed.
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [dict exists $members [$inst getName]]} continue
    set fed 0
    set foreign 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getBTerms]]} { set foreign 1 }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        if {[dict exists $members [[$driver getInst] getName]]} { set fed 1 } else { set foreign 1 }
      }
    }
    if {$fed && !$foreign} {
      dict set members [$inst getName] $inst
      incr grown
    }
  }
}

set core [$block getCoreArea]
set fence_box [list [$core xMin] [$core yMin] [um $top_region] [$core yMax]]
set fence [odb::dbRegion_create $block top_logic]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence {*}$fence_box
set fence_group [odb::dbGroup_create $fence top_logic]
foreach inst [dict values $members] {
  $fence addInst $inst
  $fence_group addInst $inst
}
puts "top logic fence: [dict size $members] cells from $seeds registers"

# Cells that buffering and repair add west of the fence's east edge join it
# before each legalization, because an exclusive fence would push them out
# of the region. Port buffers stand on the die edge, outside the rows. A cell
# east of the edge whose nets reach members alone is drawn in to the edge
# and joins too, since each such cell put two nets across the edge.
proc join_fence {} {
  set east [lindex $::fence_box 2]
  set joined 0
  set drawn 0
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$::block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {([$box xMin] + [$box xMax]) / 2 >= $east} {
        if {![serves_fence $inst]} continue
        $inst setLocation [expr {$east - [$box getDX] - [um 1.0]}] [$box yMin]
        incr drawn
      }
      $::fence addInst $inst
      $::fence_group addInst $inst
      incr joined
      incr grown
    }
  }
  puts "top logic fence: $joined cells joined, $drawn drawn in from the east"
}

proc serves_fence {inst} {
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getRegion] eq "NULL"} { return 0 }
    }
    incr nets
  }
  return [expr {$nets > 0}]
}

# Repair buffers on nets that cross a partition can stand over it. Each is
# moved east or west to the nearer channel at its own height, because
# legalization would otherwise move it north or south to the central or
# spine channel, and only M7 runs in that direction over a partition.
proc clear_partitions {} {
  set boxes [lmap inst [partitions] {$inst getBBox}]
  set moved 0
  foreach inst [$::block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach part $boxes {
      if {$x <= [$part xMin] || $x >= [$part xMax] || $y <= [$part yMin] || $y >= [$part yMax]} continue
      set west [expr {[$part xMin] - [$box getDX] - [um 1.0]}]
      set east [expr {[$part xMax] + [um 1.0]}]
      set target [expr {$x - [$part xMin] < [$part xMax] - $x ? $west : $east}]
      if {$target + [$box getDX] > [$::core xMax]} { set target $west }
      $inst setLocation $target [$box yMin]
      incr moved
      break
    }
  }
  puts "cells moved off the partitions: $moved"
}

# -----------------------------------------------------------------------------
# Global placement and scan stitching
# -----------------------------------------------------------------------------

set start [clock seconds]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
puts "global placement: [expr {[clock seconds] - $start}] s"

# The chains are stitched by location once the flops have their places.
source flow/scripts/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, placed at the port in
# the spine channel. They follow the stitch, which joins the chain ends to
# the scan ports' nets. buffer_ports leaves out clock inputs and inputs held
# by case analysis.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The remaining ports are buffered by hand at the west edge, because
# insert_buffer on a net driven by a port stops with a segmentation fault.
set buffered 0
set lowest [um $core_margin]
set site [um $site_width]
set row [um $row_height]
foreach port {clk reg_clk test_clk test_mode} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${port}_port_buffer]
  set output [odb::dbNet_create $block ${port}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set box [$bterm getBBox]
  set y [expr {$lowest + (([$box yMin] - $lowest) / $row) * $row}]
  $buffer setLocation [expr {$lowest + 4 * $site}] $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "port buffers added by hand: $buffered"
check_constraints $reports/place_check_setup.rpt

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# test_mode is held at 0 by the functional constraints, so repair_design
# leaves its net alone: in run T6 its loads, the clock multiplexers' selects
# among them, saw 2.17 ns of slew at SS (limit 0.32 ns). Its net is repaired
# with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

clear_partitions
join_fence
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $place_displacement
set_placement_padding -global -left 0 -right 0

# Setup repair would chase the scan enable tree, which is timed at the shift
# period in sign-off, so scan_en is held low from here.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer
clear_partitions
join_fence
detailed_placement -max_displacement $place_displacement
optimize_mirroring
check_placement -verbose
check_macros
connect_supplies
check_supplies

# -----------------------------------------------------------------------------
# Report and checkpoint
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} > $reports/place_paths_max.rpt

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}

# Top logic region: its cells' share of the rows, and members outside it
lassign $fence_box x0 y0 x1 y1
set member_area 0
set outside 0
foreach inst [$fence getRegionInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set member_area [expr {$member_area + [$master getWidth] * [$master getHeight]}]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} { incr outside }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  if {$width > 0} {
    set row_area [expr {$row_area + double($width) * [$box dy]}]
  }
}

# Spine flops and core port buffers in the spine channels
set spine_low  [um $spine_channel]
set spine_high [expr {[[$block getDieArea] yMax] - [um $spine_channel]}]
set spine_flops 0
set spine_in 0
set port_buffers 0
set port_in 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set in_spine [expr {[$box yMax] <= $spine_low || [$box yMin] >= $spine_high}]
  if {[is_register [$inst getMaster]] && [regexp $spine_cells [$inst getName]]} {
    incr spine_flops
    incr spine_in $in_spine
  }
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    set net [[$inst findITerm [expr {[string match input* [$inst getName]] ? "A" : "Y"}]] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] && [string match core* [[lindex [$net getBTerms] 0] getName]]} {
      incr port_buffers
      incr port_in $in_spine
    }
  }
}

set channel [open $reports/place.txt w]
foreach {label value} [list \
    wns_ps          [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ps          [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    cells           $cells \
    slvt_pct        [format %.1f [expr {100.0 * $slvt / $cells}]] \
    top_logic_cells [llength [$fence getRegionInsts]] \
    top_logic_pct   [format %.1f [expr {100.0 * $member_area / $row_area}]] \
    top_logic_out   $outside \
    spine_flops     "$spine_in of $spine_flops in the spine channels" \
    core_buffers    "$port_in of $port_buffers in the spine channels" \
    runtime_s       [expr {[clock seconds] - $start}]] {
  puts $channel [format "%-16s %s" $label $value]
}
close $channel
puts [exec cat $reports/place.txt]

# The fence served placement alone. It is removed, so that the clock tree
# stage can legalize its buffers in the top logic region.
foreach inst [$fence getRegionInsts] {
  $fence removeInst $inst
}
foreach inst [$fence_group getInsts] {
  $fence_group removeInst $inst
}
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence

save_stage 5_place
write_def $build/5_place.def
