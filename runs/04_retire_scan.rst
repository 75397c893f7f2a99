==========================================
Run 04: placement with scan enable held
==========================================

1 Run
=====

``make place`` at commit 1f9e8ce (RTL of commit aa7a49a, ``ENTRIES`` = 16,
functional mode holding ``scan_en`` at 0), on 8 threads. The layout picture
of this run is replaced in this folder by that of run 05, which has the same
macro placement. It shows the lane-context
macros in rows along the north and south edges, the contributor store beside
them, the operand store in a column in the east-centre and one response
buffer macro in each east corner, as the floorplan intends. The cells gather
in the centre, and the corners of the west half are nearly empty.
The estimated routing congestion (RUDY) of this database was: the densest areas are in the centre and between the operand
store column and the response buffer, and none of it is in the top colours
of the scale. No global route has been run, so there is no overflow figure.

2 Result
========

The placement summary read:

::

   cells                        101918
   scan_flops                    17239
   clock_gates                     170
   buffers                        7940
   macros                           14
   taps                           9342
   worst setup slack             -97.8 ps
   total negative slack       -22584.7 ps
   worst hold slack              -11.1 ps

The scan enable no longer appears. All 50 worst endpoints lie in the return
unit, and the five worst paths start at the retire walk's group register:

::

   u_return.u_response_buffer.read_bank$_SDFFE_PP0P_/D            1034.16 1131.91  -97.75
   u_return.u_record_store.g_bank[1].g_context[0]...addr_in[1]    1028.00 1087.83  -59.83
   u_return.u_response_buffer.g_bank[0].u_response.u_macro/ce_in  1028.00 1086.93  -58.93
   u_return.outstanding[511]$_SDFF_PP0_/D                         1041.81 1096.43  -54.63

3 Cause and fix
===============

The retire walk, which answers outstanding ops after a transaction-layer
reset, selected eight bits of the 512-bit outstanding map, searched them and
fed the id found straight into the walk's request multiplexer, the record
store's bank arbitration and the macro addresses, all in one cycle. Commit
757f1fd registers the id found and masks it from the scan until its bit
clears, so the map is no longer in the address path. Retirement is one cycle
slower, which only a transaction-layer reset can see, and all twelve bench
runs pass. Run 05 places the change.

4 Not checked
=============

No timing repair runs before the clock tree, so these slacks are those of
the placed netlist as synthesized and electrically repaired. Hold is before
the clock tree.
