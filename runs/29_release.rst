=====================================
Run 29: release 1.6, one make signoff
=====================================

Run 29 is release 1.6: ``make signoff`` of the release commit e4ecbca
itself, from a clean clone placed beside the locked limits, on a build folder
that started empty, 8 threads, with the pending list empty. The release
commit changes the RTL of the return path and of the register port, so every
stage ran from synthesis on. No hand step came between stages. The run
started at 16:07, and its flow stages ended at 21:11. The end of the working
session stopped it in its sign-off run, after 26 sign-off checks had passed
and none had failed, with ``routing`` still running. The same ``make signoff`` was started
again at 23:15 in the same clone and build folder: every flow stage and the
views were up to date by their content keys, so it ran the own scripts and
a whole sign-off run again. It ended at 00:44 with ``signoff: 0 failed`` and
SIGNOFF PASS, 28 checks passed, sign-off's ``lock`` check among them. Release
1.6 is signed off.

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
   * - views, read-back
     - every read-back passes
     - 39.7 min
   * - own scripts and sign-off run (second start)
     - every own script passes, its planted fault fails; SIGNOFF PASS
     - 89.6 min

3 Sign-off
==========

``29_signoff_excerpt.txt`` holds the verdict lines of the second sign-off
run, and ``signoff.csv`` the 28 figures that it recorded (``--record``).
The flow's timing equals sign-off's to 0.1 ps in every mode and corner
(``29_timing_table.txt``). Table 3 gives the figures beside run 27's.

.. list-table:: Table 3. Run 29 at sign-off
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 27
   * - Setup, functional mode
     - +9.4 ps at SS (9.435), +108.7 at TT, +155.4 at FF
     - +9.9 (9.924), +99.2, +141.2
   * - Setup, shift mode
     - +550.6 ps at SS, +714.6 at TT, +801.8 at FF
     - +628.0, +776.5, +855.6
   * - Hold, both modes
     - +13.8 ps at SS, +8.4 at TT, +1.1 at FF
     - +12.6, +8.8, +2.0
   * - Mean ``clk`` arrival, port registers
     - 339.9 ps at SS; 0 of 1,568 over 55.55 ps, ``rop_data[10]`` farthest
       at 34.7 ps at SS, 28.0 at TT, 25.2 at FF
     - 338.3 ps; 0 of 1,570, ``rop_valid`` at 44.4, 34.9, 30.3
   * - Clock pin slew
     - 44.0 ps worst at TT, 0 of 18,594 pins over 60 ps
     - 39.5 ps, 0 of 17,274
   * - Data slew, capacitance
     - 0 over; worst 288.5 ps at FF, 16.9 fF
     - 0 over; 299.4 ps, 18.2 fF
   * - Static IR drop
     - VDD 2.83% (19.8 mV), VSS 2.20% (15.4 mV)
     - VDD 2.81% (19.7 mV), VSS 2.18% (15.3 mV)
   * - Power at TT, bench workload
     - 126.6 mW
     - 125.7 mW
   * - DRC, LVS
     - 0 violations (258 rules, 118 of 588 windows); clean
     - the same
   * - Routing
     - 0 violations, 0 shorts, 0 opens; 1,103,727 um of wire, 1,286,513
       vias
     - 1,050,332 um, 1,196,039 vias
   * - Timed endpoints, cell area
     - 98,849; 16,030.7 um2
     - 92,243; 15,034.3 um2

The worst setup path at SS now ends at a record store SRAM's address
(``u_return.u_response_buffer.read_pointer[0]`` to
``g_bank[1].u_record``'s ``addr_in[0]``), the read-ahead's new path, where
run 27's ended at an operand store SRAM's data input. The worst hold path
at FF runs from ``u_combine.c3[363]`` to ``c4_lane_prefix[76]``. The port
register farthest from the mean arrival is no longer ``rop_valid``. The
change orders of run 27 gave that register's leaf buffer and its parent
SLVT twins; this run's change orders swapped no clock driver (the eco
stage's summary: clock drivers to SLVT 0), and every port register was
within the bound at the clock stage and at sign-off. The skew over all ``clk`` registers
is 93.7 ps at SS (90.7 on run 27).

4 Other DRC draws
=================

Sign-off's ``drc`` alone, each run with its own ``--out``, ran on run 29's
GDS with seeds 11 to 30, the command of ``make drc-draws`` with 3 cores
each: two side by side from 23:21 beside the second sign-off run, then up to
five, until 03:46. Each took 39 to 49 minutes. ``make drc-windows`` then
read the window files of those draws and of the sign-off run's default draw.
Table 4 is its report (``29_drc_windows.txt``), cut to its per-draw lines.

.. table:: Table 4. DRC draws of run 29

   =========  =====  =======  ===  =====  ==========================
   Draw       drc    Windows  New  Union  Rules beyond the stock ones
   =========  =====  =======  ===  =====  ==========================
   default    pass       118  118    118  -
   11         pass       118   81    199  -
   12         pass       118   50    249  -
   13         pass       118   33    282  -
   14         pass       118   30    312  -
   15         pass       118   21    333  -
   16         pass       118   18    351  -
   17         pass       118   19    370  -
   18         pass       118   14    384  -
   19         pass       118    8    392  -
   20         pass       118    5    397  -
   21         pass       118    6    403  -
   22         pass       118    6    409  -
   23         pass       118    5    414  -
   24         pass       118    5    419  -
   25         pass       118    3    422  -
   26         pass       118    2    424  -
   27         pass       118    6    430  -
   28         pass       118    3    433  -
   29         pass       118    1    434  -
   30         pass       118    3    437  -
   =========  =====  =======  ===  =====  ==========================

The 20 draws and the default one judged 437 of the die's 588 windows
(74.3%), and all pass: no marker outside the stock rules. The 151 windows
that no draw reached lie mostly in the bands along the north and south
edges where the SRAM macros stand, as on run 27.

5 Compliance and own scripts
============================

``29_compliance.txt``: rule 1 0 of 872 trunk nets, rule 2 0 of 32,736
cells, rule 3 0 of 21,332 M7 shapes, COMPLIANCE PASS. The planted fault of
each rule failed, as it must. Scan shift through every chain (31 chains of
597 or 598 flops on ``clk``, one of 68 on ``reg_clk``), four-state reset,
floorplan, the Vt mix (406 SLVT of 114,106 standard cells, 0.36%) and the
views with their read-back pass, and their planted faults fail, in both
starts of the run.

6 Instances
===========

``29_final_instances.txt``: the final database holds 122,742 instances, fill
aside: logic 87,235, flops 18,594, clock gates 333, clock buffers 2,596,
hold buffers 2,066, other repair buffers 394, port buffers 1,631, scan
buffers 1,023, ties 234, taps 8,622, macros 14; 0 cells without a load.
Against run 27 that is 6,288 more. Of them 1,320 are flops: the record
store holds 2,626 flops in the final netlist, about 319 for each of its
eight write-buffer entries, so the four new entries account for some 1,280.
The scan enable tree has 991 buffers (844 leaves) for 18,923 test enables,
and the scan buffers are 405 more than on run 27.

``29_final_small.png`` is the final stage's picture scaled to 800 pixels and
256 colours by ImageMagick (``convert final.png -resize 800x -colors 256``).

7 Not checked
=============

The hold margin at FF (+1.1 ps) was not timed flat inside a chip. Sign-off's
default draw and the others judge the windows of Table 4 alone; the windows
never drawn were not judged, and the rules that stock blocks also break were
not judged in any draw (62,537 markers in 15 rules in the default draw).
The flow stages and the views were not run again at the second start; their
figures are those of the first.
