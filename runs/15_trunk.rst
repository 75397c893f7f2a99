=====================================================
Run 15: the clock trunk routed first, on a new RTL
=====================================================

Run 15 is a clean clone of commit 42cdecb, built from an empty folder, with
commit 9b37844 pulled in after its global route (``make route``, then ``make
signoff``; the stages up to the global route are those of 42cdecb, which
9b37844 does not change). It is the first run of the RTL after the
RTL-to-netlist fix (commit 16c1658), of the global route that leaves half of
M2 and 40% of M3 to pin access (42cdecb), and of the trunk stage
(specification, section 8.6). It ran beside run 13's sign-off run and other
trials until the trunk stage, so the stage times up to it are long.

Stages
======

.. list-table:: Table 1. Run 15 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis
     - 101,317 cells, 12,694.5 um2
     - 4.3 min
   * - placement
     - setup -29.9 ps, hold -8.5 ps (placement parasitics)
     - 40 min (shared machine)
   * - clock
     - setup -0.6 ps, hold +3.0 ps; 1,735 hold buffers; flops at SS p10
       384.1, mean 394.8, p90 407.8, max 444.8 ps; all 1,512 ``clk`` port
       registers within 55.6 ps of the mean at SS and FF
     - 23 min (shared)
   * - global route
     - no overflow; setup -10.4 ps (TNS -33.6), hold +5.0 ps; 68 more
       hold buffers; M2 used to 39.6%, M3 48.0%, M4 23.8%, M5 37.1%,
       M6 11.7%, M7 14.1% of their capacity
     - 32 min (shared)
   * - trunk
     - 816 trunk nets; 490 kept as routed on M6 and M7, 326 left to
       detailed routing (81 named in the router's remaining violations,
       245 with a segment below M6 longer than 0.6 um); 4 passes, 1,333 to
       130 violations; peak 26.4 GB
     - 41 min
   * - detailed route
     - 0 violations after 6 passes (34,210, 6,518, 4,805, 222, 4, 0);
       1,033,156 um and 1,168,345 vias without the held trunk; peak
       40.8 GB; 490 trunk nets given back their wires
     - 2 h 03 min
   * - change orders
     - routed setup -21.5 ps at SS before them, parasitics read for each
       corner (commit 9b37844); 124 SLVT swaps give +8.2 ps, 1 RVT swap
       takes hold from -0.6 to +1.9 ps; no buffer, no net routed again,
       no hold miss left in the flow's view
     - 4 min
   * - final
     - fill, GDS, picture (``15_final.png``); the flow's timing sessions:
       setup +8.2 ps at SS, +95.9 at TT, +138.0 at FF (functional), hold
       +15.6, +8.1 and +1.5 ps, no endpoint failing in either mode at any
       corner (``15_final_timing.txt``); SLVT 124 of 107,994 standard
       cells (0.11%)
     - 22 min

Against run 13 (commit ab9b1ff), the first detailed pass found 34,210
violations against 40,513 (M2 end-of-line keep-out still 15,408 of them),
the passes to a clean route fell from 8 to 6, and detailed routing took
2 h 03 min against 2 h 25 min; the trunk stage added 41 minutes.

Rule 1
======

The compliance report on the detail-routed database
(``15_compliance_droute.txt``) finds 277 of 816 trunk nets with segments
below M6 longer than the 0.6 um pin access, against 476 of 827 on run 13.
Every one of the 490 nets that the trunk stage kept passes. Of the 326 left
to detailed routing, 49 came out within the rule and 277 did not; rules 2
and 3 pass (0 of 28,925 cells, 0 of 17,342 M7 shapes).

Why the trunk stage left 245 nets with long segments (``15_trunk.txt``):
their pins lie close together, a tree builder's root buffer beside its
cluster buffers or a gate beside its root buffer, and the windows of 0.6 um
around neighbouring pins overlapped. The 3,540 trunk pins' windows formed
only 1,862 separate areas, so the router could join two pins on M2 to M5
inside one area, with segments of 0.6 to 3 um. Commit 3fc9c28 cuts each
window back where it would meet another, with a 0.05 um gap; on run 15's
global route the windows then form 3,538 areas. The 81 nets named in the
router's remaining violations of the trunk stage were at M5 and V5, where
the via stacks meet the M5 supply straps. Neither fix has been routed yet.

Timing
======

The final stage's timing sessions equalled sign-off's figures to 0.1 ps on
run 13's database (``13_timing_table.txt``). On run 15 they find setup and
hold met in both modes at SS, TT and FF, the worst hold +1.5 ps at FF, with
the scan inputs' extra hold margin of commit ef1cd2e not yet in this run.
Sign-off has not judged run 15 yet: ``make signoff`` went on to the views
and the sign-off run after the final stage.

Sign-off, as far as it had run at this record
=============================================

``make signoff`` went on from the final stage to the views, their read-back
and ``signoff run --record``. Of the checks that had ended when this record
was written: size, design, structure, bench, coverage, equiv, crossings,
placement, gatesim, LVS (clean), mutants, power, macros and grid pass; IR
drop passes with VDD 2.81% (19.7 mV) and VSS 2.18% (15.3 mV). DRC fails on 7
markers of two corner-to-corner spacing rules that stock blocks do not
break: M2.S.6 (1) and M3.S.6 (6, "min. corner-to-corner spacing between two
M3: 20 nm"). Every one of the 7 lies at a trunk net's via stack, against a
neighbouring net or another trunk net (a probe of the final database's wires
within 30 nm of each marker). Run 13, routed without the trunk stage, had
none. The trunk stage's route in the pin windows is the likely cause: the
router has no rule for corner-to-corner spacing, and the windows force its
via stacks into tight places. Not yet fixed.

Timing at sign-off: the ``slack`` check passes every item. Setup +8.2 ps
at SS, +95.9 at TT, +138.0 at FF in the functional mode (+649.6, +792.2,
+867.2 ps in the shift mode); hold +15.6, +8.1 and +1.5 ps in both modes;
no endpoint fails. These equal the final stage's timing sessions
(``15_final_timing.txt``) to 0.1 ps, as on run 13. The ``electrical`` check
(slew, capacitance, port buffers) and the ``clocks`` check (clock slew,
port-register skew) pass every item but the stale pending rows of the
clone's older pending list.

The run ended SIGNOFF FAIL. The RTL-to-netlist check (``rtl``) passes every
item on run 15's final netlist, the first of the fixed RTL, so its pending
row goes. The ``routing`` check fails on 26 corner-spacing violations of the
router's own rules (6 on M2, 19 on M3, 1 on M4), each between a trunk net
and a neighbouring net: the same cause as the 7 DRC markers. Apart from the
stale pending rows of the clone's older list, the trunk stage's corner
spacing (``drc``, ``routing``) is what fails; the compliance report's rule 1
(277 trunk nets) is the project's own script.

Trial of the separated pin windows
==================================

The trunk stage of commit 3fc9c28 was run on run 15's global-route database
in a scratch folder (8 threads, 4 passes): 429 of 816 trunk nets kept, 387
left to detailed routing, of which only 2 for a segment below M6 and 385 for
being named in the router's remaining violations (1,689 after the fourth
pass, against 130 with the merged windows). The separated windows cure the
long segments but leave the router too little room: more nets fall back to
detailed routing than before (387 against 326). The windows need room for a
via stack beside the supply straps, or the trunk stage more passes; not yet
done.
