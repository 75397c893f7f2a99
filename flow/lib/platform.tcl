# ----------------------------------------------------------------------------
# platform.tcl
# ASAP7 kit files where the installed flow keeps them
# ----------------------------------------------------------------------------

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# ============================================================================
# Physical views
# ============================================================================

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macro_masters {
  lappend macro_lefs $kit_dir/lef/$macro.lef
}

# ============================================================================
# Timing views
# ============================================================================

# Corner names follow the Liberty files: SS 0.63 V 100 C, FF 0.77 V 25 C
array set corner_tag {slow SS typical TT fast FF}

proc cell_libs {corner} {
  global kit_lib_dir vt_list corner_tag
  set tag $corner_tag($corner)
  set libs {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]
    }
    lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $libs
}

# The macros ship one typical view, used at every corner with a 10% derate
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_libs $kit_lib_dir/$macro.lib
}

# ============================================================================
# Cells by role
# ============================================================================

set primary_vt [lindex $vt_list 0]
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell  TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell   BUFx2_ASAP7_75t_$primary_vt
set tap_cell      TAPCELL_ASAP7_75t_$primary_vt
set site_name     asap7sc7p5t
