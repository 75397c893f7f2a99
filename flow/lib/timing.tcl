# ----------------------------------------------------------------------------
# timing.tcl
# Routed timing by mode and corner, as sign-off times it
# ----------------------------------------------------------------------------

# Run as a session of its own, the file reads the settings itself
set timing_own_session [expr {![info exists design]}]
if {$timing_own_session} {
  source flow/$::env(BLOCK)/setup.tcl
  source flow/lib/platform.tcl
  source flow/lib/checks.tcl
}

set timing_flavours {L SL R}
set timing_modes    [list func $sdc_func shift $sdc_shift]

# ============================================================================
# Liberty
# ============================================================================

# The kit's clock gates have a condition on the CLK to GCLK arc that OpenSTA
# reads as no edge once ENA or SE is held at 1, so in shift mode the gated
# registers go untimed. Sign-off reads its views without the condition on
# that arc, and the timing sessions read run-time copies without it too.
proc timing_gate_lib {lib} {
  global build_dir
  set copy $build_dir/kit/liberty/[file tail $lib]
  if {[file exists $copy]} {
    return $copy
  }
  set stream [open $lib r]
  set text [read $stream]
  close $stream
  set count [regsub -all {(timing_type : combinational_(?:rise|fall);\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    utl::error FLW 120 "$lib: no clock gate condition found to drop"
  }
  file mkdir [file dirname $copy]
  set stream [open $copy.part w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.part $copy
  utl::info FLW 121 "[file tail $lib]: $count clock gate conditions dropped"
  return $copy
}

# Every flavour that the change order stage can place, one file per group
# (the kit holds two identical SIMPLE RVT FF files), and the macros
proc timing_libs {corner} {
  global vt_list timing_flavours macro_libs
  set base_vt_list $vt_list
  set libs {}
  set groups {}
  foreach flavour $timing_flavours {
    set vt_list [list $flavour]
    foreach lib [cell_libs $corner] {
      regsub {_nldm_.*$} [file tail $lib] {} group
      if {[dict exists $groups $group]} continue
      dict set groups $group 1
      if {[string match *_SEQ_* $group]} {
        set lib [timing_gate_lib $lib]
      }
      lappend libs $lib
    }
  }
  set vt_list $base_vt_list
  return [concat $libs $macro_libs]
}

# ============================================================================
# Parasitics
# ============================================================================

# ASAP7 has one extraction rule set, so sign-off annotates the same SPEF at
# every corner. In a session with several corners, a read_spef without
# -corner leaves the fast and typical figures off, so each corner gets a read
# of its own.
proc read_corner_parasitics {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ============================================================================
# Sessions
# ============================================================================

# Port delays count from the register that at_mean_arrival picks by the
# corners and parasitics loaded when the SDC is read, so a session with
# several corners, or one that reads the SDC ahead of the SPEF, times the port
# paths against other registers than sign-off does. Each mode and corner
# therefore gets a session of its own, run as this file with TIMING_STAGE,
# TIMING_MODE and TIMING_CORNER set, and the stage collects their rows.
proc time_stage {stage} {
  global report_dir corners timing_modes threads
  set session_dir $report_dir/timing
  file mkdir $session_dir
  set rows {}
  foreach mode [dict keys $timing_modes] {
    foreach corner $corners {
      set name ${stage}_${mode}_$corner
      file delete -force $session_dir/$name.txt
      set failed [catch {
        exec env TIMING_STAGE=$stage TIMING_MODE=$mode TIMING_CORNER=$corner \
          openroad -no_splash -exit -threads $threads flow/lib/timing.tcl >& $session_dir/$name.log
      }]
      if {$failed || ![file exists $session_dir/$name.txt]} {
        utl::error FLW 122 "timing session $mode $corner of $stage failed, see $session_dir/$name.log"
      }
      set stream [open $session_dir/$name.txt r]
      lappend rows [string trimright [read $stream]]
      close $stream
    }
  }

  set stream [open $report_dir/${stage}_timing.txt w]
  puts $stream [format "%-6s %-8s %-4s %10s %10s %10s %10s %13s %13s" \
                  mode corner lib setup_wns setup_tns hold_wns hold_tns setup_failing hold_failing]
  puts $stream [join $rows \n]
  close $stream
  utl::info FLW 123 "timing of $stage by mode and corner in $report_dir/${stage}_timing.txt"
}

# Setup and hold of one mode at one corner. The SPEF is read before the
# constraints, so that at_mean_arrival measures the routed clock, and again
# after them, because the timer keeps the reduced net models of its first
# update, which the SDC's set_load does not reach.
proc time_session {stage mode corner} {
  global build_dir report_dir timing_modes corner_tag
  set spef $build_dir/$stage.spef
  if {![file exists $spef]} {
    utl::error FLW 124 "no parasitics of $stage: $spef"
  }

  foreach lib [timing_libs $corner] {
    read_liberty $lib
  }
  read_db $build_dir/$stage.odb
  read_spef $spef

  set ::clock_tree_built 1
  read_checked_sdc [dict get $timing_modes $mode]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef

  set name ${stage}_${mode}_$corner
  report_checks -path_delay max -sort_by_slack -group_path_count 50 -format end > $report_dir/timing/${name}_endpoints.txt
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/timing/${name}_setup.txt
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/timing/${name}_hold.txt

  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    lappend figures [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  }
  foreach side {max min} {
    lappend figures [sta::endpoint_violation_count $side]
  }
  set stream [open $report_dir/timing/$name.txt w]
  puts $stream [format "%-6s %-8s %-4s %10.1f %10.1f %10.1f %10.1f %13d %13d" \
                  $mode $corner $corner_tag($corner) {*}$figures]
  close $stream

  # Scan enable's insertion delay and slew at the test enables, last, since
  # the report replaces the port's input delay
  if {$mode eq "shift"} {
    source flow/lib/scan_enable.tcl
    report_scan_enable_tree $report_dir/timing/${name}_scan_enable.txt [sta::scenes]
  }
}

# ============================================================================
# Session of its own
# ============================================================================

if {$timing_own_session} {
  time_session $::env(TIMING_STAGE) $::env(TIMING_MODE) $::env(TIMING_CORNER)
}
