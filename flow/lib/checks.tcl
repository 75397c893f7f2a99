# ----------------------------------------------------------------------------
# checks.tcl
# Checks that stop the flow before routing
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints
# ============================================================================

# Read an SDC and stop on any warning, such as a name that matches nothing.
# A second mode is read into a mode of its own, after the main one.
proc read_checked_sdc {file {mode ""}} {
  global report_dir
  set log $report_dir/[file rootname [file tail $file]]_read.txt
  set mode_args {}
  if {$mode ne ""} {
    set mode_args [list -mode $mode]
  }
  utl::teeFileBegin $log
  set failed [catch {read_sdc {*}$mode_args $file} message]
  utl::teeFileEnd
  if {$failed} {
    utl::error FLW 1 "$file: $message"
  }
  set stream [open $log r]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [read $stream]]
  close $stream
  if {[llength $warnings]} {
    utl::error FLW 2 "$file matches nothing or is not read as written:\n[join $warnings \n]"
  }
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops
proc check_constraints {stage} {
  global report_dir
  set log $report_dir/${stage}_check_setup.txt
  utl::teeFileBegin $log
  set clean [check_setup -verbose]
  utl::teeFileEnd
  if {!$clean} {
    utl::error FLW 3 "check_setup at $stage is not clean, see $log"
  }
}

# ============================================================================
# Macros
# ============================================================================

# Inside the core, on the site grid, in an allowed orientation, apart
proc check_macros {} {
  global macro_orients
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni $macro_orients} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height} {
      lappend faults "$name is off the placement grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $faults]} {
    utl::error FLW 4 "illegal macros:\n[join $faults \n]"
  }
  utl::info FLW 5 "[llength $boxes] macros legal"
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin on its net, and each net's grid connected
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 6 "[llength $faults] supply pins unconnected, first:\n[join [lrange $faults 0 9] \n]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 7 "supply $net is not connected: $message"
    }
  }
}
