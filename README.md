# RAU: remote atomic combining unit

The RAU sits in each scale-up port of an AI training accelerator's endpoint
and merges warp atomics (32-bit add, signed and unsigned min and max, and, or,
xor) on the same word before they leave the chip. Beats of eight lanes are
sorted by word address, split into one pass per 32-byte sector, folded with a
segmented prefix into open pending-combine entries, and sent as one remote op
per entry. The old sector that comes back gives every lane the value it would
have seen had the lanes run one at a time. The block is flat (level `rau`),
built on ASAP7 for 900 MHz with 14 kit SRAM macros, and is carried twelve
times on the chip.

![routed rau, run 15](runs/final_small.png)

The block is **not signed off**. The latest whole sign-off run is on run 13
(flow of commit ab9b1ff, the redesigned clock structure and power grid of
the specification, sections 8.4 and 8.5, reviewed in
`doc/design_review.rst`, rows C1 to C8): `runs/13_signoff.rst`. Its verdict
is SIGNOFF FAIL, and everything passes but three items: hold at 2 of 36,623
endpoints (a scan input straight to its chain's first register, -5.0 ps at
FF), the RTL-to-netlist check (run 13 carries the RTL before the fix at the
cause of commit 16c1658) and rule 1 of the compliance report (476 of 827
trunk nets with short hops below M6). Setup, slew, clock slew, port-register
skew, DRC, LVS and IR drop all pass. Each open item is in `signoff/pending`
with its figure. The RTL is frozen at commit a811784 with the outline
208.656 x 272.160 um (56,787.8 um2), derived in the specification, section
8.1, and changed after freeze only for the RTL-to-netlist report
(specification, section 12).

Since run 13 the clock trunk is routed first and alone on M6 and M7 and
held through detailed routing (commit 9b37844), the global route leaves more
of M2 and M3 to pin access (commit 42cdecb), and the change order stage
reads its parasitics for each corner. Run 15 (`runs/15_trunk.rst`), the
first run of them and of the fixed RTL, routed clean in 2 h 03 min against
2 h 25 min, cut rule 1's failing trunk nets from 476 to 277 of 816, and
meets setup and hold in both modes at SS, TT and FF by the flow's timing
sessions (worst hold +1.5 ps at FF, setup +8.2 ps at SS), which equalled
sign-off's figures on run 13. Its sign-off run had not ended at this
record; sign-off finds setup and hold met in both modes at SS, TT and FF
(hold +1.5 ps at FF), LVS clean and IR drop within the limit (2.81% and
2.18%), the RTL-to-netlist check passes on the fixed RTL, but DRC fails on 7
corner-to-corner spacing markers on M2 and M3 and the routing check on 26
corner-spacing violations, all at
trunk via stacks that the trunk stage routed (`signoff/pending`). Two
changes came after run 15: trunk pin windows that no longer merge (commit
3fc9c28, the cause of 245 of the 277), which on a trial of the trunk stage
left more nets to detailed routing for router violations (387 against 326),
and 15 ps more hold margin for the scan inputs (commit ef1cd2e), not yet
run.

## Targets and results

Each figure names the run that gave it. Runs are described in `runs/`; the
routed figures are from the sign-off run of run 13 at commit ab9b1ff unless
another run is named.

| target | required | measured | run, commit |
|---|---|---|---|
| Beat rate, single-sector workload | 1,000 per 1,000 cycles | 1,000 (both phases) | sign-off bench, run 13, ab9b1ff |
| Remote ops and responses | 1,000 per 1,000 cycles | 1,000 and 1,000 | sign-off bench, run 13, ab9b1ff |
| Response to first lane result | at most 7 cycles | 5 | sign-off bench, run 13, ab9b1ff |
| Testbench coverage | 90% of lines and of branches | 100.0% of lines, 99.7% of branches (the RTL of 16c1658: the same) | sign-off `coverage`, run 13, ab9b1ff |
| Mutants caught | all | 100% of the draw, 100% of control mutants (30/30 and 20/20 on the RTL of 16c1658) | sign-off `mutants`, run 13, ab9b1ff |
| Testbench on the netlists | every run passes | synthesized and final netlist: all runs pass (`gatesim`, 24 items) | run 13, ab9b1ff |
| Core clock, setup at SS with 5% OCV | 1,111 ps, slack at least 0 | functional mode +8.2 ps at SS, +95.9 ps at TT, +138.0 ps at FF; shift mode +649.6, +792.2 and +867.2 ps | run 15, 9b37844 |
| Hold, every corner | slack at least 0 | +15.6 ps at SS, +8.1 at TT, +1.5 at FF, both modes, no endpoint failing (run 13: 2 endpoints at -5.0 ps) | run 15, 9b37844 |
| Port registers against the mean clock arrival | within 55 ps at both corners | 0 of 1,567 over; worst 31.6 ps at SS, 24.6 at TT, 21.0 at FF | run 13, ab9b1ff |
| Clock | insertion and slew | mean arrival 348.1 ps at SS, 261.6 at TT, 212.6 at FF; clock pin slew 56.4 ps worst at TT (limit 60), 0 of 17,258 over | run 13, ab9b1ff |
| Data slew and capacitance | within the limits | 317.5 ps worst at SS (limit 320), 0 pins over; capacitance 0 over | run 13, ab9b1ff |
| Flow timing against sign-off | flow within sign-off's figures | setup and hold of both modes at SS, TT and FF equal to 0.1 ps (`runs/13_timing_table.txt`) | run 13's database, flow timing of 85907ee |
| Routing | no overflow, no router violation | global 0 overflow; detailed 0 violations after 8 passes; sign-off `routing`: 0 violations, 1,048,577 um of wire, 1,222,612 vias | run 13, ab9b1ff |
| DRC, LVS | no violation | DRC: 0 violations (258 rules, 118 of 588 windows); LVS: clean | run 13, ab9b1ff |
| Static IR drop | at most 3% per rail | VDD 2.82% (19.7 mV), VSS 2.19% (15.3 mV), at the operand store SRAMs | run 13, ab9b1ff |
| Power | reported | 126.0 mW at TT over the bench's workload: SRAMs 67.9 (with their stated power), sequential 21.9, combinational 25.0, clock 11.1; leakage 1.9 | run 13, ab9b1ff |
| Placed instances | about 50,000 | 116,069 placed at the clock stage (logic 83,397, flops 17,258, clock gates 334, clock buffers 2,327, hold buffers 1,955, other repair buffers 264, port buffers 1,631, taps 8,622, macros 14, others 299) | run 14, b65d1c7 |
| SRAM macros | 14 | 14 | run 13 |
| Outline | height 1.3 x width, 50% utilization | 208.656 x 272.160 um (56,788 um2, within the goal of 56,700 to 56,880) | run 13, ab9b1ff |
| SLVT share | at most 35% of instances | 0.51% (549 of 108,519 standard cells) | run 13, ab9b1ff |
| Scan | 32 chains, clock gating throughout | 32 chains (31 of 554 to 555 flops on `clk`, one of 68 on `reg_clk`), 170 clock gates in the RTL (334 clones after placement); scan shift simulation of the final netlist passes through every chain | run 13, ab9b1ff |
| Manufacturability rules | zero violations in the routed database | rule 1 (clock trunks on M6-M7): 476 of 827 trunk nets; rule 2 (padding): 0 of 28,816 cells; rule 3 (reserved M7 tracks): 0 of 14,595 shapes | run 13, ab9b1ff (detailed route) |

`ENTRIES` is 16, the smallest accepted value, because even there the
synthesized netlist holds 101,756 cells (run 07). The excess over the estimate
of 50,000 placed instances is stated in run 01; the design was not cut to
reach it.

## What is open

The list of misses with their figures is `signoff/pending`, from the whole
sign-off run of run 13; `runs/13_signoff.rst` gives their causes. Work since
then stands against each:

- Hold: met on run 15 at every corner in both modes (+1.5 ps at FF), where run 13 missed at 2 scan-input endpoints (-5.0 ps). The scan inputs get 15 ps more hold margin at global routing from commit ef1cd2e, not yet run.
- RTL against the final netlist: passes on run 15, the first run of the RTL fixed at the cause (specification, section 12).
- Manufacturability rule 1: on run 13's detail-routed database 476 of 827 trunk nets have segments of 0.6 to 8 um below M6, short hops between neighbouring clock cells, because the detailed router follows the global route's layers only at a cost. The trunk is now routed first and alone on M6 and M7 and held through detailed routing (specification, section 8.6, commit 9b37844): on run 15, 277 of 816 fail, none of the 490 that the trunk stage kept. Of the 326 it left to detailed routing, 245 had joined close pins through merged windows, which commit 3fc9c28 separates (not yet routed), and 81 were in the trunk route's own violations at the M5 supply straps.
- Corner spacing at the trunk's via stacks: on run 15, 7 DRC markers (M2.S.6 1, M3.S.6 6) and 26 corner-spacing violations in the routing check, each at a trunk net that the trunk stage routed in its tight pin windows; run 13 without the stage had none. The trunk stage must give its via stacks room, or be replaced; open.
- The `reg_clk` scan chain holds the whole register domain and cannot be
  within 20% of the `clk` chains (specification, section 9).
- The block holds more than twice the estimated 50,000 instances at the
  smallest `ENTRIES`.
- Run time: detailed routing took 2 h 03 min at 40.8 GB on 8 threads on run 15 (2 h 25 min on run 13), the trunk stage 41 minutes at 26.4 GB, and the sign-off run 104 minutes (run 13); `make signoff` takes about 6.5 hours, over the 5 it aims at. A pass of the detailed router over this die costs about 18 minutes on 8 threads even with the trunk's 816 nets alone, so the trunk stage cannot be much shorter than two passes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAM wrappers and the project's own macro models in `rtl/models/` |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | Python reference model and the two Murphi models |
| `constraints/` | SDC by mode (`rau_func.sdc`, `rau_shift.sdc`, common `rau.sdc`) |
| `flow/` | Tcl flow library (`flow/lib/`), block settings (`flow/rau/`), the manufacturability rule script, `flow.mk` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout picture |
| `tests/` | four-state reset check, floorplan and scan target check, planted faults in `tests/cases/` |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` from it is signed off. It also needs Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD, KLayout, rumur (Debian
package, for `make model` only) and the ASAP7 platform of
OpenROAD-flow-scripts, all used where they are installed.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff`, the
reference model's self-test, the four-state reset simulation and its planted fault, the
flow through placement, `signoff run --early` on the placed database, and the
floorplan and scan target check with its planted faults. It ends with a line
that counts the steps passed and failed. The function checks and the flow run
side by side. CI places the block in `build/ci/rau` without the timing
weights of global placement (`PLACE_MODE=quick`), which took 26 of the flow's
35 minutes of placement; the rest of the stage (port buffers, electrical
repair, legalization) and every check it feeds are the same. CI therefore
catches constraint, floorplan, supply and scan faults but gives no timing
figure, which comes from the flow's own timing-driven placement. `.ci/run`
took 1,129 s (about 19 minutes) at commit 1f6070a, against 65 minutes with
the timing-driven placement. Other targets:

| target | does |
|---|---|
| `make synth`, `scan`, `floorplan`, `place`, `clock`, `route`, `trunk`, `droute`, `eco`, `final` | flow stages; each is redone only when its inputs' content changes; `trunk` detail-routes the clock trunk alone on M6 and M7 and holds it through `droute`; `final` writes the routed database, DEF, netlist and GDS |
| `make views` | hand-off views from the final database: GDS, LEF abstract with the reserved M7 tracks open, Liberty of both modes at SS and FF, SPEF at SS and FF, netlists with and without supplies, stand-alone SDC of each mode, compliance report |
| `make views-check` | each view read back by its consumer (OpenROAD, KLayout, OpenSTA) and the models' port timing compared with the block's; `views-check-fault` plants a renamed pin |
| `make ir-place` | static IR drop estimate of the placed grid with a flat toggle rate, for judging the grid before routing |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/rau.toml --record` and the project's own scripts: scan shift simulation through every chain, four-state reset simulation, utilization and outline, Vt mix and the compliance report, each script with its planted fault; the block is flat, so no timing across a hierarchy is run. Run 13's final database went through the sign-off run, the views and their read-back, and the scan shift, floorplan, Vt mix and compliance scripts, run one by one; run 15 is the first `make signoff` of the trunk stage |
| `make model` | both Murphi models (outside CI) |
| `make model-faults` | planted model faults, each must give a counterexample |
| `make lint` | Verilator lint of the RTL |
