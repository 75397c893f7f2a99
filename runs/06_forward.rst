===============================================
Run 06: placement with buffered reads forwarded
===============================================

1 Run
=====

``make place`` at commit 6ae0093: the return walk issues its read whatever
the write buffer holds and takes a buffered row from a registered copy, and
the sort and split use the shared skid module. The pictures ``place.png`` and
``place_congestion.png`` in this folder are now from this run. The estimated
congestion is again highest in the centre and beside the operand store, with
no area in the top colours of its scale.

2 Result
========

The placement summary read:

::

   cells                        104910
   scan_flops                    17560
   clock_gates                     171
   buffers                        8146
   macros                           14
   taps                           9386
   worst setup slack             -68.4 ps
   total negative slack       -21063.8 ps
   worst hold slack              -12.7 ps

The outline followed the larger netlist (104,399 cells at synthesis, 14,324
um2 of cells after scan): 209.520 x 272.160 um at 50.0%. The walk's
link-to-address loop no longer fails. Of the 50 worst endpoints, 46 are the
registers that hold the buffered copy:

::

   u_return.u_record_store.forward_context[127]$_DFF_P_/D   1041.05 1109.41  -68.36
   u_return.u_record_store.forward_context[174]$_DFF_P_/D   1041.63 1106.96  -65.33

3 Cause and next fix
====================

The path starts at the record macro (239.8 ps), whose first output bit drives
28.8 fF of wire to the first gate (114.5 ps), compares the linked row with
the five candidate rows, and then fans the select out through three buffers
to the 416 bits of the registered copy. Setup slack improved from -140.4 ps
(run 05) to -68.4 ps and TNS from -31.4 ns to -21.1 ns, but the placed target
of -55 ps is still missed by 13 ps. Registering the five-way match and
selecting the copy a cycle later, from entries that cannot change in that
cycle, takes the fanout off this path; that change is not made yet.

4 Not checked
=============

No timing repair runs before the clock tree. Hold is before the tree.
