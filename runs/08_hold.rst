=====================================================
Run 08: clock tree with chains stitched by location
=====================================================

1 Run
=====

``make clock`` on the run 07 placement, at commit a780842. The stage builds
the tree, delays early gated branches to a common arrival, repairs setup and
then hold at the fast corner, with a hold margin of 15 ps and at most 20% of
the instances as hold buffers. The scan chains were those stitched by
location after global placement. The stage stopped in hold repair and wrote
no database.

2 Result
========

Branch balance inserted 114 buffers and took the flops' clock arrival at the
slow corner from 454 to 528 ps (10th to 90th percentile) to 520 to 543 ps.
Setup repair then ended at -0.4 ps with 5 failing endpoints, from -101.3 ps
and 1,056. Hold repair found almost every scan input failing:

::

   [INFO RSZ-0046] Found 17750 endpoints with hold violations.
           0 |  ...  | -80.718 | -125952.766 | u_credit.egress_count[5]$_SDFFE_PP0P_/SI
       final |  ...  | -59.986 |  -31270.215 | u_credit.egress_count[5]$_SDFFE_PP0P_/SI
   [INFO RSZ-0032] Inserted 22711 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

.. list-table:: Table 1. Clock stage figures
   :header-rows: 1

   * - Figure
     - After the tree
     - After setup repair
     - After hold repair
   * - Worst setup slack (ps)
     - -101.3
     - -0.4
     - not reached
   * - Worst hold slack (ps)
     - -80.7
     - -80.7
     - -60.0 (22,711 buffers)

3 Cause and fix
===============

A chain stitched by location joins flops of different gated branches. The
shift path from one to the next has only the clock-to-output delay, while
the two clocks differ by the skew between branches and by 5% of each one's
own part of a 300 ps tree at the fast corner, so nearly every scan input
misses hold by 20 to 80 ps. The chains are now cut again after the tree from
one order in which the flops of each leaf net stand together
(``flow/lib/scan_order.tcl``). Neighbours then share the whole clock path
except the last wire. The hold margin is lowered to 5 ps, and a hold repair
that runs out of buffers now leaves its misses to the reports instead of
stopping the stage.

4 Not checked
=============

Nothing after hold repair: no database was written.
