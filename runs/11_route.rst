===========================================================
Run 11: pin escape strips, clock tree and global routing
===========================================================

1 Run
=====

``make route`` from the floorplan, at commit 71ba539, with the pin escape
strips beside the operand store and the response buffers and the scan pins
between the record store and the response buffer (run 10). The stages ran in
order: placement, clock tree with branch balance, chains cut along the leaf
nets, setup and hold repair, the scan enable's buffer tree, global routing,
and setup and hold repair at the global route's parasitics. The pictures
``place.png``, ``place_congestion.png``, ``route.png`` and
``route_congestion.png`` in this folder are from this run.

2 Result
========

Global routing ended without overflow after five extra iterations, in 2
minutes 20 seconds:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1034889        349927           33.81%             0 /  0 /  0
   M3             1501364        646152           43.04%             0 /  0 /  0
   M4             1158002        246926           21.32%             0 /  0 /  0
   M5             1264223        392941           31.08%             0 /  0 /  0
   M6             1351954        127192            9.41%             0 /  0 /  0
   M7              569836         53330            9.36%             0 /  0 /  0
   Total          6880268       1816468           26.40%             0 /  0 /  0

.. list-table:: Table 1. Stage by stage
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - Placement (ideal clock)
     - 3.4
     - 0
     - -7.1
     - 102,058
   * - Clock tree and repair
     - -1.6
     - -1.6
     - 1.5
     - 115,117
   * - Global route and repair
     - -31.5
     - -500.2
     - 5.0
     - 
   * - Run 10, first global pass
     - 
     - 
     - 
     - overflow 2,007

The clock stage inserted 11,076 hold buffers and the route stage 407 more.
After the tree, every one of the 1,511 port registers of ``clk`` lay within
55 ps of the mean arrival at both corners (524.8 ps at the slow corner,
278.1 ps at the fast one), and the flops' arrivals spread from 514.8 to
535.2 ps (10th to 90th percentile).

3 Remaining paths
=================

Sixteen endpoints miss setup at the global route's parasitics. Most are the
first sort registers (``u_sort.s1``), whose clock now arrives 139 ps before
that of their launching flop (424.7 against 563.8 ps). The branch balance
was measured at the placement's estimate, and the routed trunks changed the
arrivals. The other is the enable of the ingress pin registers' clock gate
(``u_ingress.u_pin_gate``), reached from ``req_valid`` after its 722 ps
input delay. Detailed routing started from this database, and the change
order stage on the routed database swaps cells on failing paths to SLVT.

4 Detailed routing
==================

Detailed routing of this database (``make droute``, 8 threads, up to 64
passes) finished its first pass in 46 minutes with 33,616 violations, at a
peak of 38.6 GB, and was in its second pass when the session ended, so no
routed database was written.

::

   Completing 100% with 33616 violations.
   [INFO DRT-0267] cpu time = 05:50:54, elapsed time = 00:46:26, memory = 36921.24 (MB), peak = 38642.46 (MB)

5 Not checked
=============

The branch balance has not been repeated at the global route's parasitics.
Detailed routing did not finish, so nothing after it was run.
