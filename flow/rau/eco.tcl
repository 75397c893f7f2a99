# ----------------------------------------------------------------------------
# eco.tcl
# Engineering change orders on the rau database
# ----------------------------------------------------------------------------

# The block has no change order yet
