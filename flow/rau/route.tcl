# ----------------------------------------------------------------------------
# route.tcl
# Routing and fill settings of rau
# ----------------------------------------------------------------------------

# Global routing capacity left for the detailed router, by layer
set route_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.20 M6 0.10 M7 0.10}

# Detailed routing stops after this many passes
set route_passes 64

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
