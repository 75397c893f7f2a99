# ----------------------------------------------------------------------------
# route.tcl
# Global routing with timing repair
# ----------------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/instances.tcl
source $build_dir/kit/rules.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl
source flow/lib/clock_slew.tcl

read_db $build_dir/clock.odb

# ============================================================================
# Unloaded buffers
# ============================================================================

# Restitching the chains at the clock stage leaves buffers of the first
# stitch without loads. They go here, before any timing graph is built,
# because removing cells under a live graph crashed the repair.
set block [ord::get_db_block]
set removed 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
      lappend unloaded $inst
    }
  }
  if {[llength $unloaded] == 0} break
  foreach inst $unloaded {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 80 "$removed buffers without loads removed"

set ::clock_tree_built 1
read_checked_sdc $sdc_func
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells

# ============================================================================
# Scan enable tree
# ============================================================================

# The tree planned at placement must still reach every test enable at its
# depth, clock gate clones included, since the repairs leave it alone
source flow/lib/scan_enable.tcl
check_scan_enable_tree

# ============================================================================
# Global route
# ============================================================================

# Trunk nets, which clock no register directly, stay on the trunk layers.
# The tree builder gives them double spacing, which the trunk layers could
# not carry beside the 256-bit vectors and the reserved M7 tracks, so the
# clock nets route at the normal rule.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_iterations 30 \
  -congestion_report_file $report_dir/route_congestion.rpt \
  -verbose

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -digits 1 > $report_dir/route_pre_repair_setup.txt

# Moved and added cells get their routes again at the end
global_route -start_incremental
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
# Ports that the block gives more hold margin have their minimum input delay
# lowered by it for this repair; the constraints are read again after it
foreach {ports reference} $port_hold_ports {
  foreach name [list $ports $reference] {
    if {![info exists ::$name]} {
      utl::error FLW 125 "the constraints set no $name for the port hold margin"
    }
  }
  set_input_delay {*}[set ::$reference] -min [expr {-$port_hold_margin}] [set ::$ports]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
if {[llength $port_hold_ports]} {
  read_checked_sdc $sdc_func
}

detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_final.rpt

# ============================================================================
# Checks
# ============================================================================

check_supplies
estimate_parasitics -global_routing
check_constraints route

# ============================================================================
# Reports
# ============================================================================

report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $report_dir/route_endpoints.txt
report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/route_paths.txt
report_checks -scenes fast -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $report_dir/route_hold.txt

set stream [open $report_dir/route_summary.txt w]
puts $stream [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "%-24s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "%-24s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# The register clock pins' slew at TT with the global route's wires, which
# read higher than the routed ones (run 17: 89.4 ps at the pin that the
# routed wires of run 16 gave 60.18 ps)
set route_clock_slews [lsort -real -decreasing [lmap {name entry} [clock_pin_slews typical] {lindex $entry 0}]]
puts $stream [format "%-24s %10.1f ps" "worst clock pin slew TT" [lindex $route_clock_slews 0]]
puts $stream [format "%-24s %10d" "clock pins over 60 ps" [llength [lmap slew $route_clock_slews {expr {$slew > 60.0 ? 1 : [continue]}}]]]
close $stream
report_instance_classes $report_dir/route_instances.txt
utl::teeFileBegin $report_dir/route_area.txt
report_design_area
utl::teeFileEnd

write_db $build_dir/route.odb
