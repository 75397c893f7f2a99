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

# ============================================================================
# Held trunk drawn again as obstructions
# ============================================================================

# The router checks no corner-to-corner spacing against a special net's
# shapes: run 15 left 26 such violations (M2.S.6 and M3.S.6 in the deck), each
# between a held trunk net's via stack and a net routed beside it, and run
# 21, with all 816 trunk nets held, one on M6 (Corner_Spacing at sign-off).
# From M2 up to the top trunk layer each held shape is drawn again as an
# obstruction, which the router does check, and the obstructions go before
# the database is written.
set block [ord::get_db_block]
set bottom [[[ord::get_db_tech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer [lindex $clock_trunk_layers end]] getRoutingLevel]
set held_shapes {}
proc hold_shape {layer x1 y1 x2 y2} {
  global block bottom highest held_shapes
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $bottom && $level <= $highest} {
    lappend held_shapes [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          hold_shape [$part getTechLayer] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
            [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]
        }
      } else {
        hold_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
utl::info FLW 154 "[llength $held_shapes] obstructions drawn over the held trunk from [lindex $signal_layers 0] to [lindex $clock_trunk_layers end]"

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
detailed_route \
  -output_drc $report_dir/droute_violations.rpt \
  -droute_end_iter $route_passes \
  -verbose 1

foreach obstruction $held_shapes {
  odb::dbObstruction_destroy $obstruction
}
write_db $build_dir/droute.odb
