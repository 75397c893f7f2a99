# ----------------------------------------------------------------------------
# clock_trunk.tcl
# Clock trunk, gate clones and group drivers
# ----------------------------------------------------------------------------

# Sourced on the placed database before the tree builder. The core is cut
# into a grid of regions. Every clock gate is cloned so that each copy feeds
# the sinks of one region, at most a set count, and every such group of
# ungated sinks gets a driver of its own. Gates and drivers sit at their
# sinks' centroid and hang on tap buffers, each with a bounded fanout, that
# an H-tree of buffers feeds from the clock port. Every sink thus sees the
# same number of stages, and the tree builder works only below the gates and
# drivers, where each tree has one level of leaf buffers.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set region_width  [expr {double($core_x1 - $core_x0) / $trunk_columns}]
set region_height [expr {double($core_y1 - $core_y0) / $trunk_rows}]

# ============================================================================
# Helpers
# ============================================================================

proc trunk_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc trunk_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_region {x y} {
  global core_x0 core_y0 region_width region_height trunk_columns trunk_rows
  set column [expr {min($trunk_columns - 1, max(0, int(($x - $core_x0) / $region_width)))}]
  set row    [expr {min($trunk_rows - 1, max(0, int(($y - $core_y0) / $region_height)))}]
  return [expr {$row * $trunk_columns + $column}]
}

proc trunk_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [trunk_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Place a new or moved cell near a point; legalization follows
proc trunk_place {inst x y} {
  global core_x0 core_y0 core_x1 core_y1
  set master [$inst getMaster]
  set x [expr {min($core_x1 - [$master getWidth], max($core_x0, $x - [$master getWidth] / 2))}]
  set y [expr {min($core_y1 - [$master getHeight], max($core_y0, $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_cell {master_name name net_in net_out} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  return $inst
}

# Halve a set of pins at the median of its longer side until no part holds
# more than the given count
proc trunk_split {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [trunk_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [trunk_centre $iterm] $index] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [trunk_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [trunk_split [lrange $sorted $half end] $limit]]
}

# Sinks of one net by region, with regions below the smallest group merged
# into the nearest larger group, and groups above the largest halved. Each
# SRAM clock pin is a group of its own, because the tree builder gives
# macros a branch of their own and so one more level to the registers
# beside them.
proc trunk_groups {iterms} {
  global trunk_group_min
  set by_region [dict create]
  set macros {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros [list $iterm]
      continue
    }
    dict lappend by_region [trunk_region {*}[trunk_centre $iterm]] $iterm
  }
  if {[dict size $by_region] == 0} {
    return $macros
  }
  set large [dict create]
  set small {}
  dict for {region members} $by_region {
    if {[llength $members] >= $trunk_group_min} {
      dict set large $region $members
    } else {
      lappend small {*}$members
    }
  }
  if {[dict size $large] == 0} {
    return [concat $macros [trunk_split $small $::trunk_group_max]]
  }
  set centres [dict create]
  dict for {region members} $large {
    dict set centres $region [trunk_centroid $members]
  }
  foreach iterm $small {
    lassign [trunk_centre $iterm] x y
    set best ""
    dict for {region centre} $centres {
      lassign $centre cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $region
        set best_distance $distance
      }
    }
    dict lappend large $best $iterm
  }
  set groups $macros
  foreach members [dict values $large] {
    lappend groups {*}[trunk_split $members $::trunk_group_max]
  }
  return $groups
}

# ============================================================================
# Sinks
# ============================================================================

set clock_net [[$block findBTerm $trunk_clock] getNet]
set gates {}
set ungated {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[trunk_is_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}
utl::info FLW 110 "$trunk_clock: [llength $gates] clock gates, [llength $ungated] ungated sinks"

# ============================================================================
# Gate clones
# ============================================================================

# Each clone takes the enable of its original. Its test enable joins the
# scan enable leaf nearest to where it is placed: the original's leaf can lie
# across the core, and run 21 routed such leaves up to 233 um long, with
# 456.5 ps of slew at SS in shift mode against the 320 ps limit.
set scan_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    lappend scan_leaves $inst
  }
}

proc trunk_scan_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [[$best findITerm Y] getNet]
}

set drivers {}
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} continue
  set groups [trunk_groups $sinks]
  set first 1
  foreach group $groups {
    if {$first} {
      set copy $gate
      set first 0
    } else {
      incr clone_count
      set name [$gate getName]_clone_$clone_count
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
      set net [trunk_net ${name}_gclk]
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    trunk_place $copy {*}[trunk_centroid $group]
    if {[llength $scan_leaves]} {
      set test_enable [$copy findITerm SE]
      $test_enable disconnect
      $test_enable connect [trunk_scan_leaf $scan_leaves {*}[trunk_centroid $group]]
    }
    lappend drivers $copy
  }
}
utl::info FLW 111 "$clone_count clock gate clones added"

# ============================================================================
# Group drivers
# ============================================================================

# Ungated sinks of a region get a driver, so that every sink sees a gate or
# a driver below its tap
set driver_count 0
if {[llength $ungated]} {
  foreach group [trunk_groups $ungated] {
    incr driver_count
    set net [trunk_net clock_group_net_$driver_count]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    set inst [trunk_cell $trunk_driver_cell clock_group_$driver_count $clock_net $net]
    trunk_place $inst {*}[trunk_centroid $group]
    lappend drivers $inst
  }
}
utl::info FLW 112 "$driver_count ungated sink groups with a driver"

# ============================================================================
# H-tree
# ============================================================================

# The root next to the port drives the core centre. Branch points halve
# the core along x and y in turn, down to one point at each region centre.
set width  [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

set port_box [[lindex [[$block findBTerm $trunk_clock] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {$core_y0 + round($trunk_root_offset * $units)}]

set root_net [trunk_net clock_trunk_root_net]
set root [trunk_cell $trunk_root_cell clock_trunk_root $clock_net $root_net]
trunk_place $root $port_x $root_y
set trunk_insts [list $root]
set trunk_nets  [list $root_net]

set level_net [trunk_net clock_trunk_l0_net]
set inst [trunk_cell $trunk_cell clock_trunk_l0 $root_net $level_net]
trunk_place $inst $centre_x $centre_y
lappend trunk_insts $inst
lappend trunk_nets $level_net

set points [list [list $centre_x $centre_y $level_net]]
set step_x [expr {$width / 2.0}]
set step_y [expr {$height / 2.0}]
set level 0
while {$step_x >= $region_width - 1 || $step_y >= $region_height - 1} {
  incr level
  set along_x [expr {$level % 2 == 1}]
  if {$along_x} {
    set step_x [expr {$step_x / 2}]
  } else {
    set step_y [expr {$step_y / 2}]
  }
  set next {}
  set index 0
  foreach point $points {
    lassign $point x y net
    foreach side {-1 1} {
      if {$along_x} {
        set px [expr {round($x + $side * $step_x)}]
        set py $y
      } else {
        set px $x
        set py [expr {round($y + $side * $step_y)}]
      }
      set name clock_trunk_l${level}_$index
      set out [trunk_net ${name}_net]
      set inst [trunk_cell $trunk_cell $name $net $out]
      trunk_place $inst $px $py
      lappend trunk_insts $inst
      lappend trunk_nets $out
      lappend next [list $px $py $out]
      incr index
    }
  }
  set points $next
  if {$step_x <= $region_width / 2 + 1 && $step_y <= $region_height / 2 + 1} break
}

# The last level gives one branch point for each region. Each region's
# gates and drivers are split into clusters of at most the tap fanout, and
# each cluster gets a tap buffer at its centroid on the branch point's net.
set branches [dict create]
foreach point $points {
  lassign $point x y net
  dict set branches [trunk_region $x $y] $net
}
if {[dict size $branches] != $trunk_columns * $trunk_rows} {
  utl::error FLW 113 "the H-tree gave [dict size $branches] branch points for [expr {$trunk_columns * $trunk_rows}] regions"
}

set loads [dict create]
foreach inst $drivers {
  if {[trunk_is_gate $inst]} {
    set iterm [$inst findITerm CLK]
  } else {
    set iterm [$inst findITerm A]
  }
  dict lappend loads [trunk_region {*}[trunk_centre $iterm]] $iterm
}
set tap_count 0
dict for {region iterms} $loads {
  set clusters [trunk_split $iterms $trunk_tap_fanout]

  # A branch point that drives many taps gets a stronger buffer
  foreach {taps cell} $trunk_branch_cells {
    if {[llength $clusters] >= $taps} {
      foreach iterm [[dict get $branches $region] getITerms] {
        if {[$iterm isOutputSignal]} {
          replace_cell [get_cells [[$iterm getInst] getName]] $cell
        }
      }
    }
  }
  foreach cluster $clusters {
    incr tap_count
    set net [trunk_net clock_tap_net_$tap_count]
    set inst [trunk_cell $trunk_cell clock_tap_$tap_count [dict get $branches $region] $net]
    trunk_place $inst {*}[trunk_centroid $cluster]
    lappend trunk_insts $inst
    lappend trunk_nets $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

set left {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    lappend left [[$iterm getInst] getName]
  }
}
if {[llength $left]} {
  utl::error FLW 114 "clock sinks left on the port net: [lrange $left 0 10]"
}

# The trunk keeps its cells and wires through repair. Supplies are
# connected first, since global connection skips cells marked so.
global_connect
foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Nets that the tree builder buffers: below each gate and driver
set leaf_nets {}
foreach inst $drivers {
  if {[trunk_is_gate $inst]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  } else {
    lappend leaf_nets [[[$inst findITerm Y] getNet] getName]
  }
}
utl::info FLW 115 "trunk of [llength $trunk_insts] buffers, $tap_count taps, [llength $leaf_nets] leaf nets"
