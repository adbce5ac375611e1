# =============================================================================
# glu_top_common.sdc : top-level derates, port drivers and loads
# =============================================================================

# Sourced by every mode file after its clocks and case analysis, and ahead of
# the port delays, so that at_mean_arrival sees the final loads.

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
