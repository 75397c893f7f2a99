# ----------------------------------------------------------------------------
# clock.tcl
# Clock tree settings of rau
# ----------------------------------------------------------------------------

# ============================================================================
# Tree
# ============================================================================

set clock_buffers     {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer  M5

# The SRAM clock pins join the register tree after it is built, so that the
# tree builder does not give them a separate macro tree
set clock_late_sinks  {fakeregfile_64x64/rclk fakeregfile_64x64/wclk fakeram7_256x32/clk fakeram_256x128/clk fakeram7_64x256/clk}
