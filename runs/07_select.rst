===========================================================
Run 07: placement with the forwarded copy selected a cycle later
===========================================================

1 Run
=====

``make place`` on the RTL in which the write buffer registers only which
entry holds a forwarded row, at the read's grant, and selects the copy from
the entry registers in the read-data cycle. The 416 registers of the copy
are gone. The placement stage also stitches the 32 scan chains by location
after global placement, so this is the first placed database with chains.
``place.png`` and ``place_congestion.png`` in this folder are from this run.

2 Result
========

The placement summary read:

::

   cells                        102285
   scan_flops                    17254
   clock_gates                     170
   buffers                        7844
   macros                           14
   taps                           9386
   worst setup slack               1.8 ps
   total negative slack            0.0 ps
   worst hold slack               -8.4 ps

Synthesis gave 101,756 cells, 2,643 fewer than run 06. The outline is
208.656 x 272.160 um at 49.7%. The placed instances are 111,685 (102,285
cells, 9,386 taps and 14 macros). The worst path now runs from the response
buffer's read pointer through a fanout of 105 to the outstanding-op flags:

::

   u_return.outstanding[140]$_SDFF_PP0_/D   1055.09 1053.32    1.76 (MET)

The chains are 555 or 556 flops on ``clk`` and 68 on ``reg_clk``.

.. list-table:: Table 1. Before and after
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Worst setup slack (ps)
     - -68.4
     - 1.8
   * - Total negative slack (ps)
     - -21,064
     - 0
   * - Worst hold slack (ps)
     - -12.7
     - -8.4
   * - Synthesized cells
     - 104,399
     - 101,756

3 Cause and fix
===============

In run 06 the five-way row compare fed the select of 416 copy registers in
the grant cycle. Registering the one-hot select (four bits) moves the wide
select into the read-data cycle, where it starts from flops. The entry that
is selected cannot be reallocated at the grant: a full buffer gives the new
write its oldest entry, which is on the other bank whenever a read is
granted. A simulation check in the RTL stops the testbench if that ever
fails, and the 12 runs of the testbench pass with it.

4 Not checked
=============

Timing is before the clock tree, with ideal clocks and no repair before
the tree.
