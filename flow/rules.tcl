# ----------------------------------------------------------------------------
# rules.tcl
# Manufacturability rules on a run-time copy of kit settings
# ----------------------------------------------------------------------------

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/platform.tcl
set kit_copy $build_dir/kit
file mkdir $kit_copy

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# ============================================================================
# Padding
# ============================================================================

# One site each side of scan flops, clock gates and cells with five or more
# signal pins
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 5 || [string match SDF* $name] || [string match ICG* $name]} {
      lappend padded $name
    }
  }
}

# ============================================================================
# Reserved M7 tracks
# ============================================================================

# The kit's M7 tracks stand 64 nm apart from 16 nm. Every fourth one, from
# 208 nm, is left out of the track grid and covered by a routing blockage,
# so that the chip can route over the block there.
set m7_pitch    0.064
set m7_offset   0.016
set m7_width    0.032
set m7_reserved 3

set source [open $kit_dir/openRoad/make_tracks.tcl r]
set tracks [read $source]
close $source
set kept_tracks {}
for {set i 0} {$i < 4} {incr i} {
  if {$i == $m7_reserved} continue
  set offset [format %.3f [expr {$m7_offset + $i * $m7_pitch}]]
  set pitch  [format %.3f [expr {4 * $m7_pitch}]]
  lappend kept_tracks "make_tracks M7 -x_offset $offset -x_pitch $pitch -y_offset $m7_offset -y_pitch $m7_pitch"
}
set m7_line [regexp -inline -line {^make_tracks M7 .*$} $tracks]
if {[llength $m7_line] != 1} {
  error "rules: no single M7 line in the kit's track settings"
}
set tracks [string map [list [lindex $m7_line 0] [join $kept_tracks \n]] $tracks]
set target [open $kit_copy/make_tracks.tcl w]
puts -nonewline $target $tracks
close $target

# ============================================================================
# Settings for the stages
# ============================================================================

set target [open $kit_copy/rules.tcl w]
puts $target "# Manufacturability rules, written by flow/rules.tcl"
puts $target ""
puts $target "set padded_masters {[lsort $padded]}"
puts $target "set padding_sites 1"
puts $target ""
puts $target "set m7_reserved_offset [format %.3f [expr {$m7_offset + $m7_reserved * $m7_pitch}]]"
puts $target "set m7_reserved_pitch  [format %.3f [expr {4 * $m7_pitch}]]"
puts $target "set m7_reserved_width  $m7_width"
puts $target ""
puts $target "# Clock trunks from the root to the level above the leaf buffers"
puts $target "set clock_trunk_layers {M6 M7}"
puts $target ""
puts $target {proc reserve_m7_tracks {} {
  global m7_reserved_offset m7_reserved_pitch m7_reserved_width
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {round($m7_reserved_pitch * $units)}]
  set half [expr {round($m7_reserved_width * $units / 2)}]
  set count 0
  for {set x [expr {round($m7_reserved_offset * $units)}]} {$x + $half <= [$die xMax]} {incr x $pitch} {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr count
  }
  return $count
}}
close $target

utl::info FLW 30 "[llength $padded] padded masters, M7 track $m7_reserved of 4 reserved"
