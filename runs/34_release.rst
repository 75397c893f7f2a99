=====================================
Run 34: release 1.7, one make signoff
=====================================

Run 34 lays out release 1.7: ``make signoff`` from a clean clone placed
beside the locked limits, on a build folder that started empty, 8 threads,
with the pending list empty. The RTL is that of commit 4a2ee16, which changes
the record bank choice, so every stage runs from synthesis on. Run 33 laid out
the same commit and was stopped in detailed routing (``33_layout.rst``). The
flow stages ran as ``make final`` in the clone at commit 71a143c, whose changes after 4a2ee16
touch only the bench, the proofs and the documents, none of them an input of
a flow stage. The clone was then brought to the release commit, and
``make signoff`` there found every flow stage up to date by its content key.
The run started at 00:19, its flow stages ended at 03:19, and ``make
signoff`` at commit 8aa20d0 ended at 04:27 with ``signoff: 0 failed`` and
SIGNOFF PASS, 28 checks passed, sign-off's ``lock`` check among them. No hand
step came between stages. Release 1.7 is signed off.

1 Cause and fix
===============

Release 1.6 lost result cycles with responses in orders that the interface
allows (design review, row S17). Commits 554dd5c and 11dd563 mended the
return path: the response buffer reads two slots in a cycle when no response
is in E0, and a bank's row is offered only while its load is below seven, so
the write buffer takes every walk read and a pass that cannot be placed waits
in C1. Run 31 laid that out with every pass taking the bank with the smaller
load.

That choice let the rows in use drift between the banks with responses in op
order (row S18): while the walk read one bank the passes went to the other,
and nothing moved the rows back. Commit 8fca10a sent every pass to the bank
with fewer rows in use (run 32). A search of in-order workloads then found
that this choice lets the banks swing apart too (row S19): the emptier bank
sat at the load limit, so each pass took whichever bank the walk did not read,
and the difference followed the walk's bank sequence.

Commit 4a2ee16 lets passes take the banks in turn, and the bank with fewer
rows in use once the banks differ by eight (specification, section 4.1). In
op order the walk reads the rows back in nearly the order in which they were
written, so turns spread both the writes and the reads evenly, and the spread
of eight corrects what turns alone leave. The load now enters only the offer.

Table 1 gives the bench's cases of the bank choice on the three commits.

.. list-table:: Table 1. Cases of the table run before and after
   :header-rows: 1

   * - Case
     - 11dd563 (commit 922403a)
     - 8fca10a
     - 4a2ee16
   * - ``return_rows``: even beats on new sectors and odd beats on one hot
       sector, in op order at 432 cycles, 26,000 cycles from idle
     - 25,988 beats, 12 cycles refused, the first 22,348 cycles in
     - 26,000 beats, none refused
     - 26,000 beats, none refused
   * - ``return_turns``: 12 sectors in turn, age limit 64, in op order at
       429 cycles, 28,000 cycles from idle
     - not run
     - 27,998 beats, 2 cycles refused, the first 23,852 cycles in
     - 28,000 beats, none refused
   * - ``return_beyond``: new sectors by op id parity at 288 to 432 cycles,
       rate printed only, 4,000-cycle window
     - 3,774 beats
     - 3,758 beats
     - 3,753 beats

The ``return_rows`` and ``return_turns`` figures of 11dd563 and 8fca10a were
taken with the bench of the commit that added each case (550926d and
7a17ddb); the other return cases pass on all three commits, each with a
result in every cycle.

Table 2 gives the in-order search, run with a probe bench that is kept
outside the project. It reads the free-row maps inside the unit, which the
project's bench may not do. Each workload ran 50,000 to 150,000 cycles in op
order at a fixed round trip, with rotations of 5 to 20 sectors, pools of 10
to 64, fresh and hot mixes, ops of two to four passes in chosen orders, round
trips of 400 to 432 cycles and age limits of 4 to 255.

.. list-table:: Table 2. In-order search, 471 workloads
   :header-rows: 1

   * - Bank choice
     - Workloads with beats refused
     - Of those, with a free tag in every cycle
     - Largest difference of the banks' free rows
     - Fewest free rows of either bank
   * - smaller load (11dd563)
     - 202
     - 111
     - 70
     - 0
   * - fewer rows in use (8fca10a)
     - 29
     - 18
     - 38
     - 0
   * - turns alone (not committed)
     - 18
     - 12
     - 63
     - 0
   * - turns with a spread of eight (4a2ee16)
     - 0
     - 0
     - 37
     - 4

Turns alone failed on random pools of 10 to 18 sectors, whose ops gather
records written far apart, and the spread of eight takes that up. The fewest
free rows under 4a2ee16, 4, came in workloads whose requester also ran out of
tags, which the condition of the interface's Table 8 excludes; with a free tag in every cycle the
fewest was 7, in random pools of 12 to 16 sectors at 432 cycles. The search is not a proof, and its
workloads are not in the project's bench, whose cases are those of Table 1.

Beyond the any-order bound the rate is only reported (specification, section
6.3), and 4a2ee16's is lower in some orders than 11dd563's. A response layer
that answers by op id parity answers by record bank, since an op's id is its
last record row. During a phase of one parity the walk reads one bank every
cycle, that bank stays at the load limit, and every pass must take the other,
so a phase loses beats once the other bank runs out of free rows. Turns with
a spread of eight bring the banks level in each stretch of op order, and
every phase then loses some beats. The load choice left them apart, so a
phase that needed the fuller bank lost none and one that needed the emptier
bank lost more. Table 3 gives probe runs of both commits (Verilator, the
probe bench kept outside the project, the same traffic as ``return_beyond``
with other windows, and a workload of phases of 144 cycles of one parity,
round trips of 288 to 432 cycles, a warm-up of 1,500 cycles and four streams
that shift the phases' origin). The bench's own window is one in which the
load choice does well. The phase workload's loss is not mended. Of the bank
choices tried in the probe, the ones that reached the load choice's figure
there either refused beats in op order or took fewer beats in the bench's
window (3,733), and none of them is in the RTL.

.. list-table:: Table 3. Beats beyond the any-order bound, probe runs
   :header-rows: 1

   * - Workload
     - 11dd563
     - 4a2ee16
   * - ``return_beyond``, the bench's 4,000-cycle window
     - 3,774
     - 3,753
   * - the same traffic, eight 4,000-cycle windows after warm-ups of 800
       to 3,600 cycles
     - 3,628 to 3,800 (mean 3,725)
     - 3,728 to 3,762 (mean 3,754)
   * - the same traffic, 20,000 cycles, four warm-ups
     - 18,386 to 18,461
     - 18,752 to 18,762
   * - phases of 144 cycles by op id parity, 8,000 cycles
     - 7,278 to 7,303
     - 6,801 to 6,929

2 Stages
========

Times are from the stage stamps of the build folder.

.. list-table:: Table 4. Run 34 by stage beside run 33
   :header-rows: 1

   * - Stage
     - Run 34
     - Time
     - Run 33
   * - synthesis, scan, rules
     - 106,746 cells
     - 2.8 min
     - 106,746 cells, 3.6 min
   * - floorplan
     - 208.656 x 272.160 um, as frozen
     - 2.5 min
     - the same, 2.7 min
   * - placement
     - setup +10.6 ps at ideal clocks; hold -10.3 ps before the tree
     - 27.6 min
     - the same, 36.8 min
   * - clock
     - setup +8.0 ps, hold -0.9 ps (repaired at global route); 0 port
       registers outside the bound at either corner (1,512 ``clk``
       registers against 55.6 ps)
     - 14.9 min
     - the same, 19.0 min
   * - global route
     - no overflow; setup +1.2 ps, hold +5.0 ps; clock pin slew 56.0 ps
       at TT, none over 60
     - 13.6 min
     - the same, 18.8 min
   * - trunk
     - 847 trunk nets, 839 held in the first round and 8 in the second, 0
       left to detailed routing
     - 27.2 min
     - the same, 47.7 min
   * - detailed route
     - 0 violations after 6 passes (39,762, 7,326, 5,961, 240, 11, 0),
       43.5 GB at most
     - 71.0 min
     - stopped
   * - change orders
     - setup -12.2 ps before, +12.1 ps after 129 SLVT swaps; hold +1.5
       ps, no hold buffer; one clock driver to SLVT, clock pin slew 58.6
       to 56.7 ps at TT
     - 5.4 min
     - not run
   * - final
     - fill, GDS, picture (``34_final_small.png``); setup +12.7 ps at SS,
       hold +2.1 ps at FF
     - 15.8 min
     - not run

Every stage that run 33 ended gave the same figures here, on another
machine with the same thread count.

3 Sign-off
==========

The views took 17.4 min and their read-back 14.3 min, beside the sign-off
run, which took 66.9 min. ``34_signoff_excerpt.txt`` holds the verdict lines
of the sign-off run, and ``signoff.csv`` the 28 figures that it recorded
(``--record``). The flow's timing equals sign-off's to 0.1 ps in every mode
and corner (``34_timing_table.txt``). Table 5 gives the figures beside run
29's.

.. list-table:: Table 5. Run 34 at sign-off
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 29
   * - Setup, functional mode
     - +12.7 ps at SS (12.715), +93.7 at TT, +138.9 at FF
     - +9.4 (9.435), +108.7, +155.4
   * - Setup, shift mode
     - +690.5 ps at SS, +811.2 at TT, +866.3 at FF
     - +550.6, +714.6, +801.8
   * - Hold, both modes
     - +16.1 ps at SS, +7.2 at TT, +2.1 at FF
     - +13.8, +8.4, +1.1
   * - Mean ``clk`` arrival, port registers
     - 339.7 ps at SS; 0 of 1,569 over 55.55 ps, ``rop_data[23]`` farthest
       at 34.2 ps at SS, 26.3 at TT, 22.4 at FF
     - 339.9 ps; 0 of 1,568, ``rop_data[10]`` at 34.7, 28.0, 25.2
   * - Clock pin slew
     - 56.7 ps worst at TT, 0 of 18,605 pins over 60 ps
     - 44.0 ps, 0 of 18,594
   * - Data slew, capacitance
     - 0 over; worst 290.7 ps at SS, 17.9 fF at FF
     - 0 over; 288.5 ps, 16.9 fF
   * - Static IR drop
     - VDD 2.82% (19.8 mV), VSS 2.20% (15.4 mV)
     - VDD 2.83% (19.8 mV), VSS 2.20% (15.4 mV)
   * - Power at TT, bench workload
     - 126.2 mW
     - 126.6 mW
   * - DRC, LVS
     - 0 violations (258 rules, 118 of 588 windows); clean
     - the same
   * - Routing
     - 0 violations, 0 shorts, 0 opens; 1,111,704 um of wire, 1,291,819
       vias
     - 1,103,727 um, 1,286,513 vias
   * - Timed endpoints, cell area
     - 98,955; 15,940.2 um2
     - 98,849; 16,030.7 um2

The worst setup path at SS runs from the input ``req_valid`` to the enable
of the ingress clock gate (``u_ingress.u_pin_gate.u_cell``), where run 29's
ended at a record store SRAM's address. After detailed routing the worst
setup slack was -12.2 ps, and the change orders' 129 SLVT swaps brought it
to +12.1 ps. The worst hold path at FF runs from ``pass_lane_prefix[202]``
to ``u_combine.skid_pass[466]``. The clock pin slew rose from 44.0 ps on run
29 to 56.7 ps, at ``u_combine.c2[577]``, after the change orders swapped the
worst pins' leaf driver to its SLVT twin (58.6 ps before); it is within the
limit of 60 ps with 3.3 ps to spare. The skew over all ``clk`` registers is
79.3 ps at SS (93.7 on run 29).

4 Other DRC draws
=================

Sign-off's ``drc`` alone, each run with its own ``--out``, ran on run 34's
GDS with seeds 11 to 22, the command of ``make drc-draws`` with 3 cores each,
four side by side in three rounds from 03:53 to 05:39, the first beside the
end of the sign-off run. Each took 30 to 33 minutes. ``make drc-windows``
with those seeds then read the window files of those draws and of the
sign-off run's default draw. Table 6 is its report
(``34_drc_windows.txt``), cut to its per-draw lines.

.. table:: Table 6. DRC draws of run 34

   =========  =====  =======  ===  =====  ==========================
   Draw       drc    Windows  New  Union  Rules beyond the stock ones
   =========  =====  =======  ===  =====  ==========================
   default    pass       118  118    118  -
   11         pass       118   80    198  -
   12         pass       118   55    253  -
   13         pass       118   35    288  -
   14         pass       118   29    317  -
   15         pass       118   19    336  -
   16         pass       118   19    355  -
   17         pass       118   19    374  -
   18         pass       118   14    388  -
   19         pass       118    7    395  -
   20         pass       118    6    401  -
   21         pass       118    7    408  -
   22         pass       118    5    413  -
   =========  =====  =======  ===  =====  ==========================

The 12 draws and the default one judged 413 of the die's 588 windows
(70.2%), and all pass: no marker outside the stock rules. Release 1.6's 20
draws reached 437 windows; seeds 23 to 30 were not run on run 34.

5 Compliance and own scripts
============================

``34_compliance.txt``: rule 1 0 of 847 trunk nets, rule 2 0 of 33,072
cells, rule 3 0 of 20,772 M7 shapes, COMPLIANCE PASS. The planted fault of
each rule failed, as it must. Scan shift through every chain (31 chains of
597 or 598 flops on ``clk``, one of 68 on ``reg_clk``), four-state reset,
floorplan, the Vt mix (130 SLVT of 113,391 standard cells, 0.11%) and the
views with their read-back pass, and their planted faults fail.

6 Instances
===========

``34_final_instances.txt``: the final database holds 122,027 instances, fill
aside: logic 86,721, flops 18,605, clock gates 350, clock buffers 2,505,
hold buffers 2,036, other repair buffers 275, port buffers 1,631, scan
buffers 1,034, ties 234, taps 8,622 and macros 14, with no cell without a
load. Table 7 compares the classes that changed most with run 29.

.. list-table:: Table 7. Instances that changed most, run 34 against run 29
   :header-rows: 1

   * - Class
     - Run 34
     - Run 29
   * - logic
     - 86,721
     - 87,235
   * - clock buffers
     - 2,505
     - 2,596
   * - repair buffers other than hold
     - 275
     - 394
   * - SLVT cells
     - 130
     - 406

7 Not run or not checked
========================

The default draw and the 12 draws of section 4 judged 413 of the 588
windows; the other 175 were not judged.
The in-order search and the probe runs of Table 3 used a probe bench outside
the project. Sign-off's notes in the excerpt list what its checks leave
out, among them the antenna check, which the kit's lack of antenna rules
makes not applicable, and the equivalence checks, which compare with
``scan_en`` at 0 only.
