# ----------------------------------------------------------------------------
# image.tcl
# Layout picture of a stage database
# ----------------------------------------------------------------------------

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

# The headless picture takes no display settings, so the supply wires and the
# M7 blockages, which would hide the cells, are dropped from this session only
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

save_image -width 1600 $report_dir/$stage.png

# Estimated routing congestion (RUDY) over the same view
save_image -width 1600 -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $report_dir/${stage}_congestion.png
