=========
Run table
=========

Every run that decided something has a record beside this table. Slacks are
at the slow corner with 5% OCV and 33 ps of uncertainty; hold is at the fast
corner. Up to run 07 they are before the clock tree (ideal clocks), from run
08 on with the tree propagated, at the placement's parasitic estimate. Run 11
is the first to complete global and detailed routing; its routed rows are
the sign-off run's figures (extracted parasitics, each mode and corner in a
session of its own), where hold is the worst of all corners.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 01
     - 05854ab
     - synthesis at 16 and 32 entries
     - 
     - 
     - 
     - 
     - 
     - 101,069 and 109,344
     - 12,656 and 13,739
   * - 02
     - before 013fe30
     - detailed placement
     - -541.0
     - -1,187,971
     - -10.5
     - not routed
     - not routed
     - 99,697
     - 27,974 with macros
   * - 03
     - 05854ab
     - detailed placement
     - -77.9
     - -10,659
     - -12.2
     - not routed
     - not routed
     - 102,571 (9,342 taps)
     - 27,702 with macros
   * - 04
     - 1f9e8ce
     - detailed placement
     - -97.8
     - -22,585
     - -11.1
     - not routed
     - not routed
     - 101,918 (9,342 taps)
     - 27,630 with macros
   * - 05
     - 757f1fd
     - detailed placement
     - -140.4
     - -31,403
     - -12.8
     - not routed
     - not routed
     - 101,591 (9,342 taps)
     - 27,595 with macros
   * - 06
     - 6ae0093
     - detailed placement
     - -68.4
     - -21,064
     - -12.7
     - not routed
     - not routed
     - 104,910 (9,386 taps)
     - 27,999 with macros
   * - 07
     - a811784
     - detailed placement
     - 1.8
     - 0
     - -8.4
     - not routed
     - not routed
     - 102,285 (9,386 taps)
     - 27,679 with macros
   * - 08
     - a780842
     - clock tree, stopped in hold repair
     - -0.4
     - not reached
     - -60.0
     - not routed
     - not routed
     - no database
     - 
   * - 09
     - 71bed6d
     - clock tree, setup and hold repair
     - -5.5
     - -5.5
     - -10.1
     - not routed
     - not routed
     - 117,041 (9,386 taps)
     - 29,020 with macros
   * - 10
     - 71bed6d
     - global route, stopped with overflow
     - 
     - 
     - 
     - 2,007 (first pass)
     - not routed
     - 
     - 
   * - 11
     - 71ba539
     - detailed placement
     - 3.4
     - 0
     - -7.1
     - not routed
     - not routed
     - 102,058 (8,622 taps)
     - 27,625 with macros
   * - 11
     - 71ba539
     - global route and repair
     - -31.5
     - -500
     - 5.0
     - 0
     - 33,616 after the first detailed pass, not finished
     - 115,117 after the clock tree (8,622 taps)
     - 28,850 with macros after the clock tree
   * - 11
     - de9e7fe
     - detailed route, change orders, fill, GDS, whole sign-off run
     - 5.7
     - 0
     - -32.8 (SS), -26.5 (FF)
     - 0
     - 0 router violations; DRC 293 markers in 2 rules
     - 116,520 (8,622 taps)
     - 
   * - 11
     - 541c781
     - RVT hold swaps on the same routed database, timing only
     - 5.7
     - 0
     - -14.7 (SS), -21.1 (FF)
     - 0
     - not run
     - 
     - 
   * - 12
     - 2714a29
     - detailed placement (density 0.55)
     - -28.0
     - -6,340
     - -6.9
     - not routed
     - not routed
     - 102,736 (8,622 taps)
     - 27,692 with macros
   * - 12
     - f23f515
     - clock trunk and tree, repair
     - 1.6
     - 0
     - 3.2
     - not routed
     - not routed
     - 120,346 placed (8,622 taps)
     - 28,739 with macros
   * - 12
     - f23f515
     - global route and repair
     - -5.4
     - -9.0
     - 5.0
     - 0
     - not routed
     - 120,125 placed (8,622 taps)
     - 28,907 with macros
   * - 13
     - ab9b1ff
     - clock trunk and tree, tap balance, repair
     - 6.0
     - 0
     - 4.3
     - not routed
     - not routed
     - 116,204 placed (8,622 taps)
     - 
   * - 13
     - ab9b1ff
     - global route and repair
     - -4.0
     - -10.0
     - 5.1
     - 0
     - not routed
     - 
     - 
   * - 14
     - b65d1c7
     - clock trunk and tree, two-way tap balance, repair
     - 6.7
     - 0
     - 3.3
     - not routed
     - not routed
     - 116,069 placed (8,622 taps)
     - 
   * - 13
     - ab9b1ff
     - detailed route (compliance report on it)
     - 
     - 
     - 
     - 0
     - 0 router violations; DRC not run; rule 1: 476 of 827 trunk nets
     - 
     - 
   * - 13
     - ab9b1ff
     - sign-off run on the final database (``13_signoff.rst``)
     - 5.0
     - 0
     - -5.0
     - 0
     - 0 DRC violations; LVS clean; rule 1: 476 of 827 trunk nets
     - 
     - 15,262 without macros
   * - 15
     - 42cdecb, 9b37844 from the trunk stage on
     - global route and repair
     - -10.4
     - -33.6
     - 5.0
     - 0
     - not routed
     - 115,553 placed at the clock stage (8,622 taps)
     - 
   * - 15
     - 9b37844
     - trunk, detailed route, change orders, final; slack from the flow's timing sessions (``15_trunk.rst``)
     - 8.2
     - 0
     - 1.5
     - 0
     - 0 router violations; rule 1: 277 of 816 trunk nets
     - 
     - 
   * - 15b
     - 290bb30 (detailed route), 675a6c2 (make signoff), on run 15's trunk stage
     - detailed route with the trunk as obstructions, change orders, final, sign-off cut off before its routing check (``15b_obstructions.rst``)
     - 7.3
     - 0
     - -1.7
     - 0
     - 0 router violations; sign-off DRC: no corner-spacing marker
     - 
     - 
   * - 16
     - ac8e93f (release 1.0)
     - one make signoff from a clean checkout, 2 h 25 min; SIGNOFF FAIL on clock pin slew alone (``16_release.rst``)
     - 6.5
     - 0
     - 2.1
     - 0
     - 0 DRC violations; LVS clean; 0 router violations; rule 1: 278 of 816 trunk nets
     - 116,635 placed, fill aside (8,622 taps)
     - 15,203 without macros
   * - 17
     - 8e7abc2 to the global route; aad315d (trunk, two rounds) and 840c848 (change orders) after it
     - trunk in two rounds, detailed route, change orders (``17_trunk_clock.rst``)
     - 6.6
     - 0
     - 0.7
     - 0
     - 0 router violations after 7 passes; rule 1: 119 of 816 trunk nets; clock pin slew 60.22 ps at TT, 58.91 after the SLVT swap
     - 
     - 
   * - 18
     - 88e4aeb (release 1.1); sign-off again with a1da99f's pending list
     - one make signoff from a clean checkout, 3 h 33 min; every sign-off check passes but two stale pending rows of clock pin slew; with a1da99f's pending list SIGNOFF PASS (``18_release.rst``)
     - 12.9
     - 0
     - 1.9
     - 0
     - 0 DRC violations; LVS clean; 0 router violations; rule 1: 124 of 816 trunk nets; clock pin slew 32.8 ps at TT
     - 116,759 placed, fill aside (8,622 taps)
     - 15,217 without macros
   * - 18c
     - fe34409 (flow files and pending list as a1da99f, release 1.1)
     - one make signoff from a clean clone placed beside the locked limits,
       empty build folder, 8 threads, nothing beside it, 3 h 18 min; ends
       ``signoff: 1 failed`` on the compliance report; SIGNOFF PASS with 28
       checks passed, ``lock`` among them; the trunk's two rounds kept 487
       and 166 nets, and setup, hold, power, wire and synthesized cells equal
       run 18's
     - 12.9
     - 0
     - 1.9
     - 
     - SIGNOFF PASS; rule 1: 124 of 816 trunk nets
     - 
     - 
   * - 19
     - cac11f3 on run 18's placement
     - trunk stage; trunk cells placed clear of straps and pins, 816 of 816
       trunk nets held; detailed routing stopped by the memory limit
       (``19_trunk_place.rst``)
     - -11.2
     - -12.1
     - 5.1
     - 0
     - not routed
     - 116,655 placed, fill aside
     - 28,635 with macros
   * - 20
     - 5efe2ec's scan enable tree and constraints, on run 18's netlist
     - global route; scan enable tree of 586 buffers planned at placement
       (``20_scan_enable.rst``)
     - -3.7
     - -7.7
     - 5.1
     - 0
     - not routed
     - 116,455 placed, fill aside
     - 28,462 with macros
   * - 21
     - 5efe2ec (release 1.2)
     - one make signoff from a clean clone beside the locked limits, empty
       build folder, 8 threads, 3 h 14 min; SIGNOFF FAIL on ``electrical``
       (25 clone test enables over 320 ps at SS) and ``routing`` (one M6
       corner spacing); ``lock`` passed; compliance 0 of each rule
       (``21_release.rst``)
     - 5.1
     - 0
     - 3.2
     - 0
     - 0 DRC violations; LVS clean; 1 router violation at sign-off; rule 1:
       0 of 816 trunk nets
     - 116,455 placed, fill aside (8,622 taps)
     - 15,033 without macros
   * - 22
     - b85aa2e on run 21's placement
     - global route, trunk (811 then 5 of 816 trunk nets kept, 816 held),
       then the first two passes of detailed routing with the held trunk
       drawn as obstructions up to M7 (70,178 against run 21's 48,301):
       37,164 and 6,605 violations, against run 21's 36,579 and 6,485; the
       routing was stopped there to leave memory to run 23. Clone test
       enables on the nearest scan enable leaf, 151.8 ps worst estimated at
       SS at the clock stage
     - -1.5
     - -2.2
     - 5.0
     - 0
     - not routed to the end
     - 
     - 
   * - 23
     - 69e1716 (release 1.3)
     - one make signoff from a clean clone beside the locked limits, empty
       build folder, 8 threads, 3 h 20 min; SIGNOFF FAIL on ``clocks`` alone
       (``rop_valid``'s register 55.9 ps after the mean clock arrival at SS,
       bound 55.55); ``electrical`` and ``routing`` pass; ``lock`` passed;
       compliance 0 of each rule (``23_release.rst``)
     - 10.0
     - 0
     - 2.0
     - 0
     - 0 DRC violations; LVS clean; 0 router violations; rule 1: 0 of 816
       trunk nets
     - 116,454 placed, fill aside (8,622 taps)
     - 15,034 without macros
   * - 24
     - 6345e17 on run 23's routed database
     - change orders only, run by hand with the build folder set to a copy
       of run 23's detailed-routing database: two leaf-tree BUFx8 buffers to
       SLVT, ``rop_valid`` 58.1 to 45.8 ps after the mean in the flow's
       derated measure; then the final stage of the same commit and
       sign-off's ``clocks``, ``timing`` and ``electrical`` checks alone
       (``--only``, 8 passed): ``rop_valid`` 44.4 ps after the mean at SS
       against 55.55 ps, 0 of 1,570 port registers over
     - 10.0
     - 
     - 2.0
     - 
     - not run
     - 
     - 
   * - 25
     - 6811291 (release 1.4)
     - one make signoff from a clean clone beside the locked limits, empty
       build folder, 8 threads, 2 h 52 min; SIGNOFF PASS, 28 checks passed,
       ``lock`` among them; ``rop_valid``'s register 44.4 ps after the mean
       clock arrival at SS; compliance 0 of each rule (``25_release.rst``)
     - 10.0
     - 0
     - 2.0
     - 0
     - 0 DRC violations; LVS clean; 0 router violations; rule 1: 0 of 816
       trunk nets
     - 116,454 placed, fill aside (8,622 taps)
     - 15,034 without macros
   * - 26
     - 796ea96 (release 1.4 record)
     - review: one make signoff from a clean clone beside the locked limits,
       3 h 14 min; SIGNOFF PASS, 28 checks with ``lock``, the same figures
       as run 25 (setup +9.979 ps, hold +2.021 ps, 125.72 mW); then
       sign-off's ``drc`` alone with seeds 11 to 18, 3 cores each: seeds 11,
       12, 14 and 16 pass, seeds 13, 15, 17 and 18 fail V7.M7.EN.1 with 4
       markers each at y = 270.14 um, the north ends of the M7 supply wires;
       the nine draws reach about 367 of the 588 windows
     - 10.0
     - 0
     - 2.0
     - 0
     - 4 DRC markers (V7.M7.EN.1) in each of four of eight other draws; 0
       in the default draw
     - 116,454 placed, fill aside
     - 15,034 without macros
   * - 27
     - 60c7596 (release 1.5)
     - one make signoff from a clean clone beside the locked limits, empty
       build folder, 8 threads, 3 h 41 min; SIGNOFF PASS, 28 checks passed,
       ``lock`` among them; the grid's M5 and M7 stripe ends carried past
       their cuts; then other draws of sign-off's ``drc``
       (``27_release.rst``)
     - 9.9
     - 0
     - 2.0
     - 0
     - 0 DRC violations in the default draw and in 20 other draws (430 of 588 windows together); LVS clean; 0
       router violations
     - 116,454 placed, fill aside (8,622 taps)
     - 15,034 without macros
   * - 28
     - 8d3685d, before the gate names were fixed
     - change order 1's ECO and final stages on run 27's routed database
       before fill, 4 threads, 38.5 min: 20 cells added, 0 moved, 41 nets
       rerouted; scan shift simulation failed on gate names equal to net
       names (``28_co1_eco.rst``)
     - 9.9
     - 0
     - 2.0
     - 0
     - 0 router violations after 6 passes of the change's nets; DRC and
       LVS not run
     - 116,474 placed, fill aside
     - not read
   * - 29
     - e4ecbca (release 1.6)
     - make signoff from a clean clone beside the locked limits, empty
       build folder, 8 threads; the mended return path and register port;
       stopped by a session's end in its sign-off run and started again in
       the same clone from the final database; SIGNOFF PASS, 28 checks
       passed, ``lock`` among them; then other draws of sign-off's ``drc``
       (``29_release.rst``)
     - 9.4
     - 0
     - 1.1
     - 0
     - 0 DRC violations in the default draw and in 20 other draws (437 of
       588 windows together); LVS clean; 0 router violations
     - 122,742 placed, fill aside (8,622 taps)
     - 16,031 without macros
   * - 30
     - 554dd5c
     - make signoff from a clean clone beside the locked limits, empty
       build folder, 8 threads; the response buffer's double read-ahead and
       the record bank choice by load; stopped in the trunk stage, because
       the load limit of commit 11dd563 changed the RTL; clock stage setup
       +3.1 ps and hold +1.7 ps; the figures are the global route's summary
     - 1.8
     - 0
     - 3.9
     - not read
     - not run
     - 106,887 synthesized
     - not read
   * - 31
     - 11dd563
     - make signoff from a clean clone beside the locked limits, empty
       build folder, 8 threads; the load limit added; flow stages ended;
       started again twice for the views and sign-off with the stages up
       to date, and stopped without a verdict when commit 8fca10a changed
       the RTL; the figures are the flow's final timing
       (``31_layout.rst``)
     - 9.2
     - 0
     - 1.6
     - 0
     - 0 router violations after 8 passes; DRC (default draw) and LVS
       passed in the stopped sign-off run
     - 106,776 synthesized
     - not read
   * - 32
     - 8fca10a
     - make signoff from a clean clone beside the locked limits, empty
       build folder, 8 threads; the record bank choice by rows in use;
       stopped in detailed routing when commit 4a2ee16 changed the choice;
       the figures are the global route's summary (``32_layout.rst``)
     - 9.0
     - 0
     - 5.2
     - 0
     - not run
     - 107,018 synthesized
     - not read
   * - 33
     - 4a2ee16
     - make signoff from a clean clone beside the locked limits, empty
       build folder, 8 threads; the record banks taken in turn with a
       spread of eight; stopped in detailed routing by a session's end,
       and its build folder lost with the machine; the figures are the
       global route's summary (``33_layout.rst``)
     - 1.2
     - 0
     - 5.0
     - 0
     - not run
     - 106,746 synthesized
     - not read
   * - 34
     - 8aa20d0 (release 1.7)
     - make final at 71a143c and make signoff at 8aa20d0 in one clean
       clone beside the locked limits, empty build folder, 8 threads; RTL
       of 4a2ee16, the record banks taken in turn with a spread of eight;
       every stage that run 33 ended gave its figures again; SIGNOFF PASS,
       28 checks passed, ``lock`` among them (``34_release.rst``)
     - 12.7
     - 0
     - 2.1
     - 0
     - 0 DRC violations in the default draw and in 12 other draws (413
       of 588 windows together); LVS clean; 0 router violations
     - 122,027 placed, fill aside (8,622 taps)
     - 15,940 without macros

Releases are named by commit, since the repository holds no tag. A release
is one make signoff of the release commit itself, from a clean clone on an
empty build folder, placed beside the locked limits so that sign-off
compares the lock, with the pending list brought up to date before the run.
Releases 1.0 and 1.1 were made before that rule, and their notes say where
they differ from it. Table 2 lists the releases with the compliance
report's violations of each rule.

.. list-table:: Table 2. Releases
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Verdict
     - Rule 1
     - Rule 2
     - Rule 3
     - Note
   * - 1.0
     - 7147fe2
     - 16
     - SIGNOFF FAIL on clock pin slew (2 of 17,274 pins at 60.18 ps at TT),
       26 checks passed
     - 278 of 816 trunk nets
     - 0 of 28,925 cells
     - 0 of 17,353 M7 shapes
     - The run built commit ac8e93f, and 7147fe2 records it and adds its
       misses to the pending list afterwards. No locked limits were beside
       the clone, so sign-off's ``lock`` check was not applicable.
   * - 1.1
     - a1da99f
     - 18
     - SIGNOFF PASS, 27 checks passed
     - 124 of 816 trunk nets
     - 0 of 28,925 cells
     - 0 of 17,982 M7 shapes
     - The run built commit 88e4aeb, whose flow files a1da99f keeps. The
       verdict is that of a1da99f's sign-off run on run 18's database, since
       88e4aeb's pending list still held two rows that the run no longer
       failed. No locked limits were beside the clone, so ``lock`` was not
       applicable. Run 18c repeats it from a clean clone of fe34409 with the
       lock compared.
   * - 1.2
     - 5efe2ec
     - 21
     - SIGNOFF FAIL on ``electrical`` and ``routing``, 26 checks passed,
       ``lock`` among them
     - 0 of 816 trunk nets
     - 0 of 28,925 cells
     - 0 of 19,819 M7 shapes
     - The first release run of its own commit, from a clean clone beside
       the locked limits with the pending list made current before it. Its
       two misses are fixed in commit b85aa2e, which has not been through a
       full run.
   * - 1.3
     - 69e1716
     - 23
     - SIGNOFF FAIL on ``clocks`` (1 of 1,570 port registers 0.4 ps over the
       bound at SS), 27 checks passed, ``lock`` among them
     - 0 of 816 trunk nets
     - 0 of 28,925 cells
     - 0 of 20,113 M7 shapes
     - One make signoff of its own commit from a clean clone beside the
       locked limits, pending list emptied before it. Release 1.2's two
       misses pass. The port-register miss is fixed in the change orders by
       commit 6345e17 (run 24), which has not been through a full run.
   * - 1.4
     - 6811291
     - 25
     - SIGNOFF PASS, 28 checks passed, ``lock`` among them
     - 0 of 816 trunk nets
     - 0 of 28,925 cells
     - 0 of 20,113 M7 shapes
     - One make signoff of its own commit from a clean clone beside the
       locked limits, pending list emptied before it. Release 1.3's
       port-register miss passes (44.4 ps against 55.55 ps at SS), and every
       own script passes. The pending list stays empty.
   * - 1.5
     - 60c7596
     - 27
     - SIGNOFF PASS, 28 checks passed, ``lock`` among them
     - 0 of 816 trunk nets
     - 0 of 28,925 cells
     - 0 of 20,193 M7 shapes
     - One make signoff of its own commit from a clean clone beside the
       locked limits, pending list empty. Release 1.4 with the grid's stripe
       ends fixed; the default draw and 20 other DRC draws (seeds 11 to 30) pass, 430 of 588 windows together.
       It has the faults of design review rows S13 to S16.
   * - 1.6
     - e4ecbca
     - 29
     - SIGNOFF PASS, 28 checks passed, ``lock`` among them
     - 0 of 872 trunk nets
     - 0 of 32,736 cells
     - 0 of 21,332 M7 shapes
     - One make signoff of its own commit from a clean clone beside the
       locked limits, pending list empty; its first start was stopped by a
       session's end in the sign-off run, and the second found every stage
       and the views up to date and ran the own scripts and sign-off again.
       Release 1.5 with the faults of rows S13 to S16 mended; the default draw
       and 20 other DRC draws (seeds 11 to 30) pass, 437 of 588 windows
       together.
   * - 1.7
     - 8aa20d0
     - 34
     - SIGNOFF PASS, 28 checks passed, ``lock`` among them
     - 0 of 847 trunk nets
     - 0 of 33,072 cells
     - 0 of 20,772 M7 shapes
     - The flow stages ran as make final at commit 71a143c in the clean
       clone, which was then brought to the release commit 8aa20d0, whose
       changes after 71a143c are documents only; make signoff there found
       every flow stage up to date by its content keys and ran the views,
       own scripts and sign-off. Pending list empty. Release 1.6 with the
       return path of rows S17 to S19 mended. The default draw and 12 other DRC draws
       (seeds 11 to 22) pass, 413 of 588 windows together.
