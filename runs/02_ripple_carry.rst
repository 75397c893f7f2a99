=============================================
Run 02: first placement, ripple-carry adders
=============================================

1 Run
=====

The first full-size placement ran on the RTL of the work tree before commit
013fe30, at ``ENTRIES`` = 32, with the atomic operation written as a package
function and Yosys's default carry mapping. The flow was the stage scripts of
commit 1f9e8ce in an earlier form: flat synthesis, scan replacement,
floorplan, timing-driven global placement, repair and detailed placement.

2 Result
========

The summary of the placed database at the slow corner (5% OCV, 33 ps
uncertainty, ideal clocks) read:

::

   cells                         99697
   scan_flops                    17551
   buffers                       15954
   taps                           9342
   worst setup slack            -541.0 ps
   total negative slack     -1187971.1 ps

The worst endpoints were the result registers and the operand store's write
data:

::

   res_data[180]$_SDFF_PN0_/D                              1044.38 1572.25 -527.87
   u_combine.g_store[0].u_ram.u_macro/wdata_in[30]         1028.00 1555.04 -527.04

3 Cause and fix
===============

The paths ran through 30 or more AO21 and OA211 cells in series: the 32-bit
additions and compares of the atomic operation had been mapped as ripple
carries. Synthesis now maps carries with Kogge-Stone trees and runs a
delay-driven ABC script, and the RTL uses ``rau_apply`` (a log-depth adder
with one shared compare) on every long path. The lane prefix moved out of the
fold stage into C4. Run 03 shows the result.

4 Not checked
=============

The two changes were made together with the RTL changes of commit 5cb3acd,
so their separate effects are not measured.
