# ----------------------------------------------------------------------------
# scan.tcl
# Replace every plain flop with its scan twin
# ----------------------------------------------------------------------------

source flow/lib/open.tcl

read_verilog $build_dir/synth.v
link_design $design

# ============================================================================
# Replacement
# ============================================================================

# The twins keep D, CLK and QN, so QN stays the inverted output. Shift data
# loops each flop onto itself until the chains are stitched after placement.
# Flops with an asynchronous clear (the reset synchronizers) have no scan twin
# on ASAP7 and stay out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> cell vt]} continue
  if {![dict exists $scan_twins $cell]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $cell]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $cell]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr replaced
}
utl::info FLW 20 "$replaced flops replaced by scan flops"

set stream [open $report_dir/scan_kept.txt w]
puts $stream [join $kept \n]
close $stream
utl::info FLW 21 "[llength $kept] sequential cells kept without scan, see $report_dir/scan_kept.txt"

# ============================================================================
# Database and netlist
# ============================================================================

write_db $build_dir/scan.odb
write_verilog $build_dir/scan.v
