==========================================
Run 03: placement at 16 entries
==========================================

1 Run
=====

``make place`` on the RTL of commit 05854ab with ``ENTRIES`` = 16 and the
flow of commit 1f9e8ce before its change to the scan enable, on 8 threads.
Synthesis took 4 minutes and placement about 35.

2 Result
========

The placement summary read:

::

   cells                        102571
   scan_flops                    17239
   clock_gates                     170
   buffers                        8593
   macros                           14
   taps                           9342
   worst setup slack             -77.9 ps
   total negative slack       -10658.7 ps
   worst hold slack              -12.2 ps

Every one of the worst endpoints was the SE pin of a scan flop:

::

   u_combine.entry_remaining[0][62]$_SDFFCE_PN0P_/SE   1016.00 1093.94  -77.95 (VIOLATED)
   u_combine.entry_word_mask[1][9]$_DFFE_PP_/SE         1016.76 1058.16  -41.39 (VIOLATED)

The worst functional paths lay in the return unit, from the retire walk's
group register to the response buffer's bank select (-39.7 ps) and from the
response buffer's read pointer to a lane-context macro address (-34.1 ps).

3 Cause and fix
===============

``scan_en`` arrives at half the period, as the limits allow for the scan
ports, and a buffer tree of about 540 ps carries it to the 17,239 SE pins.
In functional mode the tester holds ``scan_en`` low and changes it only with
the functional clock stopped, so the functional SDC now holds it at 0 by case
analysis; shift mode times the same fanout at 10 ns. Run 04 shows the result.
