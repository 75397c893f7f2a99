==========================================
Run 13: the sign-off run on the new clock
==========================================

Run 13 (commit ab9b1ff, a clean clone with its own build folder) is the
first routed database of the redesigned clock structure and power grid
(specification, sections 8.4 and 8.5). Its detailed route and change order
stage are in ``13_hold.rst``; this record is the whole sign-off run on its
final database, ``signoff run signoff/rau.toml -j 8`` from the clone (not
``--record``), which took 104 minutes. The RTL of this commit is the one
before the RTL-to-netlist fix of commit 16c1658, so the ``rtl`` check
judges the old RTL. The excerpt of the verdict lines is
``13_signoff_excerpt.txt``.

Verdict
=======

SIGNOFF FAIL: 21 checks passed. What failed:

- ``slack``: hold at 2 of 36,623 endpoints, both from a scan input straight
  to the first register of its chain: ``scan_in[22]`` to ``...g_node[94].
  high_any`` SI, -5.0 ps at FF and -0.9 ps at TT (8.9 ps and 0.9 ps in all),
  in both modes; ``scan_in[19]`` passes by 2.4 ps at SS. Setup passes at
  every corner.
- ``rtl``: 6 outputs, 7,351 register next states and 706 macro inputs not
  shown equal, with 383 RTL registers without a partner: the RTL of this
  commit, before the fix at the cause. Not a result for the current RTL.
- ``ir``, ``drc``, ``clocks``, ``electrical``: each passes every item and
  fails only on its pending row, which has nothing left to cover.
- ``record``: cell area and hold differ from the figures recorded by run 11.

Figures
=======

.. list-table:: Table 1. Run 13 at sign-off
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Setup, functional mode
     - +5.0 ps at SS (``req_valid`` to the ingress pin gate's enable),
       +91.7 ps at TT, +139.0 ps at FF
     - at least 0
   * - Setup, shift mode
     - +708.5 ps at SS, +809.2 at TT, +867.3 at FF
     - at least 0
   * - Hold, both modes
     - +2.4 ps at SS, -0.9 ps at TT, -5.0 ps at FF (2 endpoints)
     - at least 0
   * - Mean clock arrival of ``clk``
     - 348.1 ps at SS, 261.6 at TT, 212.6 at FF
     - 
   * - Clock skew (sign-off's figure)
     - 71.0 ps
     - 
   * - Clock pin slew at TT
     - 56.4 ps worst (``u_combine.main_pass[256]``), 0 of 17,258 over
     - 60 ps
   * - Port registers against the mean arrival
     - 31.6 ps worst at SS, 24.6 at TT, 21.0 at FF; 0 of 1,567 over
     - 55.6 ps
   * - Data slew and capacitance
     - 317.5 ps worst at SS, 0 pins over; 18.6 fF worst at FF
     - 320 ps, 23.04 fF
   * - DRC
     - 0 violations (258 rules; 59,809 markers in the 14 stock classes that
       are not judged), on 118 of 588 windows
     - 0
   * - LVS
     - clean: 0 shorts, 0 of 111,131 nets open
     - clean
   * - Routing
     - 0 violations, 0 opens, 0 shorts, no net above M7
     - 0
   * - Static IR drop
     - VDD 2.82% (19.7 mV) at the operand store SRAM of bank 1,
       VSS 2.19% (15.3 mV) at the operand store SRAM of bank 0
     - 3%
   * - Power at TT over the workload
     - 126.0 mW: SRAMs 67.9, sequential 21.9, combinational 25.0,
       clock 11.1, leakage 1.9
     - reported
   * - Outline
     - 208.656 x 272.160 um, 56,788 um2
     - 56,700 to 56,880 um2

Against run 11 (commit de9e7fe): hold went from 36 endpoints at FF (worst
-26.5 ps) to 2 (-5.0 ps), data slew from 24 pins over to none, clock slew
from 584 pins over 60 ps to none (worst 104.9 to 56.4 ps), port registers
from 9 over to none (worst 65.6 to 31.6 ps), DRC from 293 markers at the
grid's via stacks to none, IR drop from 3.51% and 3.27% to 2.82% and 2.19%,
mean clock arrival at SS from 528 to 348 ps.

The project's own scripts
=========================

Run on run 13's final database from its clone (``make check-vt-mix
check-final-floorplan check-compliance check-scan-shift``):

- Vt mix: pass, SLVT 549 of 108,519 standard cells (0.51%), RVT 7.
- Final floorplan and outline: pass; 1,674 of 1,674 ports on their edges
  and layers, ``clk`` 0.4% of the south edge from its middle, signals on
  M2 to M7, 17,254 scan flops in 32 chains.
- Scan shift simulation of the final netlist: pass, 32 of 32 chains (31 of
  554 to 555 flops on ``clk``, one of 68 on ``reg_clk``), 811 shift cycles.
- Compliance report: rule 1 fails on 476 of 827 trunk nets; rules 2 and 3
  pass (0 of 28,816 cells, 0 of 14,595 M7 shapes).

Flow against sign-off
=====================

The flow's own routed timing (``flow/lib/timing.tcl``, one session for each
mode and corner, the SPEF read before and after the constraints, the clock
gates' views without the CLK-to-GCLK condition) was run on run 13's final
database with the current scripts (commit 85907ee), after extracting it
with ``flow/lib/extract.tcl``, and ``flow/timing_table.py`` set it against
this sign-off run: ``13_timing_table.txt``. All twelve figures, setup and
hold of both modes at SS, TT and FF, equal sign-off's to 0.1 ps. Run 13's
own change order stage, which read its SPEF once for all corners after the
constraints, saw -14.1 ps at FF on the path where sign-off sees -5.0 ps; it
now reads the parasitics for each corner, before and after the
constraints, as the timing sessions do (commit 9b37844), not yet run.

Not met by run 13
=================

- Manufacturability rule 1: 476 of 827 trunk nets have segments below M6
  (``13_compliance_droute.txt``). The trunk is now routed first and alone
  (commit 9b37844, specification, section 8.6); run 15 is its first run.
- Hold of the two scan inputs: the hold repair at global routing gives the
  scan inputs 15 ps more margin from commit ef1cd2e.
- The RTL-to-netlist check has to be made on a run of the current RTL.
