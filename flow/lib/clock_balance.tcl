# ----------------------------------------------------------------------------
# clock_balance.tcl
# Delay early clock gates and ungated sinks to a common arrival
# ----------------------------------------------------------------------------

# Sourced after the tree is built and the SDC read again. The tree builder
# balances each gated branch on its own, so whole branches arrive up to
# 170 ps apart. Each branch that arrives early gets a chain of buffers ahead
# of its clock gate, and each early group of ungated sinks one ahead of its
# leaf net, until its mean arrival comes within the tolerance of the target.

set block [ord::get_db_block]

# ============================================================================
# Sink groups
# ============================================================================

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register and macro clock pins below a net, through buffers, stopping at
# the next clock gate
proc sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_gate $inst]} continue
      if {[is_clock_buffer $inst]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lappend pending $below
        }
        continue
      }
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# A group is the pins where its delay goes in, and the sinks it moves
proc clock_groups {clock_port} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set sinks [sinks_below [output_net $inst]]
    if {[llength $sinks]} {
      lappend groups [list [list [$inst findITerm CLK]] $sinks]
    }
  }

  # Ungated sinks, one group for each net that reaches them
  set pending [list [$block findNet $clock_port]]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_gate $inst]} continue
      if {[is_clock_buffer $inst]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lappend pending $below
        }
        continue
      }
      lappend loads $iterm
    }
    if {[llength $loads]} {
      lappend groups [list $loads $loads]
    }
  }
  return $groups
}

# ============================================================================
# Balance
# ============================================================================

set balance_count 0
foreach clock_port $balance_clocks {
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set groups [clock_groups $clock_port]
    set means {}
    foreach group $groups {
      lappend means [mean_arrival [lindex $group 1]]
    }

    # The target is a high quantile of the sinks' arrivals at the first pass,
    # so that only a few late branches stay above it
    if {$pass == 1} {
      set weighted {}
      foreach group $groups mean $means {
        foreach sink [lindex $group 1] {
          lappend weighted $mean
        }
      }
      set weighted [lsort -real $weighted]
      set target [lindex $weighted [expr {int($balance_quantile * ([llength $weighted] - 1))}]]
    }
    utl::info FLW 63 [format "%s pass %d: %d groups, target %.1f ps" $clock_port $pass [llength $groups] $target]

    set inserted 0
    foreach group $groups mean $means {
      set shortfall [expr {$target - $mean}]
      if {$shortfall <= $balance_tolerance} continue
      set count [expr {max(1, int($shortfall / $balance_step))}]
      set pins [lindex $group 0]

      # An SRAM's clock pin loads a small buffer heavily, so the buffer next
      # to it is a larger one
      set cell $balance_buffer
      foreach pin $pins {
        if {[[[$pin getInst] getMaster] isBlock]} {
          set cell $balance_macro_buffer
        }
      }
      set box [[lindex $pins 0] getBBox]
      set units [$block getDbUnitsPerMicron]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
      set loads {}
      foreach pin $pins {
        lappend loads [get_pins [pin_name $pin]]
      }
      set load_iterm [lindex $pins 0]
      for {set i 0} {$i < $count} {incr i} {
        incr balance_count
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count

        # The tool may add a suffix to the names, so the new buffer is found
        # as the driver of the first load
        set net [$load_iterm getNet]
        $net setSigType CLOCK
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
          }
        }
        set load_iterm [$buffer findITerm A]
        set loads [get_pins [pin_name $load_iterm]]
        set cell $balance_buffer
        incr inserted
      }
    }
    utl::info FLW 64 "$clock_port pass $pass: $inserted buffers inserted"
    if {$inserted == 0} break
  }
}
