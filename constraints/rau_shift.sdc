# ----------------------------------------------------------------------------
# rau_shift.sdc
# Scan shift mode constraints of rau
# ----------------------------------------------------------------------------

set mode           shift
set clk_period     10000
set reg_clk_period 10000

source [file join [file dirname [info script]] rau.sdc]
