# =============================================================================
# scan.tcl : scan flop swap and scan enable
# =============================================================================

source flow/scripts/common.tcl

load_libraries
read_verilog $build/1_synth.v
link_design $top_module

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan enable net
# -----------------------------------------------------------------------------

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block ${scan_enable_port}_net]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN of the same threshold
# voltage. The pins differ, so swapMaster can't be used and each flop is
# rebuilt under its own name, which equivalence matches.
set swapped 0
set kept {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    lappend unscanned "$name ($master)"
    continue
  }
  set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable_net

  # Until the chains are stitched, SI takes the flop's own QN, so that every
  # SI is a timed endpoint and every QN carries one scan input's load.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_q]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------

# Synthesis tied SE of its own clock gates low. Every gate's SE joins scan_en,
# so shift clocks every flop.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[excluded [$inst getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $enable_net} continue
  $test_enable disconnect
  $test_enable connect $enable_net
  incr gates
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# -----------------------------------------------------------------------------
# Report and checkpoint
# -----------------------------------------------------------------------------

set channel [open $reports/scan.txt w]
puts $channel [format "%-22s %d" scan_flops $swapped]
puts $channel [format "%-22s %d" excluded_flops [llength $kept]]
puts $channel [format "%-22s %d" clock_gates_joined $gates]
puts $channel [format "%-22s %d" unscanned_sequential [llength $unscanned]]
foreach item $unscanned {
  puts $channel "  unscanned $item"
}
close $channel
puts [exec cat $reports/scan.txt]

if {[llength $unscanned]} {
  error "[llength $unscanned] sequential cells have no scan twin"
}

read_constraints [list $sdc_flow]
check_constraints $reports/scan_check_setup.rpt

save_stage 2_scan
write_verilog $build/2_scan.v
