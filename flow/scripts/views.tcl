# =============================================================================
# views.tcl : abstract, timing view, netlist and constraints
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/backend.tcl

# One corner a session. With several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
load_corners [list $corner]
read_db $build/final.odb

# The views are written without driving cells (::glu_views), because the
# timing model would count the clock port's driver into every arc.
set ::clock_tree_built 1
set ::glu_views 1
read_constraints [list $sdc_flow]

# The platform has one set of extraction rules, so the typical corner reads
# the slow corner's parasitics, which are the same values.
set spef $build/final_[expr {$corner eq "FF" ? "FF" : "SS"}].spef
read_spef $spef

set views $build/views
file mkdir $views

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib.tmp
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib

# -----------------------------------------------------------------------------
# Abstract, netlist and constraints
# -----------------------------------------------------------------------------

if {$corner eq "SS"} {
  # Every layer is blocked whole except M6, which is open in the bands that
  # the route stage kept for the top's east-west wires.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bands {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [format %.4f:%.4f [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {![llength $bands]} {
    error "no M6 bands for the top in $build/final.odb"
  }
  write_abstract_lef -bloat_factor 0 $views/$design.plain.lef
  puts [exec python3 flow/scripts/abstract.py $views/$design.plain.lef $views/$design.lef M6 [join $bands ,]]
  file delete $views/$design.plain.lef

  write_verilog -remove_cells [physical_masters] $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
}
