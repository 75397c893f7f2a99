=====================================================================
Run 17: the trunk's second round, and the clock pin slew at its cause
=====================================================================

Run 17 is ``make eco`` in the working copy on an empty build folder, 8
threads. Synthesis to global route ran the flow of commit 8e7abc2 (release
1.0's flow with records only after it); the trunk stage, detailed routing and
the change orders ran the flow of commit aad315d (trunk stage, second round)
with the change orders of commit 840c848. Make was stopped after the global
route and started again so that the trunk stage ran both rounds; the stages
up to the global route are keyed by content and were not redone. A trial of
the clock stage of commit 840c848 ran beside it on run 17's placement, in a
folder of its own. Run 17 went no further than the change orders: it decided
what release 1.1 (run 18) carries.

Stages
======

.. list-table:: Table 1. Run 17 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - clock
     - setup -0.6 ps, hold +3.0 ps at the placement estimate; 1,735 hold
       buffers (the same as run 16)
     - 8 min
   * - global route
     - setup -10.4 ps (TNS -25.2), hold +5.0 ps at the global route's
       parasitics
     - 14 min
   * - trunk, round 1
     - 816 trunk nets; 490 kept as routed on M6 and M7, 326 left; 4
       passes, 1,333 to 130 violations (the same as runs 15 and 16)
     - about 16 min
   * - trunk, round 2
     - the 326 left, with the 490 held and drawn as obstructions (25,161)
       and cut pin windows; 7 passes, 1,336 to 386 violations; 163 more kept,
       653 of 816 held in all; of the 163 left, 161 are named in the
       router's remaining violations and 1 has a segment below M6 longer
       than the pin access (``17_trunk.txt``)
     - about 17 min (the two rounds 33 min, beside the clock trial's
       global route)
   * - detailed route
     - 0 violations after 7 passes (35,493, 6,378, 4,989, 204, 19, 1, 0);
       peak 41.6 GB; 653 trunk nets given back their wires
     - 48 min
   * - change orders
     - clock pin slew at TT 60.22 ps on 6 pins over 55 ps, all on the leaf
       that ``clkbuf_3_3__f_clock_group_net_38`` drives; its SLVT twin gives
       58.91 ps (``17_eco.txt``); setup +6.6 ps after 100 SLVT swaps, hold
       +0.7 ps after 4 RVT swaps, no buffer and no net routed again
     - 5 min

Rule 1
======

The compliance report on run 17's change-order database
(``17_compliance_eco.txt``) finds 119 of 816 trunk nets with segments below
M6 longer than the 0.6 um pin access, against 278 on run 16 (release 1.0);
rules 2 and 3 pass (0 of 28,925 cells, 0 of 17,895 M7 shapes). Of the
router's 386 violations left after the second round, most lie on M5 and M4:
metal spacing and shorts against the M5 supply stripes (about 120) and
between trunk nets (about 230). The trunk's via stacks need room
beside the M5 stripes that the pin windows do not give; that is the cause of
what is left, and a fourth attempt would keep the windows clear of the
stripes. Not tried.

The three attempts at rule 1, each from the route of the same kind of
global route: the trunk stage's first round alone (runs 15 and 16: 277 and
278 nets failing), cutting every pin window at once (commit 3fc9c28 on run
15's global route: 429 nets kept against 490, reverted), and the second
round of cut windows for the nets that the first round left (run 17: 119
failing).

Clock pin slew
==============

The pin that failed sign-off on run 16 (``u_combine.entry_last_row[0][1]``,
60.18 ps at TT) is the worst on run 17 too, at 60.22 ps in the change
orders' timing with the routed parasitics, and 89.4 ps at the global
route's parasitics. Its leaf buffer, ``clkbuf_3_3__f_clock_group_net_38``, a
BUFx8 driving 6 scan flops, stands 35.5 um from the median of them on run
17's clock database: the tree builder puts a leaf buffer at its branch
point, not at its registers. The routed leaf wire is 84.0 um long. A faster
driver barely helps, since the slew is the wire's: the SLVT twin took the
routed pin from 60.22 to 58.91 ps, and on the clock database the worst leaf
from 54.04 to 52.20 ps.

The clock stage of commit 840c848 moves a leaf buffer with a register clock
pin over 35 ps at TT (placement estimate) to the median of its registers.
Tried on run 17's placement: 5 leaf buffers moved 14 to 43 um, the worst
estimated clock pin slew at TT fell from 54.0 to 43.9 ps (the rest over 35
ps are the SRAM clock pins behind trunk drivers, which stay), setup after
the clock stage went from -0.6 to +9.8 ps, hold buffers from 1,735 to 1,766,
and the flops' mean arrival at SS from 394.8 to 394.9 ps. The trial's global
route stopped at its last report, a line added to the stage's script while
it ran, so no routed figure of the move comes from run 17.

The move does not reach the leaf that fails: the placement estimate, with
the clock wires' resistance of M5, gives its pins 25.2 ps, under the 35 ps
at which a leaf buffer moves. Distance finds it: of 1,892 leaf buffers on
run 17's clock database, 57 lie more than 10 um from the median of their
registers, 30 more than 15 um, 17 more than 20 um and 8 more than 25 um,
and this one is second (35.5 um). A first start of run 18 with the slew
criterion alone was stopped in its placement when this was read, and commit
88e4aeb adds the reach: a leaf buffer more than 15 um from the median of
its registers moves too. Tried on run 17's placement: 28 leaf buffers moved,
5 for slew and 23 for reach, among them ``clkbuf_3_3__f_clock_group_net_38``
(37.4 um); setup after the clock stage +9.8 ps, hold +3.0 ps, 1,847 hold
buffers (1,735 without the move), the flops' mean arrival at SS 395.8 ps,
and all 1,512 ``clk`` port registers within 55.6 ps of the mean at SS and
FF. Run 18 (release 1.1) carries it; the routed figures are its own.
