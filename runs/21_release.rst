=====================================
Run 21: release 1.2, one make signoff
=====================================

Run 21 is release 1.2: one ``make signoff`` of the release commit 5efe2ec
itself, from a clean clone placed beside the locked limits, on a build folder
that started empty, 8 threads, with the pending list emptied before the run.
No hand step came between stages. ``.ci/run`` ran beside it for its first
9 minutes (8 passed, 0 failed, 516 s), and a clock and global route trial of
the fixes below ran beside its last hour. The run took 11,641 s (3 h 14 min)
and ended with ``signoff: 1 failed``, the sign-off run. Sign-off's ``lock``
check passed. The verdict is **SIGNOFF FAIL** on two checks: ``electrical``
(slew at 25 test-enable pins of clock gate clones) and ``routing`` (one
corner-spacing violation on M6 beside a held trunk net). Every own script
passed, and the compliance report shows 0 violations of each rule.

1 Stages
========

Times are from the stage stamps of the build folder.

.. list-table:: Table 1. Run 21 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, scan, rules
     - 101,303 cells
     - 2.0 min
   * - floorplan
     - 208.656 x 272.160 um
     - 1.6 min
   * - placement
     - scan enable tree of 586 buffers, 17,440 test enables five buffers
       deep; 320.9 to 499.2 ps at SS with the estimated wires
     - 19.4 min (CI beside)
   * - clock
     - 2,724 trunk cells, 1,659 moved (median 0.270 um, largest 3.942 um),
       0 not cleared; setup +4.9 ps, hold +2.7 ps; 1,850 hold buffers;
       flops' mean arrival 401.9 ps at SS; 0 of 1,512 port registers over
       55.6 ps
     - 9.1 min
   * - global route
     - no overflow; setup -3.7 ps (TNS -7.7), hold +5.1 ps; clock pin slew
       47.4 ps at TT; repair added 11 buffers in 7 functional nets, none on
       the scan enable tree
     - 11.1 min
   * - trunk
     - round 1: 815 of 816 trunk nets kept; round 2: the last one kept;
       816 held, 0 left to detailed routing (``21_trunk.txt``)
     - 17.2 min
   * - detailed route
     - 0 violations after 6 passes (36,579, 6,485, 5,137, 190, 2, 0); peak
       42.1 GB; 816 trunk nets given back their wires
     - 57.0 min
   * - change orders
     - clock pin slew 44.71 ps at TT, none over 55 ps; 470 SLVT swaps,
       setup +5.1 ps; 1 RVT swap, hold +3.2 ps
     - 5.2 min
   * - final
     - fill, GDS, picture (``21_final.png``), the flow's timing sessions
     - 14.0 min
   * - views, read-back, own scripts, sign-off run
     - views and read-back pass; sign-off run beside them
     - 57.5 min

2 Sign-off
==========

``21_signoff_excerpt.txt`` holds the verdict lines: 26 checks passed, 2
failed, 6 not applicable. The flow's timing equals sign-off's to 0.1 ps in
every mode and corner (``21_timing_table.txt``).

.. list-table:: Table 2. Run 21 at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional mode
     - +5.1 ps at SS (``u_return.pass_word[1][0]`` to ``res_data[35]``),
       +96.1 at TT, +143.5 at FF
   * - Setup, shift mode
     - +627.1 ps at SS, +774.8 at TT, +854.4 at FF
   * - Hold, both modes
     - +13.8 ps at SS, +9.1 at TT, +3.2 at FF
   * - Scan enable at the test enables, routed
     - earliest 269.9 ps and latest 508.2 ps after the pin at SS, 173.8 and
       374.4 ps at FF (``21_scan_enable.txt``)
   * - Mean ``clk`` arrival
     - 337.6 ps at SS, 254.6 at TT, 207.5 at FF; skew 90.3 ps
   * - Mean ``reg_clk`` arrival
     - 79.7 ps at SS, 58.2 at TT, 45.7 at FF
   * - Port-register spread, ``clk``
     - 0 of 1,570 over 55.6 ps; worst 52.0 ps at SS, 39.1 at TT, 31.9 at FF
       (``rop_valid``), against 49.2, 37.5 and 30.8 on run 18
   * - Clock pin slew
     - 32.2 ps worst at TT, 0 of 17,274 pins over 60 ps
   * - Data slew
     - **25 pins over 320 ps at SS** (15 at TT, 13 at FF), all test enables
       of clock gate clones; worst 456.5 ps at SS
   * - Capacitance
     - 17.9 fF worst at SS (limit 23.04), 0 over
   * - Static IR drop
     - VDD 2.81% (19.7 mV) at ``u_combine.g_store[1]``; VSS 2.18%
       (15.3 mV) at ``u_combine.g_store[0]``
   * - Power at TT, bench workload
     - 125.7 mW: internal 76.4, switching 25.8, leakage 1.9
   * - DRC, LVS
     - 0 violations (258 rules, 118 of 588 windows); clean
   * - Routing
     - **1 violation** (Corner_Spacing on M6 between ``clock_tap_net_20``
       and ``u_return.response_data[225]`` at 192.612, 115.824 um);
       1,053,618 um of wire, 1,196,695 vias

3 Misses
========

The slew misses sit on the scan enable leaves. The clock stage cloned each
clock gate per region and connected every clone's test enable to the net of
its original, so 42 leaves picked up clones across the core and 23 grew
longer than 60 um, up to 233 um. The placement estimate (151.9 ps) was taken
before the clones existed, and the flow's repairs time functional mode with
``scan_en`` held at 0, so nothing saw these nets before sign-off. The flow
now joins each clone's test enable to the nearest leaf. Run 22, the clock
stage and global route of that change on run 21's placement, estimates
151.8 ps worst at SS and 43 loads on the largest leaf.

The corner-spacing miss is between a held trunk wire on M6 and a net routed
beside it. Detailed routing drew the held trunk as obstructions on M2 to M5
only, which run 15b showed the router needs, and with all 816 trunk nets
held one such corner appeared on M6. The held trunk is now drawn up to M7.

Both fixes are committed after the release and stand in ``signoff/pending``
until a full run has been through sign-off.

4 Compliance and own scripts
============================

``21_compliance.txt``: rule 1 0 of 816 trunk nets, rule 2 0 of 28,925
cells, rule 3 0 of 19,819 M7 shapes, COMPLIANCE PASS. The planted fault of
each rule failed, as it must. Scan shift through every chain, four-state
reset, floorplan, the Vt mix (SLVT 470 of 107,819 standard cells, 0.44%) and
the views with their read-back pass, and their planted faults fail.

5 Instances
===========

``21_final_instances.txt``: 116,455 placed, fill aside: logic 83,131, flops
17,274, clock gates 331, clock buffers 2,358, hold buffers 1,911, other
repair buffers 331, port buffers 1,631, scan buffers 618 (the 586 of the
scan enable tree among them), ties 234, taps 8,622, macros 14; 0 cells
without a load. Against run 18, the repair buffers fell by 847 (the repair
tree of ``scan_en``) and the hold buffers by 47.
