=============
Design review
=============

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Rows R1 to R12 are the faults that review showed.
Rows S1 to S6 are further faults found by working cases through the plan
afterwards. Row S7 was found by the testbench's workload run and row S8 by the
four-state reset simulation, and row S9 by reading the constraints against
the global route log. Rows C1 to C8 are the faults that a review of
the new clock structure and power grid (specification, sections 8.4 to 8.6)
showed before run 12, by the same method. Each fix is part of the specification,
except that of row P1, which was found in the release records of runs 16 and
18 and is fixed by the release rule given with the run table. Row C9 is the
cause of rule 1's misses, measured on run 18's trunk stage, and rows T1 to T9
are the faults that an independent review of that measurement and of its fix
found before release 1.2's run. Rows S10 and T10 are release 1.2's
sign-off misses, and row S11 release 1.3's. Row S12 was found by other draws
of sign-off's DRC windows on release 1.4. Rows S13 to S16 are faults of
release 1.5 found afterwards by simulating the rules of the requirements and
the interface, the rates with multi-pass ops and the register port around
resets, and row S17 a fault of release 1.6 found the same way with responses
in an order that the interface allows. Row S18 is a fault of row S17's fix,
found by simulating the first bound of the interface's Table 8 with
responses in op order, and row S19 a fault of row S18's first fix, found by a
search of in-order workloads within that bound. Rows E1 to E5 are the faults
that a review of change order 1 (specification, section 13) showed. The last
column names the testbench runs (``+test``), the protocol models and the flow
runs that cover each row, and a covering run that has not been made yet is
marked planned. Table 1 lists the findings.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - One single-sector beat a cycle on one sector. A pass is always in C1,
       C2 or C3 for the entry, so issue never picks it, and the fifth pass
       overruns the op's four record slots. Lanes are lost or answered twice.
       Two or three sectors in rotation fail the same way.
     - serious
     - The count and the close move into the C1 loop, so the fourth pass
       closes the entry and the next pass opens a new one. Issue takes a
       closed entry once its last pass has left C3.
     - ``rau_pipeline``, ``+test=hot``
   * - R2
     - All op ids in use and a beat touching sectors A and B. Pass A fills an
       entry and pass B waits for an id. The response to A overtakes older
       ones, and the walk waits for a context row that is still being
       assembled, so no id is freed and ``req_ready`` stays low.
     - serious
     - Context is written per pass at the record's row, so no row is
       assembled. The walk takes a row that waits in the write buffer from
       the buffer, and waits only while a full buffer drains.
     - ``rau_messages``, ``+test=multisector``, ``+test=table`` with
       responses out of order and rows and slots exhausted
   * - R3
     - Scattered traffic with the age limit above ``ENTRIES``, or with 16
       entries. The table fills and each miss waits for an issue, a read and
       a free, so the rate falls to one beat in two to four cycles.
     - serious
     - Issue keeps three entries free by sending the oldest open entry. C2
       does not read on a miss. The age limit is 4 to 255.
     - ``+test=workload`` and ``+test=rates`` at age limit 255, both at 16
       entries
   * - R4
     - Banks chosen by beat bit 0 or by op id bit 0. Warps of 24 lanes put
       four accesses in three cycles on one bank, which limits the rate to
       750 beats per 1,000 cycles, and a combined op puts its four records in
       one bank.
     - serious
     - Banks are chosen per row at allocation (S4). An eight-entry write
       buffer shared by both banks drains on the bank that the read leaves
       free (S14), and the walk may interleave two ops.
     - ``+test=workload``, ``+test=rates`` with 8-lane and 24-lane warps,
       ``+test=hot``
   * - R5
     - C2 reads the operand store on every pass and I2 once per op, so the
       scattered workload needs two reads a cycle from one read port and
       reaches about 500 beats per 1,000 cycles.
     - serious
     - C2 reads only on a hit that neither the forward nor the fold history
       covers (S7). I2 reads for each op (S1). The pass that opens an entry
       does not read.
     - ``rau_pipeline``, ``+test=workload``
   * - R6
     - The response slot was named both by op id and by write pointer.
       Arrivals of ids 2, 4, 6 and 8 all hit bank 0, and the FIFO read waits
       four cycles.
     - moderate
     - The slot is the write pointer. The op id names only the records and
       context rows.
     - ``+test=opcodes``, ``+test=multisector``, ``+test=table``, all with
       responses out of order
   * - R7
     - Reset release with ``req_ready`` on an asynchronous clear. It rises
       straight after the synchronizer, and a beat transfers while Q0 is
       still in reset. The clear also drops ``req_ready`` within a cycle on a
       port that the crossbar samples unregistered. ``reg_ack`` has the same
       race.
     - serious
     - Handshake flops are reset synchronously from the tree stage one ahead
       of the logic. They fall a cycle before the logic enters reset and rise
       a cycle after it leaves.
     - ``+test=resets``, ``+test=startup``, ``+test=config``
   * - R8
     - Credits sent while the other side is in reset are lost, so the egress
       can stall for good. After a core reset alone the RAU grants 128
       response credits on top of the old ones, and responses to ops sent
       before the reset arrive with ids already reissued.
     - serious
     - The levels ``rop_active`` and ``rsp_active``. Credits are counted and
       sent only while both are high, each side zeroes its count when the
       other falls, and the layer drops responses of ops sent before
       ``rop_active`` fell.
     - ``rau_messages``, ``+test=startup`` with the two sides released in
       both orders, ``+test=resets``
   * - R9
     - Configuration by a synchronized toggle. After a register-domain reset
       alone the register reads its default, but the core keeps the old
       value after an even number of writes and takes the default after an
       odd number. A core reset alone has the mirror fault.
     - moderate
     - A four-phase handshake sends the configuration after each write and
       after either domain leaves reset. The core uses the reset value until
       the first transfer completes.
     - ``+test=config`` after even and odd numbers of writes
   * - R10
     - Pin registers behind clock gates and a free-running ``req_ready`` on
       a hand-built trunk are not balanced, so port-register skew can exceed
       the 55 ps limit.
     - serious
     - Clock tree synthesis builds the tree, with the nets above the leaf
       level on M6 and M7. Early gated branches and early groups of ungated
       sinks then get buffers ahead of them until their mean arrival is
       within 10 ps of a common target. The pin registers of one port share
       one gate.
     - Run 09, the clock stage's port-register report at both corners, and
       the sign-off check ``clocks``
   * - R11
     - About 15,000 flops at 32 entries do not fit the 7,500 um2 of cells
       first estimated, and hold buffers, port buffers and the clock tree add
       10,000 to 16,000 instances. Placed instances come near 55,000 to
       60,000 even at 16 entries.
     - moderate
     - ``ENTRIES`` is 16. The first synthesis gave 101,069 cells and
       12,656 um2 of cell area, about twice the estimate, so the estimate is
       corrected, not the design. The outline is recomputed from the real
       cell area.
     - Run 01
   * - R12
     - Open entries held op ids. With 32 open entries only 96 of 128 ids
       were left for ops in flight, so at one op a cycle the round trip had
       to stay under about 88 cycles.
     - moderate
     - Rows replace op ids (S3). The round-trip bound,
       512 - 4 x ``ENTRIES`` - 16 cycles (432 at 16 entries) with responses
       in the order of their ops and 256 - 4 x ``ENTRIES`` - 16 cycles (176)
       in any order (S17), is stated in the interface specification,
       section 7.
     - ``+test=workload`` at 64 cycles and ``+test=rates`` at the bound of
       432 cycles
   * - S1
     - A full entry that cannot issue at once. I2 would take its vector from
       C3's last fold, which by then belongs to another entry, so the op
       leaves with another entry's operands.
     - serious
     - I2 reads the operand store for every op.
     - ``rau_pipeline`` and its planted fault, ``+test=table`` (a full entry
       held without credit while another entry's passes go through)
   * - S2
     - A transaction-layer reset with ops outstanding. The layer never
       answers them, so their ids stay in use. Each such reset leaks ids
       until none are left and the unit hangs.
     - serious
     - Ops without a response are retired when ``rsp_active`` falls. Each
       of their passes gives a result with ``res_error`` high, and their
       rows are freed.
     - ``rau_messages``, ``+test=resets``
   * - S3
     - Ordinary coalesced warps, each beat on its own sector. Every op held a
       block of four record slots under one of 128 ids, so only 32 such warps
       could be outstanding, not 128.
     - serious
     - Rows are allocated singly and an op's records are linked. ``rop_id``
       is the 9-bit row of the op's last record.
     - ``+test=workload``, ``+test=multisector``
   * - S4
     - Beats on sectors A, B, B, C, D, D, so ops of one and two records
       alternate. With ids alternating and the bank set by id and slot, bank
       0 takes four of every six accesses and the rate falls to about 750
       beats per 1,000 cycles.
     - serious
     - Hits take the bank opposite their entry's last row, so an op's
       records alternate banks, and new entries take the bank opposite the
       last row taken, or the bank that the write buffer holds fewer writes
       for (S14). The pattern A, B, B, C, D, D joins the rate runs.
     - ``+test=rates``
   * - S5
     - A core reset alone. The requester has no sign that its outstanding
       tags will not be answered, and it waits for them forever.
     - serious
     - ``res_active``, a flop that is high while the core is out of reset.
       When it falls the requester retires each tag with lanes outstanding.
     - ``rau_messages``, ``+test=resets``
   * - S6
     - Reset assertion. The synchronizer output changes at an arbitrary time
       and the replicated tree samples it directly, so copies can enter
       reset a cycle apart or go metastable.
     - moderate
     - Two plain flops in series follow the synchronizer, so a single flop
       samples it.
     - ``+test=resets``, the sign-off crossing check on run 11's final
       netlist (reset scheme, clean)
   * - S7
     - The workload's combining phase, warps on a rotating set of sectors.
       C2 reads for the rotated sectors and I2 reads for each op used the
       operand store's one read port in every cycle, so a lost cycle was
       never recovered, and the phase ran at 826 beats per 1,000 cycles.
       With those reads removed, the walk still lost cycles where all
       records of an op sat in one bank.
     - serious
     - A fold history of the last four C3 folds replaces most C2 reads. A
       hit takes the bank opposite its entry's last row, so the walk of an
       op alternates banks.
     - ``+test=workload``, ``+test=hot``
   * - S8
     - Four-state simulation from reset. ``res_tag``, ``res_beat``,
       ``res_mask``, ``res_error``, ``rop_id``, ``rop_op`` and ``rop_mask``
       shared the gated clock of the data registers and stayed unknown for up
       to 63 cycles after reset.
     - moderate
     - These seven outputs load on the free-running clock with a synchronous
       reset.
     - ``tests/reset_x``
   * - S9
     - Scan enable was timed in neither mode: shift mode held it at 1 and
       functional mode at 0. Its 17,400 loads stayed on one driver until
       global routing, where slew repair built a tree of 847 buffers up to
       44 deep after the clock tree. With the case value lifted on run 18's
       routed database, the nearest flops saw the switch 17 ps after the pin
       at FF and missed hold in shift mode by up to 39 ps, and the farthest
       saw it 1.8 ns after the pin.
     - serious
     - A planned tree of five levels is built at placement, and shift mode
       times the pin as a scan input with the half-period budget; paths to
       the register clock domain are bounded by the shift period
       (section 8.9).
     - run 20 (placement to global route): 586 buffers, every test enable
       five buffers deep, 220.1 to 376.4 ps at FF and 320.9 to 499.2 ps at
       SS with estimated wires, no buffer added on the tree at global
       routing; run 21 (release 1.2): routed arrival 269.9 to 508.2 ps at
       SS and 173.8 to 374.4 ps at FF, shift hold +3.2 ps at FF; 25 clone
       test enables over the slew limit, row S10
   * - C1
     - Sinks below one tap. Every region had one tap buffer, so a tap with 10
       clone loads and one with 40 drove their gates 35 ps apart at SS, and
       each gate's tree took its own depth. A one-level sink on a light tap
       landed about 90 ps before a two-level sink on a heavy one, against the
       55 ps port-register bound. The trial tree showed it: region 7 held 132
       gates on one tap, whose gates were clocked at 460 ps against 270 ps
       elsewhere, and 262 port registers were late.
     - serious
     - Tap buffers of at most 16 loads each, clones of at most 128 sinks, and
       SRAM clock pins grouped alone, so that every register sits two
       buffers below its gate or driver. A trial on the previous flow's placement gave flops
       from 385.9 to 406.2 ps (10th to 90th percentile) and every port
       register within the bound at SS and FF.
     - clock stage report ``clock_port_registers.txt`` of run 12; sign-off
       port skew after routing on run 13: 0 of 1,567 port registers over,
       worst 31.6 ps at SS
   * - C2
     - A tap net with 40 ICG clock pins (2.07 fF each) has an 152 ps slew at
       SS, and one with 110 pins reaches the 320 ps Liberty limit. The plan
       set no bound.
     - moderate
     - At most 16 loads a tap buffer (C1).
     - clock stage slew repair; the sign-off clock slew check on run 13:
       56.4 ps worst at TT, 0 of 17,258 clock pins over 60 ps
   * - C3
     - Every trunk cell's pins are on M1 and the ``clk`` pin on M5, so no
       trunk net can stay on M6 and M7 alone, and the plan did not say what
       is allowed below M6.
     - moderate
     - Rule 1 allows pin access below M6: via stacks and segments up to
       0.6 um, one global routing cell. The root buffer stands 6 um from the
       pin, so that its net leaves the pin's routing cell on the trunk
       layers.
     - compliance report of run 13's detailed route: 476 of 827 trunk nets
       fail, on segments of 0.6 to 8 um that the detailed router laid below
       M6 between neighbouring clock cells, so the allowance alone does not
       meet the rule; the trunk is now routed first and alone (section 8.6),
       first run 15. The report's planted long segment on a trunk net fails
       it (``make check-compliance-fault``)
   * - C4
     - A net that drives a tree buffer and a register is a leaf to the
       router, which routes it on any layer, but it lies above a leaf buffer
       by the requirement's words, and the rule's report did not count it.
     - moderate
     - Such mixed nets count as trunk nets in the report, which gives their
       number. The structure keeps sinks off the taps, and the tree builder's
       BUFx8 at each gate output keeps them off the gate nets.
     - compliance report of run 13's detailed route: 0 mixed nets of 827
       trunk nets
   * - C5
     - The taps of the two east regions fall 7.7 um inside the response
       buffers, and each context bank covers a branch point of the second or
       third level.
     - minor
     - A branch point on a macro is legalized to the nearest free site,
       which adds up to about 14 um of wire, about 1 ps. Tap buffers stand at
       their loads' centroids, not on fixed points.
     - clock stage report ``clock_sinks_final.txt`` of run 12
   * - C6
     - The trunk alone takes about 197 ps at SS, and the shallowest path
       below a tap about 155 ps more, so the aim of 300 ps of insertion
       cannot be met, and the 14 ps OCV derate of section 6.1 rested on
       280 ps.
     - minor
     - The aim is stated as about 400 ps at SS from the structure (section
       8.5), and section 6.1 takes 20 ps for the derate. The trial gave a
       mean of 394.6 ps.
     - clock stage report ``clock_sinks_final.txt`` of run 12; sign-off
       mean arrival on run 13: 348.1 ps at SS
   * - C7
     - An ICGx1 clone driving 24 flops directly gives 192 ps of clock slew at
       TT, against the 60 ps limit.
     - minor
     - Every gate and driver output gets the tree builder's BUFx8, so no
       gate drives registers directly.
     - sign-off clock slew check on run 13: 0 of 17,258 clock pins over
       60 ps at TT
   * - C8
     - Table 15 left out the M3 and M4 pads of the rail stacks and the SRAMs'
       M4 pins, so "every via joins two straps" was wrong for them.
     - minor
     - Rows for both added, and the statement limited to M5 and above.
     - sign-off ``grid``, ``drc`` and ``ir`` checks on run 13: grid passes,
       0 DRC violations, drop 2.82% on VDD and 2.19% on VSS
   * - C9
     - Rule 1 misses. On run 18's trunk stage 163 of 816 trunk nets were
       left: 84 met an M5 supply strap, 6 its stacks and 70 the edge of a
       pin window, 185 of whose 234 violations lay in windows that another
       cell's trunk pin had narrowed. Nets of nine or more pins failed 44%
       of the time, against 12% for two or three pins.
     - serious
     - Every cell on a trunk net is moved after the tree to the nearest site
       where its trunk pin windows clear the M5 and M6 strap pairs and other
       trunk cells' windows by 0.1 um, and fixed (section 8.6).
     - ``runs/18_trunk_pins.txt`` (before) and ``runs/19_trunk_pins.txt``
       (after): run 19's trunk stage kept 814 of 816 nets in the first
       round and all 816 after the second; run 21 (release 1.2): 816
       held, compliance report 0 of 816
   * - T1
     - The second trunk round cut the windows of a cell's own input and
       output pins apart, 0.07 to 0.24 um from each other, which left no M4
       or M5 room on that side since metal keeps 0.072 um from a wide
       obstruction. 25 of run 18's violations lay in such windows.
     - serious
     - Two pins of one cell are not cut apart.
     - run 19's trunk stage: 0 violations after the second round
   * - T2
     - The M6 supply straps were not cleared: 10 of run 18's violations met
       an M6 strap pair over a pin window, at nets whose windows were clear
       of M5.
     - serious
     - M6 strap pairs, grown by 0.1 um across their run, are cleared too.
     - run 19's trunk stage: 0 violations against a supply net
   * - T3
     - ``clock_trunk_l1_1_net`` was left with no violation, on a 36.6 um
       segment on M3 in the first round and 67.0 um on M5 in the second.
       Its global route guides lie on M1 to M5 outside its pins' extent,
       where the trunk stage blocked nothing.
     - moderate
     - The trunk stage blocks M2 to M5 over the whole die outside the
       windows. Run 19 first kept the old block and lost one net on an
       11.3 um M5 segment beyond its pins' extent.
     - run 19's trunk stage with the whole die blocked: 816 of 816 kept
   * - T4
     - A trunk cell that finds no cleared site went back to its old place
       and was fixed without a legality check, where another fixed cell
       might already stand.
     - moderate
     - Such a cell takes the nearest legal site, and the stage stops when
       there is none; it is listed as not cleared.
     - run 19's clock stage: 0 of 2,724 trunk cells not cleared
   * - T5
     - The clock stage's reports of skew, port registers and hold would not
       see the moves.
     - moderate
     - The moves are applied inside the clock stage ahead of its checks and
       reports.
     - run 19's clock stage: flops' mean arrival 401.9 ps at SS (run 18:
       397.0), 0 of 1,512 port registers beyond the bound at SS and FF
   * - T6
     - A later stage could move or replace a fixed trunk cell and undo the
       clearance.
     - minor
     - The trunk stage reports the trunk cells that are not fixed and
       warns. The change orders' threshold swaps keep footprints and pins.
     - run 19's trunk stage: 0 of 2,724 not fixed
   * - T7
     - The 0.1 um clearances needed a basis in the kit's rules.
     - minor
     - None needed: 0.1 um is above every M2 to M5 rule, of which the
       largest is 0.072 um to wide metal, and the supply stacks lie within
       their straps' width.
     - kit technology view, read
   * - T8
     - Port and macro pins on trunk nets were not counted as neighbours.
     - minor
     - Their windows are held as placed before any cell moves.
     - run 19's trunk stage: both port nets kept in the first round
   * - T9
     - The greedy order could starve the last cells, and fixed cells'
       padding toward movable ones was not checked.
     - minor
     - None in the order; the compliance report's rule 2 covers padding.
     - run 19's clock stage: largest move 3.9 um, none beyond 8 um;
       run 21: rule 2 0 of 28,925 cells
   * - S10
     - Clock gate clones took their original's test enable net, so 42 scan
       enable leaves reached clones across the core, up to 233 um. Run 21's
       sign-off found 25 test enables over 320 ps at SS (456.5 ps worst).
       The placement estimate came before the clones, and the flow's repairs
       see ``scan_en`` only as a constant.
     - serious
     - Each clone's test enable joins the nearest scan enable leaf, and the
       clock stage reports the tree with the clones.
     - run 22's clock stage: 151.8 ps worst at SS estimated, 43 loads on
       the largest leaf; run 23 (release 1.3) sign-off: 0 pins over 320 ps,
       scan enable slew 138.4 ps worst at SS
   * - T10
     - With all 816 trunk nets held, run 21's sign-off found one corner
       spacing on M6 between a held trunk wire and a signal routed beside
       it, since detailed routing drew the held trunk as obstructions below
       M6 only.
     - moderate
     - The held trunk is drawn as obstructions up to M7.
     - run 23 (release 1.3): detailed routing 0 violations after 6 passes,
       sign-off ``routing`` 0 violations
   * - S11
     - Port registers drift after routing. ``rop_valid``'s register, the
       worst on runs 18, 21 and 23 (49.2, 52.0 and 55.9 ps after the mean
       at SS), sits on a leaf 30 um east of its group tree's upper levels;
       run 23's sign-off failed it against 55.55 ps. The clock stage measures
       the spread with estimated wires and no later stage measured it.
     - serious
     - The change orders measure every port register with the routed
       parasitics and swap the first LVT drivers on a late one's clock path
       to SLVT, up to two levels above its leaf.
     - run 24 (change orders and final stage on run 23's routed database):
       58.1 to 45.8 ps in the flow's derated measure, and 44.4 ps at SS in
       sign-off's ``clocks`` check alone; run 25 (release 1.4, one make
       signoff of commit 6811291): 44.4 ps at SS, 0 of 1,570 over, SIGNOFF
       PASS
   * - S12
     - Grid stripe ends. Sign-off's DRC judges 118 of the die's 588 windows,
       the same draw on every run. Other draws (``--seed``) of the clean
       rebuild of release 1.4 (run 26) fail V7.M7.EN.1 with seeds 13, 15, 17
       and 18, 4 markers each at y = 270.14 um. The grid generator ends each
       M7 supply wire flush with the far edge of the north M8 strap and puts
       the top V7 cut 4 nm from that end, where the deck asks for 11 nm. The
       bar V5 cuts at both ends of the M5 straps sit 0 nm from the strap's
       end, which no draw marked.
     - serious
     - The power grid script carries every M5 and M7 stripe whose end cuts
       are closer than 11 nm to its end on to 11 nm past them (63 M5 and 80
       M7 ends); the specification states each cut layer's enclosure and
       where the grid meets it (section 8.4, Table 16).
     - run 27 (release 1.5): sign-off's DRC with the default draw and the
       other draws of the run record's Table 3, seeds 13, 15, 17 and 18
       among them, all passing, with the union of their windows
   * - S13
     - Response buffer. Single-sector beats every cycle on nine sectors in
       turn, age limit 16, so each op carries two or three passes. The pop
       was allowed only in a cycle in which E0 did not write the head slot's
       bank, and the walk starts an op only with the pop, so the walk lost a
       cycle at each such conflict. With ops of an even number of records
       the pointers met on one bank again at the next op. The record and
       context stores run at their whole capacity, so no lost cycle came
       back; 60 ops of two passes gave 120 results in 139 cycles.
     - serious
     - Slots are read ahead of the walk, up to one slot past the head,
       whenever the E0 write leaves the bank free, and the data waits at the
       bank's output (specification, sections 4.1 and 5, item 7).
     - ``+test=rates`` (3,000 beats in 3,000 cycles on nine and 13 sectors
       in turn and on a pool of 20 at round trips of 16 and 64 cycles; 120
       results in 120 cycles from ops of two and of four passes); run 29
       (release 1.6): sign-off's bench and gatesim pass with it
   * - S14
     - Record store. The same beats on a pool of 20 sectors. The four-entry
       write buffer gave a bank to its oldest write whenever it was full,
       refusing the walk's read on that bank even when a write for the other
       bank could drain, and new entries took the bank with fewer rows in
       use, which sent runs of writes to one bank. The walk lost hundreds of
       reads in 3,000 cycles.
     - serious
     - Eight entries. A read is refused only when the buffer is full and
       every entry waits for its bank, and a write that arrives at a full
       buffer takes the entry that drains. New entries took the bank
       opposite the last row taken, or the other bank when the buffer held
       two writes more for one bank, which left the loss unbounded for some
       orders of responses; the bank choice of row S17 replaces it.
     - ``+test=rates``, as S13
   * - S15
     - ``reg_rst_n`` alone with the core running. The core-state
       synchronizer took the register reset, so STATUS[0] and the counter
       reads saw a core in reset until two ``reg_clk`` edges after the
       release, and a read taken then returned 0.
     - moderate
     - The synchronizer of the core's out-of-reset level has no register
       reset.
     - ``+test=resets`` (BEATS, STATUS, RESPONSES and OPS read first after
       a register reset); run 29 (release 1.6): sign-off's bench and gatesim
       pass with it
   * - S16
     - Register port around a core reset. STATUS read 0x1 for one cycle
       before the transfer that follows a core reset, because the pending
       flag was set a cycle after STATUS[0] rose. A BEATS read whose
       snapshot was acknowledged just before a short core reset let the core
       take a new snapshot after the release while ``reg_rdata`` could still
       load the old acknowledge's data, so the waived crossing from
       ``snap_data`` could change under its capture.
     - moderate
     - STATUS[1] also reads 1 in the cycle in which STATUS[0] rises. The
       core side of the snapshot handshake has no core reset, so a snapshot
       stays acknowledged and held until the register domain drops its
       request. An assertion in ``rau_regs`` fails when a snapshot loads
       while the register domain holds the acknowledge.
     - ``+test=config`` (STATUS after core resets of 30 to 290 cycles),
       ``+test=resets`` (76 BEATS reads raced by short core resets, and the
       assertion); run 29 (release 1.6): sign-off's bench and gatesim pass
       with them
   * - S17
     - Return walk with responses in orders that the interface allows.
       Single-sector beats every cycle on a pool of 20 sectors, each op
       answered 16 cycles after it leaves: the response buffer read one
       slot a cycle, so after pops in two consecutive cycles the new head
       could meet the E0 write on its bank and the walk waited, 43 cycles
       without a result in 10,000. Beats alternating between fresh sectors
       and one hot sector, answered in turns of 40 cycles by op id parity
       and then the hot sector's ops: hits took the bank opposite their
       entry's last row, so while the walk read one bank the hot sector's
       hits wrote it every other pass, the write buffer filled and refused
       walk reads, 338 cycles without a result and 4,943 beats taken in
       5,000.
     - serious
     - The response buffer reads the slot after an unread head in the same
       cycle when no response is in E0. Every pass takes the record bank
       with the smaller load of buffered and in-flight writes, and a bank's
       row is offered only while that load is below seven, so the write
       buffer takes every walk read and a pass that cannot be placed waits
       in C1 (specification, section 4.1). Rows S18 and S19 replace that
       choice: passes now take the banks in turn, under the same limit. The
       rules are proved (section 11.3). Results come one a cycle for any order and round trip, and every
       beat is taken in any order up to a round trip of
       256 - 4 x ``ENTRIES`` - 16 cycles; no bank choice takes every beat
       for every order much further (section 6.3).
     - ``+test=table,...``: return_lag and return_order (no cycle without a
       result, 10,000 and 5,000 beats), return_bound (no cycle without a
       result, 4,000 beats) and return_beyond (no cycle without a result,
       3,753 beats in 4,000); ``make check-formal``; run 34 (release 1.7):
       sign-off's bench and gatesim pass with them
   * - S18
     - Record banks with responses in op order. Even beats on fresh
       sectors and odd beats on one hot sector, every op answered 432
       cycles after it leaves. Every pass took the bank with the smaller
       load, so while the walk read one bank the passes went to the other,
       and nothing moved the rows in use back. The banks drifted apart
       until one had no free row, and a pass that found the other bank at
       the load limit waited in C1: 12 beats refused in the first 26,000
       cycles, the first after 22,348.
     - serious
     - The bank choice counts the rows in use of each bank (specification,
       section 4.1), and row S19 gives the rule that uses the count.
     - ``+test=table,...``: return_rows (26,000 beats in 26,000 cycles,
       none refused); ``make check-formal`` (the count of rows in use); run
       34 (release 1.7): sign-off's bench and gatesim pass with them
   * - S19
     - Record banks, first fix of row S18. Every pass took the bank with
       fewer rows in use. Four-beat warps on 13 sectors in turn, age limit
       64, every op answered 423 cycles after it leaves: the emptier bank
       sat at the load limit, so each pass took whichever bank the walk did
       not read, the difference followed the walk's bank sequence, and one
       bank ran out of rows while the other, with 30 free, was at the
       limit. 2 beats refused in 50,000 cycles, although every tag was
       busy in some cycles of that run; 12 sectors in turn at 429 cycles,
       with a tag free throughout, refused 2 in the first 28,000 cycles.
     - serious
     - Passes take the banks in turn, and the bank with fewer rows in use
       once the banks differ by eight (specification, section 4.1). In op
       order this spreads both the writes and the walk's reads evenly, and
       the spread corrects what turns alone leave. Shown on the bench's
       workloads, not proved for every traffic (section 6.3).
     - ``+test=table,...``: return_turns (12 sectors in turn at 429
       cycles: 28,000 beats in 28,000 cycles, none refused); ``make
       check-formal`` (the rule); run 34 (release 1.7): sign-off's bench
       and gatesim pass with them
   * - E1
     - Change order 1, bit set, one single-sector beat a cycle on one word.
       Had the bit only entered the fourth-pass and age close terms, an
       allocating pass would still set the open flag, the next pass would
       hit the new entry, and every op would carry two records.
     - serious
     - On allocation the open flag is loaded with the inverse of the bit,
       and the bit clears every open flag: each flag's next state is ANDed
       with NOT ``combine_off``, after the lookup compare on the one-cycle
       entry-table loop (interface, section 8.1).
     - ``+test=rates,combine_off_rate`` and ``+test=hot,combine_off_hot``
       on the patched RTL: 1,000 beats, ops and responses per 1,000 cycles,
       every op one record; placed and routed timing of the loop in the
       change order's ECO run (planned)
   * - E2
     - Change order 1, CONTROL = 0x110, then ``rst_n`` alone. Had the core's
       copy reset to 0, the transfer would complete 30 to 40 core cycles
       after ``req_ready`` rises, and beats on one sector would combine while
       the register reads 1.
     - moderate
     - The core's copy resets to 1, so the RAU does not combine until the
       first transfer after a core reset completes (interface, Table 10).
     - ``+test=resets,combine_off_resets``: each reset alone after one, two
       and three writes, beats offered from the first cycle ``req_ready``
       is high, no op with two records while the bit is 1
   * - E3
     - The interface said that a new age limit applies to open entries, but
       the RTL loads an entry's remaining age only when it opens: limit 255,
       a lone entry opened, 4 written soon after, and the op leaves about
       255 cycles after it opened. Results are equal either way.
     - moderate
     - The interface (section 6.3) is corrected to what the RTL does;
       ``combine_off`` is the field that reaches open entries.
     - ``+test=config,age_change``: departures 266 to 268 cycles after the
       transfer for limits 255 then 4, and two further cases
   * - E4
     - Change order 1 must route three new flops, about 20 gates and the cut
       scan links on the routed database. A post-route repair that lets the
       router walk every tile took 28 minutes a pass and left violations,
       and treated the trunk as ordinary nets; a new flop on a clock gate
       output would put a register on a trunk net; new scan links missed
       hold at FF after routing on an earlier run.
     - serious
     - The change's route holds every existing net, the trunk as special
       nets, and routes only new and cut nets; hold buffers go on the new
       scan links before routing; new flops hang only on leaf buffers that
       drive registers.
     - the change order's ECO run on the base's database (planned):
       ``nets_rerouted`` against the count of new and cut nets, compliance
       report 0 of each rule, hold at FF
   * - E5
     - A change-order configuration named ``rau`` would share the base's rows
       of the recorded figures, and whichever recorded last would replace the
       other's.
     - moderate
     - ``signoff/rau_co1.toml`` keeps its own name, ``rau_co1``, and
       includes the locked limits of ``rau``.
     - ``signoff run signoff/rau_co1.toml --only lock`` passes; ``make
       signoff`` running both configurations with ``--record`` (planned)
   * - P1
     - Release record. The README named releases by tags (``v1.0`` and
       ``v1.1``) that the repository does not hold. The SIGNOFF PASS of
       release 1.1 came from the sign-off run of the later commit a1da99f on
       the database that ``make signoff`` of commit 88e4aeb had built. Runs
       16 and 18 were made in clones without the locked limits beside them,
       so sign-off's ``lock`` check was not applicable and neither release
       compared its limits with the locked ones.
     - moderate
     - Releases are named by commit in a release table. A release is one
       ``make signoff`` of the release commit itself, from a clean clone on
       an empty build folder placed beside the locked limits, with the
       pending list brought up to date before the run.
     - Table 2 of the run table (releases); run 18c, a clean clone of
       fe34409 beside the locked limits, SIGNOFF PASS with ``lock`` passed;
       run 21 (release 1.2), a clean clone of 5efe2ec beside the locked
       limits, ``lock`` passed
