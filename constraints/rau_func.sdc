# ----------------------------------------------------------------------------
# rau_func.sdc
# Functional mode constraints of rau
# ----------------------------------------------------------------------------

set mode           func
set clk_period     1111
set reg_clk_period 10000

source [file join [file dirname [info script]] rau.sdc]
