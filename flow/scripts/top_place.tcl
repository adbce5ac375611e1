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

# The clock multiplexers and phase gates stand in one row at the middle of
# the top logic region, on the central channel's row, where every trunk
# starts. They are fixed before global placement, so the trunks and the
# top's tree share one root.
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
# direction. Members are the registers that top_logic_parts names, the
# gates of their input cones and their clock gates, each in the part of its
# register (the first pattern that matches).
proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

set members [dict create]
set seed_of [dict create]
set seed_part [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![is_register $master] && ![string match u_clocks.* [$inst getName]]} continue
  foreach {part patterns} $top_logic_parts {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        dict set seed_of [$inst getName] [$inst getName]
        dict set seed_part [$inst getName] $part
        break
      }
    }
    if {[dict exists $members [$inst getName]]} break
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
        dict set seed_of [$source getName] [dict get $seed_of [$inst getName]]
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
    set fed ""
    set foreign 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getBTerms]]} { set foreign 1 }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [[$driver getInst] getName]
        if {[dict exists $members $source]} { set fed $source } else { set foreign 1 }
      }
    }
    if {$fed ne "" && !$foreign} {
      dict set members [$inst getName] $inst
      dict set seed_of [$inst getName] [dict get $seed_of $fed]
      incr grown
    }
  }
}

# The region is the gap between columns 1 and 2, over the full die height.
set core [$block getCoreArea]
set part_boxes [lmap inst [partitions] {$inst getBBox}]
set fence_box [list [[lindex $part_boxes 1] xMax] [$core yMin] [[lindex $part_boxes 2] xMin] [$core yMax]]

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Cells placed by script before global placement claim sites row by row, so
# that they miss the taps, the end caps and each other.
set site [um $site_width]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}

proc row_at {x y} {
  if {![dict exists $::rows_at $y]} { return NULL }
  foreach row [dict get $::rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax]} { return $row }
  }
  return NULL
}

# The free place for a cell of this width nearest x in the row, searched east
# (step 1) or west (step -1) within the row's segment, or "" if none
proc free_at {row x width step} {
  set box [$row getBBox]
  set y [$box yMin]
  set low [$box xMin]
  set high [expr {[$box xMax] - $width}]
  set x [expr {$low + (($x - $low) / $::site) * $::site}]
  set used [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
  while {$x >= $low && $x <= $high} {
    set clash ""
    foreach span $used {
      if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} { set clash $span; break }
    }
    if {$clash eq ""} { return $x }
    if {$step > 0} {
      set x [expr {$low + (([lindex $clash 1] - $low + $::site - 1) / $::site) * $::site}]
    } else {
      set x [expr {$low + (([lindex $clash 0] - $width - $low) / $::site) * $::site}]
    }
  }
  return ""
}

# Cells side by side from x, fixed until global placement ends
proc put {cells row x} {
  set y [[$row getBBox] yMin]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    incr x [expr {$width + $::site}]
  }
}

# -----------------------------------------------------------------------------
# Boundary flops
# -----------------------------------------------------------------------------

# Each spine port's fill and miss flops stand in the spine channel straight
# outside the partition pins that they serve, and the partition's last reset
# distribution flop beside its reset pin, so that the partition's budgets on
# these pins hold. The flops are found from the pins: a pin driven from the
# top is traced back through inverters and buffers to its flop, and a pin
# that drives the top forward to the flops that it reaches directly or
# through one gate. Such a cell leaves the top logic fence if the fence's
# input cones took it in.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc pin_groups {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  if {[$iterm isInputSignal]} {
    set cells {}
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || [[$driver getMaster] isBlock]} { return {} }
      set cells [linsert $cells 0 $driver]
      if {[is_flop [$driver getMaster]]} { return [list $cells] }
      if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} { return {} }
      set net [[$driver findITerm A] getNet]
    }
    return {}
  }
  set groups {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[is_flop $master]} { lappend groups [list $inst]; continue }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [[$output getNet] getITerms] {
        if {![$next isOutputSignal] && [is_flop [[$next getInst] getMaster]]} {
          lappend groups [list $inst [$next getInst]]
        }
      }
    }
  }
  return $groups
}

proc group_width {cells} {
  set width 0
  foreach inst $cells { incr width [expr {[[$inst getMaster] getWidth] + $::site}] }
  return $width
}

set boundary_cells {}
set boundary_groups {}
set boundary_placed [dict create]
set spine_groups 0
set spine_rows_used 0
set reset_groups 0
foreach part [partitions] {
  set part_box [$part getBBox]
  set mirrored [expr {[$part getOrient] eq "MX"}]

  # Spine channel rows, nearest the pin edge first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$part_box xMin] || [$box xMax] < [$part_box xMax]} continue
    if {$mirrored ? [$box yMax] <= [$part_box yMin] : [$box yMin] >= [$part_box yMax]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap item [lsort -integer {*}[expr {$mirrored ? "-decreasing" : ""}] -index 0 $rows] {lindex $item 1}]

  set groups {}
  set width 0
  set low ""
  set high ""
  foreach iterm [$part getITerms] {
    if {![regexp $spine_pins [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach found [pin_groups $iterm] {
      set cells {}
      foreach inst $found {
        if {[dict exists $boundary_placed [$inst getName]]} continue
        dict set boundary_placed [$inst getName] 1
        lappend cells $inst
      }
      if {![llength $cells]} continue
      lappend groups [list $x $cells [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr width [group_width $cells]
      set low [expr {$low eq "" ? $x : min($low, $x)}]
      set high [expr {$high eq "" ? $x : max($high, $x)}]
    }
  }

  # Enough rows that the groups keep up with their pins along x
  set span [expr {max($high - $low, [um 5.0])}]
  set count [expr {min($spine_rows_max, [llength $rows], int(ceil(1.2 * $width / $span)) + 1)}]
  set rows [lrange $rows 0 [expr {$count - 1}]]
  set spine_rows_used [expr {max($spine_rows_used, $count)}]
  foreach group [lsort -integer -index 0 $groups] {
    lassign $group x cells y
    set size [group_width $cells]
    set best ""
    foreach row $rows {
      set at [free_at $row [expr {$x - $size / 2}] $size 1]
      if {$at ne "" && ($best eq "" || abs($at + $size / 2 - $x) < abs([lindex $best 1] + $size / 2 - $x))} {
        set best [list $row $at]
      }
    }
    if {$best eq ""} { error "boundary flops: no room in the spine channel of [$part getName]" }
    put $cells {*}$best
    lappend boundary_cells {*}$cells
    lappend boundary_groups [list spine $x $y [lindex $cells end]]
    incr spine_groups
  }

  # Last reset flop and its inverter beside the reset pin, in the gap west of
  # the partition
  set iterm [$part findITerm $reset_pin]
  foreach cells [pin_groups $iterm] {
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [expr {[um $core_margin] + (($pin_y - [um $core_margin]) / [um $row_height]) * [um $row_height]}]
    set row [row_at [expr {[$part_box xMin] - [um 2.0]}] $row_y]
    if {$row eq "NULL"} { error "boundary flops: no row beside [$part getName]/$reset_pin" }
    set size [group_width $cells]
    set at [free_at $row [expr {[$part_box xMin] - [um 1.08] - $size}] $size -1]
    if {$at eq ""} { error "boundary flops: no room beside [$part getName]/$reset_pin" }
    put $cells $row $at
    lappend boundary_cells {*}$cells
    lappend boundary_groups [list reset [$part_box xMin] $pin_y [lindex $cells 0]]
    incr reset_groups
  }
}
set unfenced 0
foreach inst $boundary_cells {
  if {![dict exists $members [$inst getName]]} continue
  dict unset members [$inst getName]
  incr unfenced
}
puts "boundary flops: $spine_groups spine groups in up to $spine_rows_used rows, $reset_groups reset groups,\
 [llength $boundary_cells] cells, $unfenced taken from the fence"

# -----------------------------------------------------------------------------
# Partition pin repeaters
# -----------------------------------------------------------------------------

# The scan and configuration nets of the partitions run east or west on the
# M6 bands over the partitions between their pin and the far end, with a
# repeater in each gap between columns on the way. The gaps, west to east,
# are the west channel, the channel between columns 0 and 1, the top logic
# region and the channel between columns 2 and 3, and a partition's west
# pins face the gap of its own index. The far end of a configuration net is
# the top logic region, and that of a scan net the die edge of its port.
# Left to the timing-driven placer, their buffers were spread off the
# partitions into the central channel, and in run T7c 266 of the 751 nets
# that crossed the channel's entrance were these. The nets are held from
# the placer's repair, and the repeaters stay fixed, until global placement
# ends.
set repeater_master [[ord::get_db] findMaster $west_repeater]
set repeater_width [$repeater_master getWidth]
set part_master [[lindex [partitions] 0] getMaster]
set part_width [$part_master getWidth]
set lefts [lsort -integer -unique [lmap inst [partitions] {[$inst getBBox] xMin}]]

# Rows end 0.54 um from a partition, with an end cap at each end.
set gaps {}
set west_end [$core xMin]
foreach left $lefts {
  lappend gaps [list $west_end [expr {$left - [um 1.08]}]]
  set west_end [expr {$left + $part_width + [um 1.08]}]
}
set region_gap 2
set east_gap [llength $gaps]

# Band centres in the partition's own frame, from its M6 obstructions
set strips {}
foreach box [$part_master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ne "M6" || [$box getDX] < $part_width / 2} continue
  lappend strips [list [$box yMin] [$box yMax]]
}
set band_centres {}
set covered 0
foreach strip [lsort -integer -index 0 $strips] {
  lassign $strip low high
  if {$low - $covered >= [um 1.5]} {
    lappend band_centres [expr {($covered + $low) / 2}]
  }
  set covered [expr {max($covered, $high)}]
}
if {![llength $band_centres]} {
  error "partition pin repeaters: no M6 band in the abstract of [$part_master getName]"
}

# Nets to chain, by partition row and side of the region, with the gaps of
# their repeaters from the pin outwards
set die_box [$block getDieArea]
set central_y 0
set chains {}
foreach inst [partitions] {
  set column [lsearch $lefts [[$inst getBBox] xMin]]
  set part_box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  if {$mirrored} { set central_y [expr {$central_y + [$part_box yMax]}] } else { set central_y [expr {$central_y + [$part_box yMin]}] }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp $west_pin_nets $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} continue
    set far $region_gap
    foreach bterm [$net getBTerms] {
      set far [expr {[[$bterm getBBox] xMin] == [$die_box xMin] ? 0 : $east_gap}]
    }
    set route {}
    for {set gap $column} {$gap != $far && $gap < $east_gap} {incr gap [expr {$far < $column ? -1 : 1}]} {
      lappend route $gap
    }
    if {![llength $route]} continue
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {$mirrored ? [$part_box yMax] - $pin_y : $pin_y - [$part_box yMin]}]
    set side [expr {$column < $region_gap ? "west" : "east"}]
    dict lappend chains $mirrored,$side [list $distance $pin_y $inst $iterm $route]
  }
}
set central_y [expr {$central_y / [llength [partitions]]}]

# Nets are packed into the bands from the far side of the partition, each
# into the farthest band with room within reach of its pin. A band holds 37
# M6 tracks, but a global route of these nets alone on the database of run
# T8a put only 10 to 15 of them through each band. In T8a itself, with the
# repeaters at the height of their pins, most nets that left the top logic
# region between two bands went round through the central or spine channels
# rather than jog on M7 over a partition. The nets nearest the central
# channel take it once the bands are full.
set heights [dict create]
set band_use [dict create]
dict for {key items} $chains {
  set mirrored [lindex [split $key ,] 0]
  foreach item [lsort -integer -decreasing -index 0 $items] {
    lassign $item distance pin_y inst iterm
    set part_box [$inst getBBox]
    set best ""
    foreach centre $band_centres {
      set band_y [expr {$mirrored ? [$part_box yMax] - $centre : [$part_box yMin] + $centre}]
      set jog [expr {abs($band_y - $pin_y)}]
      if {$jog > [um $west_band_jog] || [dict exists $band_use $key,$centre] && [dict get $band_use $key,$centre] >= $west_band_nets} continue
      if {$best eq "" || $centre > [lindex $best 0]} { set best [list $centre $jog $band_y] }
    }
    if {$best eq ""} {
      dict set heights $iterm $central_y
      dict incr band_use $key,central
    } else {
      dict set heights $iterm [lindex $best 2]
      dict incr band_use $key,[lindex $best 0]
    }
  }
}

# Each repeater stands at the east end of its gap, next to the pin of the
# partition east of it, in the nearest row to its band with room.
set row [um $row_height]
set first_row [um $core_margin]
set repeaters {}

proc place_in_gap {repeater gap target_row} {
  lassign [lindex $::gaps $gap] west east
  set width [[$repeater getMaster] getWidth]
  for {set step 0} {$step < 100} {incr step} {
    set candidate [expr {$target_row + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    set gap_row [row_at [expr {$east - $::site}] [expr {$::first_row + $candidate * $::row}]]
    if {$gap_row eq "NULL"} continue
    set x [free_at $gap_row [expr {$east - $width}] $width -1]
    if {$x ne "" && $x >= $west} {
      put [list $repeater] $gap_row $x
      lappend ::repeaters $repeater
      return
    }
  }
  error "partition pin repeaters: no room in gap $gap for [$repeater getName]"
}
dict for {key items} $chains {
  foreach item $items {
    lassign $item distance pin_y inst iterm route
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set output [$iterm isOutputSignal]
    set target_row [expr {([dict get $heights $iterm] - $first_row) / $row}]
    set stage_name [string map {[ _ ] ""} "[$inst getName]_${pin}"]

    # Chain from the partition pin outwards, one gap at a time
    $iterm disconnect
    set inner [odb::dbNet_create $block ${stage_name}_stage[lindex $route 0]]
    $iterm connect $inner
    foreach gap $route next [lrange $route 1 end] {
      set repeater [odb::dbInst_create $block $repeater_master ${stage_name}_repeater$gap]
      [$repeater findITerm [expr {$output ? "A" : "Y"}]] connect $inner
      set inner [expr {$next eq "" ? $net : [odb::dbNet_create $block ${stage_name}_stage$next]}]
      [$repeater findITerm [expr {$output ? "Y" : "A"}]] connect $inner

      place_in_gap $repeater $gap $target_row
    }
  }
}

# Configuration nets that reach more than two partitions (cfg_addr and
# cfg_we) are split into a tree along the central channel: a repeater in
# each gap drives the partitions of the column east of it and the next
# repeater outwards. Left to repair, such a net ended on
# one BUFx24 at the region's south end that drove six partitions up to
# 600 um away (-581 ps in run FP1).
set central_row [expr {($central_y - $first_row) / $row}]
set broadcast_nets 0
foreach net [$block getNets] {
  set pins [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $part_master || ![$iterm isInputSignal]} continue
    if {![regexp $west_pin_nets [[$iterm getMTerm] getName]]} continue
    dict lappend pins [lsearch $lefts [[$inst getBBox] xMin]] $iterm
  }
  if {[llength [concat {*}[dict values $pins]]] <= 2 || [llength [$net getBTerms]]} continue
  set name [string map {[ _ ] ""} [$net getName]]
  foreach side [list [list 1 0] [list 2 3]] {
    set source $net
    foreach gap $side {
      if {![dict exists $pins $gap]} continue
      set repeater [odb::dbInst_create $block $repeater_master ${name}_broadcast$gap]
      set output [odb::dbNet_create $block ${name}_broadcast${gap}_net]
      [$repeater findITerm A] connect $source
      [$repeater findITerm Y] connect $output
      foreach iterm [dict get $pins $gap] {
        $iterm disconnect
        $iterm connect $output
      }
      set source $output

      place_in_gap $repeater $gap $central_row
    }
  }
  incr broadcast_nets
}
puts "partition pin repeaters: $broadcast_nets nets split along the central channel"

if {![llength $repeaters]} {
  error "partition pin repeaters: no partition pin net matches $west_pin_nets"
}
set repeater_nets [get_nets -of_objects [get_pins -of_objects [get_cells [lmap inst $repeaters {$inst getName}]]]]
set_dont_touch $repeater_nets
puts "partition pin repeaters: [llength $repeaters] on [llength $repeater_nets] nets"
puts "partition pin nets by band: [lsort -stride 2 -index 0 $band_use]"

# -----------------------------------------------------------------------------
# Top logic parts
# -----------------------------------------------------------------------------

# The table's part holds a band across the middle of the region, centred on
# the clock root's row. Each register of the other part, with its cone,
# goes to the end of the region nearer the pins and fixed cells that its
# own nets reach, so that the fill rows, the packet-memory port and the
# register port stand where their wires leave. In run FP2, with one fence
# over both ends, both rows' fill registers stood at the north end, and
# global route overflowed where the rows leave the region there. Each part
# is an exclusive fence. The region's rows at the height of the spine
# channels stay outside the fences, for the port buffers of mem_* and the
# south-edge ports, the hold cells of their paths and the wires that leave
# along the channels. In FP2 these cells were pushed east of the region,
# and 200 nets crossed its north-east face a second time.
lassign $fence_box region_x0 region_y0 region_x1 region_y1
# The fences' west and east edges are rounded inward to whole sites of the
# core's grid, since the partitions' edges are not on it. The detailed
# placer fills each site that a region's edge cuts with a placeholder cell
# that has no instance, and its padding check beside such a site reads that
# cell's master and stops with signal 11 (dpl::Opendp::placeGroups2). The
# cut sites lie under the partitions' outlines, so no free site is lost.
set region_x0 [expr {[$core xMin] + (($region_x0 - [$core xMin] + $site - 1) / $site) * $site}]
set region_x1 [expr {[$core xMin] + (($region_x1 - [$core xMin]) / $site) * $site}]
set spine_top [expr {[[$block getDieArea] yMax] - [um $spine_channel]}]
set spine_bottom [um $spine_channel]
set band_low [expr {[um $core_margin] + (([um [expr {$root_y - $table_band / 2}]] - [um $core_margin]) / [um $row_height]) * [um $row_height]}]
set band_high [expr {$band_low + (([um $table_band] + [um $row_height] - 1) / [um $row_height]) * [um $row_height]}]
set fence_boxes [dict create \
  table [list $region_x0 $band_low $region_x1 $band_high] \
  north [list $region_x0 $band_high $region_x1 $spine_top] \
  south [list $region_x0 $spine_bottom $region_x1 $band_low]]

# Mean height of the partition pins, ports and fixed cells that a register
# reaches through at most three gates, not counting its clock and nets of
# more than 64 pins
proc anchor_y {inst} {
  set sum 0
  set count 0
  set seen [dict create $inst 1]
  set cells [list $inst]
  for {set depth 0} {$depth < 4 && [llength $cells]} {incr depth} {
    set next {}
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm isClocked]} continue
        if {[llength [$net getITerms]] > 64} continue
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {[dict exists $seen $peer]} continue
          dict set seen $peer 1
          set master [$peer getMaster]
          if {[$master isBlock]} {
            set box [$other getBBox]
          } elseif {[$peer isFixed]} {
            if {[string match TAPCELL* [$master getName]]} continue
            set box [$peer getBBox]
          } else {
            if {![is_register $master]} { lappend next $peer }
            continue
          }
          incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    set cells $next
  }
  return [expr {$count ? $sum / $count : ""}]
}

set seed_side [dict create]
dict for {seed part} $seed_part {
  if {$part ne "ends"} {
    dict set seed_side $seed $part
    continue
  }
  set y [anchor_y [$block findInst $seed]]
  dict set seed_side $seed [expr {$y ne "" && $y >= [um $root_y] ? "north" : "south"}]
}

set fences [dict create]
dict for {part box} $fence_boxes {
  set fence [odb::dbRegion_create $block top_logic_$part]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence {*}$box
  dict set fences $part [list $fence [odb::dbGroup_create $fence top_logic_$part]]
}
set counts [dict create]
dict for {name inst} $members {
  set part [dict get $seed_side [dict get $seed_of $name]]
  lassign [dict get $fences $part] fence group
  $fence addInst $inst
  $group addInst $inst
  dict incr counts $part
}
puts "top logic fence: [dict size $members] cells from $seeds registers, by part $counts, table band y\
 [format %.2f [microns $band_low]] to [format %.2f [microns $band_high]] um"

# Cells that buffering and repair add join the part whose box holds them.
proc fence_at {y} {
  if {$y < $::spine_bottom || $y >= $::spine_top} { return "" }
  if {$y < $::band_low} { return south }
  return [expr {$y < $::band_high ? "table" : "north"}]
}

proc enfence {inst} {
  set box [$inst getBBox]
  set part [fence_at [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$part eq ""} { return 0 }
  lassign [dict get $::fences $part] fence group
  $fence addInst $inst
  $group addInst $inst
  return 1
}

# Cells that buffering and repair add inside a part's box join that part
# before each legalization, because an exclusive fence would push them out.
# A cell outside the region whose nets reach members alone is drawn in to
# the nearer face and joins too, since each such cell put two nets across
# the face.
proc join_fence {} {
  lassign $::fence_box west south east
  set joined 0
  set drawn 0
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$::block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $west || $x >= $east} {
        if {![serves_fence $inst]} continue
        set target [expr {$x < $west ? $west + [um 1.0] : $east - [$box getDX] - [um 1.0]}]
        $inst setLocation $target [$box yMin]
        incr drawn
      }
      if {![enfence $inst]} continue
      incr joined
      incr grown
    }
  }
  puts "top logic fence: $joined cells joined, $drawn drawn in"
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

# The timing-driven iterations keep none of their buffers. Kept, they were
# spread out of the exclusive fence, and 300 of the 535 cells that stood at
# the central channel's entrance (x 30 to 70 um, y 95 to 126 um) in run T7c
# were such buffers, on nets of the miss table and the fill rows. Repair
# after placement buffers these nets with the fence in place instead.
set start [clock seconds]
global_placement -timing_driven -keep_resize_below_overflow 0 \
  -density $place_density -pad_left 1 -pad_right 1
puts "global placement: [expr {[clock seconds] - $start}] s"

# Repeaters and boundary flops are released to legalization and repair from
# here.
unset_dont_touch $repeater_nets
foreach inst [concat $repeaters $boundary_cells] {
  $inst setPlacementStatus PLACED
}

# The chains are stitched by location once the flops have their places.
source flow/scripts/scan_stitch.tcl

# Constant inputs get a tie cell each, next to the pin. Synthesis left one
# TIELO for the unused configuration write bits of every partition (112
# partition pins across the die) and the phase gates' test enables.
foreach {master port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$master/$port
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, placed at the port.
# They follow the stitch, which joins the chain ends to
# the scan ports' nets. buffer_ports leaves out clock inputs and inputs held
# by case analysis.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The remaining inputs are buffered by hand at their pins: the clocks, the
# test mode, and the scan inputs whose nets end on a repeater, since
# buffer_ports leaves out an input whose loads are all buffers (sign-off
# found nine scan inputs without a port buffer in run T9). insert_buffer on a net driven by a port
# stops with a segmentation fault, so the buffers are made in the database.
set buffered 0
set core [$block getCoreArea]
set site [um $site_width]
set row [um $row_height]
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set loads [$net getITerms]
  set done 0
  foreach iterm $loads {
    if {[regexp {^input[0-9]+$|_port_buffer$} [[$iterm getInst] getName]]} { set done 1 }
  }
  if {$done} continue
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  set output [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $row)}]
  $buffer setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}] \
    [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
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

# Top logic parts: cells, their share of the part's rows, and members
# outside their part
proc row_area {x0 y0 x1 y1} {
  set area 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$width > 0 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set area [expr {$area + double($width) * [$box dy]}]
    }
  }
  return $area
}

set region_cells 0
set region_use {}
set outside 0
dict for {part pair} $fences {
  set fence [lindex $pair 0]
  lassign [dict get $fence_boxes $part] x0 y0 x1 y1
  set member_area 0
  foreach inst [$fence getRegionInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight]}]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} { incr outside }
  }
  set rows [row_area $x0 $y0 $x1 $y1]
  incr region_cells [llength [$fence getRegionInsts]]
  lappend region_use "$part [llength [$fence getRegionInsts]] cells [format %.1f [expr {100.0 * $member_area / $rows}]]%"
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

# Boundary flops: the farthest from its pin, by kind
set farthest [dict create spine 0 reset 0]
foreach group $boundary_groups {
  lassign $group kind pin_x pin_y inst
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  dict set farthest $kind [expr {max([dict get $farthest $kind], $distance)}]
}

set channel [open $reports/place.txt w]
foreach {label value} [list \
    wns_ps          [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ps          [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    cells           $cells \
    slvt_pct        [format %.1f [expr {100.0 * $slvt / $cells}]] \
    top_logic_cells $region_cells \
    top_logic_parts [join $region_use {, }] \
    top_logic_out   $outside \
    pin_repeaters   [llength $repeaters] \
    boundary_cells  "[llength $boundary_cells], spine flops within [format %.1f [microns [dict get $farthest spine]]] um and reset flops within [format %.1f [microns [dict get $farthest reset]]] um of their pins" \
    spine_flops     "$spine_in of $spine_flops in the spine channels" \
    core_buffers    "$port_in of $port_buffers in the spine channels" \
    runtime_s       [expr {[clock seconds] - $start}]] {
  puts $channel [format "%-16s %s" $label $value]
}
close $channel
puts [exec cat $reports/place.txt]

# The fences served placement alone. They are removed, so that the clock
# tree stage can legalize its buffers in the top logic region.
dict for {part pair} $fences {
  lassign $pair fence group
  foreach inst [$fence getRegionInsts] {
    $fence removeInst $inst
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $fence
}

save_stage 5_place
write_def $build/5_place.def
