# =============================================================================
# floorplan_utilization.tcl : settings with a wrong utilization
# =============================================================================
# expect: FAIL utilization_setting

set utilization 0.60
