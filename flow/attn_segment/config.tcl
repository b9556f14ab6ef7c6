# =============================================================================
# config.tcl : segment partition settings by stage
# =============================================================================

set design            attn_segment
set sdc_func          constraints/attn_segment.func.sdc
set sdc_shift         constraints/attn_segment.shift.sdc
# DFFHQx4 and DFFLQx4 have no scan twin, so no step may bring them back.
set dont_use          {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Derived by scripts/outline.py --routed from the routed partition's area
# (10,675.8 um2 in segment-route-22, after release 1.4's coarser clock gates
# took the release 1.3 outline to 52.9%) for 54% and 3:2 within their bands. The
# width is a multiple of 1.728 um (site 0.054, M7 pitch 0.064) and the height
# a whole number of rows; the top puts each copy on its tracks by its origin.
set die_width         172.800
set die_height        115.290
# Rows start two rows above the south edge, so the edge rail has vias, and
# end one row below the north edge, so the top rail and its vias stay inside.
set core_margin_south 0.54
set core_margin_north 0.27
set macro_master      fakeram_256x64
# Banks 0 to 3 hold keys and 4 to 7 values (regular expressions on names).
set key_bank_pattern  {gen_bank\\?\[[0-3]\\?\]}
set value_bank_pattern {gen_bank\\?\[[4-7]\\?\]}
set macro_halo        1.08
# Growth of the placed cells to routing, and room for hold buffers at each
# macro's 74 inputs (five BUFx2 each), by which the CI check projects the
# placed partition to its routed utilization. Placement already holds the
# repaired netlist: from the scan-stitched placement that CI checks to
# routing, the cells grew by the hold buffers' room and 1.7% besides
# (segment-route-6).
set routed_growth     1.02
set hold_buffer_area  27.0
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25
set channel_row_width 14
set pin_layer         M5
set pin_track_pitch   0.048
set pin_track_offset  0.012
set pin_pitch_tracks  4

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set signal_layers     M2-M6
set clock_layers      M4-M6

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width        0.018
set m5_width          0.12
set m5_pitch          2.7
set m5_offset         0.300
set m6_width          0.288
set m6_pitch          2.7
# The macro grid places no M4-M5 via this close to a memory macro's pin edge,
# so that a via's M4 pad stays clear of the router's wire end at a signal pin
# on the same track (M4.S.2, 40 nm).
set pin_edge_via_gap  0.2
# The top feeds the M6 pins by via stacks in columns across the partition,
# both nets in each column; the partition's drop is measured from the same
# points. Columns stand on M7 tracks (offset 0.016, pitch 0.064).
set stack_pitch       10.24
set m7_track_offset   0.016
set m7_track_pitch    0.064
set ir_budget_pct     0.4
set supply_volts      0.70
set drop_activity     0.2
set clock_gate_power_w 1e-5
# Each macro counts its budgeted 1.5 mW plus the view's leakage.
set block_power_w     {fakeram_256x64 1.63e-3}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains by clock port, one scan_in and scan_out index each.
set scan_ports        {clk {0 1 2 3}}
set sync_first_stage  {*.stage1*}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density     0.62
set setup_margin      0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed; the platform's
# default clock wire is over twice as resistive.
set clock_wire_layer  M5
set clock_root_buffer BUFx12_ASAP7_75t_L
# BUFx12 was 114 of the partition's 147 tree cells and 2.5 of its 2.8 mW of
# tree power at full load. Without it the cluster's clock network read 19.7
# against 20.2 mW (power-3 against power-2); the clock slew stays far inside
# its limit.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew    25
# Leaves aimed at 33 ps of slew by default, which took 194 leaf buffers in
# the partition; at 45 ps, 130 (14.1 against 14.5 mm of clock wire), and the
# cluster's clock network read 19.8 against 21.1 mW (power-8 against power-7).
set clock_max_slew    45
set tree_setup_margin 10
# Flat timing across the top can read a partition's hold a few ps worse than
# the partition alone, so repair keeps 5 ps in hand at each end that misses
# it. Release 1.2 kept 10 ps and met flat hold by 10.2 ps.
set tree_hold_margin  5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment  0.25
set route_setup_margin 10
set route_hold_margin 5
# Cells on paths with slack beyond the setup margin are sized down or moved
# to a higher threshold voltage on the global routes, ahead of hold repair.
set recover_power     100
set fill_masters      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Twelve cells a cluster: 240 in all, 0.8% of the partition's placed
# instances. The reach bounds the
# Manhattan distance from any row site to the nearest cluster; 20 clusters
# give 30.2 um on the 174.528 um outline of release 1.3.
set spare_clusters     20
set spare_sample_pitch 2.16
set spare_reach        35
