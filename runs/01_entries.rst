==========================================
Run 01: first synthesis and ENTRIES
==========================================

1 Purpose
=========

The number of pending-combine entries is the parameter that moves the size
most. It is set from the first full synthesis so that the block comes nearest
the requirements' estimate of 50,000 placed instances.

2 Runs
======

Both runs synthesize the RTL of commit 05854ab with ``flow/lib/synth.tcl``
as it stood in that work tree (flat Yosys, LVT, ABC mapping at 1,111 ps),
changing only the default of ``ENTRIES`` in ``rtl/rau.sv``. Table 1 gives
the figures from ``reports/synth_stat.txt`` of each run.

.. list-table:: Table 1. Synthesis at two entry counts
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - 16
     - 101,069
     - 17,239
     - 170
     - 12,656
   * - 32
     - 109,344
     - 18,871
     - 186
     - 13,739

An earlier synthesis at 32 entries, of the RTL before the fold history and
the reset fixes, gave 91,413 cells and 17,551 flip-flops, and its
placement held 99,697 instances (9,342 of them tap cells and 15,954
buffers).

3 Decision
==========

ENTRIES is set to 16, the smallest accepted value. Even there the synthesized
netlist holds about twice the estimate, and placement adds taps and buffers,
so the block stays far above 50,000 instances. The excess is in the logic
rather than the flip-flops: the flip-flop count is close to the plan's
15,000, while the combinational cells are about twice the plan's 35,000.
The eight-lane sort, the segmented prefix and the 36 instances of the 32-bit
atomic operation (12 in the split, 16 in the combine, 8 in the return) make
most of it.
The design is not cut to reach the estimate.

4 Not checked
=============

ABC's mapping is not monotonic in small changes: an intermediate work tree at
32 entries gave 96,551 cells against 101,069 at 16, with less area at 16.
The comparison therefore rests on cell area and flip-flop count as well as
the cell count.
