# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven placement, electrical repair and legalization
# ----------------------------------------------------------------------------

source flow/lib/open.tcl
source $build_dir/kit/rules.tcl

read_db $build_dir/floorplan.odb
read_checked_sdc $sdc_func
source $kit_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells
check_constraints place_start

# ============================================================================
# Global placement
# ============================================================================

# CI places without the timing weights, which take most of the stage's time
# and serve none of its checks
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
if {$::env(PLACE_MODE) eq "timing"} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# ============================================================================
# Scan chains
# ============================================================================

source flow/lib/scan_chains.tcl

# ============================================================================
# Scan enable tree
# ============================================================================

source flow/lib/scan_enable.tcl
build_scan_enable_tree
check_scan_enable_tree

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_design
repair_tie_fanout -separation 1 $tie_low_cell/L
repair_tie_fanout -separation 1 $tie_high_cell/H

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Checks
# ============================================================================

check_macros
check_supplies
estimate_parasitics -placement
check_constraints place

# ============================================================================
# Reports
# ============================================================================

report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $report_dir/place_endpoints.txt
report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/place_paths.txt
report_checks -scenes fast -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $report_dir/place_hold.txt

set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 macros 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDF* $name]} { dict incr counts scan_flops }
  if {[string match DFF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[string match BUF* $name]} { dict incr counts buffers }
}

set stream [open $report_dir/place_summary.txt w]
dict for {key value} $counts {
  puts $stream [format "%-24s %10d" $key $value]
}
puts $stream [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "%-24s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "%-24s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $stream
report_design_area
utl::teeFileBegin $report_dir/place_area.txt
report_design_area
utl::teeFileEnd
report_scan_enable_tree $report_dir/place_scan_enable.txt {slow fast}

# ============================================================================
# Database
# ============================================================================

write_db $build_dir/place.odb
write_verilog $build_dir/place.v
