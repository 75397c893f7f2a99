=========================================
Run 10: global routing of the run 09 tree
=========================================

1 Run
=====

``make route`` on the run 09 database, at commit 71bed6d and after, with the
signal layers M2 to M7, the non-leaf clock nets on M6 and M7, and capacity
adjustments of 0.30 on M2, 0.25 on M3 and M4, 0.20 on M5 and 0.20 (later
0.10) on M6 and M7. The stage was stopped each time while the router was
still removing overflow, so it wrote no database. To see where the overflow
lies, the same database was routed once more with no overflow iterations
and the congestion report kept. The picture ``clock_congestion.png`` in this
folder is the estimated congestion (RUDY) of the run 09 database.

2 Result
========

The router was at its fifth and 40th extra iteration after 13 and 25
minutes, at about 40 seconds to several minutes an iteration. Its first
pass reported:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1036663        321163           30.98%             0 /  0 /  0
   M3             1501364        642513           42.80%             0 / 18 / 693
   M4             1158002        257615           22.25%             2 /  0 / 10
   M5             1264223        378388           29.93%             0 / 13 / 605
   M6             1351954        112589            8.33%             6 /  1 / 379
   M7              569836         59916           10.51%             0 /  7 / 320
   Total          6882042       1772184           25.75%             8 / 39 / 2007

The block as a whole uses a quarter of its routing, so the overflow is
local. Table 1 gives it by place.

.. list-table:: Table 1. Overflow of the first pass by place
   :header-rows: 1

   * - Place
     - Vertical
     - Horizontal
   * - Beside the operand store's pin edge (x about 152 um)
     - 672
     - 73
   * - Beside and over the response buffers' pin edges
     - 792
     - 42
   * - Over the north context and record macros
     - 0
     - 170
   * - Elsewhere
     - 2
     - 21

The operand store brings about 140 pins and each response buffer about 520
out on its west edge, on M4, and the placer had filled the strip beside those
edges with cells. Over the north macros, only M6 runs horizontally, and the
scan pins stood on the north edge above the macros.

3 Fix
=====

The floorplan now keeps cells 6.48 um away from the pin edges of the
operand store and the response buffers, and puts the scan pins on the north
edge between the record store and the response buffer. The scan enable,
which both modes hold constant, had kept its 17,425 loads on one driver; the
route stage now builds its buffer tree first (670 buffers). The clock nets
route at the normal spacing, because the tree builder's double spacing did
not fit the trunk layers. These changes go through the floorplan again, so
the next run starts from there.

4 Not checked
=============

No detailed routing was started, because global routing did not end without
overflow.
