# ----------------------------------------------------------------------------
# clock.tcl
# Clock tree settings of rau
# ----------------------------------------------------------------------------

# ============================================================================
# Trunk
# ============================================================================

# A 4 x 4 grid of regions, each about 51 x 67 um, fed by an H-tree from the
# clock pin at the middle of the south edge
set trunk_clock          clk
set trunk_columns        4
set trunk_rows           4
set trunk_root_cell      BUFx16f_ASAP7_75t_L
set trunk_cell           BUFx12f_ASAP7_75t_L
set trunk_root_offset    6.0

# Gates and ungated sinks are split by region. A region's share smaller
# than the minimum joins the nearest larger group, and a group above the
# maximum is halved, so that the tree below each gate or driver has one
# level of clusters. A tap buffer drives at most 16 gates and drivers.
set trunk_group_min      8
set trunk_group_max      128
set trunk_tap_fanout     16
set trunk_driver_cell    BUFx4f_ASAP7_75t_L

# Branch points that drive at least this many taps take a stronger buffer
set trunk_branch_cells {6 BUFx16f_ASAP7_75t_L 10 BUFx24_ASAP7_75t_L}

# Tap buffers from the largest, for the tap balance after the tree, which
# starts from BUFx12f
set tap_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set tap_balance_tolerance 4
set tap_balance_passes    8

# Every cell with a pin on a trunk net is moved after the tree to the nearest
# site where each trunk pin window clears the M5 strap pairs and the windows
# of other trunk cells, and is fixed there (um). The window is the trunk
# stage's: the pin-access length around the pin, or the margin past a longer
# pin. On run 18's trunk stage, 117 of the 360 remaining violations met a
# strap or its stacks and 234 a window edge, most of them in windows that a
# strap or another cell's trunk pin had narrowed.
set trunk_strap_clearance  0.10
set trunk_window_clearance 0.10
set trunk_pin_access       0.60
set trunk_window_margin    0.10
set trunk_move_limit       8.0

# ============================================================================
# Leaf trees
# ============================================================================

set tree_clocks            {reg_clk}
set clock_buffers          {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer      BUFx8_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 40

# The kit's clock wire estimate is 51 ohm/um, where M5 has 19
set clock_wire_layer       M5

# Leaf buffers whose register clock pins exceed this slew at TT with the
# estimated wires move to the median of their registers (ps, um). Sign-off's
# bound is 60 ps with the routed wires. On run 17's clock stage the estimate
# put the worst leaf at 54.0 ps, and leaves of about 41 ps had their buffer
# 25 to 28 um from their registers; the global route's wires put one of them
# at 89.4 ps, the leaf whose routed wires gave 60.18 ps on run 16. Tried on
# run 17's placement, 5 leaf buffers moved 14 to 43 um and the worst estimate
# fell to 43.9 ps, at a clock gate's SRAM driver, which stays.
set leaf_slew_scene  typical
set leaf_slew_target 35
set leaf_move_least  2

# Leaf buffers further than this from the median of their registers move
# too (um). The leaf that failed sign-off on run 16 lay 35.5 um from its 6
# registers on run 17's clock database, with 25.2 ps estimated, and its
# routed wire was 84 um long; 30 of 1,892 leaf buffers lie further than
# 15 um from their registers there.
set leaf_move_reach  15

# ============================================================================
# Port registers
# ============================================================================

# Ports whose registers sign-off holds to the mean clock arrival
set port_register_ports {
  clk     {req_* res_* rop_* rsp_*}
  reg_clk {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
}

# ============================================================================
# Repair
# ============================================================================

# Margins in ps, and in percent of the Liberty and constraint limits
set setup_margin        10
set hold_margin         5
set hold_buffer_percent 20
set slew_margin         20
set cap_margin          20

# The kit's delay cells are barred with the other fractional drives. Hold
# repair alone may take them, since a delay cell gives more delay for its
# area than a buffer.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
