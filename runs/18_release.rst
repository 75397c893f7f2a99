===========================================
Run 18: release 1.1, one make signoff
===========================================

Run 18 is release 1.1: one ``make signoff`` from a clean clone of commit
88e4aeb, on a build folder that started empty, 8 threads, as
``flow/rau/setup.tcl`` pins. No hand step came between stages. For its
first 25 minutes a trial of the clock stage (4 threads, until its 10th
minute) and ``.ci/run`` (until its 24th) ran beside it, so placement and
the clock stage took longer than on run 16. A first start of the same run
on commit 840c848 was stopped in its placement (``17_trunk_clock.rst``).
The run ended with ``signoff: 2 failed``: the sign-off run and the
compliance report (rule 1). The sign-off run's verdict was SIGNOFF FAIL on
the ``clocks`` check, whose only failing items were the two pending rows of
clock pin slew that commit 88e4aeb still carried: sign-off fails a pending
row under which nothing fails. Every other own script passed.

Stages
======

Times are from the stage stamps of the build folder; the whole
``make signoff`` took 12,786 s (3 h 33 min), from 15:49 to 19:22 UTC.

.. list-table:: Table 1. Run 18 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, scan, rules
     - 101,317 cells, 12,694.5 um2
     - 2.2 min
   * - floorplan
     - 208.656 x 272.160 um
     - 1.7 min
   * - placement
     - as on run 17 (same stages and inputs)
     - 21.4 min (beside the trial and CI)
   * - clock
     - 28 leaf buffers moved to the median of their registers, 5 for
       estimated slew and 23 for reach; worst estimated clock pin slew at
       TT from 54.0 to 43.9 ps; setup +9.8 ps, hold +3.0 ps; 1,847 hold
       buffers; flops' mean arrival 395.8 ps at SS; all 1,512 ``clk`` port
       registers within 55.6 ps of the mean (397.0 ps at SS, 216.1 at FF)
     - 10.7 min (beside CI)
   * - global route
     - no overflow; setup +1.1 ps, hold +5.0 ps; worst clock pin slew at
       TT 45.4 ps at the global route's parasitics (89.4 ps on run 17);
       111 more hold buffers, 955 more repair buffers
     - 15.6 min
   * - trunk
     - round 1: 487 of 816 trunk nets kept, 4 passes (1,399 to 145
       violations); round 2: 166 of the 329 left kept, 7 passes (1,439 to
       360); 653 held in all, 163 left to detailed routing; peak 26.3 GB
     - 37.8 min
   * - detailed route
     - 0 violations after 6 passes (35,382, 6,102, 5,092, 166, 2, 0); peak
       41.5 GB; 653 trunk nets given back their wires
     - 56.6 min
   * - change orders
     - clock pin slew at TT 44.07 ps with the routed parasitics, no pin
       over 55 ps, so no clock driver swapped; 131 SLVT swaps, setup +11.6
       ps; 4 RVT swaps, hold +1.9 ps; no buffer, no net routed again
     - 4.8 min
   * - final
     - fill, GDS, picture (``18_final.png``), the flow's timing sessions
     - 12.0 min
   * - views, read-back, own scripts, sign-off run
     - views and read-back pass; sign-off run 3,018 s beside them
     - 50.6 min

Sign-off
========

``18_signoff_excerpt.txt`` holds the verdict lines. Every check passes but
``clocks``, whose 16 measured items pass (clock pin slew 32.8 ps worst at
TT, 0 of 17,274 pins over 60 ps; every port register within its bar) and
whose two failing items are the stale pending rows. Commit a1da99f removes
the rows and changes no file that the flow or sign-off reads besides the
pending list, so the database is the one that its ``make signoff`` builds;
its sign-off run on this database (``signoff run --record``, 2,916 s,
``18_signoff_a1da99f.txt``) ends **SIGNOFF PASS**: 27 checks pass, the
``clocks`` check 16 of 16 items, with the same figures as below. Release
1.1 is commit a1da99f, whose flow files are those of
88e4aeb.

.. list-table:: Table 2. Run 18 at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional mode
     - +12.9 ps at SS, +95.4 at TT, +142.2 at FF (worst: ``req_valid`` to
       ``u_ingress.u_pin_gate`` enable)
   * - Setup, shift mode
     - +636.4 ps at SS, +781.6 at TT, +859.9 at FF
   * - Hold, both modes
     - +18.9 ps at SS, +9.7 at TT, +1.9 at FF (worst at FF: ``u_combine.c2[21]``
       to the scan input of ``u_combine.c3_local_base[103]``)
   * - Flow against sign-off
     - equal to 0.1 ps in every mode and corner (``18_timing_table.txt``)
   * - Mean ``clk`` arrival
     - 339.4 ps at SS, 256.9 at TT, 210.1 at FF; skew 92.6 ps (sign-off's
       clock figure)
   * - Mean ``reg_clk`` arrival
     - 87.2 ps at SS, 63.5 at TT, 49.6 at FF
   * - Port-register spread, ``clk``
     - 0 of 1,570 over 55.6 ps; worst 49.2 ps at SS, 37.5 at TT, 30.8 at
       FF (``rop_valid``), against 45.6, 35.9 and 31.1 on run 16
   * - Clock pin slew
     - 32.8 ps worst at TT (``u_return.g_lane[6].u_apply.b[3]``), 0 of
       17,274 pins over 60 ps; the change orders' own reading with the
       routed parasitics was 44.07 ps, the worst of rise and fall
   * - Data slew, capacitance
     - 293.9 ps worst at SS (limit 320), 310.1 at FF, 0 pins over; 17.9 fF
       worst at SS (limit 23.04), 0 over
   * - Static IR drop
     - VDD 2.81% (19.7 mV) at ``u_combine.g_store[1]``; VSS 2.18%
       (15.3 mV) at ``u_combine.g_store[0]``
   * - Power at TT, bench workload
     - 125.7 mW: internal 76.4, switching 25.8, leakage 1.9; clock 11.2,
       sequential 22.0, combinational 24.7
   * - DRC, LVS
     - 0 violations (258 rules, 118 of 588 windows); clean
   * - Routing
     - 0 violations, 1,042,394 um of wire, 1,184,889 vias
   * - Cell area
     - 15,216.8 um2 without the macros

Instances
=========

``18_final_instances.txt``, counted on the final database by the flow's
instance classes: 116,759 placed, fill aside: logic 83,127, flops 17,274,
clock gates 331, clock buffers 2,358, hold buffers 1,958, other repair
buffers 1,178, port buffers 1,631, scan buffers 32, ties 234, taps 8,622,
macros 14; 0 cells without a load. The leaf moves cost 112 hold buffers at
the clock stage (1,847 against 1,735 on run 17) and 150 in all (1,958
against 1,808 on run 16).

Compliance
==========

``18_compliance.txt``: rule 1 fails on 124 of 816 trunk nets (segments
below M6 longer than 0.6 um), rule 2 passes (0 of 28,925 cells), rule 3
passes (0 of 17,982 M7 shapes). The planted faults of each rule and the Vt
mix (SLVT 40.06%) failed, as they must; the Vt mix passes (SLVT 131 of
108,123 standard cells, 0.12%). Rule 1 stays open after three attempts
(``17_trunk_clock.rst``, ``signoff/pending``).

Views
=====

``18_views_check.txt``: every read-back passes. The largest difference
between a timing model's port timing and the block's own, held to the
5 ps limit, is -2.0 ps (latest arrival of ``reg_rdata[23]``, functional
mode at SS); the largest earliest-arrival difference, stated and not held,
is +38.2 ps (``rop_id[0]``, SS).

Clock pin slew
==============

The leaf that failed release 1.0 lost its long wire: its buffer moved 37.4
um to the median of its 6 registers at the clock stage. The worst clock pin
slew at TT fell from 89.4 ps (run 17) to 45.4 ps at the global route's
parasitics, from 60.22 ps to 44.07 ps in the change orders' timing with the
routed parasitics, and to 32.8 ps at sign-off (60.18 ps on run 16). The
change orders swapped no clock driver.

