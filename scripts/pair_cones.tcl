# =============================================================================
# pair_cones.tcl : request queue lane-pair logic by area
# =============================================================================

# Traces the fan-in cones of the request queue's lane-pair flops back to
# registers and ports, and counts the cone's cells in each box against all
# cells there. Usage:
#   openroad -exit -no_init -threads 2 scripts/pair_cones.tcl
# with CONE_ODB naming the database (default: the partition's tree stage).

set odb [expr {[info exists ::env(CONE_ODB)] ? $::env(CONE_ODB) : "build/glu_part/6_cts.odb"}]
if {![file exists $odb]} {
  puts "FAIL input: no database at $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Boxes (um)
set boxes {
  queue  120 40 160 80
  south   80  0 160 40
}

# Lane-pair bits of the two 653-bit entries, stored flat as entry[0][0:1305]
set entry_bits 653
set pair_low   533

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  return [expr {[$master isBlock] || [string match "*DFF*" $name] || [string match "SDF*" $name] \
    || [string match "DLL*" $name] || [string match "ICG*" $name]}]
}

proc centre_in {inst x0 y0 x1 y1} {
  global dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc area_um2 {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Pair flops
set pending {}
set flops 0
foreach inst [$block getInsts] {
  if {![regexp {^u_req_queue\.entry\[0\]\[(\d+)\]} [plain_name $inst] -> bit]} continue
  if {$bit % $entry_bits < $pair_low} continue
  incr flops
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} { lappend pending $iterm }
  }
}
if {$flops != 2 * ($entry_bits - $pair_low)} {
  puts "FAIL input: $flops lane-pair flops found, not [expr {2 * ($entry_bits - $pair_low)}]"
  exit 1
}

# Fan-in cones
array set seen {}
set cone {}
while {[llength $pending]} {
  set iterm   [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set name [$inst getName]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    if {[is_register $inst]} continue
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend pending $input }
    }
  }
}

# Census
puts [format "CONE flops %d cells %d" $flops [llength $cone]]
foreach {name x0 y0 x1 y1} $boxes {
  set cone_cells 0
  set cone_area  0.0
  foreach inst $cone {
    if {![centre_in $inst $x0 $y0 $x1 $y1]} continue
    incr cone_cells
    set cone_area [expr {$cone_area + [area_um2 $inst]}]
  }
  set all_cells 0
  set all_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![centre_in $inst $x0 $y0 $x1 $y1]} continue
    incr all_cells
    set all_area [expr {$all_area + [area_um2 $inst]}]
  }
  puts [format "CONE %-6s x %g-%g y %g-%g: cone %d cells %.1f um2, all %d cells %.1f um2 of %d um2" \
    $name $x0 $x1 $y0 $y1 $cone_cells $cone_area $all_cells $all_area [expr {($x1 - $x0) * ($y1 - $y0)}]]
}
