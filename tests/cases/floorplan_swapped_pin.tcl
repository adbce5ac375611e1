# =============================================================================
# floorplan_swapped_pin.tcl : two north pins swapped
# =============================================================================
# expect: FAIL pin_order

# fill_data[0] and rsp_data[0], both even pins on M5, trade places.
suppress_message PPL 70
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}
foreach name {{fill_data[0]} {rsp_data[0]}} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend boxes [list $name [$box xMin] [$box yMax] [$box getDX] [$box getDY] [[$box getTechLayer] getName]]
}
foreach this $boxes other [lreverse $boxes] {
  lassign $this name - - width height layer
  lassign $other - x y
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {($x + $width / 2.0) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}
