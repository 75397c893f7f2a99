# ----------------------------------------------------------------------------
# flavours.tcl
# Threshold flavours of the cells in a database
# ----------------------------------------------------------------------------

# The stages up to routing read the flavours of vt_list. The change order
# stage swaps cells to other flavours, so later sessions ask the database
# which flavours it holds and read the timing views of the others.

# Flavours of the placed cells, such as L and SL
proc db_flavours {} {
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
      dict set flavours $flavour 1
    }
  }
  return [lsort [dict keys $flavours]]
}

# Reads the Liberty of each flavour in the database that vt_list left out,
# for the given corners (none: a session without corners)
proc read_db_flavour_libs {corners} {
  global vt_list
  set base_vt_list $vt_list
  foreach flavour [db_flavours] {
    if {[lsearch -exact $base_vt_list $flavour] >= 0} continue
    set vt_list [list $flavour]
    if {[llength $corners] == 0} {
      foreach lib [cell_libs $::corner] {
        read_liberty $lib
      }
    } else {
      foreach corner $corners {
        foreach lib [cell_libs $corner] {
          read_liberty -corner $corner $lib
        }
      }
    }
    utl::info FLW 92 "timing views of flavour $flavour read"
  }
  set vt_list $base_vt_list
}
