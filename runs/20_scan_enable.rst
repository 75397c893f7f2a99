=========================================
Run 20: planned scan enable tree, to GRT
=========================================

Run 20 is a trial of the planned scan enable tree and the shift-mode
constraints, from synthesis's netlist of run 18 through placement, the clock
stage and global routing, in a folder of its own on 4 cores. The floorplan
was redone because the constraints are part of its key. It went no further
than the global route, and its trunk cells were placed by the working copy
of the trunk placement that run 19 tried.

1 Cause
=======

The constraints held ``scan_en`` at 1 in shift mode and at 0 in functional
mode, so no path from it was timed. Its 17,400 loads stayed on one driver
until the global route, where slew repair inserted 847 buffers in chains up
to 44 deep after the clock tree (``Inserted 847 buffers in 1 nets``). With
the case value lifted on run 18's routed database, the earliest test enable
saw the switch 17.3 ps after the pin at FF and the latest 1,807.6 ps after
it, and sign-off's shift mode then missed hold by up to 39.1 ps at FF, since
the flops' clock spreads over 45.5 ps there.

2 Fix
=====

The placement stage builds a tree of five levels after the chains are
stitched (``flow/lib/scan_enable.tcl``): a root beside the pin, a centre
buffer, 8 branches, 64 regions and 512 leaves of at most 36 test enables,
each at the centroid of what it drives. Shift mode times ``scan_en`` as a
scan input with the half-period budget, and its crossing to ``reg_clk`` is
bounded by the shift period. Sign-off's ``sdc``, ``constrained`` and
``exceptions`` checks pass with these constraints on run 18's database.

3 Figures
=========

Table 1 gives the tree at placement, with the estimated wires.

.. list-table:: Table 1. Scan enable tree at placement
   :header-rows: 1

   * - Scene
     - Pins
     - Earliest (ps)
     - Latest (ps)
     - Worst slew (ps)
   * - SS
     - 17,440
     - 320.9
     - 499.2
     - 151.9
   * - FF
     - 17,440
     - 220.1
     - 376.4
     - 102.1

Table 2 compares the stages with run 18.

.. list-table:: Table 2. Run 20 against run 18
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - placed cells at placement
     - 102,442
     - 103,028 (the 586 tree buffers)
   * - placement setup, TNS, hold (ps)
     - -29.9, -258.9, -8.5
     - -30.0, -256.7, -8.5
   * - clock stage setup, hold (ps); hold buffers
     - +9.8, +3.0; 1,847
     - +4.9, +2.7; 1,850
   * - buffers inserted at global route ahead of repair
     - 847 on ``scan_en``
     - none; 17,601 test enables five buffers deep
   * - buffers of the repair after global routing
     - 15 in 10 nets
     - 11 in 7 functional nets
   * - global route setup, hold (ps)
     - +1.1, +5.0
     - -3.7 (TNS -7.7), +5.1

The routed arrival of the tree and shift-mode timing with it come from
release 1.2's run. The clock stage connects each gate clone's test enable to
its original's leaf net, so a few leaves carry far-off loads. Their routed
slew was not measured here.
