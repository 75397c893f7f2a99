# ----------------------------------------------------------------------------
# eco.tcl
# Change orders on the routed database
# ----------------------------------------------------------------------------

source flow/lib/open.tcl
source $build_dir/kit/rules.tcl
source flow/$design/route.tcl

read_db $build_dir/droute.odb

# The SLVT twins of the cells, for threshold swaps
set base_vt_list $vt_list
set vt_list {SL}
foreach corner $corners {
  foreach lib [cell_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
# Read after the database, so that the masters join it
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set vt_list $base_vt_list

set ::clock_tree_built 1
read_checked_sdc $sdc_func
source $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

# The block's own changes, each with its reason
source flow/$design/eco.tcl

write_db $build_dir/eco.odb
