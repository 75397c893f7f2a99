==========================================
Remote atomic combining unit specification
==========================================

1 Design
========

The remote atomic combining unit (RAU) sits in the scale-up endpoint of an AI
training accelerator. The chip carries twelve copies, one per scale-up port.
The RAU accepts warp atomics from the load-store crossbar, eight lanes per
beat, and merges operations on the same 32-bit word before they leave the
endpoint. Each 32-byte sector that a beat touches is folded into an open
pending-combine entry. An entry leaves as one remote op when it fills or ages
out. The remote side answers with the old sector, and the RAU gives each lane
the old word combined with its exclusive prefix, so each lane sees the value it
would have seen had the lanes run one at a time.

The block is built on ASAP7 at 900 MHz (1,111 ps) and signed off flat as one
level named ``rau``. It holds 14 SRAM macros. The requirements estimate about
50,000 placed instances, and section 10 gives the size as built. The ports,
their timing, the ordering rules and the registers are specified in the RAU
interface specification and are not repeated here.

2 Function
==========

2.1 Operations
--------------

Operations are 32 bits wide, and the lanes of a beat carry one opcode. The
encoding crosses both edges and is defined once in the package ``rau_pkg``
together with the identity and the operation itself. Table 1 gives it.

.. table:: Table 1. Opcodes

   ======  =========  ==============  ===============================
   ``op``  Name       Identity        Result of ``apply(op, a, b)``
   ======  =========  ==============  ===============================
   0       add        0x0000_0000     a + b, modulo 2\ :sup:`32`
   1       smin       0x7fff_ffff     signed minimum
   2       smax       0x8000_0000     signed maximum
   3       umin       0xffff_ffff     unsigned minimum
   4       umax       0x0000_0000     unsigned maximum
   5       and        0xffff_ffff     bitwise and
   6       or         0x0000_0000     bitwise or
   7       xor        0x0000_0000     bitwise exclusive or
   ======  =========  ==============  ===============================

2.2 Passes, entries and remote ops
----------------------------------

A lane's word address is ``addr[47:2]``, its sector is ``addr[47:5]`` and its
word within the sector is ``addr[4:2]``. A beat is sorted by word address and
split into passes, one for each sector it touches, in ascending sector order.
A beat with no active lane is accepted and produces no pass.

Each pass is folded into the open entry whose key (sector, opcode) matches it,
or opens a new entry. The fold keeps one 256-bit operand vector per entry and,
for each lane, the exclusive prefix of the earlier lanes of the same entry on
the same word. Earlier means earlier passes first, then lower lane index within
the pass. An entry closes when it has taken four passes or when its age reaches
the age limit (``AGE_LIMIT``, 4 to 255 cycles, 16 after reset). It also closes
when it is the oldest open entry while fewer than three entries are free. The
next pass on that sector opens a new entry.

A closed entry leaves as one remote op with the sector address, the opcode, a
word mask and the operand vector. The remote side applies
``apply(op, old[w], data[w])`` to each word ``w`` in the mask and returns all
eight old words of the sector. The result of a lane is
``apply(op, old[word], prefix)``. One result leaves for each pass and carries
the lanes of that pass.

3 Pipeline
==========

Requests flow from west to east and responses from east to west. Each boundary
between unit groups is a valid and ready handshake with a two-entry skid
register, so a ready signal never crosses more than one group in a cycle.
Table 2 lists the units, one module per file, and their stages.

.. table:: Table 2. Units and stages

   =================  ==========  ===============================================
   Module             Stages      Function
   =================  ==========  ===============================================
   ``rau_ingress``    Q0, Q1      Q0 registers the request at the west pins,
                                  with a two-beat skid and ``req_ready`` from a
                                  flop. Q1 is a plain copy placed at the sort, so
                                  each pin register drives one load.
   ``rau_sort``       S1, S2      S1 compares all 28 lane pairs on the 46-bit
                                  word address and forms ranks. S2 permutes the
                                  lanes into rank order, inactive lanes last.
   ``rau_split``      P1 to P3    P1 finds sector and word boundaries and emits
                                  one sector a cycle. P2 and P3 form each lane's
                                  segmented exclusive prefix and each word's
                                  total, and return the lanes to their original
                                  positions.
   ``rau_combine``    C1 to C4    C1 looks up the entry table, opens or closes
                                  entries and takes a row. C2 takes the fold
                                  history or reads the operand store. C3 folds
                                  and writes the store. C4 forms the lane
                                  prefixes and emits the record and context of
                                  the pass.
   ``rau_rows``                   Free-row allocator for the record and context
                                  stores, one ready row in each bank.
   ``rau_issue``      I1 to I3    I1 picks an entry, I2 reads its vector and
                                  frees it, I3 holds the op at the east pins
                                  until a credit is free.
   ``rau_return``     E0, W1      E0 registers the response at the east pins.
                      to W3       W1 takes the next response, W2 walks the op's
                                  records, W3 forms each lane's result into
                                  registers at the west pins. The unit also holds
                                  the outstanding-op map, the record and context
                                  stores with their write buffer, and the
                                  response buffer.
   ``rau_credit``                 Egress credit counter and response-slot credit
                                  return.
   ``rau_regs``                   Register file on ``reg_clk`` and the crossings
                                  to and from ``clk``.
   =================  ==========  ===============================================

Synchronizers (``rau_sync``, ``rau_reset_sync``), the reset tree
(``rau_reset_tree``), clock gates (``rau_clock_gate``) and the four SRAM types
(``rau_ram_operand``, ``rau_ram_record``, ``rau_ram_context``,
``rau_ram_response``) are instantiated only through their wrappers. The top
module is ``rau``.

3.1 Pass bus
------------

``rau_split`` hands one pass a cycle to ``rau_combine``. Lanes keep their
original positions, so combine and return work per original lane. Table 3
lists the fields of the pass bus besides ``pass_valid`` and ``pass_ready``.

.. table:: Table 3. Pass bus

   =====================  =========  ============================================
   Field                  Width      Content
   =====================  =========  ============================================
   ``pass_op``            3          opcode
   ``pass_tag``           7          tag of the beat
   ``pass_beat``          2          beat number
   ``pass_sector``        43         sector address
   ``pass_lane_mask``     8          lanes of this pass
   ``pass_lane_word``     8 x 3      word of each lane
   ``pass_lane_prefix``   8 x 32     exclusive prefix of each lane among the
                                     earlier lanes of this pass on its word,
                                     identity for the first
   ``pass_word_mask``     8          words touched
   ``pass_word_total``    8 x 32     fold of the pass's lanes on each word,
                                     identity where untouched
   =====================  =========  ============================================

3.2 Entries and rows
--------------------

An entry holds its sector address (43 bits), opcode, word mask, the row of its
last record, a pass count of 0 to 4, an age and an open flag. The entry index
is also its row in the operand store.

Each pass takes one row of the record and context stores in C1, from the two
rows that ``rau_rows`` keeps ready, one in each bank, in the bank that section
4.1 gives. A hit on an open entry links the new record to the entry's last row
and increments the count, and the fourth pass closes the entry. An entry whose age reaches the limit in the cycle that a pass hits it
takes that pass and then closes. A miss needs a free entry and a free row, and
marks its record as the first of the op. A pass that cannot get what it needs
waits in C1 with ``pass_ready`` low.

3.3 Fold
--------

C3 folds the pass into its entry's vector and writes the operand store. A pass
that opens an entry folds from the identity and writes all eight words, so a
row of the store is always complete. Any other pass takes its base from the
first of these sources that holds its entry:

1. the fold of the previous pass through C3, when it was on the same entry,
2. the fold history, which keeps the last four C3 folds (entry index and
   vector) newest first, and from which C2 takes the newest match,
3. the operand store, read in C2 only when neither of the above holds the
   entry.

The new word is ``apply(op, base[w], total[w])``. C4 forms each lane prefix,
``apply(op, base[word], pass_lane_prefix)``, from lane bases registered in C3,
which keeps the word select and a second operation off the fold path. C4 then
writes the record and the context row. Neither C3 nor C4 stalls.

The history was added after the testbench's workload run. With sectors in
rotation, the C2 reads and the I2 reads used the store's read port in every
cycle, so a lost cycle was never recovered, and the combining workload ran at
826 beats per 1,000 cycles. A history slot left by a freed entry is harmless,
because the first pass of a reopened entry is newer than that slot.

3.4 Issue
---------

I1 picks a closed entry whose last pass has left C3. While fewer than three
entries are free it may instead pick the oldest open entry, provided C1 does
not hit that entry in the same cycle and no pass for it is in C2 or C3. It
closes that entry in the same cycle. I2 reads the operand store for every op,
but only when I3 will take the data in the next cycle, because a later C2 read
replaces the macro's output. The entry is freed at that read. I3 presents the
op at the east pins until an egress credit is free, with ``rop_valid`` driven
from a flop.

The op id (``rop_id``) is the 9-bit row of the op's last record. The row stays
allocated until the return has read it, so the id is unique among outstanding
ops.

3.5 Return
----------

E0 registers the response at the east pins, drops a response whose id is not
outstanding, clears the outstanding bit and writes the response buffer. W1
pops the oldest response and frees its slot. W2 walks the op's records from
the row named by its id back along the links, one record a cycle sustained. It
reads the record and the context row at the same address, frees each row after
its read and may interleave the walks of two ops. W3 selects each lane's old
word and applies its prefix, with the opcode taken from the record, into the
result registers.

When the transaction layer resets, a retire walk reads the records of each op
that is still outstanding in the same way and gives each pass a result marked
as an error, as described in the interface specification. The response walk
and the retire walk share W2 and may take it in either order.

3.6 Credit links
----------------

``rau_credit`` holds the link levels and both credit counts. The following
rules were decided when the protocol models were written. The interface
specification, section 3.2, states them as seen at the ports.

1. ``rsp_active``, ``rop_credit`` and ``rsp_valid`` are registered at the pins
   with the same delay, so a pulse in the layer's first active cycle is
   counted. The layer registers ``rop_active`` and ``rsp_credit`` in the same
   way.
2. ``rsp_active`` stays low until the RAU has sampled the fall, which takes at
   least two cycles. The layer drops any op that arrives while its own
   ``rsp_active`` is low.
3. A core reset lasts until the layer has sampled ``rop_active`` low. The layer
   then clears its pending responses and both of its credit counts.
4. The granted count holds the slots granted and not yet used, and only this
   count is zeroed when ``rsp_active`` falls. Slots that hold responses stay
   busy until W1 reads them.
5. A response with an unknown id is dropped, but it has used a slot credit, so
   the RAU grants that slot again.

4 Memories
==========

All fourteen macros are kit macros at the sizes that the requirements, section
1, give. Their views are typical only, so any figure that rests on them is an
estimate and carries a 10% derate. Table 4 gives their use.

.. table:: Table 4. Macros

   ==================  ======================  =====  ==============================
   Store               Macro                   Count  Organisation
   ==================  ======================  =====  ==============================
   Operand store       ``fakeregfile_64x64``   4      Row = entry index. Macro k
                                                      holds words 2k and 2k + 1 of
                                                      the vector. Two ports with a
                                                      bit write mask.
   Record store        ``fakeram7_256x32``     2      512 records, one bank a
                                                      macro. One port.
   Context store       ``fakeram_256x128``     6      512 rows of 384 bits at the
                                                      record's address, three
                                                      macros a bank. One port.
   Response buffer     ``fakeram7_64x256``     2      128 slots in arrival order,
                                                      one bank a macro. One port.
   ==================  ======================  =====  ==============================

The operand store reads and writes on ``clk`` through separate ports. A read of
the row written at the same edge returns the old data. The one-port macros
present read data after the edge that samples a read and hold it until the
next read, and a write leaves the read data unchanged.

4.1 Bank rules
--------------

The record and context stores share one row address. The bank is ``row[0]``
and the address within the bank is ``row[8:1]``. Passes take the two banks in
turn, so that the writes and, with responses in op order, the walk's reads
spread evenly over them. Once the banks' rows in use differ by eight or more,
every pass takes the bank with fewer until they are closer. A row is in use
from the pass that takes it until the walk releases it, and ``rau_rows``
counts the difference between the banks. A bank's ready row is offered only
while the bank's load is below seven. The load is the number of writes that
the write buffer holds for the bank plus the passes that took the bank in the
three cycles before and have not yet reached the store. When only one bank
offers a row the pass takes that bank, or waits in C1 when neither does. The
records of one op may share a bank, because the walk reads one record a cycle
from either bank.

A write buffer of eight entries, shared by both banks and drained oldest first
within a bank, holds writes that meet a read on their bank. In each cycle a
read wins its bank and the other bank drains its oldest write. When the buffer
is full, the arriving write takes the entry that drains in that cycle. The
load limit keeps at most seven writes for either bank, so that entry always
exists and the walk's read is never refused. A pass that finds the bank that
the walk reads at the limit takes the other. The two loads together never
exceed the eight buffered writes and three passes in flight, so both cannot
reach seven at once, and a pass never waits while both banks have a ready row
(section 11.3). A read is issued even when
its row waits in the buffer. The row is compared
with the buffered rows and the arriving write, and the newest match is
registered beside the read, so the walk takes that copy in place of the
macro's data in the next cycle. The compare ends at flops and stays out of
the macro address path, which carries only the link from the previous record
and registered buffer state.

The response buffer slot is the write pointer. The bank is ``pointer[0]`` and
the address is ``pointer[6:1]``. The op ids travel in a flop FIFO beside the
buffer. A slot is read ahead of its pop, up to one slot past the head, in any
cycle in which no response in E0 holds its bank, and its data waits at the
bank's output until the walk has taken it. While the head is unread and no
response is in E0, the slot after it is read from the other bank in the same
cycle. A slot that loses its bank to an E0 write is therefore read in the next
cycle, when the next write goes to the other bank, so the walk never waits for
a slot written in an earlier cycle (section 11.3). A response that E0 drops
still holds its bank for that cycle, which keeps the outstanding-map lookup
out of the walk's read path, and only such a response can delay the walk. The
next read of that bank is the slot after next, which waits for the pop of the
slot between. This relies on the macros holding their read data over writes
(section 4).

4.2 Record format
-----------------

Each pass leaves one 32-bit record. The opcode travels in the record, so the
return keeps no opcode array. Table 5 gives its fields.

.. table:: Table 5. Record

   ===========  ===========  ================================================
   Bits         Field        Content
   ===========  ===========  ================================================
   [6:0]        tag          ``req_tag`` of the beat
   [8:7]        beat         ``req_beat`` of the beat
   [16:9]       lane mask    lanes of the pass
   [25:17]      prev         row of the op's previous record
   [26]         first        1 for the op's first record, whose prev is unused
   [29:27]      opcode       opcode of the op
   [31:30]      zero         written as zero
   ===========  ===========  ================================================

4.3 Context format
------------------

The context row of a pass holds eight 48-bit lane fields in 384 bits, lane i at
bits ``[48i +: 48]``. Table 6 gives one field. Fields of lanes outside the
record's lane mask are written as zero.

.. table:: Table 6. Lane field of a context row

   ===========  ===========  ================================================
   Bits         Field        Content
   ===========  ===========  ================================================
   [31:0]       prefix       exclusive prefix of the lane within its op
   [34:32]      word         word of the lane within the sector
   [47:35]      zero         written as zero
   ===========  ===========  ================================================

5 Hazards, stalls and bypasses
==============================

These are all the stalls and bypasses of the design. The pipeline model
``rau_pipeline`` checks them, except the fold history, the row stalls and bank
choice, and the return side (items 6 and 7), and the message model ``rau_messages`` checks the combining
protocol between the RAU and the remote side (section 11).

1. Combine loop. A pass in C3 whose entry equals the previous C3 pass's takes
   the forwarded vector, because a C2 read would sample the row at the edge
   that writes it. A pass whose entry was folded by one of the four passes
   before that takes the fold from the history. Any other pass reads the
   written row.
2. Entry table loop. Lookup, entry allocation, row allocation, linking, the
   count and the close all happen in C1 in one cycle, so the next pass sees
   them. No pass joins an entry that already holds four.
3. Issue against combine. I1 takes a closed entry only after its last pass has
   left C3. It takes an open entry only under the rule of section 3.3 and
   closes it in that cycle.
4. Operand store read port. C2 reads only on a hit that neither the forward
   nor the fold history covers, and it wins the port. I2 reads for each op,
   including a full entry, and waits for the port and for I3 to have room.
   The pass that opens an entry does not read.
5. Record and context writes. Each pass writes its record and context row in
   C4. The bank rules of section 4.1 decide between a write and a read.
6. Return reads against pending writes. A W2 read whose row is in the write
   buffer takes the data from the buffer (section 4.1). A read never waits,
   because a pass that would load a bank past the limit of section 4.1 waits
   in C1 instead. The response walk and the retire walk share W2 in either
   order.
7. Response buffer. The E0 write always wins. Slots are read ahead of the
   walk, two in a cycle when no response is in E0, so a bank conflict delays
   the read of a slot by one cycle but never the walk.
8. Resources. A miss waits for a free entry and a free row, and a hit waits for
   a free row within the load limit. Rows are freed only by the return and the
   retire walk, which never wait, and the write buffer drains whenever the
   walk leaves a bank free. No resource cycle can deadlock.

6 Budgets
=========

6.1 Ports
---------

Input and output delays are counted from the mean clock arrival at the port
registers. The clock of each port register must arrive within 55 ps of that
mean at each corner, which is the larger of 5% of the period and 30 ps. Table 7
gives the window left inside the block for each port group.

.. table:: Table 7. Port budgets in the functional mode

   ==============  =====  =========  =========  ===========  ===========
   Ports           Edge   Period     External   Uncertainty  Available
   ==============  =====  =========  =========  ===========  ===========
   ``req_`` in     west   1,111 ps   722 ps     33 ps        356 ps
   ``req_ready``   west   1,111 ps   722 ps     33 ps        356 ps
   ``res_``        west   1,111 ps   500 ps     33 ps        578 ps
   ``rop_``        east   1,111 ps   445 ps     33 ps        633 ps
   ``rsp_``        east   1,111 ps   445 ps     33 ps        633 ps
   ``reg_``        south  10 ns      5 ns       33 ps        4,967 ps
   ==============  =====  =========  =========  ===========  ===========

The request port is the tight one. Of the 1,111 ps period the crossbar takes
722 ps, because it drives and samples from its arbiter unregistered, which
leaves 389 ps. After the 33 ps of uncertainty, 356 ps remain. A port register
whose clock arrives 55 ps early gives up that much as well, and the 5% OCV
derate on a clock path of about 400 ps at SS (section 8.5) takes about 20 ps
more, so about 280 ps are left for one wire, one buffer and the setup of Q0. ``req_ready`` is a flop that drives an output
buffer within the same figure. Results leave 611 ps and the east links 666 ps
before uncertainty, all from flops at the pins. The ``scan_`` ports are
constrained at half the 10 ns shift period.

6.2 Internal paths
------------------

The one-cycle loops are the combine fold (the forward select and one 32-bit
operation) and the entry table (a 43-bit compare over ``ENTRIES`` entries and
the allocation). Each is under 500 ps at the slow corner by estimate, against
1,078 ps after uncertainty. SRAM access is 218 ps, 240 ps derated.

6.3 Throughput and latency
--------------------------

With one single-sector beat a cycle there is one pass a cycle, one remote op a
cycle in the scattered case and one response a cycle. Table 8 gives the load
on each store.

.. table:: Table 8. Store load at one pass a cycle

   =================  ==========================  ==================================
   Store              Accesses a cycle            Capacity
   =================  ==========================  ==================================
   Operand store      one write, at most one      one write port, one read port
                      read
   Record, context    one write, one read         two one-port banks
   Response buffer    one write, one read         two one-port banks
   =================  ==========================  ==================================

The record and context stores run at their whole capacity, so a cycle that the
walk loses is never recovered. The walk loses none, whatever the order of the
responses and the round trip, because a pass that would load a bank past the
limit of section 4.1 waits in C1 instead. The response buffer costs the walk no
cycle either, because its reads go ahead of the walk and take both banks when
no response arrives.

Rows limit the round trip. The 512 rows must cover up to four rows in each of
``ENTRIES`` open entries, about 16 rows in the stages between C1 and the east
pins and between the east pins and W2, and one row for each cycle of the round
trip from ``rop_valid`` to ``rsp_valid``. The round trip may therefore reach
512 - 4 x ``ENTRIES`` - 16 cycles at full rate, which is 432 cycles at 16
entries, with responses in the order of their ops.

That count needs the two banks to fill alike. Passes take the banks in turn,
so the rows that come into use split evenly between them. In op order the walk
reads them back in nearly the order in which they were written, so its reads
split evenly too, and neither bank's load stays at the limit. The walk reads
the records of one op together although they were written apart, which moves
reads between the banks by up to the rows that open entries hold, and the
spread of eight rows, beyond which passes take the emptier bank, corrects what
that leaves. Open entries also hold fewer rows than the four set aside for
each, because an entry closes at its fourth pass and the age limit closes the
rest, and those rows take up the difference. The bench holds the bound in op
order near 432 cycles with fresh and hot sectors and with sectors in turn
(Table 19). The margin is not proved for every traffic.

With responses in any order, one bank can run out of rows while the other has
many. Passes must then take the bank that the walk reads, and they wait in C1
at the load limit. The same count for one bank's 256 rows gives a round trip
of 256 - 4 x ``ENTRIES`` - 16 cycles, 176 at 16 entries, within which the rows
in use never fill a bank, so every beat is taken in any order. No choice of
banks takes every beat much further. With R ops of one pass in flight, half in
each bank, the transaction layer can answer the R / 2 ops of one bank one a
cycle while it holds the others, which takes a round trip of 1.5 R. A bank
that is read in every cycle takes no write, so beyond the few writes that a
buffer holds, the other bank must hold its R / 2 waiting rows and nearly R / 2
new ones, and it has 256 rows less those of the open entries. At 16 entries
this order costs beats from a round trip of about 370 cycles, while the
results still come one a cycle (``table`` run, Table 19).

The response to the first lane result takes five cycles in the built design,
against a limit of seven. The cycles are E0, W1, the W2 read of the record,
context and response buffer, a register stage for that read data, and the W3
result registers.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The block has two clocks, named after their ports in the constraints. Table 9
gives them.

.. table:: Table 9. Clocks

   ===========  ==============================  ===================================
   Clock        Period                          Use
   ===========  ==============================  ===================================
   ``clk``      1.111 ns in ``func``,           core
                10 ns in ``shift``
   ``reg_clk``  10 ns in both modes             register port and its registers,
                                                asynchronous to ``clk``
   ===========  ==============================  ===================================

There are two modes. In ``func`` the block runs at speed and ``scan_en`` is
held at 0 by case analysis. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is a timed input (section 8.9).
Uncertainty is 33 ps for setup and 8 ps for hold in both modes. Setup is met at
the SS corner (0.63 V, 100 C) with OCV, and hold at both the SS and FF corners.

Wide register banks with a common enable sit behind ``rau_clock_gate``, whose
test enable is ``scan_en``, so the gates pass the clock while shifting.
Control flops stay ungated. The pin registers of one port share one gate.

7.2 Resets
----------

Each clock domain has an active-low reset input of its own, ``rst_n`` for
``clk`` and ``reg_rst_n`` for ``reg_clk``. In each domain the reset passes
through three parts in series:

1. ``rau_reset_sync``, two flops with asynchronous assertion and synchronous
   release,
2. two plain flops, so that a single flop samples the synchronizer output,
   which changes at an arbitrary time on assertion,
3. ``rau_reset_tree``, a replicated, pipelined tree whose last stage gives the
   logic reset ``rst``.

Only the synchronizer flops have an asynchronous clear, because no ASAP7 scan
flop has one. All other flops use the synchronous, active-high ``rst`` or no
reset.

The handshake flops (``req_ready``, ``res_valid``, ``res_active``,
``rop_valid``, ``rop_active``, ``rsp_credit``, ``reg_ack``) use ``rst_hs``,
the OR of the tree stage one ahead and the logic stage. They fall a cycle
before the logic behind them enters reset and rise a cycle after it leaves,
so no port accepts or offers a transfer while that logic is in reset. They are
ordinary scan flops.

The control fields of the result and remote-op ports are reset, and their
data fields are not. Table 10 gives these output registers.

.. table:: Table 10. Result and remote-op output registers

   ===============================  =================  ======================
   Outputs                          Clock              Reset
   ===============================  =================  ======================
   ``res_tag``, ``res_beat``,       free-running       synchronous, to zero
   ``res_mask``, ``res_error``,     ``clk``
   ``rop_id``, ``rop_op``,
   ``rop_mask``
   ``res_data``, ``rop_data``,      gated ``clk``      none, defined only
   ``rop_addr``                                        with their valid
   ===============================  =================  ======================

The control fields first shared the gated clock of the data registers, and the
four-state reset simulation found them unknown for up to 63 cycles after reset.

7.3 Crossings
-------------

Single-bit levels cross through ``rau_sync``. Configuration crosses from
``reg_clk`` to ``clk`` by a four-phase handshake with the data held stable,
started after every write of the configuration and after either domain leaves
reset. The core uses the reset value until the first transfer completes.
Counters cross back on request by the same kind of handshake. The behaviour
seen at the register port is given in the interface specification.

8 Floorplan
===========

8.1 Outline
-----------

The outline is derived from area. Table 11 gives the macro area.

.. table:: Table 11. Macro area

   =====================  =====  ===============  ==========  ==========
   Macro                  Count  Size (um)        Each (um2)  Total (um2)
   =====================  =====  ===============  ==========  ==========
   ``fakeregfile_64x64``  4      8.36 x 28.0      234.1       936.3
   ``fakeram7_256x32``    2      8.36 x 42.0      351.1       702.2
   ``fakeram_256x128``    6      16.72 x 84.0     1,404.5     8,426.9
   ``fakeram7_64x256``    2      33.25 x 46.8     1,556.1     3,112.2
   Total                  14                                  13,177.6
   =====================  =====  ===============  ==========  ==========

Utilization is the standard-cell area after scan replacement plus the macro
area, over the core area, at the floorplan. The outline is fixed at RTL
freeze (section 12). The frozen 16-entry netlist measures 14,009.8 um2 of
standard cells after scan replacement. At the starting utilization of 50% the
core is (14,009.8 + 13,177.6) / 0.5, about 54,375 um2. With the height 1.3
times the width and a core margin of 2.16 um on each side, the die width w
solves (w - 4.32)(1.3 w - 4.32) = 54,375 um2, which gives w = 208.49 um. The
width is rounded up to the 0.432 um grid of sites and M5 tracks, and the
height 1.3 w to the 2.16 um grid of rows and M4 tracks. Table 12 gives the
outline that the flow reports.

.. table:: Table 12. Outline at RTL freeze

   ==========================  ======================
   Figure                      Value
   ==========================  ======================
   Cell area after scan        14,009.8 um2
   Macro area                  13,177.6 um2
   Die                         208.656 x 272.160 um
   Die area                    56,787.8 um2
   Core                        204.336 x 267.840 um
   Core area                   54,729.4 um2
   Utilization                 49.7%
   ==========================  ======================

The height is 1.3044 times the width, the nearest that the two grids allow.

8.2 Regions
-----------

Macros and logic are placed along the data flow, from the request pins in the
west to the link pins in the east. Table 13 gives the regions.

.. table:: Table 13. Regions

   ====================  ====================================================
   Region                Content
   ====================  ====================================================
   West band             Q0 and the result registers at the pins, sort and
                         split logic, W3
   North and south of    Context store, bank 0 along the north edge and bank
   the west-centre       1 along the south edge, pins facing the result logic
   Centre                Entry table, combine, record store (one bank north,
                         one south), the return walk
   East-centre           Operand store in one column, issue logic, ``rop_``
                         pins beside it
   East corners          Response buffer, one macro in each corner, pins
                         facing west, ``rsp_`` pins between them
   South edge            Register port, clock and reset pins, ``rau_regs``
   ====================  ====================================================

The macro pins lie on M4 at the macro's west side in R0. Macros keep R0 or
MY so that their pins stay on M4, sit on the placement grid with a halo, and
leave channels wide enough for their pin columns. The two response buffer
macros take 93.6 um of the 270 um east edge, which leaves about 176 um between
them for the link pins.

8.3 Pins
--------

Pins are grouped by interface and ordered by lane, lane 0 southmost. They lie
on M4 and M6 on the west and east edges and on M5 on the north and south
edges, and not on a macro's blocked layers. Table 14 gives the pin count of
each edge.

.. table:: Table 14. Pins by edge

   =====  =================================  =====  ====================
   Edge   Interfaces                         Pins   Layers
   =====  =================================  =====  ====================
   West   ``req_`` (662), ``res_`` (276)     938    M4, M6
   East   ``rop_`` (322), ``rsp_`` (268)     590    M4, M6
   South  ``reg_`` (77), clocks and resets   81     M5
          (4)
   North  ``scan_``                          65     M5
   =====  =================================  =====  ====================

The west edge has about 5,620 M4 tracks and 4,220 M6 tracks, and the span
between the response buffers on the east edge has about 3,670 and 2,750, so
no edge is short of tracks. The scan pins stand on the north edge between
the record store and the response buffer, so that no scan net starts above
a macro, where only M6 runs horizontally.

No cell is placed within 6.48 um of the pin edges of the operand store and
the response buffer, which bring about 140 and 520 pins out on their west
edges. Without that strip, global routing overflowed beside those edges.

8.4 Power grid
--------------

The block's supply pins are its M8 and M9 straps, 1.6 um wide with a VDD and
VSS pair every 10 um, to which the chip's grid connects. Below them each
layer from M5 up crosses the next one, so that every via between M5 and M9
joins two straps and every pad has the width of a strap. Table 15 gives the
straps and pads.

.. table:: Table 15. Power grid

   =====  ==========  ===========  ==========  =========================================
   Layer  Direction   Width (um)   Pair pitch  Placement
   =====  ==========  ===========  ==========  =========================================
   M1,    horizontal  0.018        0.54 um     cell rails, followed on M2
   M2
   M3,    pads only   0.018        0.54 um     via stacks from the M2 rails to each M5
   M4                                          strap (V2 to V4, one cut each)
   M4     horizontal  0.096        per macro   SRAM supply pins, joined to each M5
                                               strap that crosses them by V4
   M5     vertical    0.12         5.12 um     centres at 0.080 um of the 0.256 um phase
                                               of the reserved M7 tracks, across the
                                               macros' M4 supply pins
   M6     horizontal  0.288        10.24 um    on M6 tracks
   M7     vertical    0.032        2.56 um     on the tracks next to the reserved ones
   M8     horizontal  1.6          10 um       block supply pins
   M9     vertical    1.6          10 um       block supply pins
   =====  ==========  ===========  ==========  =========================================

The widths keep to the kit's width table for M6 and M7 (0.032, 0.16, 0.288,
0.416 and 0.544 um) and below their maximum of 0.64 um. The grid of run 11
connected M5 to M8 by via stacks whose M6 and M7 pads were as tall as the
1.6 um M8 strap, which broke M6.W.2 and V7.M7.EN.1. M7 carries supply only in
minimum-width wires, because a wire wider than 32 nm needs 72 nm of space to
the chip's wires on the reserved tracks. Vias use cut pitches of 78 nm on V5
to V7 and 114 nm on V8, which keep the deck's cut spacing.

The grid generator ends each stripe flush with the far edge of its last
crossing strap, and fills the crossing with cuts that rely on the stripe
running on beyond it. At a stripe end the outer cuts are then too close to
the end. Table 16 gives the enclosure that each via layer of the grid needs
on two opposite sides, and where the grid meets it. The deck asks for 11 nm
of M7 around V7 and of M5 around V5, and the generator leaves 4 nm (V7, at
the north ends of the M7 wires under the last M8 strap) and 0 nm (V5, the
24 x 288 nm bar cuts at both ends of the M5 straps). The power grid script
therefore carries every M5 and M7 stripe whose end cuts are closer than
11 nm to its end on to 11 nm past those cuts, after the grid is generated:
63 M5 ends and 80 M7 ends. The other layers meet their enclosure inside the
crossing, so their ends need nothing.

.. table:: Table 16. Cut enclosure in the power grid

   =========  ==============  =========  ==========================================
   Cut        Rule            Enclosure  Where the grid meets it
   =========  ==============  =========  ==========================================
   V2         V2.M2.EN.1      5 nm       along the M2 rail
   V3         V3.M4.EN.2      11 nm      along the M4 pad
   V4         V4.M4.EN.1      11 nm      along the M4 pad or SRAM pin
   V5         V5.M5.EN.1      11 nm      along the M5 strap; 11 nm past the end
                                         cuts at each end
   V6         V6.M6.EN.1      11 nm      inside the crossing (11 nm on every side)
   V7         V7.M7.EN.1      11 nm      along the M7 wire; 11 nm past the end
                                         cuts at each end
   V8         V8.M8.EN.1,     20 nm      inside the crossing (39 nm across M8,
              V8.M9.EN.2                 20 nm and more across M9)
   =========  ==============  =========  ==========================================

The thin M7 wires carry each column's current to the nearest M8 strap, and
the drop along them grows with the square of the M8 pitch. At the average
current density of run 11 (about 4 uA/um2 at FF) a 20 um M8 pitch gives
about 7 mV along an M7 wire, and the 10 um pitch about 2 mV. The other layers
add about 1 mV each. The flow estimates the drop at placement from a flat
toggle rate (``make ir-place``), and sign-off measures it on the routed
block at the workload's activity.

Static IR drop must stay within 3% on each rail, and the block aims at 2.5%,
so that the chip's own drop has room (the drops of the levels add). For the
analysis each 64x256 and 256x128 macro draws 2.0 mW, each 64x64 macro 1.0 mW
and each 256x32 macro 0.8 mW.

8.5 Clock structure
-------------------

The ``clk`` pin is at the middle of the south edge. The clock network has
four stages above the leaf trees, and only the leaf trees are built by the
clock tree builder:

1. Trunk. A BUFx16f 6 um from the pin drives a BUFx12f at the core centre,
   and four levels of BUFx12f branch along x and y in turn to the centres of
   a 4 x 4 grid of regions of about 51 x 67 um. Each level has one wire
   length, so the branch points are balanced by construction. A branch point
   that falls on a macro is moved to the nearest free site, which adds up to
   about 14 um of wire (about 1 ps).
2. Taps. The gates and drivers of a region are halved along the longer side
   of their bounding box until no part holds more than 16. Each part gets a
   BUFx12f tap buffer at its centroid on the region's branch point, so that
   no tap net carries more than 16 clock pins.
3. Clock gates and group drivers. Every clock gate is cloned so that each
   copy feeds the sinks of one region, and the copies are halved like the
   taps until none feeds more than 128 sinks. A region's share of fewer than
   8 sinks joins the nearest larger group. The ungated sinks are grouped the
   same way, and each group gets a BUFx4f driver. Each SRAM clock pin is a
   group of its own. Gates and drivers sit at their sinks' centroid.
4. Leaf trees. The tree builder puts a BUFx8 at each gate and driver output
   and clusters the sinks below it, up to 24 sinks within 40 um, so that
   every register sees the same two buffers below its gate or driver.

An H-tree was chosen over a spine because the sinks are spread over the
whole core between the macro columns, and the H-tree gives every region the
same trunk delay without a balancing step. A flop pair in one region shares
the trunk and its tap, so on-chip variation acts only on the paths below the
tap. The limits of 16 loads a tap and 128 sinks a gate keep every sink at
the same depth. The tree builder gives macros a branch of their own, which
would put the registers beside an SRAM one level deeper, so SRAM clock pins
are grouped alone. The SRAMs then see one buffer fewer than the registers,
about 35 ps earlier at SS.

Every register clock pin sees nine buffers and one gate or driver, and the
trunk alone takes about 200 ps to the taps. The mean flop arrival is
therefore about 400 ps at SS rather than 300 ps. The aims are every clock
pin within 60 ps of slew at TT and every port register within 55 ps of the
mean arrival at both corners, with margin. The ``reg_clk`` tree is small,
stays in the south region, and is built by the tree builder from its pin.

8.6 Manufacturability rules
---------------------------

The manufacturability rules of the requirements, section 2, are applied by one
script to a run-time copy of the kit settings. They only tighten, so the kit's
decks still apply.

1. Clock trunks, from the root to the last level above the leaf buffers, are
   routed on M6 and M7 only. A trunk net is a net of the clock network that
   drives a buffer, inverter or clock gate. This includes the port's net, the
   nets into the clock gates and the upper levels of the leaf trees. A net
   that drives only registers or macros is a leaf net. Below M6 a trunk net
   may have only pin access: via stacks, and segments up to 0.6 um, the size
   of a global routing cell.
2. One site (0.054 um) of padding is placed on each side of scan flops,
   clock gates and cells with five or more signal pins.
3. One M7 track in four is kept empty across the block for the chip's routing
   over it. About 810 of the roughly 3,250 M7 tracks across the 208 um width
   are reserved.

The same script reports the violations of each rule from the routed database.
Signals route on M1 to M7, and M8 and M9 carry power only.

Rule 1 is met by construction in the flow. The global route gives the trunk
nets M6 and M7 only, but the detailed router follows the guides only in its
first pass and at a cost, not as a bound: on run 13 it left 476 of 827 trunk
nets with segments of 0.6 to 8 um on M2 to M5 between neighbouring clock
cells. So the trunk is detail-routed first and alone (``make trunk``,
``flow/lib/trunk.py``): the other signal nets are held without guides, M2
to M5 are blocked except for a window around each pin of a trunk net,
0.6 um across in x and y (0.1 um past a longer pin), and the router, in
at most three passes, connects the trunk on M6 and M7 through via stacks
in the windows. Each trunk net whose wiring keeps to the rule and is named
in none of the router's remaining violations is then written into the
global route's database as a special net with the same shapes, which
detailed routing routes around and does not move, and gets its wire back
after detailed routing. The detailed router checks no corner-to-corner
spacing against a special net's shapes, so during detailed routing each held
shape on M2 to M7 is also drawn as an obstruction, which it does check, and
the obstructions are removed before the database is written.

Each trunk pin needs room inside its window for a via stack from M1 to M6,
and metal on M4 and M5 must keep 0.072 um from the window's edge, which the
router takes as wide metal. On run 18, of the 163 trunk nets that neither
round kept, 84 met an M5 supply strap and 6 its stacks, and 70 met a window
edge, most of them in windows that a strap or another cell's trunk pin had
narrowed. Nets of nine or more pins, the leaf trees' top level under the
group drivers and the large gates, failed most often (44%), since any one of
their windows can be the one that fails. So the clock stage, once the tree
and its repairs stand, moves every cell with a pin on a trunk net to the
nearest site within 8 um where each of its trunk pin windows clears the M5
and M6 strap pairs by 0.1 um and the windows of the trunk cells already
placed by 0.1 um (``flow/lib/trunk_place.py``). The cells are placed in the
order trunk buffers, taps, group drivers, clock gates, leaf roots and
cluster buffers, and are fixed, and the other cells are then legalized
around them. The clearance is above every M2 to M5 spacing rule of the kit,
of which the largest is 0.072 um to wide metal. The supply stacks lie inside
their straps' width, so clearing a strap clears its stacks too.

The first round's windows merge where trunk pins lie close together, a tree
builder's root buffer beside its cluster buffers or a gate beside its root
buffer, and inside a merged window the router may join two pins on M2 to M5
with a segment longer than the pin access: run 15's first round left 245
trunk nets so, and 81 more named in the router's remaining violations.
Cutting every window back where it meets another (the second attempt) cured
the long segments but left the router too little room, and kept fewer nets
(429 against 490). So a second round routes only the trunk nets that the
first round left, from ``trunk.odb``, with the kept nets held and their
shapes on M2 to M5 drawn as obstructions, and with the windows of the
remaining nets' pins cut back at the middle between two pins, with a 0.05 um
gap, where they would meet (at most six passes). Two pins of one cell, such
as a buffer's input and output 0.07 to 0.24 um apart, are not cut apart,
since the cut would leave no M4 or M5 room on that side. The nets that then keep to
the rule join the held trunk. A trunk net that neither round could keep to
the rule is listed in ``trunk_2.txt`` and left to detailed routing.

8.7 Threshold voltage mix
-------------------------

LVT is the main threshold voltage. SLVT is used on at most 35% of the
instances, where setup needs it and on leaf clock drivers whose clock pins'
slew needs it, and RVT on short paths that miss hold after
routing (section 8.8).

8.8 Change orders after routing
-------------------------------

The last setup and hold misses are fixed on the routed database by a scripted
stage (``flow/lib/eco.tcl`` with ``flow/rau/eco.tcl``), so that the fixes are
rebuilt from committed files:

1. The routed database is extracted in a session of its own, since
   extraction drops the detailed router's patches, and the stage reads the
   SPEF.
2. Clock pin slew: the clock stage builds the leaf trees with estimated
   wires, and sign-off holds every register clock pin to 60 ps at TT. The
   driver of each leaf net with a clock pin over 55 ps at TT, with the routed
   parasitics, takes its SLVT twin, which has the same footprint and pins,
   so no wire changes; up to two rounds. This comes before the setup and
   hold swaps, since it moves the leaf's arrival by a few ps. A driver that
   is already SLVT is reported and left.
3. Setup: the LVT data-path cells of up to 200 failing paths take their SLVT
   twin, which has the same footprint and pins, so no wire changes. Clock
   tree cells are not swapped in this step. The stage repeats this up to six times
   while the worst setup slack is under 5 ps.
4. Hold by threshold: the LVT cells of each failing hold path, the
   launching register included, take their RVT twin, which is slower and has
   the same footprint, where the setup slack at the cell's output is at
   least 25 ps. Clock tree cells and the capturing register keep theirs. Up
   to four rounds; step 3 then runs again for any setup miss that the slower
   cells made, and swaps only LVT cells, so no RVT cell goes back.
5. Hold by buffers (off): each remaining failing register input would get a
   chain of BUFx2 sized to its miss, placed with every other cell locked,
   and only the new cells' nets would be routed again. It is off because the
   detailed route that follows walks every tile in each pass (28 minutes a
   pass on run 11) and did not converge within a session. Remaining misses
   are reported in ``eco_hold_misses.txt``.

A hold miss on a path from a register's output straight to the next
register's scan input has no cell to swap but the launching register, and
can remain after step 4.

8.9 Scan enable tree
--------------------

The ``scan_en`` pin is at the middle of the north edge and drives the test
enable of every scan flop and clock gate, about 17,400 pins spread over the
whole core. Its buffer tree is built at placement, after the chains are
stitched and before repair and legalization, so that it is legalized with
every other cell. The tree has five levels:

1. Root. A BUFx16f 6 um inside the edge beside the pin drives a single wire
   to the centre buffer.
2. Centre. A BUFx16f near the core centre drives the eight branch drivers.
3. Branches. Eight BUFx12f each drive eight region drivers.
4. Regions. 64 BUFx8 each drive eight leaf buffers.
5. Leaves. The test enables are halved along the longer side of their
   bounding box until no part holds more than 36, which gives 512 parts of
   about 34 pins, and each part gets a BUFx6f.

The levels above the leaves are grouped in the same way, from the leaves up,
and every buffer sits at the centroid of what it drives. Every test enable
therefore sees exactly five buffers below the pin, and no net of the tree
reaches further than about half the core from its driver. The buffers and the nets above the
leaves are marked so that no later repair rebuilds them. The leaf nets are
not marked, because the clock stage connects each clock gate clone's test
enable to the leaf nearest to where the clone is placed, which gives a few
leaves some more loads. On run 21 the clones still took their original's
leaf, which stretched 42 leaves across the core and put 25 test enables over
the slew limit at SS. The
flow checks at placement, and again before global routing, that every test
enable hangs at that depth.

In ``shift`` the pin has the half-period budget of the scan inputs against
``clk``. Its paths to chain 31 and the register clock gates cross to
``reg_clk`` and are bounded by the shift period. Its minimum input delay is 0 from the mean clock arrival, so the earliest
arrival at a test enable must exceed the latest clock arrival at a flop less
the mean, plus the 8 ps hold uncertainty and the hold time. On run 18's
routed database at FF that spread was 45.5 ps (194.7 ps at the reference
register, 240.2 ps at the latest flop), and with a hold time of about 3 ps
the tree needs about 57 ps at FF. The shift period leaves ample room for
the latest arrival. The placement stage reports the levels and fanouts, and
the earliest and latest arrival and the worst slew at SS and FF with the
estimated wires, and the final stage's shift-mode timing sessions report
them again with the routed parasitics, one corner a session.

Run 18 had no planned tree. Its global routing stage built one by repair,
847 buffers in chains up to 44 deep. At FF the nearest flops see the
switch 17 ps after the pin, and so miss hold in ``shift`` by up to 39 ps,
and the farthest see it 1.8 ns after the pin.

9 Test
======

Full scan uses 32 chains, and no chain mixes clocks. Chains 0 to 30 run on
``clk`` and hold about 550 flops each, within 20% of one another. Chain 31 runs
on ``reg_clk`` and holds the whole register domain, 68 flops. Scan
flops replace plain ones after synthesis by a project script, because the
ASAP7 scan flop has only an inverted output. A second script stitches the
chains by location after global placement, each chain running south in the
west half of its stripe and back north in the east half. In the RTL ``scan_in`` is unused and ``scan_out`` is tied low.

Chain 31 deviates from the rule that all chain lengths lie within 20% of one
another. It could reach the length of the ``clk`` chains only with flops added
to the register domain for that purpose, and the requirements forbid logic
added to reach a size. The ``clk`` chains keep the rule.

10 Entry count
==============

The number of pending-combine entries is the parameter ``ENTRIES``, accepted
from 16 to 48. It moves the block size more than any other choice, because
each entry adds a 43-bit key to the compare of C1 and the state beside it.
``ENTRIES`` is 16. Run 01 synthesized the design at both ends of interest, and
Table 17 gives its figures.

.. table:: Table 17. First synthesis (run 01)

   =======  =========  ===========  ===========  =================
   Entries  Cells      Flip-flops   Clock gates  Cell area (um2)
   =======  =========  ===========  ===========  =================
   16       101,069    17,239       170          12,656
   32       109,344    18,871       186          13,739
   =======  =========  ===========  ===========  =================

Even at 16 entries the netlist holds about twice the 50,000 instances that the
requirements estimate, before placement adds tap cells and buffers. The excess
is in the combinational logic (the eight-lane sort, the segmented prefix and
the 32-bit operations of split, combine and return), while the flip-flop count
is close to the 15,000 planned. The estimate is corrected, not the design.

11 Verification
===============

11.1 Reference model
--------------------

The Python reference model splits beats into passes, folds them into entries
and checks that one serial order of all lanes on each word explains every
result and the remote memory's final value. Its self-test runs random traffic
through the model and the check, and the check must reject a corrupted lane
result, a dropped result and a corrupted memory word.

11.2 Protocol models
--------------------

Two Murphi models check the combining protocol and the combine pipeline.
``make model`` runs them with rumur and fails on an error, a counterexample or
a run over five minutes. Each model is cut to the smallest size at which
requests collide. Table 18 gives what each covers and leaves out.

.. list-table:: Table 18. Protocol models
   :header-rows: 1
   :widths: 14 30 30 26

   * - Model
     - Scope and size
     - Left out
     - Checks
   * - ``rau_pipeline``
     - The combine and issue stages cycle by cycle, 2 entries, 2 sectors of 1
       word, add modulo 8. Ages, oldest-entry picks and credits are free
       inputs.
     - Word masks, row stalls, the return side, the fold history and the
       row-bank choice. Sort and split deliver whole passes.
     - Op data against the fold of its own passes, one open entry per sector,
       no fifth pass, and that the pipeline drains.
   * - ``rau_messages``
     - 2 tags, 2 lanes, 2 sectors of one 2-bit word, add only, 2 entries that
       close at 2 passes, 3 rows, 1 response slot, 2 egress credits. Each side
       may reset once.
     - Bank and write-buffer waits, pipeline timing and the register port. The
       link is abstracted to levels and pulses seen in the order sent.
     - Every lane result against one serial order, rows, ids and credits, and
       deadlock by rumur's detection of stuck states, not by a liveness
       property.

Neither model finds an error in the design as decided. ``rau_messages``
explores 9,077,725 states and ``rau_pipeline`` 104,562 states. Faults planted
in the models were found. The rules that the models fixed are given in
sections 3.2, 3.5 and 3.6.

11.3 Testbench
--------------

The self-checking top-level testbench checks every lane result against one
serial order of all lanes on its word, the remote memory's final contents and
the counters at the end of each run. Its transaction-layer model answers in
order or out of order, within a set range of round trips. Table 19 lists the
runs, each selected by ``+test``.

.. table:: Table 19. Testbench runs

   ====================  ======================================================
   Run                   Content
   ====================  ======================================================
   ``workload``          Scattered and combining phases of 10,000 cycles each
                         at a 64-cycle round trip, measuring beats, ops and
                         responses per 1,000 cycles
   ``latency``           First lane result after a response, RAU otherwise
                         idle
   ``opcodes``           Every opcode with extreme operands, responses out of
                         order
   ``multisector``       Beats on two to eight sectors and empty beats,
                         responses out of order
   ``hot``               One word, and two and three sectors in rotation, at
                         full rate
   ``table``             Round trips up to 480 cycles, credits and then
                         responses withheld until entries, rows and slots run
                         out, and responses that overtake their ops' record
                         writes. Then, with a result required in every cycle
                         in which responses sampled five or more cycles
                         earlier still owe results: a pool of 20 sectors at a
                         16-cycle round trip (``return_lag``), fresh sectors
                         and one hot sector answered in 40-cycle turns by op
                         id parity and then the hot sector's ops at round
                         trips of 100 to 250 cycles (``return_order``), and
                         new sectors answered by op id parity at round trips
                         of 88 to 176 cycles (``return_bound``), each with
                         every beat taken; the same beyond the bound at
                         round trips of 288 to 432 cycles
                         (``return_beyond``), whose beats are printed only;
                         fresh and hot sectors answered in op order at the
                         in-order bound of 432 cycles for 26,000 cycles
                         (``return_rows``); and 12 sectors in turn at age
                         limit 64, answered in op order at 429 cycles for
                         28,000 cycles (``return_turns``), each with every
                         beat taken, no answer later than its round trip and,
                         in ``return_turns``, a tag free in every cycle
   ``rates``             8-lane and 24-lane warps, the pattern A, B, B, C, D, D,
                         a round trip of 368 cycles, age limit 255, 3,000
                         cycles of single-sector beats on nine and 13 sectors
                         in turn and on a pool of 20 at round trips of 16 and
                         64 cycles, and held responses of ops of two and four
                         passes released one a cycle
   ``resets``            Each reset alone in mid-traffic, transaction-layer
                         resets with ops in flight and after a stray response,
                         counter and STATUS reads first after a register
                         reset, and counter reads raced by short core resets
   ``startup``           The two sides of the links released apart, in both
                         orders
   ``config``            Each reset alone after even and odd numbers of
                         CONTROL writes, and STATUS read back to back after
                         core resets of 30 to 290 cycles
   ``random``            Everything mixed, seeds 1 and 2
   ====================  ======================================================

The four-state reset check (``tests/reset_x``) runs a short Icarus simulation
from reset and fails when any control output is unknown after reset. A planted
fault, kept as a patch among the test cases, must make it fail.

Three proofs (``tests/formal``, ``make check-formal``) hold the bank rules of
section 4.1 by k-induction with SymbiYosys and Yices. The response buffer's
head can be popped in every cycle while every response in E0 is accepted, and
the popped slot's data is at its bank's output in the next cycle, which
assumes that the macro holds its read data over writes. With the record store
and ``rau_rows`` as built, and record writes arriving three cycles after their
pass takes its row, a write never meets a full buffer without an entry that
drains, neither bank's load passes seven, the occupancy counts match the
buffer, and a row is always offered while both banks have one ready. These
proofs start the row allocator with any rows in use and its count of rows in
use at any value, so they hold for every bank choice between two offered
banks. A third proof takes ``rau_rows`` alone with any buffered-write counts:
the count equals the difference of the banks' rows in use, a pass takes an
offered bank whenever one is offered, and with both banks offered a pass takes
the bank with fewer rows in use once they differ by eight, without widening
the difference, and otherwise the bank opposite the last pass, so that two
such passes in consecutive cycles take different banks. The free rows of each
bank are counted there by a tree of counters, each node checked against the
rows below it, because a sum of 256 bits does not close by induction in useful
time. Cover points show a full buffer, a bank at seven writes while both banks
keep a ready row, and at spreads of seven and eight the two rules taking
different banks. The same run shows a counterexample of seven cycles in which dropped responses in
E0 hold the head's bank and the walk waits. Planted faults, kept as patches
among the test cases, must each give a counterexample (``make
check-formal-fault``).

11.4 Scripts of the project at sign-off
---------------------------------------

Beside the sign-off command, ``make signoff`` runs these scripts on the routed
block. The block is flat, so no timing across a hierarchy is run.

.. table:: Table 20. Scripts at sign-off

   ==============================  ==============================================
   Script                          Check
   ==============================  ==============================================
   ``tests/scan_shift/run.py``     Shifts a pattern through every chain of the
                                   final netlist with ``scan_en`` high and checks
                                   each chain's length and polarity
   ``tests/reset_x/run.py``        No control output is unknown after reset
   ``tests/check_floorplan.py``    Utilization, outline, macros, pins, chains and
                                   layers of the routed database
   ``tests/check_vt_mix.py``       SLVT on at most 35% of the instances
   ``flow/compliance.py``          Violations of each manufacturability rule in
                                   the routed database
   ==============================  ==============================================

Each script is seen to fail on a planted fault kept in ``tests/cases``.

12 RTL freeze
=============

The RTL is frozen at commit a811784. From then on an RTL change needs a
reason from a report, a review finding or a failing test. The outline of
section 8.1 (208.656 x 272.160 um, 56,787.8 um2) is fixed with it.

After freeze the RTL was changed, without a change of function, to keep the
replicated reset-tree stages and the two link-active flops apart in synthesis
with a keep attribute and to take out the registers that synthesis removed as
constant or as equal to another, because the RTL-to-netlist comparison (check
``rtl``) of the run 11 sign-off at commit de9e7fe found 386 RTL registers
without a partner in the netlist. For the same report, synthesis turns the
register arrays into flops before its memory pass, which had merged them into
wide words and named each flop after its word. The check then proved every
register, output and macro input of the new synthesized netlist (run on that
netlist, before placement). The outline stays as frozen: the floorplan takes
it from the block settings and reports the outline that the cell area would
give.

The RTL was changed again at commit e4ecbca, for failing tests of the rates
with ops of several passes and of the register port around resets (design
review, rows S13 to S16): the response buffer's read-ahead, the record store's
write buffer and bank choice (section 4.1), and the resets of the core-state
synchronizer and of the snapshot handshake's core side. The outline stays as
frozen. Synthesis gives 106,652 cells against 101,303 before the change (run 29).

The RTL was changed a third time at commits 554dd5c and 11dd563, for failing
tests of the result rate with responses in orders that the interface allows
(design review, row S17): the response buffer reads two slots in a cycle when
no response is in E0, every pass takes the record bank with the smaller load,
and a bank's row is offered only below the load limit, so the record store
takes every read (section 4.1). The outline stays as frozen. Synthesis gives
106,776 cells (run 31).

The RTL was changed a fourth time at commits 8fca10a and 4a2ee16, for failing
tests of the beat rate with responses in the order of their ops (design
review, rows S18 and S19): passes take the record banks in turn unless their
rows in use differ by eight (section 4.1). The outline stays as frozen.
Synthesis gives 106,746 cells (run 34, release 1.7).

13 Change order 1: combining off
================================

Change order 1 adds CONTROL bit 8, ``combine_off``, with which software
turns combining off (interface, section 8). It is made as an ECO on the
routed database of release 1.5, so that placement, clock tree, trunk and
almost all routing stay as signed off, and it is signed off on its own as
``rau_co1``. Its patches and ECO stage run at commit cb69f8a, on release
1.5's RTL and database, and have not been carried to the RTL of commit
e4ecbca.

13.1 Logic
----------

Table 21 lists the registers that the change adds or alters. The register
domain's CONTROL and its held copy gain bit 8. The core's copy,
``combine_off``, loads from the held copy with the same request as the age
limit and resets to 1. In the combine unit each entry's open flag registers
its former next state ANDed with NOT ``combine_off``, so an allocating pass
opens an entry that is already closed and the bit closes every open entry.
That AND follows the lookup compare on the one-cycle entry-table loop, which
is the change's main timing risk.

.. table:: Table 21. Registers of change order 1

   ============================  ========  =====  ================================
   Register                      Clock     Reset  Next state
   ============================  ========  =====  ================================
   ``u_regs.control[8]``         reg_clk   0      ``reg_wdata[8]`` on a CONTROL
                                                  write
   ``u_regs.config_hold[8]``     reg_clk   none   ``control[8]`` with the held
                                                  age limit
   ``combine_off``               clk       1      ``config_hold[8]`` with
                                                  ``age_limit``
   ``u_combine.entry_open[e]``   clk       0      former next state AND NOT
                                                  ``combine_off``
   ============================  ========  =====  ================================

13.2 Build
----------

The frozen design's RTL, testbench and scripts stay as they are, so that
make rebuilds the base's database. The RTL and testbench changes are patches
in ``eco/co1``, which ``make co1-sources`` applies to copies in the build
folder. ``make co1-synth`` synthesizes the patched RTL with the flow's own
script for sign-off's ``equiv`` check. The ECO stage edits the base's routed
database before fill, places and routes only the new logic, and repairs
timing by sizing alone. The change's sign-off configuration,
``signoff/rau_co1.toml``, includes the locked limits of the base, starts its
``[frozen]`` table from that database and keeps ports, pins, pin order,
outline and placement.

13.3 Cells and nets
-------------------

The ECO file (``flow/rau/co1.tcl``) maps the change to cells by hand from
the RTL difference, taking for each new bit the cells that synthesis chose
for its neighbour: ``control[7]`` for CONTROL bit 8, ``config_hold[0]`` for
the held bit and ``age_limit[4]``, the age bit that resets to 1, for
``combine_off``. The resynthesized patched RTL is the reference of
sign-off's ``equiv`` check. Repair had left an OA21, AOI21, AND2 or AO21 gate
at each open flag's input, so ``combine_off`` joins each flag through the
input with the most slack, and the loop gains no gate on its worst path.
Table 22 gives the change's own count, which the goals of ``rau_co1`` bound.

.. table:: Table 22. Cells and nets of change order 1

   ======================================  =====
   Item                                    Count
   ======================================  =====
   Flip-flops (scan flops)                 3
   Gates of the register bits              10
   Gates at the open flags                 3
   Port buffer of ``reg_wdata[8]``         1
   Hold buffers on the new scan links      3
   Cells added                             20
   New nets                                20
   Cut nets (existing nets reconnected)    21
   Nets rerouted, at most                  41
   Cells moved or removed                  0
   ======================================  =====

Each new flop hangs on the clock leaf of its neighbour, a buffer net that
drives registers alone, and is stitched just ahead of the nearest flop whose
scan input is a one-load link, behind an HB4xp67 hold buffer placed before
routing. The route holds every other net as a special net and routes the new
and cut nets alone.
