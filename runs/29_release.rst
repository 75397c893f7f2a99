=====================================
Run 29: release 1.6, one make signoff
=====================================

Run 29 is release 1.6: one ``make signoff`` of the release commit e4ecbca
itself, from a clean clone placed beside the locked limits, on a build folder
that started empty, 8 threads, with the pending list empty. The release
commit changes the RTL of the return path and of the register port, so every
stage ran from synthesis on. No hand step came between stages. The run started at 16:07, and its
flow stages ended at 21:11.

1 Cause and fix
===============

Single-sector beats whose ops carried two to four passes were not all taken
on release 1.5 (design review, rows S13 and S14). The walk reads one record a
cycle and the record and context stores run at their whole capacity, so a
cycle that the walk loses is never recovered. It lost cycles in two places.
The response buffer allowed the pop only when E0 did not write the head
slot's bank, and the walk starts an op only with the pop, so ops of an even
number of records met the E0 write on the same bank at nearly every op. The
record store's write buffer gave a bank to its oldest write whenever it was
full, refusing the walk's read even when a write for the other bank could
drain, and new entries took the bank with fewer rows in use, which sent runs
of writes to one bank. Slots are now read ahead of the walk, up to one slot
past the head, and wait at the bank's output. The write buffer has eight
entries, drains on the bank that the read leaves free, refuses a read only
when every entry waits for its bank, and new entries take the bank opposite
the last row taken unless the buffer holds two writes more for one bank.

The register port had three faults of its resets (rows S15 and S16). The
core-state synchronizer took the register reset, so reads first after a
register reset saw a core in reset and returned 0. The pending flag of the
configuration transfer rose a cycle after STATUS[0], so STATUS read 0x1
before the transfer after a core reset. The core side of the counter
snapshot took the core reset, so after a short core reset the core loaded a
new snapshot while the register domain could still capture the old
acknowledge's data. The synchronizer and the snapshot handshake's core side
no longer take those resets, STATUS[1] also reads 1 in the cycle in which
STATUS[0] rises, and an assertion in ``rau_regs`` fails when a snapshot
loads while the register domain holds the acknowledge.

The bench's new tests fail on release 1.5's RTL and pass on e4ecbca (Table
1). The raced counter reads return a permitted value on both, since the
hazard is a capture of changing data that a zero-delay simulation does not
show; on release 1.5 the assertion fails in the ``resets`` run.

.. list-table:: Table 1. New tests before and after
   :header-rows: 1

   * - Test (run)
     - Release 1.5 RTL
     - e4ecbca
   * - 3,000 cycles of single-sector beats, nine sectors in turn, round
       trip 16 (``rates``)
     - 2,953 beats
     - 3,000
   * - the same on 13 sectors, a pool of 20 (three draws) and a round trip
       of 64 (``rates``)
     - 2,894 to 2,984 beats, 12 of 12 cases short
     - 3,000 in each
   * - 60 ops of two passes, 30 of four, responses released one a cycle
       (``rates``)
     - 120 results in 139 and in 125 cycles
     - 120 in 120
   * - BEATS read first after a register reset, 87 counted (``resets``)
     - 0, STATUS 0x2; RESPONSES and OPS 0
     - 87, STATUS bit 0 set, counts in range
   * - STATUS back to back after 21 core resets (``config``)
     - 0x1 before 0x3 after 10 of them
     - 0x0, 0x3, 0x1 after each
   * - 76 BEATS reads raced by short core resets (``resets``)
     - values permitted; the snapshot assertion fails
     - old count in each, assertion silent

The early-response stimulus of the ``table`` run relied on the old bank
choice to send fresh writes to the bank being read, and reached its hazard in
only 26 cases in its second round on e4ecbca's RTL. It is rebuilt so that
unanswered ops hold every row of their bank; its reach check is unchanged and
its rounds give 192, 187, 189 and 197 prompt responses.

2 Stages
========

Times are from the stage stamps of the build folder. Every stage is longer
than on run 27. The design has 5,349 more synthesized cells, detailed
routing began with 42,247 violations against 37,169 and ran at about 42 GB of
48 GB, and the sign-off function checks ran beside synthesis. The stage
reports were not compared with run 27's line by line.

.. list-table:: Table 2. Run 29 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, scan, rules
     - 106,652 cells
     - 5.0 min
   * - floorplan
     - 208.656 x 272.160 um, as frozen
     - 4.5 min
   * - placement
     - setup +10.0 ps at ideal clocks
     - 36.4 min
   * - clock
     - setup +0.4 ps, hold +2.0 ps; 2,033 hold buffers; 0 port registers
       outside the bound at either corner
     - 34.7 min
   * - global route
     - no overflow; setup -19.2 ps on 13 sort-stage endpoints
     - 27.9 min
   * - trunk
     - 872 trunk nets held, 0 left to detailed routing
     - 40.5 min
   * - detailed route
     - 0 violations after 6 passes (42,247, 7,751, 6,404, 292, 13, 0)
     - 124.1 min
   * - change orders
     - 406 SLVT swaps and 2 RVT swaps, setup -25.4 to +9.4 ps, hold +1.1
       ps, clock pin slew 44.5 ps at TT
     - 8.2 min
   * - final
     - fill, GDS, picture (``29_final_small.png``)
     - 22.5 min
   * - views, read-back, own scripts, sign-off run
     - views and read-back pass, own scripts pass; sign-off run beside them
     - see section 3

3 Sign-off
==========

The views, their read-back and every own script passed, and each planted
fault failed as it must (``make signoff``'s log). The flow's final timing
in the functional mode is +9.4 ps of setup at SS, +108.7 at TT and +155.4 at
FF, with hold +13.8, +8.4 and +1.1 ps; the shift mode has setup +550.6,
+714.6 and +801.8 ps. The Vt mix is 406 SLVT of 114,106 standard cells
(0.36%), and the final database holds 8,622 taps and 14 macros beside them.

The sign-off run beside them had, by 22:33, passed lock, size, design,
structure, bench, placement, coverage, equiv, crossings, rtl, grid, gatesim
(24 items), lvs, power, parasitics, electrical, slack (42 items), corners,
mutants, ir, drc (the default draw) and sdc (21 items); frozen, rebuilt and antenna are not
applicable. Routing, clocks, constrained, exceptions, goals, levels,
faults and record were still running, so the run has no verdict in this
record, and release 1.6 is not signed off by it. Other draws of sign-off's
DRC windows were not run on this GDS.

