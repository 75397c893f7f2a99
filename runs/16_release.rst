===========================================
Run 16: release 1.0, one make signoff
===========================================

Run 16 is release 1.0: one ``make signoff`` from a clean clone of commit
ac8e93f, on a build folder that started empty, on a machine
with no other run (8 threads, as ``flow/rau/setup.tcl`` pins). No hand step
came between stages. It ended with ``signoff: 2 failed``: the sign-off run
(SIGNOFF FAIL on the ``clocks`` check alone) and the compliance report
(rule 1). Every other own script passed.

Stages
======

Times are from the stage stamps of the build folder; the whole
``make signoff`` took 8,687 s (2 h 25 min).

.. list-table:: Table 1. Run 16 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, scan, rules
     - 101,303 cells
     - 1.7 min
   * - floorplan
     - 208.656 x 272.160 um
     - 1.4 min
   * - placement
     - setup -29.9 ps, hold -8.5 ps (placement parasitics)
     - 15.1 min
   * - clock
     - setup -0.6 ps, hold +3.0 ps; 1,735 hold buffers; 1,512 ``clk``
       port registers within 55.6 ps of the mean (396.1 ps at SS,
       215.7 ps at FF)
     - 7.0 min
   * - global route
     - no overflow; setup -10.4 ps, hold +5.0 ps; 73 more hold buffers,
       994 more repair buffers (847 of them on one net, for slew)
     - 10.0 min
   * - trunk
     - 816 trunk nets, 490 kept as routed on M6 and M7, 326 left to
       detailed routing; 4 passes, 130 violations left; peak 25.9 GB
     - 15.6 min
   * - detailed route
     - 0 violations after 6 passes (34,806, 6,444, 4,895, 236, 4, 0);
       peak 41.6 GB
     - 46.3 min
   * - change orders
     - 96 SLVT swaps, setup from -10.7 to +7.1 ps at SS; hold +2.1 ps
       after the swaps, so no hold swap
     - 3.3 min
   * - final
     - fill, GDS, picture (``16_final.png``), the flow's timing sessions
     - 8.6 min
   * - views, read-back, own scripts, sign-off run
     - views and read-back pass; sign-off run 2,142 s beside them
     - 62 min

Detailed routing took 46 minutes here against 1 h 53 min on run 15b and
2 h 03 min on run 15, which ran beside other runs on the same machine.

Sign-off
========

``16_signoff_excerpt.txt`` holds the verdict lines. SIGNOFF FAIL on
``clocks`` alone: 2 of 17,274 clock pins have 60.18 ps of slew at TT
against 60 ps (worst ``u_combine.entry_last_row[0][1]`` CLK), in both
modes. 26 checks pass, among them slack, electrical, DRC (258 rules, 118 of
588 windows, 0 violations), LVS, routing (0 violations, 1,041,844 um of
wire, 1,181,743 vias), IR drop, RTL-to-netlist and gatesim.

.. list-table:: Table 2. Run 16 at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional mode
     - +6.5 ps at SS, +90.2 at TT, +137.0 at FF (worst: ``req_valid`` to
       ``u_ingress.u_pin_gate`` enable)
   * - Setup, shift mode
     - +649.5 ps at SS, +791.6 at TT, +866.5 at FF
   * - Hold, both modes
     - +15.1 ps at SS, +8.5 at TT, +2.1 at FF
   * - Flow against sign-off
     - equal to 0.1 ps in every mode and corner (``16_timing_table.txt``)
   * - Mean ``clk`` arrival
     - 340.8 ps at SS, 258.2 at TT, 211.3 at FF
   * - Mean ``reg_clk`` arrival
     - 75.3 ps at SS, 55.2 at TT, 43.6 at FF
   * - Port-register spread, ``clk``
     - 0 of 1,570 over 55.6 ps; worst 45.6 ps at SS, 35.9 at TT, 31.1 at
       FF (``rop_valid``)
   * - Clock pin slew
     - 60.18 ps at TT, 2 of 17,274 pins over 60 ps
   * - Data slew, capacitance
     - 284.5 ps worst at SS (limit 320), 0 pins over; 17.7 fF worst (limit
       23.04), 0 over
   * - Static IR drop
     - VDD 2.81% (19.7 mV) at ``u_combine.g_store[1]``; VSS 2.18%
       (15.3 mV) at ``u_combine.g_store[0]``
   * - Power at TT, bench workload
     - 125.7 mW: internal 76.4, switching 25.8, leakage 1.9; clock 11.2,
       sequential 22.0, combinational 24.7
   * - DRC, LVS
     - 0 violations; clean
   * - Cell area
     - 15,203 um2 without the macros

Instances
=========

``16_final_instances.txt``, counted on the final database by the flow's
instance classes: 116,635 placed, fill aside: logic 83,128, flops 17,274,
clock gates 331, clock buffers 2,358, hold buffers 1,808, other repair
buffers 1,203, port buffers 1,631, scan buffers 32, ties 234, taps 8,622,
macros 14; 0 cells without a load.

Compliance
==========

``16_compliance.txt``: rule 1 fails on 278 of 816 trunk nets (segments
below M6 longer than 0.6 um), rule 2 passes (0 of 28,925 cells), rule 3
passes (0 of 17,353 M7 shapes). The planted faults of each rule and the Vt
mix (SLVT 40.05%) failed, as they must; the Vt mix passes.

Views
=====

``16_views_check.txt``: every read-back passes. The largest difference
between a timing model's port timing and the block's own, held to the
5 ps limit, is -2.0 ps (latest arrival of ``reg_rdata[23]``, functional
mode at SS); the largest earliest-arrival difference, stated and not held,
is +38.4 ps (``rop_id[0]``, SS).

The clock slew miss
===================

The worst of the two pins is ``u_combine.entry_last_row[0][1]`` CLK, on the
leaf net ``clknet_3_3__leaf_clock_group_net_38``, which a BUFx8 drives to 6
scan flops (read from the final netlist). Whether the second pin is on the
same net, and the net's wire length, were not read. The limit is missed by
0.18 ps. The change order stage swaps and sizes for
setup and hold only, and no step after the clock stage repairs clock slew
at TT with the routed parasitics. Not yet fixed; listed in
``signoff/pending``.
