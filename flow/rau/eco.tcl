# ----------------------------------------------------------------------------
# eco.tcl
# Change orders on the routed rau database
# ----------------------------------------------------------------------------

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
