# ----------------------------------------------------------------------------
# port_registers.tcl
# Port registers against the mean clock arrival of their clock
# ----------------------------------------------------------------------------

# The block's port budgets count from the mean arrival of each clock at its
# registers, so sign-off holds every register on a port path within 5% of
# the period (at least 30 ps) of that mean: late at the slow corner, early
# at the fast. The clock stage reports them (clock_port_registers.txt) and
# the change orders move the late ones back (flow/rau/eco.tcl).
# port_register_ports, in flow/<block>/clock.tcl, names each clock's ports.

# Registers reached from input ports and reaching output ports through
# combinational cells only
proc port_path_registers {ports} {
  set block [ord::get_db_block]
  set registers {}
  set seen [dict create]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getNet] ne "NULL"} {
      lappend pending [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if {[dict exists $seen "$direction [$net getId]"]} continue
    dict set seen "$direction [$net getId]" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      if {[$master isSequential] || [$master isBlock]} {
        lappend registers [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
          lappend pending [list [$other getNet] $direction]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Each port register's clock arrival less the mean of its clock's registers,
# as {mean bar offsets pins}: offsets and pins are dictionaries by register
# name. property is arrival_max_rise (latest, slow corner) or
# arrival_min_rise (earliest, fast corner).
proc port_register_offsets {clock patterns property} {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set clock_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
    lappend clock_pins $pin
  }
  set port_cells [lsort -unique [port_path_registers [get_ports $patterns]]]
  set total 0.0
  set arrival [dict create]
  set register_pin [dict create]
  foreach pin $clock_pins {
    set value [get_property $pin $property]
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    dict set arrival $name $value
    dict set register_pin $name $pin
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $clock_pins]}]
  set offsets [dict create]
  set pins [dict create]
  foreach cell $port_cells {
    if {![dict exists $arrival $cell]} continue
    dict set offsets $cell [expr {[dict get $arrival $cell] - $mean}]
    dict set pins $cell [dict get $register_pin $cell]
  }
  return [list $mean $bar $offsets $pins]
}

# Registers on port paths against the mean arrival of their clock's
# registers, late arrivals at the slow corner and early ones at the fast
proc report_port_registers {file} {
  global port_register_ports
  set stream [open $file w]
  puts $stream [format "%-8s %-6s %9s %8s %8s %8s %8s" clock corner registers mean bar early late]
  dict for {clock patterns} $port_register_ports {
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      lassign [port_register_offsets $clock $patterns $property] mean bar offsets
      set early 0
      set late 0
      dict for {cell offset} $offsets {
        if {$offset < -$bar} { incr early }
        if {$offset > $bar} { incr late }
      }
      puts $stream [format "%-8s %-6s %9d %8.1f %8.1f %8d %8d" $clock $corner [dict size $offsets] $mean $bar $early $late]
    }
  }
  close $stream
}
