# ----------------------------------------------------------------------------
# eco.tcl
# Change orders on the routed rau database
# ----------------------------------------------------------------------------

# ============================================================================
# Clock pin slew
# ============================================================================

# Sign-off holds every register clock pin to 60 ps of slew at TT. The clock
# stage builds the leaf trees with estimated wires, and no later stage sees
# the routed clock wires: run 16's routed block had 2 of 17,274 clock pins at
# 60.18 ps at TT, on a leaf net where a BUFx8 drives 6 scan flops. A leaf
# driver (buffer, inverter or clock gate) with a clock pin over the target
# here takes its SLVT twin, which has the same footprint and pins, so the
# routing stands, and gives a sharper edge. The change comes first, since it
# moves the leaf's arrival by a few ps, and the setup and hold swaps then time
# the block with it. A driver that is already SLVT, or still over after the
# swap, is reported and left to the clock stage.
set eco_clock_slew_target 55
set eco_clock_slew_scene  typical
set eco_clock_slew_rounds 2

proc eco_clock_slew_over {} {
  global eco_clock_slew_target eco_clock_slew_scene
  set over {}
  set worst 0
  dict for {name entry} [clock_pin_slews $eco_clock_slew_scene] {
    lassign $entry slew pin
    set worst [expr {max($worst, $slew)}]
    if {$slew > $eco_clock_slew_target} {
      dict set over $name $pin
    }
  }
  return [list $worst $over]
}

set clock_slew_swapped 0
lassign [eco_clock_slew_over] clock_slew_before clock_slew_over
set clock_slew_over_before [dict size $clock_slew_over]
utl::info FLW 161 [format "clock pin slew at %s: worst %.2f ps, %d pins over %g ps" \
  $eco_clock_slew_scene $clock_slew_before $clock_slew_over_before $eco_clock_slew_target]
for {set round 1} {$round <= $eco_clock_slew_rounds && [dict size $clock_slew_over] > 0} {incr round} {
  # The drivers of the pins' nets, read out before any swap
  set drivers {}
  dict for {name pin} $clock_slew_over {
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $net_pin direction] eq "output"} {
        set cell [get_cells -of_objects $net_pin]
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  set changed 0
  dict for {name cell} $drivers {
    set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
    if {[string match *_ASAP7_75t_L $master]} {
      regsub {_L$} $master _SL twin
      replace_cell $cell $twin
      incr clock_slew_swapped
      incr changed
      utl::info FLW 162 "$name: $master to $twin for clock pin slew"
    } else {
      utl::warn FLW 163 "$name ($master): clock pins over the slew target, no twin left to take"
    }
  }
  lassign [eco_clock_slew_over] clock_slew_after clock_slew_over
  utl::info FLW 161 [format "clock pin slew round %d: %d drivers swapped; worst %.2f ps, %d pins over %g ps" \
    $round $changed $clock_slew_after [dict size $clock_slew_over] $eco_clock_slew_target]
  if {$changed == 0} break
}
lassign [eco_clock_slew_over] clock_slew_after clock_slew_over

# ============================================================================
# Port registers
# ============================================================================

# Sign-off holds each register on a port path within 55.6 ps of its clock's
# mean arrival (flow/lib/port_registers.tcl). The clock stage meets it with
# the estimated wires, and the routed wires move it: run 23's sign-off had
# rop_valid's register 55.9 ps after the mean at SS, on a leaf buffer 30 um
# from its group's tree, where run 21 had 52.0. A register later than the
# bar less the margin at the slow corner, with the routed parasitics, takes
# the SLVT twin of the first LVT driver on its clock path, counting up from
# its leaf and at most eco_port_levels drivers up, so that the change stays
# within its leaf tree. The twin has the same footprint and pins, so the
# routing stands. It comes before the setup and hold swaps, which then time
# the block with it. A register still late is reported and left to the
# clock stage; one earlier than the bar at the fast corner is only reported.
source flow/$design/clock.tcl
source flow/lib/port_registers.tcl
set eco_port_margin 5
set eco_port_levels 2
set eco_port_rounds 2

# Worst offset and the late registers' clock pins, of every clock, at the slow corner
proc eco_port_late {} {
  global port_register_ports eco_port_margin
  set worst -1e9
  set late {}
  dict for {clock patterns} $port_register_ports {
    lassign [port_register_offsets $clock $patterns arrival_max_rise] mean bar offsets pins
    dict for {cell offset} $offsets {
      set worst [expr {max($worst, $offset)}]
      if {$offset > $bar - $eco_port_margin} {
        dict set late $cell [dict get $pins $cell]
      }
    }
  }
  return [list $worst $late]
}

# Port registers earlier than the bar at the fast corner
proc eco_port_early {} {
  global port_register_ports
  set early 0
  dict for {clock patterns} $port_register_ports {
    lassign [port_register_offsets $clock $patterns arrival_min_rise] mean bar offsets
    dict for {cell offset} $offsets {
      if {$offset < -$bar} { incr early }
    }
  }
  return $early
}

# The drivers of a clock pin's path, leaf first, at most count of them, as
# timer cells: a name with brackets is not found by name in the database
proc eco_clock_drivers {pin count} {
  set drivers {}
  while {[llength $drivers] < $count} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    lappend drivers $cell
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $input]
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set pin $input
      }
    }
    if {$pin eq ""} break
  }
  return $drivers
}

set port_swapped 0
lassign [eco_port_late] port_worst_before port_late
set port_late_before [dict size $port_late]
utl::info FLW 187 [format "port registers at the slow corner: worst %.1f ps after the mean, %d past the bar less %g ps" \
  $port_worst_before $port_late_before $eco_port_margin]
for {set round 1} {$round <= $eco_port_rounds && [dict size $port_late] > 0} {incr round} {
  # Drivers to swap, read out before any swap
  set drivers {}
  dict for {name pin} $port_late {
    set found 0
    foreach cell [eco_clock_drivers $pin $eco_port_levels] {
      set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
      if {[string match *_ASAP7_75t_L $master]} {
        dict set drivers [get_full_name $cell] [list $cell $master $name]
        set found 1
        break
      }
    }
    if {!$found} {
      utl::warn FLW 188 "$name: late port register, no LVT driver within $eco_port_levels levels"
    }
  }
  dict for {driver entry} $drivers {
    lassign $entry cell master register
    regsub {_L$} $master _SL twin
    replace_cell $cell $twin
    incr port_swapped
    utl::info FLW 189 "$driver: $master to $twin for the port register $register"
  }
  lassign [eco_port_late] port_worst_after port_late
  utl::info FLW 187 [format "port registers round %d: %d drivers swapped; worst %.1f ps after the mean, %d past the bar less %g ps" \
    $round [dict size $drivers] $port_worst_after [dict size $port_late] $eco_port_margin]
  if {[dict size $drivers] == 0} break
}
lassign [eco_port_late] port_worst_after port_late
dict for {name pin} $port_late {
  utl::warn FLW 188 "$name: port register still late after the swaps"
}
set port_early [eco_port_early]
if {$port_early > 0} {
  utl::warn FLW 188 "$port_early port registers earlier than the bar at the fast corner"
}

# ============================================================================
# Threshold swap on failing setup paths
# ============================================================================

# LVT cells on the worst setup paths take their SLVT twin, which has the
# same footprint and pins, so the routing stands as it is. Each round swaps
# the data-path cells of up to 200 failing paths and times them again.
set eco_slack_margin 5
set eco_rounds       6
set eco_paths        200

set block [ord::get_db_block]
set swapped 0

# One pass of setup swaps, up to eco_rounds rounds; it runs again after the
# hold swaps, which can slow a shared cell. RVT cells are not LVT, so a
# cell swapped for hold is never swapped back.
proc eco_setup_swaps {} {
  global eco_rounds eco_slack_margin eco_paths swapped
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    utl::info FLW 80 [format "swap round %d: worst setup slack %.1f ps" $round $worst]
    if {$worst >= $eco_slack_margin} break

    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 \
                        -slack_max $eco_slack_margin -sort_by_slack] {
      foreach pin [[$path_end path] pins] {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master] || [[$inst getMaster] isSequential]} continue

        # A path starts with its clock's tree, whose cells keep their threshold
        set clock_cell 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
          }
        }
        if {!$clock_cell} {
          dict set cells [$inst getName] [list $cell $master]
        }
      }
    }
    if {[dict size $cells] == 0} break

    dict for {name entry} $cells {
      lassign $entry cell master
      regsub {_L$} $master _SL twin
      replace_cell $cell $twin
      incr swapped
    }
    utl::info FLW 81 "swap round $round: $swapped cells swapped to SLVT so far"
  }
}
eco_setup_swaps

# ============================================================================
# Threshold swap on failing hold paths
# ============================================================================

# Most hold misses of the routed block are a few ps at the SRAM write data
# and the scan inputs. An LVT cell on such a path, the launching register
# included, takes its RVT twin, which is slower and has the same footprint
# and pins, so no wire changes. A cell is swapped only where the setup slack
# at its output covers the slower cell; clock tree cells and the capturing
# register keep their threshold. Up to four rounds.
set eco_hold_vt_rounds    4
set eco_hold_vt_setup_min 25
set eco_hold_vt_paths     2000

set hold_vt_swapped 0
for {set round 1} {$round <= $eco_hold_vt_rounds} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 93 [format "hold swap round %d: worst hold slack %.1f ps" $round $worst]
  if {$worst >= 0} break

  # Cells of the failing paths, read out before the next timing query. They
  # are taken through the timer's objects, since a name with brackets is
  # not found by name in the database.
  set path_cells {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_hold_vt_paths \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set capture_cell [get_cells -quiet -of_objects [$path_end pin]]
    set capture [expr {$capture_cell eq "" ? "" : [get_full_name $capture_cell]}]
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {$name ne "" && $name ne $capture} {
        dict set path_cells $name $cell
      }
    }
  }

  set cells {}
  dict for {name cell} $path_cells {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_L [$master getName]]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    set setup 1e9
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
      }
    }
    if {!$clock_cell && $setup >= $eco_hold_vt_setup_min} {
      lappend cells $cell [$master getName]
    }
  }
  if {[llength $cells] == 0} break

  foreach {cell master} $cells {
    regsub {_L$} $master _R twin
    replace_cell $cell $twin
    incr hold_vt_swapped
  }
  utl::info FLW 94 "hold swap round $round: $hold_vt_swapped cells swapped to RVT so far"
}
if {$hold_vt_swapped > 0} {
  eco_setup_swaps
}

# ============================================================================
# Hold repair after detailed routing
# ============================================================================

# Runs only where the routed parasitics leave a hold miss at the fast
# corner. The resizer's own hold repair times new buffers at its estimate,
# which sees none of the misses of the extracted wires, and the timer
# crashes on a path search once incremental global routing has started. So
# every failing endpoint is read first, then gets a chain of buffers of its
# own, as many as its miss needs and its setup slack allows. New buffers are
# placed with every other cell locked, the nets of new cells lose their
# wires, and the router routes them again.
# Off for run 11: on its routed database, the detailed route that follows
# 113 buffers on 101 endpoints walked every tile in each pass (28 minutes a
# pass at 8 threads, 43 GB), and its first pass left 776 violations, so the
# repair could not finish within a session. The misses are reported instead.
set eco_hold_repair    0
set eco_hold_cell      BUFx2_ASAP7_75t_L
set eco_hold_fast_ps   8
set eco_hold_slow_ps   20
set eco_hold_margin    2
set eco_hold_setup_min 10
set eco_hold_endpoints 5000
set hold_master [[ord::get_db] findMaster $eco_hold_cell]
set hold_in  A
set hold_out Y

set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 82 [format "worst hold slack after the threshold swaps %.1f ps" $worst_hold]
set hold_buffers 0
set hold_skipped {}
if {$worst_hold < 0 && !$eco_hold_repair} {
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_hold_endpoints \
                      -endpoint_path_count 1 -slack_max 0] {
    dict set hold_skipped [get_full_name [$path_end pin]] off
  }
  report_checks -scenes fast -path_delay min -sort_by_slack -slack_max 0 \
    -group_path_count 5000 -format end > $report_dir/eco_hold_misses.txt
  utl::warn FLW 88 "hold repair is off; failing endpoints in $report_dir/eco_hold_misses.txt"
} elseif {$worst_hold < 0} {
  # Every failing endpoint, with the buffers it needs, before any edit. The
  # path ends are read out before the next timing query, which frees them.
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_hold_endpoints \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    lappend failing [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  set candidates {}
  foreach entry $failing {
    lassign $entry pin_name hold
    if {[llength [get_ports -quiet $pin_name]]} {
      dict set hold_skipped $pin_name port
      continue
    }
    set pin [get_pins $pin_name]
    set count [expr {int(ceil((-$hold + $eco_hold_margin) / double($eco_hold_fast_ps)))}]
    set setup [get_property $pin slack_max]
    if {$setup < $count * $eco_hold_slow_ps + $eco_hold_setup_min} {
      dict set hold_skipped $pin_name $setup
      continue
    }
    lappend candidates [list [sta::sta_to_db_pin $pin] $count]
  }

  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental

  foreach candidate $candidates {
    lassign $candidate iterm count
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    # Each buffer goes between the endpoint and the net that drives it now
    for {set k 0} {$k < $count} {incr k} {
      set net [$iterm getNet]
      incr hold_buffers
      set buffer [odb::dbInst_create $block $hold_master eco_hold_$hold_buffers]
      set buffered [odb::dbNet_create $block eco_hold_net_$hold_buffers]
      $iterm disconnect
      $iterm connect $buffered
      [$buffer findITerm $hold_in] connect $net
      [$buffer findITerm $hold_out] connect $buffered
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 86 [format "hold repair: %d endpoints, %d buffers" [llength $candidates] $hold_buffers]
  dict for {pin setup} $hold_skipped {
    if {$setup eq "port"} {
      utl::warn FLW 87 "$pin: hold miss left at a port"
    } else {
      utl::warn FLW 87 [format "%s: hold miss left, setup slack %.1f ps" $pin $setup]
    }
  }

  # Only new cells move in legalization
  set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new cells are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 84 "hold repair: [dict size $touched] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -droute_end_iter $route_passes -verbose 1 \
    -output_drc $report_dir/eco_route_violations.rpt
  set eco_rerouted 1
}
