=========================================
Run 32: layout of commit 8fca10a, stopped
=========================================

Run 32 laid out commit 8fca10a for release 1.7: ``make signoff`` of that
commit from a clean clone placed beside the locked limits, on a build folder
that started empty, 8 threads, with the pending list empty. The commit changes
the RTL of the record bank choice, so every stage ran from synthesis on. The
run started at 13:45 and was stopped at 16:43 in its detailed routing, when a
search of in-order workloads found traffic that 8fca10a refuses (design
review, row S19) and commit 4a2ee16 changed the bank choice again. That
commit is laid out as run 33, so run 32 is no release.

1 Cause and fix
===============

Release 1.6 lost result cycles with responses in orders that the interface
allows (design review, row S17). Commits 554dd5c and 11dd563 mended the
return path: the response buffer reads two slots in a cycle when no response
is in E0, every pass took the record bank with the smaller load, and a bank's
row is offered only while its load is below seven, so the write buffer takes
every walk read and a pass that cannot be placed waits in C1. Run 31 laid that
out.

The choice by load alone let the rows in use drift between the banks with
responses in op order (row S18). While the walk read one bank, the passes went
to the other, and nothing moved the rows back, so at a round trip of 432
cycles one bank ran out of rows while the other had many, and passes waited in
C1. Commit 8fca10a sends every pass to the bank with fewer rows in use, then
to the one with the smaller load, under the same limit. ``rau_rows`` counts the difference of the rows in use in a
10-bit register, and the pass selects between counts precomputed from the
release.

The bench's ``return_rows`` case (fresh and hot sectors in op order at a
round trip of 432 cycles, 26,000 cycles) fails on 11dd563 and passes on
8fca10a (Table 1). The other return cases pass on both. A later search of
in-order workloads found sectors in turn at round trips of 423 and 429 cycles
that 8fca10a refuses (design review, row S19), which stopped this run.

.. list-table:: Table 1. New test before and after
   :header-rows: 1

   * - Case of the ``table`` run
     - 11dd563 (commit 922403a)
     - 8fca10a
   * - ``return_rows``: even beats on new sectors and odd beats on one hot
       sector, in op order at 432 cycles, 26,000 cycles from idle
     - 25,988 beats, 12 cycles refused, the first 22,348 cycles in
     - 26,000 beats, none refused
   * - ``return_beyond``: new sectors by op id parity at 288 to 432 cycles,
       rate printed only, 4,000-cycle window
     - 3,774 beats, no cycle without a result
     - 3,758 beats, no cycle without a result

The same traffic over 150,000 cycles, outside the bench, refuses 30 beats on
11dd563 (15 with two hot sectors in turn) and none on 8fca10a. A one-off
simulation that read the free-row maps, not kept in the project, gave the
largest difference between the banks' free rows over those 150,000 cycles as
64 on 11dd563 and 15 on 8fca10a at 432 cycles, and 155 and 17 at 340 cycles;
on 8fca10a neither bank fell below 22 free rows at 432.

2 Stages
========

Times are from the stage stamps of the build folder. No own script and no
sign-off check ran on this layout.

.. list-table:: Table 2. Run 32 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, scan, rules
     - 107,018 cells
     - 4.0 min
   * - floorplan
     - 208.656 x 272.160 um, as frozen
     - 3.0 min
   * - placement
     - 52% utilization; setup -35.2 ps at ideal clocks, on the walk's path
       from a record macro's read data to the next record's chip enable
     - 34.5 min
   * - clock
     - setup +5.9 ps, hold +1.2 ps; 0 port registers outside the bound at
       either corner
     - 16.8 min
   * - global route
     - no overflow; setup +9.0 ps, hold +5.2 ps; clock pin slew 46.4 ps at
       TT
     - 13.9 min
   * - trunk
     - 818 trunk nets, 812 held in the first round and 6 in the second, 0
       left to detailed routing
     - 43.0 min
   * - detailed route
     - stopped after 62 min in its second pass (41,514 violations after
       the first)
     - 
