# ----------------------------------------------------------------------------
# rau.sdc
# Constraints of rau common to both modes
# ----------------------------------------------------------------------------

# Times in ps, loads in fF. The mode file sets mode, clk_period and
# reg_clk_period before sourcing this one.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Register clock crossings
# clk and reg_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or carries data held stable by a four-phase handshake, so the
# path is bounded to one core period to keep held bits together, and the hold
# check between unrelated edges is removed.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning, see above
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Functional mode ties scan enable low, so the scan flops take D and the
# clock gates follow their functional enables. Shift mode leaves it free: the
# tester switches it between shift and capture cycles, and it is timed there
# as a scan input, from the port through its tree to every SE pin and clock
# gate test enable.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Port budgets of the functional mode; every port takes half its clock
# period while shifting
proc port_budget {functional period} {
  if {$::mode eq "shift"} {
    return [expr {$period / 2.0}]
  }
  return $functional
}

# West lane request
set req_inputs  [get_ports {req_valid req_op[*] req_tag[*] req_beat[*] req_mask[*] req_addr[*] req_data[*]}]
set req_outputs [get_ports req_ready]
set budget [port_budget 722 $clk_period]
set_input_delay  {*}$core_outside -max $budget $req_inputs
set_input_delay  {*}$core_outside -min 0       $req_inputs
set_output_delay {*}$core_outside -max $budget $req_outputs
set_output_delay {*}$core_outside -min 0       $req_outputs

# West result
set res_outputs [get_ports {res_valid res_tag[*] res_beat[*] res_mask[*] res_data[*] res_error res_active}]
set budget [port_budget 500 $clk_period]
set_output_delay {*}$core_outside -max $budget $res_outputs
set_output_delay {*}$core_outside -min 0       $res_outputs

# East remote-op egress
set rop_inputs  [get_ports rop_credit]
set rop_outputs [get_ports {rop_valid rop_id[*] rop_op[*] rop_addr[*] rop_mask[*] rop_data[*] rop_active}]
set budget [port_budget 445 $clk_period]
set_input_delay  {*}$core_outside -max $budget $rop_inputs
set_input_delay  {*}$core_outside -min 0       $rop_inputs
set_output_delay {*}$core_outside -max $budget $rop_outputs
set_output_delay {*}$core_outside -min 0       $rop_outputs

# East response ingress
set rsp_inputs  [get_ports {rsp_valid rsp_id[*] rsp_data[*] rsp_active}]
set rsp_outputs [get_ports rsp_credit]
set_input_delay  {*}$core_outside -max $budget $rsp_inputs
set_input_delay  {*}$core_outside -min 0       $rsp_inputs
set_output_delay {*}$core_outside -max $budget $rsp_outputs
set_output_delay {*}$core_outside -min 0       $rsp_outputs

# South register port
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set budget [port_budget 5000 $reg_clk_period]
set_input_delay  {*}$register_outside -max $budget $reg_inputs
set_input_delay  {*}$register_outside -min 0       $reg_inputs
set_output_delay {*}$register_outside -max $budget $reg_outputs
set_output_delay {*}$register_outside -min 0       $reg_outputs

# North scan port, chain 31 on reg_clk
# Scan enable takes the half-period budget of the scan inputs. Its minimum
# delay of 0 from the mean clock arrival makes the tree's earliest arrival
# cover the clock skew of the flops at their SE pins.
set scan_core_inputs  [get_ports {scan_in[*] scan_en} -filter "name != scan_in\[31\]"]
set scan_core_outputs [get_ports {scan_out[*]} -filter "name != scan_out\[31\]"]
set budget [expr {$clk_period / 2.0}]
set_input_delay  {*}$core_outside -max $budget $scan_core_inputs
set_input_delay  {*}$core_outside -min 0       $scan_core_inputs
set_output_delay {*}$core_outside -max $budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0       $scan_core_outputs

set budget [expr {$reg_clk_period / 2.0}]
set_input_delay  {*}$register_outside -max $budget [get_ports {scan_in[31]}]
set_input_delay  {*}$register_outside -min 0       [get_ports {scan_in[31]}]
set_output_delay {*}$register_outside -max $budget [get_ports {scan_out[31]}]
set_output_delay {*}$register_outside -min 0       [get_ports {scan_out[31]}]

# In shift mode scan enable also reaches chain 31 and the register clock
# gates, across from clk. The crossing bound of one core period cannot hold
# from a port with half the shift period, so these paths are bounded by the
# shift period instead. Their hold check stays removed with the other
# crossings.
if {$mode eq "shift"} {
  set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# ============================================================================
# Resets
# ============================================================================

# Asynchronous resets
# rst_n and reg_rst_n assert asynchronously and are released through a reset
# synchronizer in their own domain. Their input delay only anchors the path:
# the wire to the synchronizer is bounded to one core period instead.
set_input_delay {*}$core_outside     0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check on the asynchronous resets, see above
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
