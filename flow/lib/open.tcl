# ----------------------------------------------------------------------------
# open.tcl
# Settings, kit views and corners for an OpenROAD stage
# ----------------------------------------------------------------------------

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
file mkdir $build_dir $report_dir
set_thread_count $threads

# ============================================================================
# Corners
# ============================================================================

define_corners {*}$corners
foreach corner $corners {
  foreach lib [cell_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# One typical view of each macro serves every corner
foreach corner $corners {
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# ============================================================================
# Physical views
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
