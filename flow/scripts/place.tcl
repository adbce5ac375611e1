# =============================================================================
# place.tcl : timing-driven placement, repair and legalization
# =============================================================================

source flow/scripts/common.tcl

load_libraries
read_db $build/4_pdn.odb
set ::glu_flow 1
read_constraints [list $sdc_flow]
source $platform/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is for M1 to M3; the tree is
# routed on M5, which has 19.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-[lindex $route_layers 1] -clock M4-[lindex $route_layers 1]

check_constraints $reports/place_check_setup.rpt

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The request queue's compare logic east of the tag macros took 2,562 of the
# 4,341 markers that detailed route left (run R7h). A partial blockage over
# it during global placement only, since the legalizer takes it as a hard
# one, spreads those cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $queue_screen x0 y0 x1 y1 max_density
set screen [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
$screen setMaxDensity $max_density

set start [clock seconds]
global_placement -timing_driven -density $place_density \
  -pad_left 1 -pad_right 1
puts "global placement: [expr {[clock seconds] - $start}] s"
odb::dbBlockage_destroy $screen

source flow/scripts/scan_stitch.tcl

# Port buffers
# Without them a port drives every load of its net (req_addr bits carried up
# to 57 fF at global route) and the resizer leaves the net as it is, so hold
# cells on these nets cost the slow corner far more than they give the fast
# one. The clock and the scan ports stay unbuffered, since the chains are
# stitched once more after the tree.
set port_buffers [insert_port_buffers {name} {
  expr {$name ne $::clock_port && ![regexp {^scan_(in|out)\[} $name]}
}]
puts "port buffers: $port_buffers"

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Setup repair sees functional mode. The scan enable, left free above so
# that repair_design buffers its tree, would otherwise be timed against the
# core clock, which it never meets in any mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,buffer
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
connect_supplies
check_supplies
puts "repair and legalization: [expr {[clock seconds] - $start}] s"

save_stage 5_place
write_def $build/5_place.def
