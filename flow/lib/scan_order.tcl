# ----------------------------------------------------------------------------
# scan_order.tcl
# Restitch the core scan chains along the clock tree's leaves
# ----------------------------------------------------------------------------

# Sourced once the clock tree is built. Neighbours on a chain that hang on
# different branches of the tree see the clock's whole on-chip variation on
# the shift path, and hold repair then needs thousands of buffers. The core
# chains are therefore cut again from one order in which the flops of each
# leaf net stand together, the leaves following one another in stripes from
# west to east. Chain 31, on reg_clk, keeps its order.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_chains [expr {$scan_chains - 1}]

# ============================================================================
# Flops by leaf net
# ============================================================================

# The port at the root of a clock net
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

set leaves [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [clock_root $net]
  }
  if {[dict get $roots $name] ne "clk"} continue
  lassign [$inst getLocation] x y
  dict lappend leaves $name [list $inst $x $y]
}

# ============================================================================
# Order
# ============================================================================

# Each leaf sits at the mean place of its flops, in stripes of the die's
# width, northward in even stripes and southward in odd ones, and its flops
# follow in the same direction
set die [$block getDieArea]
set stripe_width [expr {double([$die dx]) / $core_chains}]
set placed_leaves {}
dict for {name flops} $leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $flops {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  set stripe [expr {min($core_chains - 1, int($x / $stripe_width))}]
  set key [expr {$stripe % 2 ? -$y : $y}]
  lappend placed_leaves [list $name $stripe $key]
}

set order {}
foreach leaf [lsort -integer -index 1 [lsort -real -index 2 $placed_leaves]] {
  lassign $leaf name stripe
  set flops [lsort -integer -index 2 [dict get $leaves $name]]
  if {$stripe % 2} {
    set flops [lreverse $flops]
  }
  foreach entry $flops {
    lappend order [lindex $entry 0]
  }
}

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
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [expr {[clock_root [[$iterm getInst] findITerm CLK] getNet]] ne "clk"}]
    }
  }
  return 0
}

# The net behind a scan input's port buffers
proc chain_head {net} {
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $order] / $core_chains}]
  set last  [expr {($chain + 1) * [llength $order] / $core_chains - 1}]
  set flops [lrange $order $first $last]
  if {[first_stage [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  lappend lengths [llength $flops]

  set previous [chain_head [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]]
  foreach flop $flops {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set buffer [$block findInst scan_out_buffer_$chain]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
}
set stream [open $report_dir/scan_chains.txt r]
if {![regexp -line "^chain +$core_chains +(\\d+) flops" [read $stream] -> register_length]} {
  utl::error FLW 66 "no length of chain $core_chains in $report_dir/scan_chains.txt"
}
close $stream
lappend lengths $register_length

# Buffers left without loads are only counted: removing cells under a live
# timing graph crashed the repair that follows
set unloaded 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
    incr unloaded
  }
}

set stream [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $stream [format "chain %2d %6d flops" $chain [lindex $lengths $chain]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts $stream [format "longest over shortest %.3f" [expr {double($longest) / $shortest}]]
close $stream
utl::info FLW 65 "core chains restitched along [dict size $leaves] leaf nets, $unloaded buffers without loads"
