=========================
RAU integration datasheet
=========================

1 Design
========

The remote atomic combining unit (RAU) is a hardened block named ``rau``. The
chip carries twelve copies, one in each scale-up port, and each copy is the
same layout. The block takes warp atomics from the load-store crossbar on its
west edge, sends remote ops and takes their responses on its east edge, and
has its register port, clocks and resets on the south edge and its scan ports
on the north edge. It is built on ASAP7 for 900 MHz and holds 14 SRAM macros.
Its ports and protocols are given in the RAU interface specification, and its
design in the remote atomic combining unit specification.

The block is signed off. Release 1.7, run 34 (commit 8aa20d0), is
``make signoff`` from a clean clone, which ended SIGNOFF PASS with a
compliance report of 0 violations of each manufacturability rule. Every
figure of this datasheet is run 34's unless another run is named. Release
1.7 mends the return path's loss of result cycles with responses in orders
that the interface allows (specification, section 12); its ports, pins,
outline, supply straps and register map are release 1.6's. Release 1.6 (run
29, commit e4ecbca) has that fault, release 1.5 (run 27, commit 60c7596)
has the faults that release 1.6 mended, and release 1.4 fails V7.M7.EN.1 on
other DRC draws: none of them should be integrated. Change order 1
(``combine_off``, section 13 of the specification) is not signed off and is
not part of this hand-off.
With it, CONTROL gains bit 8, ``combine_off``, which reads 0 after the
register-domain reset (interface, section 8, Table 9).

2 Hand-off views
================

``make views`` writes the views below from the routed database into the
``views`` folder of the build, and ``make views-check`` reads each of them
back with the tool that consumes it. Table 1 lists them.

.. table:: Table 1. Views

   ======================  ==================================================
   File                    Content
   ======================  ==================================================
   ``rau.gds``             layout with the kit's cell layouts merged, in
                           which the SRAM macros are empty cells because the
                           kit has no layout for them
   ``rau.lef``             abstract: outline, pins, supply pins on M8 and M9,
                           obstructions that leave the reserved M7 tracks
                           open
   ``rau_func_ss.lib``     timing model, functional mode, SS
   ``rau_func_ff.lib``     timing model, functional mode, FF
   ``rau_shift_ss.lib``    timing model, scan shift mode, SS
   ``rau_shift_ff.lib``    timing model, scan shift mode, FF
   ``rau.v``               netlist without supply pins, physical cells left
                           out
   ``rau_pg.v``            netlist with supply pins and physical cells
   ``rau_ss.spef``,        parasitics at SS and FF
   ``rau_ff.spef``
   ``rau_func.sdc``,       stand-alone constraints of each mode
   ``rau_shift.sdc``
   ``compliance.txt``      manufacturability compliance report of the
                           database
   ``check.txt``           read-back report of the views
   ======================  ==================================================

The kit's extraction rules hold one corner, so the two SPEF files carry the
same parasitics. The stand-alone SDC files contain plain commands and numbers
only, in ps and fF. Their port delays count from a reference pin, the
register nearest each clock's mean arrival over both corners, and the header
of each file gives that mean at SS and FF.

The views were written from run 34's routed database and read back there
(``make views`` and ``make views-check`` within ``make signoff``): every
read-back passed, and the largest difference between a model's port timing
and the block's own, with every derate at 1, is -2.0 ps (latest arrival of
``reg_rdata[24]``, functional mode at SS), against a limit of 5 ps. A model
has one clock-to-output arc for an output's earliest and latest arrival
alike, so its earliest arrival can be later than the block's, by up to
26.5 ps (``rop_id[0]``, SS); a top that checks hold on the block's
outputs should take the block's own figure or its SPEF. What the read-back
leaves out is listed at the end of its report.

3 Outline and placement
=======================

The block is a rectangle of 208.656 x 272.160 um (56,787.8 um2), fixed at RTL
freeze, with its origin at the lower left corner. The outline is a whole
number of placement sites (0.054 um) and rows (0.270 um).

Only the orientation R0 is allowed. The kit's tracks start 12, 16 and 12 nm
from the origin on M4, M6 and M5 and repeat at 48, 64 and 48 nm, and M7 tracks
start at 16 nm and repeat at 64 nm. Mirrored about the y axis, the block's M5
pins and its M7 tracks cannot both fall on the chip's tracks, and mirrored
about the x axis its M4 and M6 pins cannot. Rotations turn the preferred
directions of the pin layers and of M7.

To keep the pins, the reserved M7 tracks and the sites on the chip's grids,
the block's origin must lie on a multiple of 1.728 um in x and of 8.64 um in
y from the origin of the chip's tracks and rows.

4 Pins
======

Pins are grouped by interface and ordered by lane, lane 0 southmost. Each
pin is a shape on the outline's edge. Table 2 gives the pins by edge.

.. table:: Table 2. Pins by edge (run 34)

   =====  ========================================  =====  ========
   Edge   Interfaces                                Pins   Layers
   =====  ========================================  =====  ========
   West   ``req_`` (662), ``res_`` (276)            938    M4, M6
   East   ``rop_`` (322), ``rsp_`` (268)            590    M4, M6
   South  ``reg_`` (77), ``clk``, ``reg_clk``,      81     M5
          ``rst_n``, ``reg_rst_n``
   North  ``scan_en``, ``scan_in``, ``scan_out``    65     M5
   =====  ========================================  =====  ========

West and east pins alternate between M4 and M6 along the edge. The block's
constraints count each port's external delay from the mean clock arrival at
the block's port registers (section 7), drive every input with a
``BUFx4_ASAP7_75t_L`` and load every output with 10 fF. Table 3 gives the
budgets that the chip may use outside the block in the functional mode.

.. table:: Table 3. Port budgets in the functional mode

   ===========================  =======  =========  =========  ==================
   Ports                        Clock    Input      Output     Minimum delay
   ===========================  =======  =========  =========  ==================
   ``req_`` inputs,             clk      722 ps     722 ps     0 ps
   ``req_ready``
   ``res_``                     clk                 500 ps     0 ps
   ``rop_``, ``rsp_``           clk      445 ps     445 ps     0 ps
   ``reg_``                     reg_clk  5,000 ps   5,000 ps   0 ps
   ``scan_in``, ``scan_out``,   clk      555.5 ps   555.5 ps   0 ps
   ``scan_en``
   ``scan_in[31]``,             reg_clk  5,000 ps   5,000 ps   0 ps
   ``scan_out[31]``
   ``rst_n``, ``reg_rst_n``     own      see below
   ===========================  =======  =========  =========  ==================

The request port is the tight one, because the crossbar drives and samples
from its arbiter unregistered and takes 722 ps of the 1,111 ps period. The
reset inputs are bounded to 1,111 ps from the pin to their synchronizers,
without clock latency, and have no hold check. In the shift mode every port,
``scan_en`` included, has half its clock period, 5,000 ps (section 9).

5 Supply and power
==================

The block's supply pins are its M8 and M9 straps, to which the chip's grid
connects. M8 runs horizontally and M9 vertically. Each strap is 1.6 um wide
and a VSS and VDD pair repeats every 10 um (runs 12 on; 20 um in run 11). The
lower edges of the VSS straps lie at 5.36 + 10k um and those of the VDD
straps at 8.56 + 10k um from the origin, in y on M8 (27 straps of each) and
in x on M9 (21 VSS and 20 VDD straps), as the read-back of run 34's
abstract counts them. The straps end about 2 um inside the outline. Below
them the block's M5 and M7 supply wires run 11 nm past their last cuts
(release 1.5 on), so that every grid cut keeps the deck's enclosure at a wire
end; the north M7 ends reach y = 270.167 um, under the block's own M8 strap
and 2 um inside the outline. The abstract blocks the rest of M8 and M9, so the chip
routes no signal over the block on those layers.

The requirement allows a static IR drop of 3% on each rail, and the drops of
the chip's grid and the block's grid add. The specification (section 8.4)
gives the block 2.5% from its M9 pins, which leaves the chip 0.5% from its
bumps to those pins. Table 4 gives the block's figures.

.. table:: Table 4. IR drop and power (run 34, sign-off's figures)

   ===================================  =====================================
   Figure                               Value
   ===================================  =====================================
   Static IR drop, VDD                  2.82%, 19.8 mV (block share 2.5%)
   Static IR drop, VSS                  2.20%, 15.4 mV (block share 2.5%)
   Power at TT, bench workload          126.2 mW
   of which internal                    76.7 mW
   of which switching                   26.0 mW
   of which leakage                     1.9 mW
   of which sequential                  22.3 mW
   of which combinational               25.0 mW
   of which clock                       11.2 mW
   Twelve copies at TT                  1,514 mW
   ===================================  =====================================

Both drops lie within the 3% limit, which sign-off judges from ideal supplies
on the M9 pins. The VDD drop, at the operand store SRAM of bank 1, is 0.32
points over the block's own share of 2.5%, so with it the chip keeps 0.18%
from its bumps to the block's pins on VDD rather than 0.5%. The VSS drop, at
the operand store SRAM of bank 0, is within the share. The power is that of
the testbench's sustained workload, one single-sector beat a cycle.

6 Reserved M7 tracks
====================

One M7 track in four is kept empty across the whole block for the chip's
routing over it. The reserved tracks run the full height at x = 0.208 +
0.256k um from the block's origin, for k = 0 to 814, which gives 815 tracks.
Each is one track wire wide (0.032 um). The chip may route over the block on
M7 on these tracks only, and on no other layer.

The abstract's M7 obstruction is a set of strips between the reserved tracks.
Each opening is 0.096 um wide, one wire with the layer's 0.032 um spacing on
either side. The strips carry a design-rule width of 0.032 um, because a
router would otherwise hold the 0.072 um spacing of wide metal from them and
find the tracks blocked. The read-back checks that every opening is free, that
every M7 shape of the block lies inside the strips, and that no shape wider
than a wire lies closer to a reserved wire than its spacing. The compliance
report of run 34 found 0 of 20,772 M7 shapes on a reserved track, and the
read-back of its abstract found all 815 openings free.

7 Clocks
========

The block has two clocks, named after their ports. Table 5 gives them.

.. table:: Table 5. Clocks

   ===========  =====================  ===================  ========================
   Clock        Functional mode        Shift mode           Relation
   ===========  =====================  ===================  ========================
   ``clk``      1,111 ps (900 MHz)     10 ns (100 MHz)      core
   ``reg_clk``  10 ns (100 MHz)        10 ns (100 MHz)      asynchronous to ``clk``
   ===========  =====================  ===================  ========================

The port budgets of section 4 count from the mean clock arrival at the
block's port registers. The chip's registers on the other side of each port
must therefore be clocked at the arrival at the block's clock pin plus the
block's insertion delay, and the chip's tree balances them against that sum.
Table 6 gives the insertion delay of ``clk``.

.. table:: Table 6. Insertion delay (run 34, routed, sign-off's figures)

   ======================================  ==========  ==========  ==========
   Figure                                  SS          TT          FF
   ======================================  ==========  ==========  ==========
   Mean arrival of ``clk``                 339.7 ps    256.4 ps    209.1 ps
   Port register farthest from the mean    34.2 ps     26.3 ps     22.4 ps
   Mean arrival of ``reg_clk``             80.2 ps     58.4 ps     45.7 ps
   ======================================  ==========  ==========  ==========

On run 34 all 1,569 ``clk`` port registers and all 48 ``reg_clk`` port
registers lie within the bound of 55.55 ps at each corner. The farthest is
the register of ``rop_data[23]``, 34.2 ps after the mean at SS. The skew
over all ``clk`` registers is 79.3 ps at SS. The worst clock pin slew is
56.7 ps at TT against 60 ps.
After the clock tree and
before routing the flow measured the flops from 385.8 to 406.1 ps (10th to
90th percentile) at SS (run 14, commit b65d1c7). Each Liberty model gives both clocks'
insertion delay at its corner as the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path``, and each stand-alone SDC gives the mean arrival at
both corners in its header.

8 Resets
========

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. Each is asserted asynchronously and released
through a synchronizer and a pipelined tree in its own domain, so the chip may
drive it from any domain. It must be held low for at least four cycles of its
clock with the clock running. The handshake outputs of the domain are low
from the fourth rising edge after the input falls and rise at the seventh or
eighth edge after it rises. Table 7 gives what each reset does when it is the
only one.

.. table:: Table 7. Each reset alone

   ===============  ==========================================================
   Reset            Effect
   ===============  ==========================================================
   ``rst_n``        All core state is lost and the handshake outputs on
                    ``clk`` fall, ``res_active`` and ``rop_active`` among
                    them. Atomics with lanes outstanding may or may not have
                    been performed. Both credit links start again as at
                    start-up. The register domain keeps CONTROL.
   ``reg_rst_n``    CONTROL returns to its reset value and ``reg_ack`` stays
                    low. Traffic is not disturbed. When the domain leaves
                    reset it sends the configuration to the core again.
   ===============  ==========================================================

The two resets can be released in either order. After a core reset the core
runs with an age limit of 16 until the register domain has sent the
configuration, which it does after either domain leaves reset. A core reset must last until the
transaction layer has sampled ``rop_active`` low. The interface specification,
section 5, gives the full rules.

9 Scan
======

Full scan uses 32 chains from ``scan_in[i]`` to ``scan_out[i]``, and
``scan_en`` high shifts every chain and opens every clock gate. In run 34,
chains 0 to 30 run on ``clk`` and chain 31 runs on ``reg_clk`` with 68
flops, the whole register domain. Both clocks shift at 100 MHz (10 ns), and
the scan ports, ``scan_en`` among them, have half that period outside the
block. ``scan_en`` drives a tree of five buffer levels inside the block. On
run 34's routed database it reaches the 18,951 test enables 258.2 to 406.8
ps after the pin at SS and 169.3 to 297.5 ps at FF (the flow's final timing), and the block's shift mode meets
setup and hold on it with a minimum input delay of 0 from the mean clock
arrival. The chip may change ``scan_en`` only with that budget, between
shift and capture cycles. On run 34 every test enable is within the 320 ps
slew limit (134.8 ps worst at SS).
The scan flops have an inverted output only, so whether a chain's output
repeats its input or its inverse depends on the chain. The scan shift
simulation of each release run reports the length and polarity of every
chain, and the test program takes them from there.

10 Timing models
================

The Liberty models are written by ``write_timing_model``, one corner and mode
a session, from the routed database with its extracted parasitics. The chip
must note the following.

1. The models are written without the driving cells of the block's
   constraints. The chip's own drivers take their place.
2. ``write_timing_model`` leaves out the derates and the clock uncertainty. The
   arcs therefore hold neither the block's 5% OCV nor the 10% derate of the
   SRAMs. A top that derates the model's delay arcs like its own cells comes
   close on the outputs, but the setup and hold arcs of the inputs are
   constraint arcs, which a cell delay derate does not change.
3. Each output has one clock-to-output arc, used for its earliest and its
   latest arrival alike. Where the block's earliest arrival is earlier, a
   hold check at the top on the model is optimistic by the difference.
4. The reset inputs are bounded by ``set_max_delay -ignore_clock_latency`` in
   the block's constraints. No arc carries that exception, so the chip must
   bound them itself.

The read-back report compares each input's setup and hold requirement and
each output's latest and earliest arrival between the model and the block at
the same corner and mode. Without derates the setup, hold and latest-arrival
figures must agree within 5 ps. The report states the earliest-arrival
difference and the difference under the block's derates as they are.

11 SRAM models
==============

The 14 SRAM macros are kit macros whose Liberty views are typical only. The
block's timing at SS and FF uses them at every corner with a 10% derate, so
every figure that rests on them is an estimate. Their clocks hang on the
block's tree, and the port registers sit between the pins and the SRAMs, so
no port arc passes through an SRAM. The header of each Liberty model states
whether this holds for the database it was written from. Their power in
Table 4 is the macros' stated figure.

12 Open items
=============

Release 1.7 (run 34) passes sign-off with an empty pending list. Table 8
lists the narrow margins that concern integration.

.. table:: Table 8. Open items that concern integration (run 34)

   ===============================  ==============================================
   Item                             Figure
   ===============================  ==============================================
   Setup margin                     +12.7 ps at SS in the functional mode, on a
                                    path from ``req_valid`` into the ingress
                                    clock gate's enable
   Hold margin                      +2.1 ps at FF; flat timing at the top can
                                    read a block's hold a few ps worse
   Clock pin slew                   56.7 ps at TT against the limit of 60 ps
   Static IR drop, VDD              2.82%, within the 3% limit and 0.32 points
                                    over the block's 2.5% share
   ===============================  ==============================================
