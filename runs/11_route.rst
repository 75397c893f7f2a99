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
passes) ended without violations after eight passes, in 2 h 24 min at a peak
of 41.4 GB. The first attempt had been stopped in its second pass by the end
of a session; the second started again from the saved global-routed
database and repeated its first pass exactly (43,701 violations).

.. table:: Table 3. Detailed routing passes (commit 0006ef6)

   ====  ==========  =======
   Pass  Violations  Minutes
   ====  ==========  =======
   0     43,701      42
   1     8,796       50
   2     7,246       30
   3     394         16
   4     18          3
   5     2           0.3
   6     2           0.1
   7     0           2
   ====  ==========  =======

Wire length 1,063,790 um, 1,286,575 vias. The first pass's violations were
mostly end-of-line keep-out on M2 (17,022) and rechecks on M2 and M3.

5 Change orders
===============

The change order stage (commit de9e7fe) read the SPEF of the routed
database, extracted in a session of its own. At those parasitics setup
missed by 42.5 ps; three rounds swapped 491 LVT cells on failing paths to
SLVT and took the worst setup slack to +4.3 ps, TNS 0. Hold then missed at
101 endpoints, worst -24.0 ps (``eco_hold_misses.txt``): most by under 10 ps at
the write data of the operand store SRAMs, a few at scan inputs, the worst two
at scan inputs (-22.4 and -11.0 ps).

The stage's buffer repair placed 113 buffers on those 101 endpoints and
destroyed the wires of their 214 nets. The detailed route that followed
walked every tile in each pass, 28 minutes a pass at 43 GB, and left 776
violations after its first pass, so it could not finish in the session. It
was stopped, the buffer repair was turned off (``eco_hold_repair``), and the
stage was run again; the hold misses stand in the final database. The stamp
of that second run was renamed by hand to the key of the committed stage,
whose only further change counts the misses in ``eco_summary.txt``.

6 Sign-off
==========

The whole sign-off run (``signoff run signoff/rau.toml -j 8 --record``,
flow of commit de9e7fe; 1 h 55 min) judged the final database of section 5;
its verdict is SIGNOFF FAIL and its figures are in ``runs/signoff.csv``. It
found 146 crossings and 40 unread inputs without an entry; the entries of
commit 24dd8eb were added while it ran, and ``--only structure,crossings``
then passed. The project's own scripts ran on the same database.

.. table:: Table 4. Sign-off of run 11 (commit de9e7fe)

   ===============================  ===========================================
   Item                             Result
   ===============================  ===========================================
   Setup, functional mode           +5.7 ps SS, +106.0 TT, +153.6 FF
   Setup, shift mode                +598.5 ps SS, +741.5 TT, +815.5 FF
   Hold, FF                         36 endpoints miss, worst -26.5 ps
   Hold, SS and TT                  7 (worst -32.8 ps) and 6 endpoints miss
   Port registers, mean arrival     9 of 1,571 over 55.6 ps at SS (65.6 ps)
   Clock pin slew, TT               584 of 17,258 pins over 60 ps (104.9 ps)
   Data slew                        24 pins over 320 ps at SS (346.3 ps)
   Routing                          0 router violations; wire 1,063,791 um
   DRC (118 of 588 windows)         M6.W.2 255 markers, V7.M7.EN.1 38
   LVS                              clean
   IR drop                          VDD 3.51%, VSS 3.27% (limit 3%)
   Power                            128.0 mW at TT (SRAMs 68.0)
   Structure, crossings             clean with the entries of 24dd8eb
                                    (separate run)
   Equivalence, synthesized-final   equal
   RTL against the final netlist    6 outputs, 7,352 registers, 706 macro
                                    inputs not shown equal
   Bench on both netlists           every run passes
   Scan shift, final netlist        every chain passes; planted fault fails
   Four-state reset                 passes
   Final floorplan check            passes (after the padding fix of 24dd8eb)
   Vt mix                           SLVT 491 of 116,520 cells, 0.42%
   Compliance                       rule 1: 274 of 611 trunk nets; rules 2
                                    and 3: 0
   ===============================  ===========================================

The worst hold endpoint is a scan input fed straight from ``scan_in[20]``,
and most others are scan inputs or SRAM write data. The RVT hold swaps of
commit 541c781 were then built into a second final database from the same
routed one (``build/rau_rvt``) and judged by ``signoff run --only timing
-D build=build/rau_rvt``: setup still met, hold misses 6 at FF (worst
-21.1 ps), 5 at SS and 3 at TT; slew unchanged. That database was not taken
through the other checks.

The DRC markers lie at the via stacks that join the M5 stripes to the 1.6 um
M8 straps: the stack leaves an M6 pad as tall as the strap. The RTL check
fails because 386 RTL registers have no partner in the netlist, among them
replicated reset-tree stages that synthesis merged, so the next states that
read them are not shown equal; the synthesized and final netlists are equal,
and the bench passes on both.

7 Not checked
=============

The branch balance has not been repeated at the global route's parasitics.
The cause of the 274 clock trunk nets below M6 has not been analysed. The
DRC deck ran on a fifth of the die's windows, as the sign-off command draws
them.
