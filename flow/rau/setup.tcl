# ----------------------------------------------------------------------------
# setup.tcl
# Settings of the rau block by flow stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

set design     rau
set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rau"}]
set report_dir $build_dir/reports
set threads    8

set macro_masters {fakeregfile_64x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x256}

# The first threshold voltage gives the flops and clock gates
set vt_list {L}

set sdc_func  constraints/rau_func.sdc
set sdc_shift constraints/rau_shift.sdc

# Slow for setup; hold at every corner, as sign-off judges it
set corners {slow fast typical}

# ============================================================================
# Synthesis
# ============================================================================

if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [concat rtl/rau_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/rau_pkg.sv]]
}
set synth_period_ps 1111

# DFFHQx4 has no scan twin, so plain flops map to DFFHQN
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_chains      32

# Plain flop to scan twin, both with an inverted output only
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# ============================================================================
# Floorplan
# ============================================================================

set aspect_ratio      1.3
set core_utilization  0.50

# Outline fixed at RTL freeze, in um; the floorplan reports the one that the
# cell area at the starting utilization would give
set frozen_die        {208.656 272.160}
set core_margin       2.16
set macro_halo        2.16
set macro_channel     8.64
set macro_orients     {R0 MY}
set pin_layers_side   {M4 M6}
set pin_layers_end    {M5}

# ============================================================================
# Placement
# ============================================================================

# Signals route up to M7; M8 and M9 carry power only
set signal_layers     {M2 M7}
set place_density     0.55

# ============================================================================
# Scan enable tree
# ============================================================================

# Levels from the loads up: name, most loads of one buffer, cell. The centre
# buffer takes the long wire from the root beside the port, so that no net
# of the tree spans more than about half the core. In shift mode the
# earliest arrival at a test enable must exceed the clock skew of the flops
# plus the hold uncertainty.
set scan_enable_levels {
  leaf    36 BUFx6f_ASAP7_75t_L
  region   8 BUFx8_ASAP7_75t_L
  branch   8 BUFx12f_ASAP7_75t_L
  centre   8 BUFx16f_ASAP7_75t_L
}
set scan_enable_root_cell   BUFx16f_ASAP7_75t_L
set scan_enable_root_offset 6.0
set scan_enable_clock       clk

# ============================================================================
# IR drop estimate
# ============================================================================

# The specification's SRAM power for the analysis, in mW, and a flat toggle
# rate in place of the workload's activity
set ir_macro_mw {
  fakeram_256x128   2.0
  fakeram7_64x256   2.0
  fakeregfile_64x64 1.0
  fakeram7_256x32   0.8
}
set ir_input_activity 0.02
set ir_corner         fast
set ir_supply         0.77
