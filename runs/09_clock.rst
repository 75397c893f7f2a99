=======================================================
Run 09: clock tree with chains cut along the leaf nets
=======================================================

1 Run
=====

``make clock`` on the run 07 placement, at commit 71bed6d. After the tree is
built and its early branches delayed, the core scan chains are cut again
from one order in which the flops of each leaf net stand together. Setup is
repaired with a 10 ps margin, then hold at the fast corner with a 5 ps
margin.

2 Result
========

The stage report read:

::

   worst setup slack              -5.5 ps
   total negative slack           -5.5 ps
   worst hold slack              -10.1 ps

   sinks      count      min      p10     mean      p90      max
   flops      17258     78.6    518.7    528.5    543.5    576.5
   gates        170    337.4    383.4    448.2    480.5    484.4
   macros        14    527.9    529.7    558.8    589.6    602.4

   clock    corner registers     mean      bar    early     late
   clk      slow        1511    530.4     55.6        0        0
   clk      fast        1511    278.6     55.6        0        0

The flops' minimum of 78.6 ps is the ``reg_clk`` domain. Hold repair found
5,225 failing endpoints, against 17,750 in run 08, and inserted 12,871
buffers. The worst was now an input pin register (``u_ingress.pin_beat``,
-75.7 ps): the request inputs have a minimum input delay of 0 from the mean
clock arrival, and the fast corner's 5% derate on a 280 ps tree takes about
30 ps of it. The block holds 117,041 standard cells, 9,386 taps and 14
macros at 53% utilization.

.. list-table:: Table 1. Before and after
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Hold endpoints failing before repair
     - 17,750
     - 5,225
   * - Hold buffers
     - 22,711 (limit reached)
     - 12,871
   * - Worst hold slack after repair (ps)
     - -60.0
     - -10.1
   * - Worst setup slack (ps)
     - -0.4
     - -5.5

3 Remaining paths
=================

The worst setup path is the enable of the combine stage's main clock gate
(``u_combine.u_main_gate``), which decides on the entry lookup: the gate's
clock arrives 240 ps before the flops it feeds, because the tree below it is
three levels deep. The worst hold path is a shift path between two leaf nets
(``history_vector`` to ``c3_local_base``), which detailed placement moved
after hold repair. The route stage repairs both again at the global route's
parasitics.

4 Not checked
=============

Parasitics are the placement estimate. The 150 buffers that drove shift
inputs before the chains were cut again are left without loads, because
removing cells under the live timing graph crashed the repair that follows.
