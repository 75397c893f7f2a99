# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block, one corner a session
# ----------------------------------------------------------------------------

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $threads

# A session holds one corner, so that each view takes only its own delays
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

# ============================================================================
# Timing view
# ============================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
write_spef $view_dir/${design}_$corner.spef

# ============================================================================
# Views common to the corners
# ============================================================================

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  write_sdc $view_dir/${design}_func.sdc
}
