# =============================================================================
# synth_report.tcl : cell counts of the synthesized netlist
# =============================================================================

source flow/scripts/common.tcl

# -----------------------------------------------------------------------------
# Counts by kind
# -----------------------------------------------------------------------------

set cells 0
set buffers 0
set slvt 0
set flops 0
set clock_gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set flop_fed 0

load_libraries
read_verilog $build/1_synth.v
link_design $top_module

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr clock_gates }
  set cell_area [expr {$cell_area + $area}]
}

# -----------------------------------------------------------------------------
# Hold buffer estimate at the macro inputs
# -----------------------------------------------------------------------------

# Every macro input driven straight from a flop is counted, with the clock
# pins left out. Inputs behind one gate are counted too when a flop drives
# that gate, since the short path remains.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *clk* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set fed 0
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [[$source getInst] getMaster]
      if {[regexp {^(DFF|SDF)} [$driver getName]]} { set fed 1 }
      if {!$fed && ![$driver isBlock]} {
        foreach input [[$source getInst] getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          foreach previous [[$input getNet] getITerms] {
            if {[$previous isOutputSignal] &&
                [regexp {^(DFF|SDF)} [[[$previous getInst] getMaster] getName]]} {
              set fed 1
            }
          }
        }
      }
    }
    incr flop_fed $fed
  }
}

set hold_estimate [expr {$flop_fed * $hold_buffers_per_macro_input}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
set channel [open $reports/synth_summary.txt w]
foreach {label value} [list \
    design                 $design \
    cells                  $cells \
    logic_cells_no_buffers [expr {$cells - $buffers - $flops - $clock_gates}] \
    buffers                $buffers \
    flops                  $flops \
    clock_gates            $clock_gates \
    macros                 $macros \
    cell_area_um2          [format %.1f $cell_area] \
    macro_area_um2         [format %.1f $macro_area] \
    slvt_pct               [format %.1f $slvt_pct] \
    macro_inputs_from_flops $flop_fed \
    hold_buffer_estimate   $hold_estimate \
    cells_with_hold        [expr {$cells + $hold_estimate}] \
    plan_cells             $cell_count_plan] {
  puts $channel [format "%-24s %s" $label $value]
}
close $channel
puts [exec cat $reports/synth_summary.txt]

if {$slvt_pct > $slvt_max_pct} {
  error "SLVT share [format %.1f $slvt_pct] % is over $slvt_max_pct %"
}
