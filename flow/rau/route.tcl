# ----------------------------------------------------------------------------
# route.tcl
# Routing and fill settings of rau
# ----------------------------------------------------------------------------

# Global routing capacity left for the detailed router, by layer. Run 13's
# first detailed pass found 40,513 violations, most of them M2 end-of-line
# keep-out at pin access, while the global route used M2 to 35%, M3 to 44%,
# M4 to 19% and M6 to 10% of their capacity: M2 and M3 keep more room for
# pin access, and the global route moves wires up to M4 and M5.
set route_adjustments {M2 0.50 M3 0.40 M4 0.25 M5 0.25 M6 0.10 M7 0.10}

# Scan inputs reach the first register of their chain through the port
# buffer alone, and the routed clock there can come later than the mean
# arrival that their input delay counts from. On run 13 sign-off found
# scan_in[22] short of hold by 5.0 ps at FF where the flow's hold repair at
# global routing had left it above its 5 ps margin. The hold repair at
# global routing gives these ports 15 ps more: the constraint variables that
# hold the ports and their clock reference, and the margin in ps.
set port_hold_ports  {scan_core_inputs core_outside}
set port_hold_margin 15

# Detailed routing stops after this many passes
set route_passes 64

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
