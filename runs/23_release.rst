=====================================
Run 23: release 1.3, one make signoff
=====================================

Run 23 is release 1.3: one ``make signoff`` of the release commit 69e1716
itself, from a clean clone placed beside the locked limits, on a build folder
that started empty, 8 threads, with the pending list emptied before the run.
No hand step came between stages. The first hour of detailed routing of run
22 ran beside its first 47 minutes (stopped at 07:14 to leave memory), and
``.ci/run`` ran beside its global route (8 passed, 0 failed, 755 s, empty
HOME). The run took 11,980 s (3 h 20 min) and ended with ``signoff: 1
failed``, the sign-off run. Sign-off's ``lock`` check passed. The verdict is
**SIGNOFF FAIL** on one check, ``clocks``: one port register of 1,570 lies
55.9 ps after the mean clock arrival at SS, against 55.55 ps. Release 1.2's
two misses are gone: ``electrical`` and ``routing`` pass. Every own script
passed, and the compliance report shows 0 violations of each rule.

1 Stages
========

Times are from the stage stamps of the build folder. Placement ran beside
run 22's detailed routing, and global routing beside ``.ci/run``.

.. list-table:: Table 1. Run 23 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, scan, rules
     - 101,303 cells
     - 2.8 min
   * - floorplan
     - 208.656 x 272.160 um
     - 2.2 min
   * - placement
     - as run 21 (same stage inputs)
     - 25.2 min (run 22's routing beside)
   * - clock
     - clock stage reports equal to run 22's, byte for byte; each clone's
       test enable on its nearest scan enable leaf (43 loads at most)
     - 12.1 min
   * - global route
     - no overflow
     - 16.0 min (CI beside)
   * - trunk
     - round 1: 811 of 816 trunk nets kept; round 2: the other 5 kept; 816
       held, 0 left to detailed routing (``23_trunk.txt``)
     - 19.6 min
   * - detailed route
     - 70,178 obstructions over the held trunk, M2 to M7; 0 violations
       after 6 passes (37,164, 6,605, 5,068, 204, 14, 0); peak 42.7 GB
     - 57.5 min
   * - change orders
     - clock pin slew 44.61 ps at TT, none over 55 ps; 100 SLVT swaps,
       setup +10.0 ps; hold +2.0 ps
     - 4.5 min
   * - final
     - fill, GDS, picture (``23_final_small.png``), the flow's timing
       sessions
     - 12.9 min
   * - views, read-back, own scripts, sign-off run
     - views and read-back pass; sign-off run beside them
     - 46.7 min

2 Sign-off
==========

``23_signoff_excerpt.txt`` holds the verdict lines: 27 checks passed, 1
failed, 6 not applicable. The flow's timing equals sign-off's to 0.1 ps in
every mode and corner (``23_timing_table.txt``).

.. list-table:: Table 2. Run 23 at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional mode
     - +10.0 ps at SS, +99.2 at TT, +141.0 at FF
   * - Setup, shift mode
     - +628.0 ps at SS, +776.5 at TT, +855.6 at FF
   * - Hold, both modes
     - +13.6 ps at SS, +8.8 at TT, +2.0 at FF
   * - Scan enable at the 17,601 test enables, routed
     - 263.1 to 394.1 ps after the pin at SS (slew 138.4 ps), 203.0 to
       324.2 at TT, 169.3 to 285.4 at FF (``23_scan_enable.txt``)
   * - Mean ``clk`` arrival
     - 338.3 ps at SS, 255.2 at TT, 208.0 at FF; skew 92.3 ps
   * - Mean ``reg_clk`` arrival
     - 79.6 ps at SS, 58.2 at TT, 45.7 at FF
   * - Port-register spread, ``clk``
     - **1 of 1,570 over 55.55 ps at SS**: ``rop_valid`` at 55.9 ps; 41.8 ps
       at TT and 34.1 at FF, within the bound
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

3 The miss
==========

``rop_valid``'s register was also the worst port register on runs 18 and 21
(49.2 and 52.0 ps at SS). Its clock path, read on run 23's final database,
runs from tap 19 at x = 183 um west to the group driver of its group tree at
x = 141 um, through the tree's two upper levels there, and back east to its
leaf buffer at x = 169 um, which drives 11 registers. The detour of about
70 um costs the late arrival. The clock stage estimates it within the bound,
and no later stage measured it. The flow's change orders now swap a late
port register's first LVT clock drivers to SLVT (commit 6345e17). Run 24 ran
that stage on run 23's routed database: the two BUFx8 buffers of the leaf
and its parent took their SLVT twins and ``rop_valid`` fell from 58.1 to
45.8 ps after the mean in the flow's measure, which carries the 5% OCV
derate that sign-off's measure does not, with setup +10.0 ps and hold
+2.0 ps at the stage's estimate. Run 24 has not been through the final
stage or sign-off. The miss stands in ``signoff/pending``.

4 Compliance and own scripts
============================

``23_compliance.txt``: rule 1 0 of 816 trunk nets, rule 2 0 of 28,925
cells, rule 3 0 of 20,113 M7 shapes, COMPLIANCE PASS. The planted fault of
each rule failed, as it must. Scan shift through every chain, four-state
reset, floorplan, the Vt mix (SLVT 100 of 107,818 standard cells, 0.09%) and the views with their read-back pass, and
their planted faults fail.

5 Instances
===========

``23_final_instances.txt``: 116,454 placed, fill aside: logic 83,129, flops
17,274, clock gates 331, clock buffers 2,358, hold buffers 1,897, other
repair buffers 346, port buffers 1,631, scan buffers 618, ties 234, taps
8,622, macros 14; 0 cells without a load.

``23_final_small.png`` is the final stage's picture (``final.png`` of the
build's reports, 1,600 pixels wide, 5.3 MB), scaled to 800 pixels and 128
colours by ImageMagick: ``convert final.png -resize 800x -colors 128
23_final_small.png``.
