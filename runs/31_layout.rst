=========================================
Run 31: layout of commit 11dd563, stopped
=========================================

Run 31 laid out commit 11dd563 for release 1.7. It started at 06:55 as
``make signoff`` of that commit from a clean clone placed beside the locked
limits, on a build folder that started empty, 8 threads, with the pending
list empty. The commit changes the RTL of the return path, so every stage ran
from synthesis on. Run 30, the same of commit 554dd5c from 05:19, was stopped
in its trunk stage when the load limit changed the RTL again (run table, row
30). Every flow stage ended, and the views, the own scripts and part of the
sign-off run passed, but the run was stopped before a verdict when commit
8fca10a changed the record bank choice (design review, row S18). That commit
is laid out as run 32, so run 31 is no release.

.. image:: 31_final_small.png
   :alt: routed rau, run 31

1 Cause and fix
===============

Release 1.6 lost result cycles with responses in orders that the interface
allows (design review, row S17), and the requester's tags then ran out, so
beats were lost too. The walk reads one record a cycle and the record and
context stores run at their whole capacity, so a lost cycle never comes back.
It lost cycles in two places. The response buffer read one slot a cycle ahead
of the walk, so after pops in two consecutive cycles the new head could meet
the E0 write on its bank. The record store's write buffer refused a walk read
when it was full and every entry waited for the read's bank, and hits took
the bank opposite their entry's last row, so a hot sector's hits kept writing
the bank that the walk read.

The response buffer now reads the slot after an unread head in the same cycle
when no response is in E0. Every pass takes the record bank with the smaller
load, which counts the buffered writes and the passes of the three cycles
before, and a bank's row is offered only while its load is below seven. The
write buffer then takes every read, and a pass that cannot be placed waits in
C1. The rules are proved by ``make check-formal`` (specification, section
11.3).

The new cases of the ``table`` run fail on release 1.6's RTL and pass on
11dd563 (Table 1, sign-off's ``bench`` with the bench of this release in
both columns). At 554dd5c, which lacked the load limit, the first three
pass and ``return_beyond`` gives 1,868 cycles without a result and 2,274
beats.

.. list-table:: Table 1. New tests before and after
   :header-rows: 1

   * - Case of the ``table`` run
     - Release 1.6 RTL
     - 11dd563
   * - ``return_lag``: pool of 20 sectors, 16-cycle round trip, 10,000
       cycles
     - 47 cycles without a result
     - none; 10,000 beats
   * - ``return_order``: fresh and hot sectors in turns by op id parity,
       5,000 cycles after 1,500
     - 339 cycles without a result; 4,927 beats
     - none; 5,000 beats
   * - ``return_bound``: new sectors by op id parity, round trips of 88 to
       176 cycles, 4,000 cycles
     - 55 cycles without a result
     - none; 4,000 beats
   * - ``return_beyond``: the same at 288 to 432 cycles, rate printed only,
       4,000-cycle window
     - 1,859 cycles without a result; 2,284 beats; answers up to 707
       cycles late
     - none; 3,774 beats; answers within 432 cycles

2 Stages
========

Times are from the stage stamps of the build folder. The flow stages ended
at 11:37. That first start was then stopped, the clone was brought to commit
3762aa3, and ``make signoff`` was started again at 11:38: every flow stage
was up to date by its content key, so it went on with the views, the own
scripts and the sign-off run (section 3).

.. list-table:: Table 2. Run 31 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, scan, rules
     - 106,776 cells
     - 4.1 min
   * - floorplan
     - 208.656 x 272.160 um, as frozen
     - 2.8 min
   * - placement
     - 52% utilization
     - 34.0 min
   * - clock
     - setup +7.2 ps, hold +3.8 ps; 2,063 hold buffers; 0 port registers
       outside the bound at either corner
     - 20.4 min
   * - global route
     - no overflow; setup -15.1 ps, the worst on the combine fold's
       operand store write data, hold +5.0 ps
     - 22.7 min
   * - trunk
     - 880 trunk nets held, 0 left to detailed routing
     - 45.5 min
   * - detailed route
     - 0 violations after 8 passes (41,581, 7,601, 5,624, 276, 3, 1, 1, 0)
     - 121.3 min
   * - change orders
     - 197 SLVT swaps and 1 RVT swap, setup +9.2 ps, hold +1.6 ps, clock
       pin slew 44.5 ps at TT, no net routed again
     - 9.5 min
   * - final
     - fill, GDS, picture (``31_final_small.png``)
     - 22.5 min

The flow's final timing (Table 3) is the flow's own, before sign-off.

.. table:: Table 3. Flow timing of the final database, ps

   =====  =======  ========  ========
   Mode   Corner   Setup     Hold
   =====  =======  ========  ========
   func   SS       +9.2      +15.9
   func   TT       +94.7     +8.4
   func   FF       +140.0    +1.6
   shift  SS       +670.2    +15.9
   shift  TT       +805.7    +8.4
   shift  FF       +870.5    +1.6
   =====  =======  ========  ========

3 Sign-off
==========

The end of a working session stopped the second start at 12:40. By then the
sign-off run had passed 22 checks and failed none: ``lock``, ``size``,
``structure``, ``design``, ``bench``, ``placement``, ``equiv``,
``coverage``, ``crossings``, ``grid``, ``rtl``, ``lvs``, ``gatesim``,
``power``, ``macros``, ``electrical``, ``parasitics``, ``corners``,
``slack``, ``ir``, ``mutants`` and ``drc``. ``routing`` and the remaining
checks had not ended.

A third start, ``make signoff`` in a new clone of commit 922403a on the same
build folder, began at 13:20 with every flow stage and the views up to date.
Its own scripts all passed, each with its planted fault failing: the scan
shift simulation through every chain, the four-state reset check, the final
floorplan, the Vt mix, the compliance report and the views with their
read-back. Its sign-off run was stopped at 13:45, 25 minutes in, when commit
8fca10a changed the RTL, after ``lock``, ``size``, ``structure``, ``design``,
``bench``, ``placement``, ``coverage``, ``equiv``, ``grid``, ``crossings``,
``rtl`` and ``gatesim`` had passed and none had failed. ``routing``,
``clocks`` and the other checks that follow were never run on this layout.
