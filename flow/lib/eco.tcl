# ----------------------------------------------------------------------------
# eco.tcl
# Change orders on the routed database
# ----------------------------------------------------------------------------

source flow/lib/open.tcl
source $build_dir/kit/rules.tcl
source flow/$design/route.tcl

read_db $build_dir/droute.odb
set eco_flavours {SL R}

# The SLVT twins of the cells, for setup swaps, and the RVT twins, for hold
# swaps; the LEFs are read after the database, so that the masters join it
set base_vt_list $vt_list
foreach flavour $eco_flavours {
  set vt_list [list $flavour]
  foreach corner $corners {
    foreach lib [cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set vt_list $base_vt_list

# Parasitics of the routed database, extracted in a session of their own
# (flow/lib/extract.tcl), since extraction drops the router's patches. As in
# the timing sessions (flow/lib/timing.tcl), each corner reads them, and
# before the constraints as well as after them, so that at_mean_arrival
# measures the routed clock and set_load reaches the net models.
source flow/lib/timing.tcl
source flow/lib/clock_slew.tcl
source $kit_dir/setRC.tcl
read_corner_parasitics $build_dir/droute.spef
set ::clock_tree_built 1
read_checked_sdc $sdc_func
read_corner_parasitics $build_dir/droute.spef

# The block's own changes, each with its reason. A change that routes nets
# again sets eco_rerouted.
set eco_rerouted 0
source flow/$design/eco.tcl

write_db $build_dir/eco.odb

# ============================================================================
# Reports
# ============================================================================

# Rerouted nets are extracted again, after the database is written
if {$eco_rerouted} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
}
report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $report_dir/eco_endpoints.txt
report_checks -scenes fast -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $report_dir/eco_hold.txt
set stream [open $report_dir/eco_summary.txt w]
puts $stream [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "%-24s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "%-24s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $stream [format "%-24s %10.2f ps" "clock pin slew before" $clock_slew_before]
puts $stream [format "%-24s %10.2f ps" "clock pin slew after" $clock_slew_after]
puts $stream [format "%-24s %10d" "clock pins over target" [dict size $clock_slew_over]]
puts $stream [format "%-24s %10d" "clock drivers to SLVT" $clock_slew_swapped]
puts $stream [format "%-24s %10d" "cells swapped to SLVT" $swapped]
puts $stream [format "%-24s %10d" "cells swapped to RVT" $hold_vt_swapped]
puts $stream [format "%-24s %10d" "hold buffers added" $hold_buffers]
puts $stream [format "%-24s %10d" "hold misses left" [dict size $hold_skipped]]
puts $stream [format "%-24s %10s" "nets routed again" [expr {$eco_rerouted ? "yes" : "no"}]]
close $stream
