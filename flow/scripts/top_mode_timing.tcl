# =============================================================================
# top_mode_timing.tcl : one mode at one corner on a routed top, with the
# sign-off constraints
# =============================================================================

# MODE is func, shift or capture and reads that mode's sign-off file;
# CORNER is SS, TT or FF. STAGE names the database and SPEF its extracted
# parasitics. One mode and one corner a session, since the test modes read
# the partitions' clock arrivals and the view's insertion as they are read,
# which mixes corners when two are loaded.
#
# The kit's clock gates carry their CLK to GCLK arcs under the condition
# ENA + SE, and OpenSTA passes no edge through a gate whose enable is held
# at 1, as in capture, so a session on the kit's own views leaves every
# register behind a gate untimed in that mode. The clock gate views here are
# run-time copies of the kit's sequential views with that condition taken
# off, so the arcs always pass. Nothing else in the copies differs.
#
# Written to reports/timing_STAGE_MODE_CORNER.tsv, tab-separated:
#   summary  setup_wns_ps hold_wns_ps hold_failing setup_failing slew_failing
#   hold     PIN SLACK_PS    for every endpoint with hold slack under 30 ps
#   setup    PIN SLACK_PS    for every endpoint with setup slack under 250 ps
# The mend stage reads the lists; an endpoint that a setup list leaves out
# has at least 250 ps of setup slack in that mode and corner.

source flow/scripts/top_common.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set stage  $::env(STAGE)
set spef   $::env(SPEF)
if {$mode ni {func shift capture}} {
  error "MODE $mode is not func, shift or capture"
}
if {$corner ni {SS TT FF}} {
  error "CORNER $corner is not SS, TT or FF"
}
foreach file [list $build/$stage.odb $spef] {
  if {![file exists $file]} { error "$file is missing" }
}
set hold_list_ps  30
set setup_list_ps 250
suppress_message STA 1212
suppress_message STA 1111

# Sequential views with the clock gates' arc condition taken off
proc gate_view {lib} {
  global build
  file mkdir $build/lib_gates
  set copy $build/lib_gates/[string map {.gz ""} [file tail $lib]]
  if {[string match *.gz $lib]} {
    set text [exec gzip -dc $lib]
  } else {
    set channel [open $lib]
    set text [read $channel]
    close $channel
  }
  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    error "$lib has no clock gate arc condition to take off"
  }
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    if {$group eq "SEQ"} { set lib [gate_view $lib] }
    read_liberty $lib
  }
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
  read_liberty $lib_dir/$master.lib
}
read_lef $part_views/$part_master.lef
read_liberty $part_views/${part_master}_$corner.lib

read_db $build/$stage.odb
read_spef $spef

# The sign-off files capture report_clock_latency, which OpenROAD refuses
# inside read_constraints' own capture (UTL-0102), so they are read plainly.
set ::clock_tree_built 1
read_sdc flow/sdc/glu_top_$mode.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

proc ends_under {min_max limit} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $min_max -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $limit] {
    lappend found [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
  return $found
}

set holds  [ends_under min $hold_list_ps]
set setups [ends_under max $setup_list_ps]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_failing 0
foreach item $holds  { if {[lindex $item 1] < 0} { incr hold_failing } }
set setup_failing 0
foreach item $setups { if {[lindex $item 1] < 0} { incr setup_failing } }

# Slew over the limit that sign-off reads (Liberty's or the SDC's)
set name timing_${stage}_${mode}_$corner
report_check_types -max_slew -violators > $reports/$name.rpt
set channel [open $reports/$name.rpt]
set slew_pins [dict create]
foreach line [split [read $channel] \n] {
  if {[string match *(VIOLATED)* $line]} { dict set slew_pins [lindex $line 0] 1 }
}
set slew_failing [dict size $slew_pins]
close $channel

set channel [open $reports/$name.tsv.tmp w]
puts $channel [join [list summary [format %.1f $setup_wns] [format %.1f $hold_wns] \
  $hold_failing $setup_failing $slew_failing] \t]
foreach item $holds  { puts $channel [join [list hold  [lindex $item 0] [format %.1f [lindex $item 1]]] \t] }
foreach item $setups { puts $channel [join [list setup [lindex $item 0] [format %.1f [lindex $item 1]]] \t] }
close $channel
file rename -force $reports/$name.tsv.tmp $reports/$name.tsv
report_checks -path_delay min -group_path_count 3 >> $reports/$name.rpt
report_checks -path_delay max -group_path_count 3 >> $reports/$name.rpt
puts [format "%s %s %s: setup %.1f ps, hold %.1f ps, %d hold and %d setup endpoints failing, %d slew pins over" \
  $stage $mode $corner $setup_wns $hold_wns $hold_failing $setup_failing $slew_failing]
