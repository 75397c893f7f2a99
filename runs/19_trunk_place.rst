===================================================
Run 19: trunk cells placed clear of straps and pins
===================================================

Run 19 is a trial of the trunk cell placement on run 18's placement, in a
working copy of its own with 8 threads. The stages up to placement are run
18's, which the content keys left unchanged. The clock, global route and
trunk stages ran the flow of commit cac11f3 without its last change, the
trunk stage's block over the whole die, and the trunk stage was then run
again with it. Detailed routing was stopped by the kernel's memory limit in
its second pass, while a sign-off check of the new constraints ran beside
it, so run 19 decided only the trunk stage.

1 Cause
=======

On run 18's trunk stage 163 of 816 trunk nets were left after both rounds
(``18_trunk_pins.txt``, written by ``flow/trunk_pins.py``). Of the router's
360 remaining violations, 107 met an M5 supply strap, 10 its stacks or an M6
strap, and 234 the edge of a pin window. Of those 234, 185 lay in windows
that another cell's trunk pin had narrowed and 25 in windows cut between a
cell's own input and output pins. Nets of nine or more pins were left 44% of
the time, against 12% for two or three pins, because any one of their
windows can fail. The ``clknet_0_clock_group_net_*`` nets lead the list of
left nets for this reason: each joins a group driver's leaf root to its
eight cluster buffers spread over a region, so nine windows must all be
clear.

.. code-block:: text

   Table C. The second round's remaining violations by the obstruction they meet (run 18)
   supply strap             Metal Spacing      M5         91
   supply strap             Short              M5         16
   supply stack             Metal Spacing      M6          9
   window edge              Metal Spacing      M4         53
   window edge              Metal Spacing      M5        103
   window edge              Short              M5         24

2 Fix
=====

After the tree and its repairs, every cell on a trunk net moves to the
nearest site within 8 um where its trunk pin windows clear the M5 and M6
strap pairs and the windows of the trunk cells already placed by 0.1 um,
and is fixed there before the other cells legalize (``flow/lib/trunk_place.py``,
applied inside ``flow/lib/clock.tcl`` ahead of its reports). The trunk
stage's second round no longer cuts apart two pins of one cell, and the
trunk stage blocks M2 to M5 over the whole die outside the windows.

.. code-block:: text

   [INFO FLW-0175] 2724 trunk cells, 1660 moved (median 0.270 um, largest 3.942 um), 0 not cleared
   [INFO FLW-0147] round 1: 814 of 816 trunk nets kept as routed, 814 of 816 held in all, 2 left to detailed routing
   [INFO FLW-0147] round 2: 2 of 2 trunk nets kept as routed, 816 of 816 held in all, 0 left to detailed routing

The first trunk run, with the block over the nets' extent only, kept 815:
``clknet_0_u_combine.g_entry[3].key_clk`` had global route guides on M5
up to 11 um beyond its pins' extent, where nothing was blocked, and the
router laid an 11.3 um M5 segment there.

3 Figures
=========

Table 1 compares run 19 with run 18 at the stages that it reached.

.. list-table:: Table 1. Run 19 against run 18
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - clock stage setup, hold (ps)
     - +9.8, +3.0
     - +4.9, +2.7
   * - flops' mean clock arrival at SS, FF (ps)
     - 397.0, 216.1
     - 401.9, 219.3
   * - port registers beyond 55.6 ps at SS and FF
     - 0 of 1,512
     - 0 of 1,512
   * - hold buffers at the clock stage
     - 1,847
     - 1,847
   * - legalization after the moves, largest displacement
     - 
     - 2.8 um
   * - global route setup, hold (ps)
     - +1.1, +5.0
     - -11.2 (TNS -12.1), +5.1
   * - worst clock pin slew at TT, global route wires (ps)
     - 45.4
     - 46.5
   * - trunk round 1: kept of 816, first pass violations
     - 487, 1,399
     - 814, 874
   * - trunk nets held after both rounds
     - 653
     - 816
   * - trunk stage time
     - 37.8 min
     - 18.6 min

The global route's setup miss is one logic path in ``u_sort`` (-11.2 ps,
two more under 1 ps), which the change orders' threshold swaps are built to
take. Detailed routing, the change orders, compliance and sign-off were not
reached. Their figures come from release 1.2's run.
