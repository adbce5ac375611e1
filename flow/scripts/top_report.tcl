# =============================================================================
# top_report.tcl : cell counts of the synthesized top
# =============================================================================

# Run in sta, which links the partitions as black boxes. OpenROAD would need a
# LEF view of glu_part for them.

set build $::env(BUILD_DIR)

suppress_msg 1212
foreach lib [lsort [glob $build/lib/asap7sc7p5t_*_SS_*.lib]] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design glu_top

# -----------------------------------------------------------------------------
# Counts by kind
# -----------------------------------------------------------------------------

set cells       0
set buffers     0
set ties        0
set flops       0
set clock_gates 0
set slvt        0
set blocks      0
set cell_area   0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells -quiet */$master]
  if {![llength $lib_cell]} {
    incr blocks
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [get_property $lib_cell area]}]
  if {[string match *_SL $master]} { incr slvt }
  if {[regexp {^(BUF|HB)} $master]} { incr buffers }
  if {[regexp {^TIE} $master]} { incr ties }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { incr flops }
  if {[string match ICG* $master]} { incr clock_gates }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set plan    14000
set ceiling 28000
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
set channel [open $build/reports/synth_summary.txt w]
foreach {label value} [list \
    design                 glu_top \
    cells                  $cells \
    logic_cells            [expr {$cells - $buffers - $ties}] \
    buffers                $buffers \
    ties                   $ties \
    flops                  $flops \
    clock_gates            $clock_gates \
    black_boxes            $blocks \
    cell_area_um2          [format %.1f $cell_area] \
    slvt_cells             $slvt \
    slvt_pct               [format %.1f $slvt_pct] \
    plan_cells             $plan \
    plan_ratio             [format %.2f [expr {double($cells) / $plan}]] \
    ceiling_cells          $ceiling] {
  puts $channel [format "%-16s %s" $label $value]
}
close $channel
puts [exec cat $build/reports/synth_summary.txt]

# A missing partition would leave its ports undriven without any error.
if {$blocks != 8} {
  error "expected 8 glu_part black boxes, found $blocks"
}
if {$slvt_pct > 32.0} {
  error "SLVT share [format %.1f $slvt_pct] % is over 32 %"
}
