# =============================================================================
# top_common.tcl : top views, corners and shared checks
# =============================================================================

source flow/scripts/common.tcl

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# Read after the kit's views, ahead of any netlist that instantiates them.
proc read_partition_views {args} {
  global part_views part_master
  if {[info exists ::partition_views_read]} return
  foreach file [list $part_views/$part_master.lef $part_views/${part_master}_SS.lib] {
    if {![file exists $file]} {
      error "partition view $file is missing"
    }
  }
  read_lef $part_views/$part_master.lef
  read_liberty $part_views/${part_master}_SS.lib
  set ::partition_views_read 1
}

proc load_top_libraries {} {
  load_libraries
  read_partition_views
}

# Kit, macro and partition views at each corner named, for the stages that
# balance the tree and repair hold at SS and FF together. The kit holds two
# files of the RVT SIMPLE view at FF, both of one release, so the first is
# read. The macros have one view, read for each corner.
proc load_top_corners {corners} {
  global platform lib_dir vt_list macro_masters part_views part_master
  define_corners {*}$corners
  suppress_message STA 1212

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_lef $part_views/$part_master.lef

  foreach corner $corners {
    foreach vt $vt_list {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    set view $part_views/${part_master}_$corner.lib
    if {![file exists $view]} {
      error "partition view $view is missing"
    }
    read_liberty -corner $corner $view
  }
}

# -----------------------------------------------------------------------------
# Units and queries
# -----------------------------------------------------------------------------

proc um {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }

proc partitions {} {
  set found {}
  foreach name $::part_instances {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "partition $name not found" }
    lappend found $inst
  }
  return $found
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Every buffer, inverter, delay cell and clock multiplexer that drives a
# clock net keeps its master and place through repair, so that the
# latencies that the tree stage fitted stay. Setup repair swapped 23 tree
# buffers to SLVT in run FP5 and took 105 ps off the top's registers at SS,
# and in runs FP8 and FP9 it swapped the top multiplexer (AO22x2) alone,
# which took about 60 ps off at SS and 20 ps at FF. The clock gates stay free,
# because repair_design stops (RSZ-3006) where it must buffer an enable net
# whose load is held, and dont_use keeps their masters.
proc hold_clock_tree {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(BUF|INV|HB|CKINV|AO22)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend names [$inst getName]
      }
    }
  }
  set ::clock_tree_held $names
  set_dont_touch [get_cells $names]
  return [llength $names]
}

# The hold ends before the supplies are connected, which global_connect
# skips on a cell that is held (4,420 tree pins left open in run FP6b).
proc free_clock_tree {} {
  unset_dont_touch [get_cells $::clock_tree_held]
}

# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------

# Standard cell area and the hold repair's share of it (um2), with the count
# of hold cells. Hold repair names its cells hold*; the tree's own delay
# cells are not counted.
proc hold_cell_area {} {
  set cell_area 0.0
  set hold_area 0.0
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [list $cell_area $hold_area $count]
}
