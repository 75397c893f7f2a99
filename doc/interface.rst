===========================
RAU interface specification
===========================

1 Ports
=======

The RAU takes warp atomics on its west edge and returns lane results there. It
sends remote ops and takes their responses on its east edge, over credit links
to the transaction layer. The register port, clocks and resets are on the south
edge, and the scan ports on the north edge. All ports are synchronous to
``clk`` except the register port, which is synchronous to ``reg_clk``. Buses
are packed, with lane or word i at bits ``[i*W +: W]``. Every field of the
``res_`` and ``rop_`` ports other than ``res_valid``, ``rop_valid`` and the
active levels is defined only in a cycle with its valid high.

1.1 West edge
-------------

Table 1 lists the request and result ports.

.. table:: Table 1. West edge ports

   ===============  ===  =====  ==============================================
   Port             Dir  Width  Meaning
   ===============  ===  =====  ==============================================
   ``req_valid``    in   1      beat offered
   ``req_ready``    out  1      beat taken in a cycle with ``req_valid`` high,
                                driven from a flop
   ``req_op``       in   3      opcode, the same for all lanes
   ``req_tag``      in   7      warp instruction tag
   ``req_beat``     in   2      beat number of the instruction (0 to 3)
   ``req_mask``     in   8      active lanes
   ``req_addr``     in   384    8 x 48-bit byte address, bits [1:0] ignored
   ``req_data``     in   256    8 x 32-bit operand
   ``res_valid``    out  1      one result, no back-pressure
   ``res_tag``      out  7      tag of the beat the result belongs to
   ``res_beat``     out  2      beat number of that beat
   ``res_mask``     out  8      lanes answered by this result
   ``res_data``     out  256    8 x 32-bit lane result, zero outside
                                ``res_mask``
   ``res_error``    out  1      the op of these lanes was lost by a
                                transaction-layer reset
   ``res_active``   out  1      high while the core is out of reset, driven
                                from a flop
   ===============  ===  =====  ==============================================

1.2 East edge
-------------

Table 2 lists the remote-op and response ports.

.. table:: Table 2. East edge ports

   ===============  ===  =====  ==============================================
   Port             Dir  Width  Meaning
   ===============  ===  =====  ==============================================
   ``rop_valid``    out  1      one remote op, one cycle each
   ``rop_id``       out  9      op id
   ``rop_op``       out  3      opcode
   ``rop_addr``     out  43     sector address (byte address >> 5)
   ``rop_mask``     out  8      words of the sector to update
   ``rop_data``     out  256    operand of word w at ``[w*32 +: 32]``, zero
                                outside ``rop_mask``
   ``rop_active``   out  1      high while the core is out of reset, driven
                                from a flop
   ``rop_credit``   in   1      one pulse grants one remote op
   ``rsp_valid``    in   1      one response
   ``rsp_id``       in   9      ``rop_id`` of the op answered
   ``rsp_data``     in   256    all eight words of the sector before that op
   ``rsp_active``   in   1      high while the transaction layer is out of
                                reset
   ``rsp_credit``   out  1      one pulse grants one response slot
   ===============  ===  =====  ==============================================

1.3 South and north edges
-------------------------

Table 3 lists the register port, the clocks, the resets and the scan ports.

.. table:: Table 3. South and north edge ports

   ===============  ===  =====  ==============================================
   Port             Dir  Width  Meaning
   ===============  ===  =====  ==============================================
   ``clk``          in   1      core clock, 900 MHz
   ``rst_n``        in   1      core reset, active low, asserted
                                asynchronously
   ``reg_clk``      in   1      register clock, 100 MHz, asynchronous to
                                ``clk``
   ``reg_rst_n``    in   1      register-domain reset, active low
   ``reg_req``      in   1      four-phase request
   ``reg_we``       in   1      write enable
   ``reg_addr``     in   10     word address of the register
   ``reg_wdata``    in   32     write data
   ``reg_ack``      out  1      four-phase acknowledge, driven from a flop
   ``reg_rdata``    out  32     read data, valid while ``reg_ack`` is high
                                after a read
   ``scan_en``      in   1      scan shift enable and test enable of the
                                clock gates, low in the functional mode
   ``scan_in``      in   32     chain inputs, chain 31 on ``reg_clk``
   ``scan_out``     out  32     chain outputs, low until the chains are
                                stitched
   ===============  ===  =====  ==============================================

2 Requests and results
======================

2.1 Request
-----------

A beat is transferred at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. The fields are sampled only then, and the fields
of inactive lanes are ignored. ``req_ready`` does not depend on ``req_valid``
in the same cycle. A beat with ``req_mask`` zero is accepted and gives no
result.

A lane's word address is ``addr[47:2]``, its sector is ``addr[47:5]`` and its
word within the sector is ``addr[4:2]``. A beat is split into passes, one for
each sector its active lanes touch. A beat that touches n sectors takes n
cycles of the request port.

2.2 Result
----------

Each pass gives exactly one result, a single cycle with ``res_valid`` high.
``res_tag`` and ``res_beat`` name the beat, and ``res_mask`` holds the lanes of
that beat in the pass. Across all results of a beat, each active lane appears
exactly once. Results can come in consecutive cycles and in any order, and the
requester must take each one in the cycle it is offered.

The result of a lane is the value of its word just before that lane in the
serial order of section 4. That is the word's value before the lane's op,
combined by the opcode with the operands of the op's earlier lanes on the
word. With ``res_error`` high, ``res_data`` is zero.

3 Remote ops and credit links
=============================

3.1 Remote op and response
--------------------------

A remote op carries one sector, one opcode and a word mask, and word w of
``rop_data`` is the fold of the operands of the op's lanes on word w. An op is
sent when its entry has taken four passes, when the entry's age reaches the age
limit, or when the entry is the oldest open one while fewer than three entries
are free. A lone beat therefore waits up to the age limit before its op leaves.

The remote side, which the testbench models, applies each op as
``new[w] = apply(op, old[w], rop_data[w])`` for each word w in ``rop_mask``,
in the order in which the ops leave ``rop_``. The response carries ``rsp_id``
equal to the op's ``rop_id`` and all eight words of the sector as they were
before the op. Responses may come in any order and in any cycle from the one
after ``rop_valid``, at most one in a cycle.

The op id is unique among outstanding ops. It can be used again after its
response has been taken. An id is outstanding from the cycle in which its op
is sent until its response is taken, and a response that carries an
outstanding id answers that op.

3.2 Credit links
----------------

Both links count credits only while ``rop_active`` and ``rsp_active`` are both
high. The RAU registers ``rsp_active``, ``rop_credit`` and ``rsp_valid`` at its
pins with the same delay, and the layer must register ``rop_active`` and
``rsp_credit`` in the same way, so each side sees the other's level and pulses
in the order in which they were sent. Table 4 gives the rules, which apply at
each rising edge of ``clk``.

.. table:: Table 4. Credit link rules

   ===============  ==========  ==============================================
   Signal           Driver      Rule
   ===============  ==========  ==============================================
   ``rop_active``   RAU         rises after core reset, falls with the core
                                reset (section 5)
   ``rsp_active``   layer       once low, stays low for at least two cycles,
                                until the RAU has sampled the fall
   ``rop_credit``   layer       each cycle high grants one op, sent only while
                                ``rop_active`` is high, at most 255 credits
                                granted and unused
   ``rop_valid``    RAU         each cycle high sends one op and uses one
                                credit, and only with a credit
   ``rsp_credit``   RAU         each cycle high grants one of 128 response
                                slots, at most one pulse a cycle
   ``rsp_valid``    layer       each cycle high sends one response and uses one
                                response credit, sent only while ``rop_active``
                                is high
   ===============  ==========  ==============================================

A ``rop_credit`` or ``rsp_valid`` pulse in the layer's first cycle with
``rsp_active`` high is therefore counted. Likewise the layer must count
``rsp_credit`` pulses from the first cycle in which it sees ``rop_active``
high.

The RAU zeroes its egress credit count while either active level is low, so it
sends no op then. Once it sees both levels high it pulses ``rsp_credit`` once a
cycle for each free slot not yet granted, 128 pulses after start-up, and then
once for each slot freed. Its granted count holds the slots granted and not
yet used. While ``rsp_active`` is low it grants nothing and zeroes that count,
because the layer forgets its credits when it resets. Slots that hold
responses stay busy until the RAU has read them, and are granted again only
then. A response that the RAU drops for an unknown id still uses its credit,
and the slot is granted again.

A core reset lasts until the layer has sampled ``rop_active`` low, and the
layer then clears its pending responses and both of its credit counts. The
layer's own reset is given in section 5.3.

4 Ordering and outcomes
=======================

For each word, one serial order of all lanes that touched it exists which
yields all lane results and the remote memory's final value. Within it, the
lanes of one op on one word are consecutive, first in the order in which their
beats were accepted and then in ascending lane index. Ops on one word follow
the order in which they left ``rop_``. The RAU does not promise which op a
pass joins, so the testbench checks only that such an order exists and does not
predict the assignment. Lanes answered with ``res_error`` may or may not be
part of that order.

Table 5 gives the outcome wherever requests can meet on one address or
resource.

.. table:: Table 5. Meeting requests

   ============================  ==============================================
   Case                          Outcome
   ============================  ==============================================
   Lanes of one beat on one      One pass. The lanes take effect in ascending
   word                          lane index, and each one's result includes the
                                 lanes below it.
   One sector and opcode in      If the entry is still open, the second pass
   consecutive beats             joins it behind the first. Otherwise it opens
                                 a new op, and the order of the two ops is
                                 free.
   An entry closed while         Passes that reached the entry before the close
   passes are in flight          belong to its op. The next pass opens a new op,
                                 and the order of the two ops is free.
   Different opcodes on one      They go to different ops, and their order is
   sector                        free.
   Two beats of one warp         As for consecutive beats. The order is free
   instruction on one word       when they fall into different ops.
   A response that returns       The result is correct. The return waits for
   before its op's last record   the write, which adds latency only.
   write
   Two responses for one id,     The second, or the unknown one, is dropped and
   or a response to an id not    counted in DROPPED. No result is given.
   outstanding
   Tag reuse                     Allowed once all active lanes of the tag have
                                 been answered, ``res_error`` results
                                 included. The RAU does not check it, and
                                 results of an earlier reuse cannot be told
                                 apart.
   Each reset alone              As given in section 5.2.
   Credit links at start-up      Nothing is counted or granted until both
                                 active levels are high, whichever side is
                                 released first. No credit is lost.
   Transaction-layer reset with  Each pass of each op that has no response
   ops outstanding               gives a ``res_error`` result (section 5.3).
   ============================  ==============================================

5 Resets
========

5.1 Reset timing
----------------

Each reset input must be held low for at least four cycles of its clock with
the clock running. Both assertion and release reach the logic through a
synchronizer and a pipelined tree. The handshake outputs of a domain
(``req_ready``, ``res_valid``, ``res_active``, ``rop_valid``, ``rop_active``
and ``rsp_credit`` on ``clk``, ``reg_ack`` on ``reg_clk``) are low from the
fourth rising edge of that domain's clock after the reset input falls. They can
rise at the seventh rising edge after it rises at the earliest, or at the
eighth when the release falls close to an edge. A transfer completed before
the handshake outputs fall is taken normally, and no port accepts or offers a
transfer while the logic behind it is in reset.

5.2 Each reset alone
--------------------

Table 6 gives the effect of each reset when it is the only one.

.. table:: Table 6. Resets

   ===============  ==========================================================
   Reset            Effect
   ===============  ==========================================================
   ``rst_n``        All core state is lost. The handshake outputs on ``clk``
                    fall, ``rop_active`` and ``res_active`` among them. The
                    requester retires each tag that has lanes outstanding
                    when ``res_active`` falls, and those atomics may or may
                    not have been performed. The layer drops the responses of
                    ops sent before ``rop_active`` fell, and after release
                    both links start as at start-up. Counters return to
                    zero. The register domain keeps CONTROL, and STATUS[0]
                    reads 0 until the core is out of reset again.
   ``reg_rst_n``    CONTROL returns to 0x0000_0010 and ``reg_ack`` stays low
                    during the reset and for one cycle after. Traffic is not
                    disturbed, and the counters keep their values. After the
                    register domain leaves reset it sends the configuration,
                    so the core returns to an age limit of 16.
   ``rsp_active``   The transaction layer resets alone while ``rop_active`` is
   falls            high. The RAU retires the outstanding ops (section 5.3).
                    Ops that have not left wait for the link to return.
   ===============  ==========================================================

5.3 Transaction-layer reset
---------------------------

When the RAU sees ``rsp_active`` low while ``rop_active`` is high, it retires
each op that it has sent and that has no response yet, including an op sent
in the cycle in which it first sees the fall. Each pass of a retired op gives
one result with ``res_error`` high, ``res_data`` zero and the pass's
``res_tag``, ``res_beat`` and ``res_mask``. Retired ops are counted in RETIRED.
Responses taken before the fall are processed normally, and error results can
come between normal ones. The layer must ignore any op that it sees while
its ``rsp_active`` is low, and it must not answer an op sent before its
``rsp_active`` fell. When ``rsp_active`` rises again, both links start as at
start-up.

6 Register port
===============

6.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and
keeps them stable while ``reg_req`` is high. The RAU raises ``reg_ack`` when
the access is done, and ``reg_rdata`` is valid while ``reg_ack`` is high after
a read. The requester then lowers ``reg_req`` and the RAU lowers ``reg_ack``.
A new request may start once ``reg_ack`` is low. ``reg_ack`` rises within 16
``reg_clk`` cycles of ``reg_req``. An unmapped address reads as zero, and a
write to it or to a read-only register is ignored but still acknowledged.

6.2 Register map
----------------

Table 7 gives the registers. Addresses are word addresses.

.. table:: Table 7. Registers

   =======  ===========  ======  ============  ===============================
   Address  Name         Access  Reset         Content
   =======  ===========  ======  ============  ===============================
   0x000    ID           RO      0x5241_5501   constant
   0x001    CONTROL      RW      0x0000_0010   [7:0] age limit in cycles,
                                               a write below 4 stores 4,
                                               other bits read 0
   0x002    STATUS       RO      ``-``         [0] core out of reset,
                                               [1] configuration transfer
                                               pending
   0x004    BEATS        RO      0             beats accepted
   0x005    OPS          RO      0             remote ops sent
   0x006    RESPONSES    RO      0             responses taken, dropped ones
                                               not counted
   0x007    RETIRED      RO      0             ops retired by a
                                               transaction-layer reset
   0x008    DROPPED      RO      0             responses dropped
   =======  ===========  ======  ============  ===============================

The counters at 0x004 to 0x008 are 32 bits wide, wrap, count in the core
domain and are reset by the core reset only. Empty beats count in BEATS.

6.3 Crossings
-------------

The register domain sends the configuration to the core after each CONTROL
write and after either domain leaves reset, which it detects from STATUS[0]
rising. STATUS[1] is high from the write, or from that rise, until the core
has taken the value. A write during a transfer starts another one when the
first ends. After its own reset the core uses an age limit of 16 until the
first transfer that completes after the release, which may have started
before the reset. After a register-domain reset the core keeps its
previous value until the transfer that follows completes. After a reset of
either domain alone the core therefore uses the register's current value,
whatever the number of earlier writes. A new age limit applies only to
entries that open after the core takes it. An entry that is already open
keeps the limit that it opened with, so a lone entry opened under a limit of
255 leaves about 255 cycles after it opened even when 4 is written soon after.

After ``rst_n`` falls, STATUS[0] reads 0 within four ``reg_clk`` cycles,
however short the reset, and reads 1 again only once the core is out of
reset.

A counter read takes a snapshot from the core by the same kind of handshake,
and ``reg_ack`` waits for it. While STATUS[0] is low the read completes at
once with zero. Writes to CONTROL are taken while the core is in reset and are
sent when it leaves.

7 Throughput and latency
========================

Table 8 gives the figures that the RAU must meet. They assume that the
requester offers a beat whenever ``req_ready`` is high and that the
transaction layer returns egress credits and responses without delay beyond
the round trip stated. They also assume that the requester has a free tag in
every cycle. A tag is busy from its first beat until its last result.

.. table:: Table 8. Throughput and latency

   ==================  ========================================  ================
   Figure              Condition                                 Requirement
   ==================  ========================================  ================
   Beats accepted      Single-sector beats offered each cycle,   one a cycle
                       responses in the order of their ops,
                       round trip from ``rop_valid`` to
                       ``rsp_valid`` at most
                       512 - 4 x ``ENTRIES`` - 16 cycles
                       (432 at 16 entries)
   Beats accepted      As above, responses in any order          one a cycle
                       (section 3.1), round trip at most
                       256 - 4 x ``ENTRIES`` - 16 cycles
                       (176 at 16 entries)
   Remote ops sent     As either of the above, each beat on a    one a cycle
                       new sector
   Responses taken     As either of the above                    one a cycle
   Results             Responses in any order at any round       one a cycle
                       trip, while responses taken still hold
                       passes without results, after the
                       first-result latency
   Multi-sector beats  A beat touching n sectors                 n cycles a beat
   First result        From the edge that samples ``rsp_valid``  at most 7 cycles
                       to the first cycle with ``res_valid``
                       high, RAU otherwise idle
   ==================  ========================================  ================

The built design gives the first result in five cycles.

The RAU holds 512 pass records, 256 in each of two banks. With responses
withheld and credits available, passes keep being accepted until exactly 512
records are held by ops in flight and open entries, so the first bound above
is the record count less what the open entries and the pipeline can hold.
Passes take the two banks in turn, and the bank with fewer records in use once
the banks differ by eight, which keeps them alike with responses in the order
of their ops (specification, section 6.3).
With responses in any order, a bank can run out of records while the other
has many, so the second bound counts one bank's records. Beyond it an order
that answers the ops of one bank for long can leave beats waiting, but never
the results (specification, section 6.3). A response that the RAU drops still
holds a bank of its response buffer for a cycle, which can delay the next
result by one cycle.

8 Change order 1: combining off
===============================

Change order 1 lets software turn combining off. It is specified as a change
to release 1.5 with a sign-off of its own, and releases 1.6 and 1.7 do not
include it. Everything above holds for it,
except that CONTROL gains bit 8 as given in Table 9.

.. table:: Table 9. CONTROL with change order 1

   =======  ===========  ======  ============  ===============================
   Address  Name         Access  Reset         Content
   =======  ===========  ======  ============  ===============================
   0x001    CONTROL      RW      0x0000_0010   [7:0] age limit in cycles,
                                               a write below 4 stores 4,
                                               [8] ``combine_off``,
                                               bits 31:9 read 0
   =======  ===========  ======  ============  ===============================

8.1 Behaviour
-------------

While the core holds ``combine_off`` at 1, no pass joins an entry. Every
pass opens an entry that is closed from the start, so every pass leaves as
one remote op that carries exactly one pass record, and OPS counts one op a
pass. Lanes of one pass on one word still merge, because a remote op carries
one operand per word. Every lane result is the same as with combining on,
since the order of the passes on a sector does not change.

When the core takes a 1, every entry that is still open closes at the end
of that cycle, as an aged-out entry does, and its op leaves in turn. A pass
that looks an entry up in that same cycle still joins it, as it would join an
entry in the last cycle of its age. When the core
takes a 0, nothing else changes, and passes from then on combine into entries
that open after it.

8.2 Crossing and resets
-----------------------

Bit 8 crosses to the core with the age limit, in the same configuration
transfer (section 6.3). The core's copy of the bit resets to 1, so after a
core reset the RAU does not combine until the first transfer that completes
after the release, which may have started before the reset. The register's
bit resets to 0 with ``reg_rst_n``. Table 10 gives the effect of each reset
alone.

.. table:: Table 10. Resets with change order 1

   ===============  ==========================================================
   Reset            Effect on ``combine_off``
   ===============  ==========================================================
   ``rst_n``        The register keeps its value. The core does not combine
                    from release until that transfer completes, and then
                    takes the register's value.
   ``reg_rst_n``    The register returns to 0. The core keeps its value until
                    the transfer that follows completes, and then takes 0.
   ===============  ==========================================================

After a reset of either domain alone the core therefore takes the register's
current value, whatever the number of earlier writes, and no two passes
combine between a core reset and that transfer.

8.3 Throughput
--------------

With the bit set the RAU accepts one single-sector beat, sends one remote op
and takes one response a cycle, as with beats on scattered sectors (Table 8).
A beat touching n sectors takes n cycles. A beat whose lanes all fall on one
word still gives one op a cycle, with its lanes merged. The first result
comes as in Table 8.

