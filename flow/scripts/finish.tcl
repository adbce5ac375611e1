# =============================================================================
# finish.tcl : filler, final checks, netlist and parasitics
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/backend.tcl

# The stage that the layout is finished from: the swap stage, or the
# response port ECO after it (FINISH_FROM=7_rsp, flow/flow.mk).
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "7_swap"}]

load_corners {SS FF}
read_db $build/$finish_from.odb
set ::clock_tree_built 1
read_constraints [list $sdc_flow]
source $platform/setRC.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Filler and supplies
# -----------------------------------------------------------------------------

# ASAP7 fillers carry no metal above the rails, so they go in after routing.
set fillers {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
connect_supplies
check_supplies
check_macros

# -----------------------------------------------------------------------------
# Final checks
# -----------------------------------------------------------------------------

check_antennas -report_file $reports/finish_antenna.rpt

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires, first: [lrange $unrouted 0 4]"
}
puts "routing: every connected signal net has wires"

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
save_stage final
write_def $build/final.def

write_verilog -remove_cells [physical_masters] $build/final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The platform has one set of extraction rules, which serves both corners.
# Each corner is still extracted and written on its own, so that a second
# rule set needs no other change.
set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
foreach corner {SS FF} {
  set spef $build/final_$corner.spef
  file delete $spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  # The extractor reports an empty extraction as information only, and then
  # writes no file.
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction wrote no parasitics for $corner"
  }
}
foreach corner {SS FF} {
  read_spef -corner $corner $build/final_$corner.spef
}

# -----------------------------------------------------------------------------
# Final timing in func
# -----------------------------------------------------------------------------

set channel [open $reports/finish_summary.txt w]
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/finish_paths_max_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 \
    -format full_clock_expanded > $reports/finish_paths_min_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 50 -format end \
    > $reports/finish_endpoints_max_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 50 -format end \
    > $reports/finish_endpoints_min_$corner.rpt
  puts $channel [format "%-24s %s" wns_${corner}_ps [corner_slack $corner max]]
  puts $channel [format "%-24s %s" tns_${corner}_ps [corner_tns $corner]]
  puts $channel [format "%-24s %s" hold_${corner}_ps [corner_slack $corner min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.rpt

# Clock tree on extracted parasitics, with the SRAM clock pins' lead
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match sram_clk_* [$net getName]]} {
      lappend sram_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set latency [write_tree_report $reports/finish_tree.rpt clk $sram_pins]
foreach corner {SS FF} {
  lassign [dict get $latency $corner] mean least most
  puts $channel [format "%-24s %.1f" insertion_${corner}_ps $mean]
  puts $channel [format "%-24s %.1f" skew_${corner}_ps [expr {$most - $least}]]
}

dict for {item value} [area_figures] {
  puts $channel [format "%-24s %s" $item $value]
}
close $channel
puts [exec cat $reports/finish_summary.txt]
