# =============================================================================
# flat_timing.tcl : flat timing of the top and its partitions
# =============================================================================

# Run in sta, one corner and one mode a session. Every input is named in the
# environment by flow/checks.mk. FLAT_TOP_SPEF=none times the top's nets as
# ideal wires, for a top that is not routed yet. The figures are then
# printed, but the verdict is a failure.

proc fail {message} {
  puts "FAIL input: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_V FLAT_PART_V FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name not set" }
}
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set sdc     flow/sdc/glu_top_$mode.sdc
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
set top_spef $::env(FLAT_TOP_SPEF)
set inputs [list $::env(FLAT_TOP_V) $::env(FLAT_PART_V) $::env(FLAT_PART_SPEF) $sdc]
if {$top_spef ne "none"} { lappend inputs $top_spef }
foreach file $inputs {
  if {![file isfile $file]} { fail "$file not found" }
}
file mkdir $reports

# Any error from here on ends the session with status 1.
if {[catch {

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $found]} { error "no $group $vt library at $corner" }
    read_liberty [lindex $found 0]
  }
}
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
foreach master $macros {
  read_liberty $lib_dir/$master.lib
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------

read_verilog $::env(FLAT_PART_V)
read_verilog $::env(FLAT_TOP_V)
link_design glu_top

# Partition copies by their master, since the top's repeaters for partition
# nets carry names that begin with u_part too.
set parts [get_cells -quiet -filter "ref_name == glu_part" *]
if {[llength $parts] != 8} { error "[llength $parts] partition instances, expected 8" }
if {![llength [get_cells -quiet u_part0/*]]} { error "glu_part has no netlist, it stands as a black box" }

# SPEF readers warn and carry on where names do not match, so every warning
# counts as a failure here.
set spef_log $reports/spef_${corner}_$mode.log
log_begin $spef_log
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach part $parts {
  read_spef -path [get_full_name $part] $::env(FLAT_PART_SPEF)
}
log_end
set channel [open $spef_log r]
set spef_text [read $channel]
close $channel
set spef_warnings [regexp -all -line {^Warning.*$} $spef_text]
if {$spef_warnings} {
  error "$spef_warnings warnings while reading parasitics, see $spef_log"
}

puts "FLAT read: top $::env(FLAT_TOP_V) with parasitics $top_spef,\
  partition $::env(FLAT_PART_V) in [llength $parts] copies with parasitics $::env(FLAT_PART_SPEF)"

# A net that a SPEF leaves out raises no warning, so the drivers without
# parasitics are counted. Inside a partition copy every one that drives a
# load must have them. Drivers of no load (clock tree dummy loads, unread
# inputs) have no wire and are left out.
set annotation $reports/annotation_${corner}_$mode.rpt
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set section ""
set missing [dict create part 0 top 0 partial 0]
set channel [open $annotation r]
foreach line [split [read $channel] \n] {
  if {[regexp {^Found [0-9]+ unannotated} $line]} {
    set section missing
  } elseif {[regexp {^Found [0-9]+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    # A name that is not found again counts as missing.
    set driver [get_pins -quiet $pin]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $pin]
    }
    if {$net eq "NULL"} continue
    if {[llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} continue
    if {$section eq "partial"} {
      dict incr missing partial
    } elseif {[regexp {^u_part[0-7]/} $pin]} {
      dict incr missing part
    } else {
      dict incr missing top
    }
  }
}
close $channel
puts [format "FLAT parasitics: %d loaded drivers without them in the partition copies, %d in the top, %d partly annotated" \
  [dict get $missing part] [dict get $missing top] [dict get $missing partial]]
if {[dict get $missing part]} {
  error "[dict get $missing part] drivers in the partition copies have no parasitics, see $annotation"
}

# -----------------------------------------------------------------------------
# Constraints and clock gates held open
# -----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1 by
# case analysis. The constant makes the cell's conditional falling arc active,
# and the timer then disables the unconditional arc, which alone carries the
# rising edge, so every register behind the gate goes untimed. A generated
# clock on GCLK does not help, because its source latency is searched through
# the same disabled arc and comes out as zero.
#
# The gate is open in silicon, so the constant is taken off exactly those ENA
# and SE pins. The case analysis moves from the ports that start the constant
# to every other load on the way, so that no other pin changes value, and the
# gate's own enable checks, which the constant had disabled, stay disabled.
# The clock then passes the gate with its propagated latency and keeps its
# reconvergence credit.

# clock_edges PIN: the transitions (rise, fall) at which a clock arrives
proc clock_edges {pin} {
  set edges {}
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} continue
    foreach transition {rise fall} {
      set iterator [$vertex path_iterator $transition max]
      while {[$iterator has_next]} {
        if {[string match "*(clock*" [[$iterator next] tag]]} {
          lappend edges $transition
          break
        }
      }
      $iterator finish
    }
  }
  return [lsort -unique $edges]
}

# held_gates: ICGs with a clock at CLK and ENA or SE at logic 1, as a
# dictionary of gate name to the gate and its held pins
proc held_gates {} {
  set held {}
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set pins {}
    foreach enable [get_pins -quiet -of_objects $gate -filter "direction==input"] {
      if {[get_property $enable lib_pin_name] ni {ENA SE}} continue
      if {[sta::pin_sim_logic_value $enable] eq "1"} { lappend pins $enable }
    }
    if {![llength $pins]} continue
    set clock_pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name==CLK"]
    if {![llength [get_property $clock_pin clocks]]} continue
    dict set held [get_full_name $gate] [list $gate $pins]
  }
  return $held
}

# open_held_gates: opens every gate that the case analysis holds open
proc open_held_gates {} {
  global opened
  set held [held_gates]

  # Used by the self-test alone, to show that a gate left held fails the run
  if {[info exists ::env(FLAT_SELFTEST_HOLD_GATE)] && $::env(FLAT_SELFTEST_HOLD_GATE) ne ""} {
    if {![dict exists $opened left_held] && [dict size $held]} {
      dict set opened left_held [lindex [lsort [dict keys $held]] 0]
      puts "FLAT self-test: [dict get $opened left_held] is left held open"
    }
    if {[dict exists $opened left_held]} { dict unset held [dict get $opened left_held] }
  }
  if {![dict size $held]} return

  # Walk back from each held pin to the ports whose case analysis starts its
  # constant. Every cell on the way loses its constant.
  set freed_pins {}
  set cone_cells {}
  set root_ports {}
  set drivers {}
  set stack {}
  dict for {name entry} $held {
    foreach pin [lindex $entry 1] {
      dict set freed_pins [get_full_name $pin] $pin
      lappend stack $pin
    }
  }
  while {[llength $stack]} {
    set pin [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_top_level_port]} {
        if {[get_property $other direction] eq "input"} {
          dict set root_ports [get_full_name $other] $other
          dict set drivers [get_full_name $other] $other
        }
      } elseif {[$other is_leaf] && [$other is_driver]} {
        set cell [$other instance]
        set cell_name [get_full_name $cell]
        if {[dict exists $cone_cells $cell_name]} continue
        dict set cone_cells $cell_name 1
        set constant_inputs 0
        foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
          if {[sta::pin_sim_logic_value $input] in {0 1}} {
            lappend stack $input
            incr constant_inputs
          }
        }
        if {!$constant_inputs} {
          error "a clock gate is held by $cell_name ([get_property $cell ref_name]), whose output is constant with no constant input"
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          dict set drivers [get_full_name $output] $output
        }
      }
    }
    $connected finish
  }

  # Every other load of a driver that loses its constant keeps it by its own
  # case analysis.
  set loads {}
  foreach {driver_name driver} $drivers {
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] || [$other is_driver]} continue
      set load_name [get_full_name $other]
      if {[dict exists $freed_pins $load_name]} continue
      if {[dict exists $cone_cells [get_full_name [$other instance]]]} continue
      set value [sta::pin_sim_logic_value $other]
      if {$value ni {0 1}} { error "$load_name on the constant net of $driver_name reads $value" }
      dict set loads $load_name [list $other $value]
    }
    $connected finish
  }

  foreach {port pin} $root_ports {
    if {[sta::pin_case_logic_value $pin] ni {0 1}} {
      error "port $port holds a clock gate open with no case analysis on it"
    }
    unset_case_analysis [$pin port]
  }
  dict for {load_name entry} $loads {
    set_case_analysis [lindex $entry 1] [lindex $entry 0]
  }
  dict for {name entry} $held {
    set gate [lindex $entry 0]
    set_disable_timing -from CLK -to ENA $gate
    set_disable_timing -from CLK -to SE  $gate
  }

  # Every other pin keeps its value, and the freed pins are no longer constant.
  set changed {}
  dict for {load_name entry} $loads {
    if {[sta::pin_sim_logic_value [lindex $entry 0]] ne [lindex $entry 1]} { lappend changed $load_name }
  }
  dict for {pin_name pin} $freed_pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { lappend changed $pin_name }
  }
  if {[llength $changed]} {
    error "[llength $changed] pins changed value when the clock gates were opened, first: [lrange $changed 0 3]"
  }
  dict incr opened gates [dict size $held]
  dict incr opened cells [dict size $cone_cells]
  dict incr opened ports [dict size $root_ports]
  dict incr opened loads [dict size $loads]
}

# The constraints take their port budgets from the mean clock arrival at the
# registers, measured after their case analysis, so every gate is opened as
# soon as a case analysis holds it.
proc open_after_case {args} {
  global opening
  if {$opening} return
  set opening 1
  open_held_gates
  set opening 0
}

set opened [dict create gates 0 cells 0 ports 0 loads 0]
set opening 0
set ::clock_tree_built 1
trace add execution set_case_analysis leave open_after_case
source $sdc
trace remove execution set_case_analysis leave open_after_case
open_held_gates
puts [format "FLAT clock gates: %d held open and opened, %d cells and %d ports lose their constant, %d other loads keep it by case analysis" \
  [dict get $opened gates] [dict get $opened cells] [dict get $opened ports] [dict get $opened loads]]

# Every register clock pin that is not held constant must see both edges of
# a clock, and no gate may stay held open.
sta::find_timing_cmd 0
set register_pins [get_pins -hierarchical -quiet -filter "is_register_clock==1"]
set constant_pins 0
set unclocked {}
foreach pin $register_pins {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant_pins
  } elseif {[llength [clock_edges $pin]] != 2} {
    lappend unclocked [get_full_name $pin]
  }
}
set clocks_ok [expr {![llength $unclocked] && [llength $register_pins]}]
puts [format "%s flat_clocks_%s_%s: %d register clock pins, %d held constant, %d without both clock edges%s" \
  [expr {$clocks_ok ? "PASS" : "FAIL"}] $corner $mode [llength $register_pins] $constant_pins [llength $unclocked] \
  [expr {[llength $unclocked] ? ", first: [lrange $unclocked 0 3]" : ""}]]
set still_held [lsort [dict keys [held_gates]]]
if {[llength $still_held]} {
  error "[llength $still_held] clock gates are held open, first: [lrange $still_held 0 3]"
}

# The partition's SRAM derate, which the partition constraints give for its
# typical-only macro views, holds in the flat run too.
foreach master $macros {
  set views [get_lib_cells -quiet */$master]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late  1.10 -cell_delay $views
  }
}

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set tag ${corner}_$mode
set boundary [get_pins -quiet -of_objects $parts]

# clock_arrival PIN: latest arrival of a rising clock edge, in ps
proc clock_arrival {pin} {
  set latest ""
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} continue
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![string match "*(clock*" [$path tag]]} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $iterator finish
  }
  return $latest
}

# The first gate of partition copy 0 by name, and the first register behind
# it, give a latency through the gate that must be equal in every mode.
set probe_gate [lindex [lsort [lmap gate [get_cells -quiet u_part0/* -filter "ref_name =~ ICG*"] {get_full_name $gate}]] 0]
if {$probe_gate eq ""} { error "partition copy 0 has no clock gate" }
set probe_clock [get_pins $probe_gate/CLK]
set probe_registers {}
set frontier [list [get_pins $probe_gate/GCLK]]
while {[llength $frontier]} {
  set next {}
  foreach driver $frontier {
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] || [$other is_driver]} continue
      if {[get_property $other is_register_clock]} {
        lappend probe_registers [list [get_full_name $other] $other]
      } else {
        lappend next {*}[get_pins -quiet -of_objects [$other instance] -filter "direction==output"]
      }
    }
    $connected finish
  }
  set frontier $next
}
if {![llength $probe_registers]} { error "clock gate $probe_gate reaches no register" }
lassign [lindex [lsort -index 0 $probe_registers] 0] probe_register probe_pin
sta::find_timing_cmd 0
set gate_arrival [clock_arrival $probe_clock]
set register_arrival [clock_arrival $probe_pin]
if {$gate_arrival eq "" || $register_arrival eq ""} { error "no rising clock arrival at $probe_gate/CLK or $probe_register" }
puts [format "FLAT latency %s: %.1f ps at %s/CLK, %.1f ps at %s, %.1f ps from the gate's input to the register" \
  $tag $gate_arrival $probe_gate $register_arrival $probe_register [expr {$register_arrival - $gate_arrival}]]

# Worst paths of every group, and of those that cross a partition boundary
proc report_ends {ends file} {
  sta::redirect_file_begin $file
  sta::report_path_ends $ends
  sta::redirect_file_end
}

set failures [expr {!$clocks_ok}]
foreach {kind side} {setup max hold min} {
  report_ends [find_timing_paths -path_delay $side -group_path_count 5] $reports/${kind}_$tag.rpt
  set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 5]
  report_ends $crossing $reports/${kind}_boundary_$tag.rpt
  set crossing_worst "none"
  set crossing_path "none"
  if {[llength $crossing]} {
    set crossing_worst [format %.1f [tcl::mathfunc::min {*}[lmap end $crossing {sta::time_sta_ui [$end slack]}]]]
    set crossing_end [lindex $crossing 0]
    foreach end $crossing {
      if {[$end slack] < [$crossing_end slack]} { set crossing_end $end }
    }
    set crossing_path "from [get_full_name [get_property $crossing_end startpoint]] to [get_full_name [get_property $crossing_end endpoint]]"
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  # A mode in which no clock reaches the partitions times nothing across
  # their boundary, and its slack would read as met.
  set ok [expr {$worst >= 0.0 && [llength $crossing]}]
  if {!$ok} { incr failures }
  puts [format "%s flat_%s_%s: worst %.1f ps, total %.1f ps, worst across a partition boundary %s ps" \
    [expr {$ok ? "PASS" : "FAIL"}] $kind $tag $worst $total $crossing_worst]
  puts [format "FLAT %s_%s: %d endpoints, %d violating, worst across a boundary %s" \
    $kind $tag [sta::endpoint_count] [sta::endpoint_violation_count $side] $crossing_path]
}
if {$top_spef eq "none"} {
  puts "FAIL input: no parasitics for the top, whose nets were timed as ideal wires"
  incr failures
}
puts [expr {$failures ? "FLAT TIMING $tag FAILED ($failures)" : "FLAT TIMING $tag PASSED"}]
exit [expr {$failures ? 1 : 0}]

} message]} {
  puts "FAIL input: $message"
  exit 1
}
