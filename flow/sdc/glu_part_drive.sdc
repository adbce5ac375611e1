# =============================================================================
# glu_part_drive.sdc : partition input drivers
# =============================================================================

# Kept apart from the mode files because the timing views are written without
# a driving cell, which write_timing_model would otherwise count into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
