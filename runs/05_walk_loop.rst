==========================================
Run 05: placement with the retire id held
==========================================

1 Run
=====

``make place`` at commit 757f1fd, which registers the retire walk's id, on 8
threads. Its pictures were replaced in this folder by those of run 06; the macro
placement was that of run 04, and the estimated congestion again had no area
in the top colours of its scale.

2 Result
========

The placement summary read:

::

   cells                        101591
   scan_flops                    17249
   clock_gates                     170
   buffers                        8031
   macros                           14
   taps                           9342
   worst setup slack            -140.4 ps
   total negative slack       -31403.1 ps
   worst hold slack              -12.8 ps

The retire walk left the worst paths, as intended. The worst 50 endpoints
are now the address pins of the record and context macros of bank 1:

::

   u_return.u_record_store.g_bank[1].g_context[0]...addr_in[1]   1028.00 1168.39 -140.39
   u_return.u_record_store.g_bank[1].u_record.u_macro/addr_in[3] 1028.00 1156.81 -128.81

The worst path starts at the record macro's clock (239.8 ps to its output),
takes the record's first flag and its link to the previous row, compares
that row with the four rows of the write buffer, arbitrates the bank, and
reaches the next read's address through a BUFx24 that drives all four
macros of the bank.

3 Cause and fix
===============

The walk reads one record a cycle by feeding each record's link straight
into the next read's address. The check that the linked row is not waiting
in the write buffer sat in that loop, in front of the bank arbitration. The
fix (commit 6ae0093, run 06) takes the check out of the address path: the read is issued
in any case, and a row found in the write buffer is taken from the buffer's
registered copy in the next cycle. Run 04's -97.8 ps had hidden this loop
behind the retire walk, so the placed timing target (no worse than -55 ps)
is not met by this run.

4 Not checked
=============

As before, no timing repair runs before the clock tree.
