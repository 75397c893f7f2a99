# ----------------------------------------------------------------------------
# droute.tcl
# Detailed routing
# ----------------------------------------------------------------------------

source flow/lib/open.tcl
source $build_dir/kit/rules.tcl
source flow/$design/route.tcl

# The clock trunk nets come routed and held as special nets (flow/lib/trunk.py)
read_db $build_dir/trunk.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_func
source $kit_dir/setRC.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
detailed_route \
  -output_drc $report_dir/droute_violations.rpt \
  -droute_end_iter $route_passes \
  -verbose 1

write_db $build_dir/droute.odb
