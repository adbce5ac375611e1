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

set parts [get_cells -quiet u_part*]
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
    } elseif {[string match u_part*/* $pin]} {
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
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source $sdc

# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1 by case analysis, so every register behind it goes
# untimed unless the constraints put a generated clock on the gate's output.
# Such a gate fails the run, since its registers would otherwise read as met.
set sourced {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sourced [get_full_name $source] 1
  }
}
set held_open {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set held 0
  foreach enable [get_pins -quiet [list $name/ENA $name/SE]] {
    if {[sta::pin_sim_logic_value $enable] eq "1"} { set held 1 }
  }
  if {!$held} continue
  if {![llength [get_property [get_pins $name/CLK] clocks]]} continue
  if {[dict exists $sourced $name/GCLK]} continue
  lappend held_open $name
}
if {[llength $held_open]} {
  error "[llength $held_open] clock gates are held open with no generated clock on their output, first: [lrange $held_open 0 3]"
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

# Worst paths of every group, and of those that cross a partition boundary
proc report_ends {ends file} {
  sta::redirect_file_begin $file
  sta::report_path_ends $ends
  sta::redirect_file_end
}

set failures 0
foreach {kind side} {setup max hold min} {
  report_ends [find_timing_paths -path_delay $side -group_path_count 5] $reports/${kind}_$tag.rpt
  set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 5]
  report_ends $crossing $reports/${kind}_boundary_$tag.rpt
  set crossing_worst "none"
  if {[llength $crossing]} {
    set crossing_worst [format %.1f [tcl::mathfunc::min {*}[lmap end $crossing {sta::time_sta_ui [$end slack]}]]]
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  # A mode in which no clock reaches the partitions times nothing across
  # their boundary, and its slack would read as met.
  set ok [expr {$worst >= 0.0 && [llength $crossing]}]
  if {!$ok} { incr failures }
  puts [format "%s flat_%s_%s: worst %.1f ps, total %.1f ps, worst across a partition boundary %s ps" \
    [expr {$ok ? "PASS" : "FAIL"}] $kind $tag $worst $total $crossing_worst]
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
