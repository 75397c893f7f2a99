=====================================
Run 25: release 1.4, one make signoff
=====================================

Run 25 is release 1.4: one ``make signoff`` of the release commit 6811291
itself, from a clean clone placed beside the locked limits, on a build folder
that started empty, 8 threads, with the pending list emptied before the run.
No hand step came between stages. ``.ci/run`` ran beside its first ten
minutes (8 passed, 0 failed, 602 s, empty HOME), and run 24's final stage and
partial sign-off ran beside its placement, clock and global route stages.
The run took 10,339 s (2 h 52 min) and ended with ``signoff: 0 failed``.
Sign-off's ``lock`` check passed. The verdict is **SIGNOFF PASS**, 28 checks
passed and 6 not applicable. Every own script passed, and the compliance
report shows 0 violations of each rule.

1 Stages
========

Times are from the stage stamps of the build folder. Up to detailed routing
every stage gave what run 23's gave: the trunk reports are equal line for
line, and detailed routing took the same six passes. The change orders then
did what run 24 did on run 23's database.

.. list-table:: Table 1. Run 25 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, scan, rules
     - 101,303 cells
     - 2.5 min (CI beside)
   * - floorplan
     - 208.656 x 272.160 um
     - 1.7 min
   * - placement
     - as run 23 (same stage inputs)
     - 20.6 min (CI, then run 24's final stage and sign-off beside)
   * - clock
     - port registers within 55.6 ps of the mean at both corners in the
       stage's own estimate, the first clock stage with
       ``flow/lib/port_registers.tcl``
     - 8.9 min
   * - global route
     - no overflow
     - 10.9 min
   * - trunk
     - round 1: 811 of 816 trunk nets kept; round 2: the other 5 kept; 816
       held, 0 left to detailed routing (``23_trunk.txt``, unchanged)
     - 17.4 min
   * - detailed route
     - 0 violations after 6 passes (37,164, 6,605, 5,068, 204, 14, 0); peak
       41.9 GB
     - 47.8 min
   * - change orders
     - 100 SLVT swaps, setup +10.0 ps, hold +2.0 ps; ``rop_valid``'s register
       58.1 to 45.8 ps after the mean in the flow's derated measure, with
       two BUFx8 clock buffers swapped to SLVT
     - 4.5 min
   * - final
     - fill, GDS, picture (``25_final_small.png``), the flow's timing
       sessions
     - 11.8 min
   * - views, read-back, own scripts, sign-off run
     - views and read-back pass; sign-off run beside them
     - 46.1 min

2 Sign-off
==========

``25_signoff_excerpt.txt`` holds the verdict lines, and ``signoff.csv`` the
28 figures that the sign-off run recorded (``--record``). The flow's timing equals
sign-off's to 0.1 ps in every mode and corner (``25_timing_table.txt``).
Table 2 gives the figures.

.. list-table:: Table 2. Run 25 at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional mode
     - +10.0 ps at SS, +99.2 at TT, +141.2 at FF
   * - Setup, shift mode
     - +628.0 ps at SS, +776.5 at TT, +855.6 at FF
   * - Hold, both modes
     - +12.6 ps at SS, +8.8 at TT, +2.0 at FF
   * - Scan enable at the 17,601 test enables, routed
     - 263.1 to 394.1 ps after the pin at SS (slew 138.4 ps), 203.0 to
       324.2 at TT, 169.3 to 285.4 at FF, equal to run 23's
       (``23_scan_enable.txt``)
   * - Mean ``clk`` arrival
     - 338.3 ps at SS, 255.1 at TT, 208.0 at FF; skew 90.7 ps
   * - Mean ``reg_clk`` arrival
     - 79.6 ps at SS, 58.2 at TT, 45.7 at FF
   * - Port-register spread, ``clk``
     - 0 of 1,570 over 55.55 ps; farthest ``rop_valid`` at 44.4 ps at SS,
       34.9 at TT, 30.3 at FF
   * - Port-register spread, ``reg_clk``
     - 0 of 48 over; 3.4 ps at SS
   * - Clock pin slew
     - 39.5 ps worst at TT, 0 of 17,274 pins over 60 ps
   * - Data slew
     - 0 pins over 320 ps; worst 286.8 ps at SS, 299.4 at FF
   * - Capacitance
     - 18.2 fF worst at FF (limit 23.04), 0 over
   * - Static IR drop
     - VDD 2.81% (19.7 mV), VSS 2.18% (15.3 mV), at the operand store SRAMs
   * - Power at TT, bench workload
     - 125.7 mW: internal 76.4, switching 25.8, leakage 1.9
   * - DRC, LVS
     - 0 violations (258 rules, 118 of 588 windows); clean
   * - Routing
     - 0 violations, 0 shorts, 0 opens; 1,050,343 um of wire, 1,196,048
       vias

Against run 23, the two SLVT clock buffers above ``rop_valid``'s register
moved it from 55.9 to 44.4 ps after the mean at SS and the skew from 92.3 to
90.7 ps. Hold at SS fell from 13.6 to 12.6 ps and setup at FF rose from
141.0 to 141.2 ps. Every other figure above equals run 23's.

3 Compliance and own scripts
============================

``25_compliance.txt``: rule 1 0 of 816 trunk nets, rule 2 0 of 28,925
cells, rule 3 0 of 20,113 M7 shapes, COMPLIANCE PASS. The planted fault of
each rule failed, as it must. Scan shift through every chain, four-state
reset, floorplan, the Vt mix (SLVT 102 of 107,818 standard cells, 0.09%)
and the views with their read-back pass, and their planted faults fail. The
largest difference between a timing model and the block, held to 5 ps, is
-2.0 ps (``reg_rdata[23]``, functional mode at SS).

4 Instances
===========

The final database holds 116,454 instances, fill aside, class by class equal
to run 23's (``23_final_instances.txt``): logic 83,129, flops 17,274, clock
gates 331, clock buffers 2,358, hold buffers 1,897, other repair buffers
346, port buffers 1,631, scan buffers 618, ties 234, taps 8,622, macros 14;
0 cells without a load. The two port-register swaps change a buffer's
threshold, not its count.

``25_final_small.png`` is the final stage's picture (``final.png`` of the
build's reports, 1,600 pixels wide, 5.3 MB), scaled to 800 pixels and 128
colours by ImageMagick: ``convert final.png -resize 800x -colors 128
25_final_small.png``.

5 Not checked
=============

The hold margin at FF (+2.0 ps) was not timed flat inside a chip. Sign-off's
DRC deck ran on 118 of the die's 588 windows, as on every run, and its
15 rules that stock blocks also break were not judged (61,265 markers).
