# ----------------------------------------------------------------------------
# clock.tcl
# Clock tree settings of rau
# ----------------------------------------------------------------------------

# ============================================================================
# Tree
# ============================================================================

set clock_buffers          {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_cluster_size     24
set clock_cluster_diameter 40

# The kit's clock wire estimate is 51 ohm/um, where M5 has 19
set clock_wire_layer       M5

# The SRAM clock pins stay in the tree, which balances them with the flops.
# Nearly every flop sits behind a clock gate, so the ungated leaves lie 100
# to 200 um from most SRAMs, and hanging the SRAMs on them after the tree
# put them 200 ps later than the flops.

# ============================================================================
# Balance
# ============================================================================

# Early branches are delayed to the arrival that 90% of the sinks reach
# after the tree, with buffers of about 18 ps each, to within 10 ps
set balance_clocks       {clk}
set balance_buffer       BUFx2_ASAP7_75t_L
set balance_macro_buffer BUFx4_ASAP7_75t_L
set balance_step         18
set balance_tolerance    10
set balance_quantile     0.9
set balance_passes       4

# Ports whose registers sign-off holds to the mean clock arrival
set port_register_ports {
  clk     {req_* res_* rop_* rsp_*}
  reg_clk {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
}

# ============================================================================
# Repair
# ============================================================================

# Margins in ps
set setup_margin        10
set hold_margin         5
set hold_buffer_percent 20
