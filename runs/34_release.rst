=====================================
Run 34: release 1.7, one make signoff
=====================================

Run 34 lays out release 1.7: ``make signoff`` from a clean clone placed
beside the locked limits, on a build folder that started empty, 8 threads,
with the pending list empty. The RTL is that of commit 4a2ee16, which changes
the record bank choice, so every stage runs from synthesis on. Run 33 laid out
the same commit and was stopped in detailed routing (``33_layout.rst``). The
flow stages ran in a clone of commit 71a143c, whose changes after 4a2ee16
touch only the bench, the proofs and the documents, none of them an input of
a flow stage. The clone was then brought to the release commit, and
``make signoff`` there found every flow stage up to date by its content key.
The run started at 00:19.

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
tags, which Table 8's condition excludes; with a free tag in every cycle the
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
   * - floorplan and later stages
     - running when recorded
     - 
     - ``33_layout.rst``, Table 1
