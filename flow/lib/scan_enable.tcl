# ----------------------------------------------------------------------------
# scan_enable.tcl
# Planned scan enable tree, its check and report
# ----------------------------------------------------------------------------

# ============================================================================
# Helpers
# ============================================================================

proc scan_enable_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a list of {x y object} at the median of its longer side until no
# part holds more than the limit
proc scan_enable_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_enable_split [lrange $sorted $half end] $limit]]
}

# Place a new cell centred on a point inside the core; legalization follows
proc scan_enable_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min([$core xMax] - [$master getWidth], max([$core xMin], $x - [$master getWidth] / 2))}]
  set y [expr {min([$core yMax] - [$master getHeight], max([$core yMin], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_enable_buffer {name cell net_out} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm Y] connect $net_out
  return $inst
}

# Scan flop and clock gate test enables
proc scan_enable_is_load {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]}]
}

# ============================================================================
# Tree
# ============================================================================

# Built on the placed, stitched netlist, before repair and legalization.
# The loads are halved into leaf clusters, the leaf buffers into groups for
# the next level, and so on up the list of levels, so that every load sees
# the same number of buffers. Each buffer sits at the centroid of what it
# drives, and a root buffer beside the port drives the top level.
proc build_scan_enable_tree {} {
  global scan_enable_port scan_enable_levels scan_enable_root_cell scan_enable_root_offset
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port [$block findBTerm $scan_enable_port]
  set port_net [$port getNet]

  set items {}
  foreach iterm [$port_net getITerms] {
    if {![scan_enable_is_load $iterm]} {
      utl::error FLW 170 "$scan_enable_port drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a test enable"
    }
    lappend items [list {*}[scan_enable_centre $iterm] $iterm]
  }
  utl::info FLW 171 "$scan_enable_port: [llength $items] test enable pins"

  set insts {}
  set nets {}
  set first 1
  foreach {level limit cell} $scan_enable_levels {
    set next {}
    set index 0
    foreach group [scan_enable_split $items $limit] {
      set name scan_enable_${level}_$index
      set net [odb::dbNet_create $block ${name}_net]
      set inst [scan_enable_buffer $name $cell $net]
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        lassign $item x y load
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$first} {
          $load disconnect
          $load connect $net
        } else {
          [$load findITerm A] connect $net
        }
      }
      set x [expr {round($sum_x / [llength $group])}]
      set y [expr {round($sum_y / [llength $group])}]
      scan_enable_place $inst $x $y
      lappend next [list $x $y $inst]
      lappend insts $inst
      if {!$first} {
        lappend nets $net
      }
      incr index
    }
    utl::info FLW 172 "scan enable level $level: $index [string map {_ASAP7_75t_L {}} $cell], at most $limit loads each"
    set items $next
    set first 0
  }

  # Root beside the port, inside the core edge that the port lies on
  set root_net [odb::dbNet_create $block scan_enable_root_net]
  set root [scan_enable_buffer scan_enable_root $scan_enable_root_cell $root_net]
  [$root findITerm A] connect $port_net
  foreach item $items {
    [[lindex $item 2] findITerm A] connect $root_net
  }
  lassign [scan_enable_centre [lindex [$port getBPins] 0]] port_x port_y
  set core [$block getCoreArea]
  set offset [expr {round($scan_enable_root_offset * $units)}]
  set port_x [expr {min([$core xMax] - $offset, max([$core xMin] + $offset, $port_x))}]
  set port_y [expr {min([$core yMax] - $offset, max([$core yMin] + $offset, $port_y))}]
  scan_enable_place $root $port_x $port_y
  lappend insts $root
  lappend nets $root_net $port_net

  # The tree keeps its cells and wires through every later repair. Supplies
  # are connected first, since global connection skips cells marked so. The
  # leaf nets stay unmarked, because the clock stage connects each clock gate
  # clone to the test enable net of its original. The case value of the
  # functional constraints keeps the repairs off them.
  global_connect
  foreach inst $insts {
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
  }
  utl::info FLW 173 "scan enable tree of [llength $insts] buffers"
}

# ============================================================================
# Check
# ============================================================================

# Every test enable hangs below the port through exactly one buffer of each
# level and the root, and the tree holds nothing else
proc check_scan_enable_tree {} {
  global scan_enable_port scan_enable_levels
  set block [ord::get_db_block]
  set depth [expr {[llength $scan_enable_levels] / 3 + 1}]
  set faults {}
  set reached [dict create]
  set pending [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match scan_enable_* [$inst getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      } elseif {![scan_enable_is_load $iterm]} {
        lappend faults "[$net getName] drives [$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {$level != $depth} {
        lappend faults "[$inst getName]/SE is $level buffers below the port, not $depth"
      } else {
        dict set reached [$inst getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && ![dict exists $reached [$inst getName]]} {
      set net [[$inst findITerm SE] getNet]
      lappend faults "[$inst getName]/SE is not reached from $scan_enable_port (net [expr {$net eq "NULL" ? "none" : [$net getName]}])"
    }
  }
  if {[llength $faults]} {
    utl::error FLW 174 "scan enable tree, [llength $faults] faults:\n[join [lrange $faults 0 19] \n]"
  }
  utl::info FLW 175 "scan enable tree: [dict size $reached] test enables, each $depth buffers below $scan_enable_port"
}

# ============================================================================
# Report
# ============================================================================

# Arrival and slew at every test enable by scene, with a zero input delay so
# that the arrival is the insertion delay. The case value is lifted for the
# measurement, so the report comes after every other.
proc report_scan_enable_tree {file scenes} {
  global scan_enable_port scan_enable_clock
  set block [ord::get_db_block]
  set stream [open $file w]

  puts $stream [format "%-8s %-6s %8s %10s %10s" level cell buffers "max loads" "mean loads"]
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^scan_enable_([a-z]+)(?:_[0-9]+)?$} [$inst getName] -> level]} {
      dict lappend buffers $level $inst
    }
  }
  foreach level [concat root [lreverse [lmap {level limit cell} $::scan_enable_levels {set level}]]] {
    set fanouts {}
    foreach inst [dict get $buffers $level] {
      lappend fanouts [llength [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    }
    puts $stream [format "%-8s %-6s %8d %10d %10.1f" $level [string map {_ASAP7_75t_L {}} [[[lindex [dict get $buffers $level] 0] getMaster] getName]] \
                    [llength $fanouts] [tcl::mathfunc::max {*}$fanouts] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}]]
  }

  unset_case_analysis [get_ports $scan_enable_port]
  set_input_delay 0 -clock $scan_enable_clock [get_ports $scan_enable_port]
  sta::worst_slack_cmd max
  set pins {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/SE]
    }
  }
  puts $stream ""
  puts $stream [format "%-8s %8s %12s %12s %12s" scene pins "min (ps)" "max (ps)" "slew (ps)"]
  foreach scene $scenes {
    set early 1e9
    set late -1e9
    set slew 0
    foreach pin $pins {
      set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
      foreach edge {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] ne $scene} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$side eq "min"} {
              set early [expr {min($early, $time)}]
            } else {
              set late [expr {max($late, $time)}]
            }
          }
          $paths finish
        }
      }
      sta::redirect_string_begin
      report_slews -scenes $scene $pin
      set text [sta::redirect_string_end]
      set values [regexp -all -inline {[\^v] +[-0-9.eE+]+:([-0-9.eE+]+)} $text]
      if {[llength $values] != 4} {
        utl::error FLW 176 "slew of [get_full_name $pin] at $scene not read from: [string trim $text]"
      }
      set slew [expr {max($slew, [lindex $values 1], [lindex $values 3])}]
    }
    if {$late < 0} {
      utl::error FLW 177 "no arrival of $scan_enable_port at the test enables at $scene"
    }
    puts $stream [format "%-8s %8d %12.1f %12.1f %12.1f" $scene [llength $pins] $early $late $slew]
  }
  close $stream
}
