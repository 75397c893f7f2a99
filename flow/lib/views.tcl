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
source flow/lib/flavours.tcl
read_db_flavour_libs {}
set ::clock_tree_built 1

# write_timing_model counts an input's driving cell into every arc from it,
# the clock port's too, so the views are written from copies of the
# constraints without set_driving_cell: the top drives the block's pins with
# its own cells.
set sdc_copy_dir $view_dir/sdc_in
file mkdir $sdc_copy_dir
foreach sdc_file [glob [file dirname $sdc_func]/*.sdc] {
  set in [open $sdc_file]
  set text [read $in]
  close $in
  set dropped [regsub -all -line {^\s*set_driving_cell\M.*$} $text \
                 "# set_driving_cell left out of the hand-off views" text]
  set out [open $sdc_copy_dir/[file tail $sdc_file] w]
  puts -nonewline $out $text
  close $out
  if {$dropped > 0} {
    utl::info FLW 90 "[file tail $sdc_file]: $dropped set_driving_cell line(s) left out of the views"
  }
}
read_sdc $sdc_copy_dir/[file tail $sdc_func]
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
