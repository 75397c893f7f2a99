# ----------------------------------------------------------------------------
# clock_slew.tcl
# Slew at the register clock pins, as sign-off bounds it
# ----------------------------------------------------------------------------

# The worst slew, rise or fall, in ps at the register clock pins of one
# scene, as a dict from pin name to the slew and the pin. report_slews takes
# the scene, where a pin's slew property gives the worst of every scene
# loaded. A line that does not parse stops the stage.
proc clock_pin_slews {scene} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -scenes $scene $pin
    set text [sta::redirect_string_end]
    set values [regexp -all -inline {[\^v] +[-0-9.eE+]+:([-0-9.eE+]+)} $text]
    if {[llength $values] != 4} {
      utl::error FLW 160 "clock pin slew of [get_full_name $pin] at $scene not read from: [string trim $text]"
    }
    dict set slews [get_full_name $pin] [list [expr {max([lindex $values 1], [lindex $values 3])}] $pin]
  }
  return $slews
}
