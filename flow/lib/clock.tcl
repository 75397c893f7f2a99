# ----------------------------------------------------------------------------
# clock.tcl
# Clock tree, timing repair and hold repair
# ----------------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/instances.tcl
source $build_dir/kit/rules.tcl
source flow/$design/clock.tcl

read_db $build_dir/place.odb
read_checked_sdc $sdc_func
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells

# Trunk nets, which clock no register directly, stay on the trunk layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Trunk
# ============================================================================

set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
source flow/lib/clock_trunk.tcl
detailed_placement

# ============================================================================
# Leaf trees
# ============================================================================

# Only the nets below the clock gates and group drivers, and the register
# clock, get a tree; the trunk above them stays as built
foreach port $tree_clocks {
  lappend leaf_nets [[[$block findBTerm $port] getNet] getName]
}
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $leaf_nets " "] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets

# Spread of the clock arrival at flops, clock gates and SRAMs
proc report_sink_latency {file} {
  foreach group {flops gates macros} {
    set arrivals($group) {}
  }
  foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin is_register_clock] || [string match ICG* $master]} {
      switch -glob $master {
        ICG*    { set group gates }
        fake*   { set group macros }
        default { set group flops }
      }
      lappend arrivals($group) [get_property $pin arrival_max_rise]
    }
  }
  set stream [open $file w]
  puts $stream [format "%-8s %7s %8s %8s %8s %8s %8s" sinks count min p10 mean p90 max]
  foreach group {flops gates macros} {
    set sorted [lsort -real $arrivals($group)]
    set count [llength $sorted]
    if {$count == 0} continue
    set total [tcl::mathop::+ {*}$sorted]
    puts $stream [format "%-8s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $group $count [lindex $sorted 0] \
      [lindex $sorted [expr {$count / 10}]] [expr {$total / $count}] [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
  }
  close $stream
}

# Port registers against the mean arrival (flow/lib/port_registers.tcl)
source flow/lib/port_registers.tcl

# ============================================================================
# Propagated clocks
# ============================================================================

# The port budgets follow the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_checked_sdc $sdc_func
estimate_parasitics -placement
report_sink_latency $report_dir/clock_sinks_built.txt

# ============================================================================
# Leaf drivers
# ============================================================================

# The tree builder puts a leaf buffer at its branch point, which can lie far
# from the registers that it drives where they are few or spread apart, and
# the long leaf wire then gives a slow edge at the far registers. A leaf
# buffer of the tree builder with a register clock pin over the target at
# TT, with the estimated wires, or lying further than the reach from the
# median of its registers' positions, moves to that median, which shortens
# its longest wire, and is legalized with every other cell locked. The reach
# is needed because the estimate can miss a leaf whose wire the router
# lengthens. Trunk cells and clock gates stay where they are.
source flow/lib/clock_slew.tcl
proc leaf_drivers_over {} {
  global leaf_slew_scene leaf_slew_target
  set worst 0
  set drivers {}
  dict for {name entry} [clock_pin_slews $leaf_slew_scene] {
    lassign $entry slew pin
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $leaf_slew_target} continue
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [list $worst $drivers]
}

lassign [leaf_drivers_over] leaf_slew_before leaf_drivers
set leaf_candidates {}
dict for {name inst} $leaf_drivers {
  dict set leaf_candidates $name [list $inst 1]
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![dict exists $leaf_candidates [$inst getName]]} {
    dict set leaf_candidates [$inst getName] [list $inst 0]
  }
}
set leaf_moved {}
dict for {name candidate} $leaf_candidates {
  lassign $candidate inst over
  if {!$over && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  if {![string match clkbuf_* $name] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    utl::warn FLW 164 "$name: clock pins over [format %g $leaf_slew_target] ps at $leaf_slew_scene, not a leaf buffer of the tree builder, left"
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![[$load getMaster] isSequential] || [string match ICG* [[$load getMaster] getName]]} {
      set leaf 0
      break
    }
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {(!$leaf || [llength $xs] == 0) && !$over} continue
  if {!$leaf || [llength $xs] == 0} {
    utl::warn FLW 164 "$name: clock pins over [format %g $leaf_slew_target] ps at $leaf_slew_scene, drives more than registers, left"
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set units [$block getDbUnitsPerMicron]
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($units)}]
  if {$distance < ($over ? $leaf_move_least : $leaf_move_reach)} continue
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  dict set leaf_moved $name $inst
  utl::info FLW 165 [format "%s: moved %.1f um to the median of its %d registers (%s)" $name $distance [llength $xs] \
    [expr {$over ? "slew" : "reach"}]]
}
if {[dict size $leaf_moved]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $leaf_moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}
lassign [leaf_drivers_over] leaf_slew_after leaf_drivers_left
utl::info FLW 166 [format "leaf drivers: %d moved; worst clock pin slew at %s %.1f ps before, %.1f ps after, %d drivers still over %g ps" \
  [dict size $leaf_moved] $leaf_slew_scene $leaf_slew_before $leaf_slew_after [dict size $leaf_drivers_left] $leaf_slew_target]

# ============================================================================
# Tap balance
# ============================================================================

# Register clock pins below a tap, through buffers and clock gates
proc tap_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      lappend pins {*}[tap_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV)} $cell]} {
      lappend pins {*}[tap_sinks [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Mean of the late arrival at SS and the early one at FF, so that the
# balance serves setup and hold alike
proc tap_arrival {sinks} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / 2 / [llength $sinks]}]
}

# The taps see different wire lengths and loads above them. A tap whose
# registers arrive early gets a smaller buffer and one that arrives late a
# larger one, one size a pass, until its mean arrival is within the
# tolerance of the target, the median of the taps. Sizing adds no cell to
# the trunk.
set tap_sinks [dict create]
foreach inst $trunk_insts {
  if {[string match clock_tap_* [$inst getName]]} {
    dict set tap_sinks [$inst getName] [tap_sinks [[$inst findITerm Y] getNet]]
  }
}
set resized 0
for {set pass 1} {$pass <= $tap_balance_passes} {incr pass} {
  set means [dict create]
  dict for {name sinks} $tap_sinks {
    if {[llength $sinks]} {
      dict set means $name [tap_arrival $sinks]
    }
  }
  set sorted [lsort -real [dict values $means]]
  if {$pass == 1} {
    set target [lindex $sorted [expr {([llength $sorted] - 1) / 2}]]
  }
  set changed 0
  dict for {name mean} $means {
    if {abs($target - $mean) <= $tap_balance_tolerance} continue
    set inst [$block findInst $name]
    set index [lsearch -exact $tap_sizes [[$inst getMaster] getName]]
    set index [expr {$mean < $target ? $index + 1 : $index - 1}]
    if {$index < 0 || $index >= [llength $tap_sizes]} continue
    unset_dont_touch [get_cells $name]
    replace_cell [get_cells $name] [lindex $tap_sizes $index]
    set_dont_touch [get_cells $name]
    incr changed
  }
  utl::info FLW 68 [format "tap balance pass %d: target %.1f ps, taps %.1f to %.1f ps, %d resized" \
    $pass $target [lindex $sorted 0] [lindex $sorted end] $changed]
  incr resized $changed
  if {$changed == 0} break
}

# ============================================================================
# Scan order
# ============================================================================

source flow/lib/scan_order.tcl
estimate_parasitics -placement
report_clock_skew > $report_dir/clock_skew.txt
report_clock_latency > $report_dir/clock_latency.txt
report_sink_latency $report_dir/clock_sinks.txt
report_checks -scenes slow -path_delay max -digits 1 > $report_dir/clock_pre_repair_setup.txt
report_checks -scenes fast -path_delay min -sort_by_slack -group_path_count 300 -format end > $report_dir/clock_pre_repair_hold.txt

# ============================================================================
# Repair
# ============================================================================

set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
detailed_placement
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement

# A hold repair that runs out of buffers leaves its misses to the reports
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 67 "hold repair stopped: $message"
}
set_dont_use $hold_cells
detailed_placement
optimize_mirroring

# ============================================================================
# Trunk cells
# ============================================================================

# Each cell on a trunk net moves to the nearest site where its trunk pin
# windows clear the supply straps and each other, and is fixed there before
# the other cells legalize around it, so that the trunk stage can reach M6
# from every pin (flow/lib/trunk_place.py)
proc trunk_fix {name orient x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
write_db $build_dir/clock_unfixed.odb
exec openroad -no_splash -exit -threads $threads -python flow/lib/trunk_place.py --block $design \
  --build $build_dir --threads $threads --odb $build_dir/clock_unfixed.odb \
  --moves $build_dir/trunk_moves.tcl >@ stdout 2>@ stderr
source $build_dir/trunk_moves.tcl
file delete $build_dir/clock_unfixed.odb
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Checks
# ============================================================================

check_supplies
estimate_parasitics -placement
check_constraints clock

# ============================================================================
# Reports
# ============================================================================

report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 50 -format end > $report_dir/clock_endpoints.txt
report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/clock_paths.txt
report_checks -scenes fast -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $report_dir/clock_hold.txt
report_clock_skew > $report_dir/clock_skew_final.txt
report_sink_latency $report_dir/clock_sinks_final.txt
report_port_registers $report_dir/clock_port_registers.txt
report_instance_classes $report_dir/clock_instances.txt

set stream [open $report_dir/clock_summary.txt w]
puts $stream [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "%-24s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "%-24s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $stream
utl::teeFileBegin $report_dir/clock_area.txt
report_design_area
utl::teeFileEnd

# Scan enable at its test enables, clock gate clones included; last, since
# the report lifts the case value
source flow/lib/scan_enable.tcl
report_scan_enable_tree $report_dir/clock_scan_enable.txt {slow fast}

write_db $build_dir/clock.odb
