# =============================================================================
# top_finish.tcl : final database, netlist and parasitics
# =============================================================================

source flow/scripts/top_common.tcl

load_top_libraries
read_db $build/7_fixup.odb
set ::clock_tree_built 1
read_constraints [list $sdc_flow]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Hand-off files
# -----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
connect_supplies
check_supplies
write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog $build/final.v

# ASAP7 has one set of extraction rules, so both corners get the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_SS.spef
file copy -force $build/final_SS.spef $build/final_FF.spef

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

read_spef $build/final_SS.spef
report_checks -path_delay max -format end -group_path_count 10 > $reports/final_endpoints.rpt
report_checks -path_delay min -format end -group_path_count 10 >> $reports/final_endpoints.rpt

set channel [open $reports/final.txt w]
puts $channel [format "%-14s %.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "%-14s %.1f" hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
puts [exec cat $reports/final.txt]

file rename -force $build/final.odb.tmp $build/final.odb
