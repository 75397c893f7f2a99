# ----------------------------------------------------------------------------
# scan_chains.tcl
# Stitch the scan flops into chains by location
# ----------------------------------------------------------------------------

# Sourced after global placement. Chains never mix clocks: the last chain
# takes every reg_clk flop, the others share the clk flops in stripes from
# west to east, matching the order of the scan pins on the north edge. Each
# chain runs south in the west half of its stripe and back north in the east
# half, so it starts and ends near its pins.

set block [ord::get_db_block]
set db [ord::get_db]

# ============================================================================
# Flops by clock
# ============================================================================

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
foreach port [dict keys $domains] {
  if {$port ni {clk reg_clk}} {
    utl::error FLW 50 "[llength [dict get $domains $port]] scan flops clocked from '$port'"
  }
}

# ============================================================================
# Chain order
# ============================================================================

# West half southward, east half northward
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 2 [lrange $by_x $half end]]
  return [concat $south $north]
}

set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last  [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine [dict get $domains reg_clk]]

# ============================================================================
# Stitching
# ============================================================================

# A synchronizer's first stage may not drive a scan output, so such a flop
# moves one place up its chain
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  foreach bterm [$net getBTerms] {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match SDF* [[$driver getMaster] getName]]} {
        return [expr {[clock_port [$driver findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
      }
    }
  }
  return 0
}

set buffer_master [$db findMaster $buffer_cell]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops {}
  foreach entry [lindex $chains $chain] {
    lappend flops [lindex $entry 0]
  }
  if {[first_stage [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  lappend lengths [llength $flops]

  set scan_input [$block findBTerm "$scan_in_port\[$chain\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_input connect $previous
  }
  foreach flop $flops {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The output port's tie-off driver gives way to a buffer from the last flop
  set scan_output [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  foreach iterm [$scan_output getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_output
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
}

# Drivers left without loads by the stitching
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set stream [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $stream [format "chain %2d %6d flops" $chain [lindex $lengths $chain]]
}
puts $stream [format "longest over shortest %.3f" [expr {double($longest) / $shortest}]]
close $stream
utl::info FLW 51 "$scan_chains chains of $shortest to $longest flops"
if {$longest > 1.2 * $shortest} {
  utl::warn FLW 52 "chain lengths differ by more than 20%, see $report_dir/scan_chains.txt"
}
