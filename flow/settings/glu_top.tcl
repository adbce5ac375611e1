# =============================================================================
# glu_top.tcl : top flow settings
# =============================================================================

set top_module       glu_top
set clock_port       clk
set clock_period     1111
set sdc_flow         flow/sdc/glu_top_func.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set vt_list          {LVT RVT SLVT}
set slvt_max_pct     32
set flop_vt          L
set clock_gate_cell  ICGx1_ASAP7_75t_R
set clock_gate_min   4
# The partition's sources are read with the top's, so its macros are known.
set macro_masters    {fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64 fakeram7_128x64}

# Partitions are hardened apart and stand here as black boxes.
set black_boxes      {glu_part}

# The two reset synchronizers need the kit's asynchronous reset flop.
set synth_dont_use   {DFFHQx4_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set hold_buffers_per_macro_input 5
set cell_count_plan  14000

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The phase generator and the reset synchronizers stay out of scan, and the
# phase gates keep their own test enable.
set scan_enable_port scan_en
set scan_exclude     {u_clocks.* u_resets.u_core_sync.* u_resets.u_reg_sync.*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set route_layers     {M1 M7}
