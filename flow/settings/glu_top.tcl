# =============================================================================
# glu_top.tcl : top flow settings
# =============================================================================

set top_module       glu_top
set clock_port       clk
set clock_period     1111
set sdc_flow         flow/sdc/glu_top_flow.sdc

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

# Registers kept apart from others with the same input
set synth_keep_registers {top_rst_n part_rst_n}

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

# Hardened partition views, the partition back end's by default
set part_master      glu_part
set part_views       [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/glu_part/views"}]

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------

# Two rows of four partitions, each 185.76 x 92.88 um, with the top logic
# region between columns 1 and 2 over the full die height and a west channel
# outside column 0's west-edge pins. Copies stand at multiples of 0.432 um in
# x (the common multiple of the site and of the M3 and M5 track pitches), so
# their pins and the top's tracks line up, and on whole rows in y.
#
#   width   = west_channel + 4 x 185.760 + 2 x column_channel + top_region + east_margin
#           = 11.664       + 743.040     + 2 x 11.664         + 49.680     + 1.224  = 828.936 um
#   height  = 2 x spine_channel + 2 x 92.880 + central_channel
#           = 2 x 11.880        + 185.760    + 11.880                = 221.400 um
#
# The spine channel is measured from the pin edge to the die edge and holds
# the 1.08 um core margin. The east margin holds it too, and one 0.144 um
# step of the partitions' placement on the pin tracks, because an outline
# that is not a multiple of that step (185.22 um) put column 3 0.036 um
# outside the core. The die is 0.184 mm2.
set site_width       0.054
set row_height       0.27
set core_margin      1.08
set west_channel     11.664
set top_region       49.680
set column_channel   11.664
set central_channel  11.880
set spine_channel    11.880
set east_margin      1.224

# Partition p sits in column p mod 4. Row 0 (p = 0 to 3) is R0 with its pins
# at the north die edge, row 1 (p = 4 to 7) MX with its pins at the south.
set part_instances   {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Core ports follow their partition pin, layer and x. mem_* lies on the
# north edge above the top logic region and the clock, reset, register and
# test ports on the south edge below it, each group west to east in the
# listed order, followed on the south edge by the top's own chains.
set mem_pin_order    {mem_req_valid mem_req_ready mem_req_id mem_req_addr
                      mem_fill_valid mem_fill_id mem_fill_beat mem_fill_data}
set mem_pin_layers   {M5 M3}
set south_pin_order  {clk test_clk reg_clk rst_n reg_rst_n test_mode scan_en
                      reg_req reg_ack reg_we reg_addr reg_wdata reg_rdata}
set south_pin_layers {M5 M3}

# Partition chains leave on the die edge nearest their partition, the west
# edge for columns 0 and 1 and the east edge for columns 2 and 3, at the
# height of the pins they reach.
set edge_pin_layers  {M4 M6}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Straps: width, spacing, pitch and offset (um). M5 and M6 serve the top's
# own rows and end at the partitions, whose M6 pins M7 joins.
set rail_width       0.018
set strap_m5         {0.12  0.072 5.4   0.300}
set strap_m6         {0.288 0.096 5.4   0.513}
set strap_m7         {0.544 4.856 10.8  2.0}
set strap_m8         {1.6   2.4   8.0   2.0}
set strap_m9         {1.6   2.4   8.0   2.0}

# Via arrays between the upper straps. The stock arrays break the V6 and V8
# spacing rules of the deck.
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

# Bumps: one array at 50 um with the rails alternating in x and y, each a
# 16 um pad fed on the M9 straps of its own rail under it. At the 8 um M9
# pitch every pad covers two straps of each rail wherever it lies, so the
# straps need not follow the bump grid when the die changes.
set bump_pitch       50.0
set bump_pad         16.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density    0.45

# Spine flops stand in the spine channel straight outside the partition pins
# that they serve, and each partition's last reset distribution flop beside
# its reset pin. Each group takes at most this many rows of its channel, the
# rows nearest the partition first.
set spine_pins       {^(fill|miss)_}
set reset_pin        rst_n
set spine_rows_max   24

# Repair buffers on nets that cross a partition can stand over it, up to
# half its height from the nearest row, so legalization may move cells this
# far (um in x and y).
set place_displacement {30 60}

# Registers fenced into the top logic region during placement, by their
# names after synthesis (a bus flop is NAME[bit]_reg), in two parts and the
# first that matches. The miss table holds a band across the middle of the
# region, at the clock root, so that its compare and allocate paths stay
# short. Spread over the whole region in the first try of run FP1, their
# wires cost 465 ps. The fill broadcast, register port and resets share both
# ends, where the spine channels and the south-edge ports are. The band's
# height (um) holds the table's cells after repair at about 40%.
set top_logic_parts  {
  ends  {u_miss_table.port_fill_* row_fill_*_reg u_spine_port?.row_fill_*_reg
         u_reg_port.* u_resets.* cfg_*_reg reg_rdata*_reg reg_ack_reg top_rst_n_reg}
  table {u_miss_table.* u_clocks.* mem_req_*_reg fill_drops*_reg drops_clear_reg
         entries_used*_reg table_full_reg}
}
set table_band       110.7

# Spine flops that the placement report counts against the spine channels
set spine_cells      {^(u_spine_port[0-9]|fill_(valid|beat|addr|data)|edge_miss_)}
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF* ICG*}
set port_buffer      BUFx2_ASAP7_75t_L

# Scan and configuration nets of the partitions get one repeater in each
# channel between their pin and the far end (the top logic region or the
# die edge). A stage is about 200 um of M6, on a band that takes at most this
# many of them and lies at most this far (um) from the pin.
set west_pin_nets    {^(scan_in|scan_out|cfg_)}
set west_repeater    BUFx6f_ASAP7_75t_L
set west_band_nets   12
set west_band_jog    15.0

# Scan chains of the top's own flops, on scan_in and scan_out from bit 192.
# The register port's synchronizers start a chain rather than end one.
set scan_chains      23
set scan_port_offset 192
set scan_chain_max   300
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_sync_first  {u_reg_port.u_req_sync.stage1_reg u_reg_port.u_ack_sync.stage1_reg}

# The top's chain ports lie on the south edge below the region, so its chains
# are cut as fans around them and start and end beside them. Bands that turn
# at their west end left chain ends up to 180 um from their ports (run FP3).
set scan_fans        1

# The register port's flops lead the chains that hold them, so that every
# chain ends on a core clock flop beside its port. Left in the order of the
# fan, chain 200 ended on the register port's acknowledge synchronizer and
# reached scan_out from reg_clk (runs FP8 and FP9).
set scan_root_order  {inst:u_clocks.u_reg_mux.u_cell}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

set clock_buffer     BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Clock root at the middle of the top logic region, on the central channel's
# row (x, y in um)
set clock_root       {419.688 110.7}
# The top's tree is delayed to the partitions' latency with delay cells,
# which take about 65 ps each at SS.
set delay_cell       HB4xp67_ASAP7_75t_L

# Trunks: buffer spacing of the longest (um), and for each column its detour
# lane's distance (um) from the region edge on its side. A detour keeps this
# far from the core's north and south edges, and none is shorter than the
# least length given. The buffer at each partition clock pin stands this far
# (um) west of it.
set trunk_segment    100.0
set trunk_lanes      {0.0 5.0 5.0 11.0}
set trunk_lane_margin 2.0
set trunk_lane_min   10.0
set trunk_leaf_offset 1.5

# Clock gates are copied down to leaf clusters of at most this many flops and
# this half perimeter (um), so that each copy drives its flops directly.
set gate_leaf_cell   ICGx2_ASAP7_75t_R
set gate_leaf_size   24
set gate_leaf_span   60.0

# Leaf balance: leaves earlier than this quantile of the leaf means by more
# than the tolerance (ps) get delay cells, listed in rising order of their
# step at SS (ps).
set leaf_quantile    0.9
set leaf_tolerance   12.0
set leaf_delay_cells {HB1xp67_ASAP7_75t_L 28 HB2xp67_ASAP7_75t_L 40
                      HB3xp67_ASAP7_75t_L 52 HB4xp67_ASAP7_75t_L 65}

# Delay chains: a wire stage reaches this far north or south (um) and back,
# and a chain has at most this many stages of each kind. The top's tree falls
# short of the partitions' latency by about twice as much at FF as at SS,
# and every stage adds more at SS, so the stages are kept short for the fit
# to share the error between the corners. With 100 um stages it took none,
# and the tree stayed 33 ps early at SS and 62 ps at FF.
set delay_segment    50.0
set delay_stage_max  12

# Hold repair after the tree, at SS and FF
set hold_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin      10
set hold_buffer_percent 8

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Global routing reaches one layer above the signal layers and gives it no
# capacity. The global router blocks its top layer over a block wherever the
# block obstructs the layer below, so with M7 on top the partitions' M6
# obstructions became M7 blockages and M7 had no north-south track over any
# partition. The detailed router stays on M2 to M7.
set route_global_layer M8

# Global-routing reserve (share of tracks withheld) on M2 to M4. Run TR1 gave
# the signal layers none: its global route read no overflow, and the detailed
# router left 7,905 markers after three iterations, 6,251 in the top logic
# region, most on M2 to M4, and 5,489 of them in the miss table's band, whose
# 10 by 20 um bins at the markers held 43 to 49% cell area on TR1's tree
# database. The partition routes with 0.25 on every signal layer. On TR1's
# tree, 0.25 on M2 to M7 left an overflow of 244 (118 on M6 and 81 on M7,
# along the channels and the east edge), and 0.25 on M2 to M4 alone left 5, on
# the east edge's partial gcells. A region adjustment over the band is not
# used: with 0.45 on M2 to M4 over it, the global router reported those
# layers' derated resources at 7.4, 6.2 and 7.8 times the original (a
# reduction of -639%, -518% and -680%) and went into its extra iterations.
set route_layer_adjustment 0.25

# Global route overflow up to which the repair at global route still runs
set route_repair_overflow 20

# Detailed router iteration limit (the limit counts from 0), and the global
# route overflow above which the router stops after its first iteration.
# TR1 stopped at the limit of 2 with the markers still falling (29,295,
# 9,906, 7,905); the partition converged at its eighth iteration.
set route_iterations   7
set route_overflow_cap 500

# -----------------------------------------------------------------------------
# Eco
# -----------------------------------------------------------------------------

# Passes of threshold-voltage swaps of each kind, and the setup slack (ps)
# that a cell must keep to be slowed for hold
set eco_passes       6
set eco_setup_keep   30

# Slew and capacitance margins (%) and hold margin (ps) on the extracted
# parasitics
set eco_slew_margin  10
set eco_cap_margin   10
set eco_hold_margin  10

# The router's last iteration, counted from 0, as in the partition's eco
# stage, whose stubborn-tile flow grew to 32 GB on a few markers
set eco_route_iterations 3
