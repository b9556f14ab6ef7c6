# =============================================================================
# config.tcl : cluster top settings by stage
# =============================================================================

set design            attn_cluster
set sdc_func          constraints/attn_cluster.func.sdc
set sdc_shift         constraints/attn_cluster.shift.sdc
# DFFHQx4 and DFFLQx4 have no scan twin, so no step may bring them back.
set dont_use          {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
set block_dir         [expr {[info exists ::env(FLOW_BLOCK_DIR)] ? $::env(FLOW_BLOCK_DIR) : "build/attn_segment"}]
set block_master      attn_segment
set block_lef         $block_dir/attn_segment.lef
set block_views       $block_dir/attn_segment_%s.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die follows from the partition outline: two rows of two partitions with
# a plain channel between them, around the spine. The channel is a multiple
# of 0.192 um (M5 and M7 pitches) and 8.64 um (rows and M6). Each copy's
# origin puts its M6 tracks on the top's: upright copies on a multiple of
# 0.192 um (M4 and M6 together), mirrored ones where y + H - 0.016 falls on
# an M6 track. The spine is at least the given height.
set row_channel       8.64
set spine_height      51.84
set upright_step      0.192
set m6_track_offset   0.016
set m6_track_pitch    0.064
set macro_master      fakeram_256x64
# Buffer macros by the unit that holds them (regular expressions on names).
set query_bank_pattern  {^u_query_buffer\.}
set output_bank_pattern {^u_output_buffer\.}
set bank_channel      8.928
set macro_halo        1.08
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25
set channel_row_width 14
# Fill and APB wires go straight down M7 over the partitions, beside the
# stack columns. At two tracks apart the fill bus asked global routing for
# more M7 than a gcell holds next to a column (cluster-route-15).
set pin_pitch_tracks  4
# Query and output pins fill the spine's edges. At two tracks apart their
# vias down from M6 collide at the die edge, so they stand up to three apart.
set spine_pin_tracks  3
set spine_pin_margin  0.5
set south_pin_span    120

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# The spine's own grid is the partition's (rails, M5 and M6). The M8 and M9
# mesh carries power only. Its M8 lies on the M6 straps of the spine and on
# the partitions' M6 pins, net on net, joined by discrete via stacks whose
# M7 is a landing of one stack. V6 and V7 arrays keep the cut pitches that
# pass the deck's via spacing.
set rail_width        0.018
set m5_width          0.12
set m5_pitch          5.4
set m5_offset         0.300
set m6_width          0.288
set m6_pitch          5.4
set m8_width          1.6
set m8_pitch          5.4
# M9 carries the current from the bumps to the corners of the die, which lie
# beyond the last row and column of bumps. At 1.6 um the drop at the corner
# stacks read 1.67% on VSS (make stack-drop); 2.4 um keeps the 1.0 um spacing
# of wide M9 between the nets.
set m9_width          2.4
set m9_pitch          8.0
set m9_offset         1.0
set stack_cut_pitch   0.114
set m6_cut_pitch      0.078
set stack_width       0.544
set stack_landing     0.8
# In the spine every second M5 strap of a net carries stacks.
set spine_stack_every 2
# Pins on M6 and M7 keep this much more than half a strap's width from the
# centre of a strap of their layer.
set strap_pin_gap     0.128
set partition_pin_pitch 2.7
set cover_width       0.8
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3
set bump_pitch        50.0
set pad_size          16.0
set ir_budget_pct     2.0
set supply_volts      0.70
set drop_activity     0.2
set clock_gate_power_w 1e-5
# Each partition counts its own floorplan estimate, rounded up.
set block_power_w     {fakeram_256x64 1.63e-3 attn_segment 50e-3}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Partition chains run through scan ports 0 to 15 in the RTL.
set scan_ports        {clk {16 17 18} pclk {19}}
set sync_first_stage  {*.stage1*}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density     0.60
set setup_margin      0
# Setup repair removed the buffer that apb_penable drove before the port
# buffers went in, and sign-off then found that port driving logic straight.
set keep_port_buffers 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The partitions' clock pins are sinks whose insertion their views give, so
# the tree balances the top's registers against the partitions' own.
set clock_wire_layer  M5
set clock_root_buffer BUFx12_ASAP7_75t_L
# As in the partition: no BUFx12 below the root, for clock power.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew    25
set clock_max_slew    45
set tree_setup_margin 10
# Flat timing reads the top's fill and query port registers up to 11 ps
# worse in hold than the top alone: with the partitions' registers in, the
# mean arrival that the port budgets count from moves (cluster-route-22), so
# the top keeps 15 ps in hand.
set tree_hold_margin  15

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment  0.25
set route_setup_margin 10
set route_hold_margin 15
# Cells on paths with slack beyond the setup margin are sized down or moved
# to a higher threshold voltage on the global routes, ahead of hold repair.
set recover_power     100
set fill_masters      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Twelve cells a cluster: 192 in all, 0.84% of the top's placed instances.
# The reach bounds the Manhattan distance from any spine row site to the nearest cluster; 16
# clusters give 34.6 um here.
set spare_clusters     16
set spare_sample_pitch 2.16
set spare_reach        40
