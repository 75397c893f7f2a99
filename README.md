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

![routed rau, run 29](runs/29_final_small.png)

The block is **signed off**. Release 1.6 is commit e4ecbca, run 29
(`runs/29_release.rst`): `make signoff` of that commit from a clean clone
placed beside the locked limits, on an empty build folder, with the pending
list empty. The end of a working session stopped its first start in the
sign-off run, after 26 checks had passed; started again in the same clone,
it found every flow stage and the views up to date by their content keys,
ran the own scripts and a whole sign-off run again, and ended with SIGNOFF
PASS, 28 checks passed, sign-off's `lock` check among them, and every own
script passing. The flow stages took 5 h 4 min, the views and their
read-back 40 min, and the second start 1 h 30 min. The compliance report
shows 0 violations of each manufacturability rule, with all 872 trunk nets
on M6 and M7. Setup and hold are met in both modes at SS, TT and FF (setup
+9.4 ps at SS, hold +1.1 ps at FF), and every port register lies within the
bound of the mean clock arrival (34.7 ps against 55.55 ps at SS).

Release 1.6 mends four faults of release 1.5 (design review, rows S13 to
S16; specification, section 12): single-sector beats whose ops carry two to
four passes were not all taken, the first reads after a register reset
returned 0, STATUS read 0x1 before the transfer after a core reset, and a
counter read raced by a short core reset could capture a changing snapshot.
Release 1.5 (60c7596, run 27) passed sign-off but has those faults and
should not be integrated.

Release 1.6 loses result cycles, and beats once the requester's tags all wait
for results, with responses in some orders that the interface allows (design
review, row S17). Commits 554dd5c, 11dd563, 8fca10a and 4a2ee16 mend the
return path: the response buffer reads two slots in a cycle when no response
arrives, passes take the record banks in turn unless their rows in use differ
by eight, and a pass that would load a bank past seven writes waits in C1
instead of the walk (design review, rows S17 to S19). Results now come one a
cycle for any order of responses, every beat is taken in any order for round
trips of up to 176 cycles at 16 entries and in op order up to 432 (interface,
Table 8), and the bank rules are proved (specification, section 11.3). At
commit 7a17ddb sign-off's lock, design, bench, coverage and mutant checks
pass (all 50 mutants caught). Run 34 lays out the RTL of commit 4a2ee16 for
release 1.7, which is not signed off until its record lands
(`runs/34_release.rst`). Until then the last signed-off layout is release 1.6,
with the fault of row S17. Run 33 laid out the same commit and was stopped
in detailed routing by the end of a working session (`runs/33_layout.rst`).
Runs 31 and 32 laid out commits 11dd563 and 8fca10a and were stopped before
a verdict when the bank choice changed (`runs/31_layout.rst`,
`runs/32_layout.rst`).
Earlier releases are listed by commit in
`runs/runs.rst`: 1.4 (6811291, run 25) passed sign-off but fails V7.M7.EN.1
on other DRC draws (run 26); 1.3 (69e1716, run 23) failed sign-off on the
port-register bound alone; 1.2 (5efe2ec, run 21) on data slew and routing;
1.1 (a1da99f, run 18) passed but failed rule 1 on 124 of 816 trunk nets.
The RTL was frozen at commit a811784 with the outline 208.656 x 272.160 um
(56,787.8 um2), derived in the specification, section 8.1, and changed after
freeze for the RTL-to-netlist report and, at commit e4ecbca, for the four
mends.

Change order 1 (CONTROL bit 8, `combine_off`; specification, section 13,
and interface, section 8) is **not signed off** and not part of release 1.6.
Its RTL and testbench patches, its sign-off configuration
`signoff/rau_co1.toml` and its ECO stage (`eco/co1.mk`, `flow/rau/co1.tcl`,
`flow/lib/change*`) run at commit cb69f8a, on release 1.5's RTL and routed
database, where `make co1-sources co1-synth co1-eco co1-final` builds it
(run 28). The ECO file maps release 1.5's netlist by name, so `eco/co1.mk`
is no longer included by the Makefile, and the testbench patch no longer
applies to the new testbench.

## Targets and results

Each figure names the run that gave it. Runs are described in `runs/`; the
routed figures are from the sign-off run of run 29, release 1.6, commit
e4ecbca, unless another run is named.

| target | required | measured | run, commit |
|---|---|---|---|
| Beat rate, single-sector workload | 1,000 per 1,000 cycles | 1,000 (both phases); 3,000 beats in 3,000 cycles in each multi-pass case of the `rates` run, and one result a cycle from queued responses | sign-off bench, run 29, e4ecbca |
| Remote ops and responses | 1,000 per 1,000 cycles | 1,000 and 1,000 | sign-off bench, run 29, e4ecbca |
| Response to first lane result | at most 7 cycles | 5 | sign-off bench, run 29, e4ecbca |
| Testbench coverage | 90% of lines and of branches | 100.0% of lines, 99.7% of branches | sign-off `coverage`, run 29, e4ecbca |
| Mutants caught | all | 100% of the draw, 100% of control mutants | sign-off `mutants`, run 29, e4ecbca |
| Testbench on the netlists | every run passes | synthesized and final netlist: all runs pass (`gatesim`, 24 items) | run 29, e4ecbca |
| Core clock, setup at SS with 5% OCV | 1,111 ps, slack at least 0 | functional mode +9.4 ps at SS, +108.7 ps at TT, +155.4 ps at FF; shift mode +550.6, +714.6 and +801.8 ps | run 29, e4ecbca |
| Hold, every corner | slack at least 0 | +13.8 ps at SS, +8.4 at TT, +1.1 at FF, both modes, no endpoint failing | run 29, e4ecbca |
| Scan enable in shift mode | within the shift period, hold met | timed from the pin with the scan inputs' budget; routed arrival at the 18,923 test enables 256.4 to 409.1 ps after the pin at SS, 172.7 to 304.9 ps at FF, slew 147.7 ps worst at SS | flow final timing, run 29, e4ecbca |
| Port registers against the mean clock arrival | within 55 ps at both corners | 0 of 1,568 over; farthest `rop_data[10]` at 34.7 ps at SS against 55.55, 28.0 at TT, 25.2 at FF | run 29, e4ecbca |
| Clock | insertion and slew | mean `clk` arrival 339.9 ps at SS, 256.1 at TT, 208.6 at FF, skew 93.7 ps at SS; clock pin slew 44.0 ps worst at TT (limit 60), 0 of 18,594 over | run 29, e4ecbca |
| Data slew and capacitance | within the limits | 0 over; worst slew 288.5 ps at FF (limit 320), capacitance 16.9 fF at FF (limit 23.04) | run 29, e4ecbca |
| Flow timing against sign-off | flow within sign-off's figures | setup and hold of both modes at SS, TT and FF equal to 0.1 ps (`runs/29_timing_table.txt`) | run 29, e4ecbca |
| Routing | no overflow, no router violation | global 0 overflow; detailed 0 violations after 6 passes; sign-off `routing`: 0 violations, 1,103,727 um of wire, 1,286,513 vias | run 29, e4ecbca |
| DRC, LVS | no violation | DRC: 0 violations (258 rules, 118 of 588 windows in the default draw; 20 other draws, seeds 11 to 30, 437 of 588 windows together, all pass); LVS: clean | run 29, e4ecbca |
| Static IR drop | at most 3% per rail | VDD 2.83% (19.8 mV), VSS 2.20% (15.4 mV), at the operand store SRAMs | run 29, e4ecbca |
| Power | reported | 126.6 mW at TT over the bench's workload: internal 77.1, switching 26.0, leakage 1.9 | run 29, e4ecbca |
| Placed instances | about 50,000 | 122,742 placed, fill aside, in the final database (logic 87,235, flops 18,594, clock gates 333, clock buffers 2,596, hold buffers 2,066, other repair buffers 394, port buffers 1,631, scan buffers 1,023, ties 234, taps 8,622, macros 14; 0 cells without a load) | run 29, e4ecbca |
| SRAM macros | 14 | 14 | run 29, e4ecbca |
| Outline | height 1.3 x width, 50% utilization | 208.656 x 272.160 um (56,788 um2, within the goal of 56,700 to 56,880) | run 29, e4ecbca |
| SLVT share | at most 35% of instances | 0.36% (406 of 114,106 standard cells) | run 29, e4ecbca |
| Scan | 32 chains, clock gating throughout | 32 chains (31 of 597 or 598 flops on `clk`, one of 68 flops on `reg_clk`; 18,590 scan flops), 174 clock gates from synthesis (333 after cloning); scan shift simulation of the final netlist passes through every chain | run 29, e4ecbca |
| Manufacturability rules | zero violations in the routed database | rule 1 (clock trunks on M6-M7): 0 of 872 trunk nets; rule 2 (padding): 0 of 32,736 cells; rule 3 (reserved M7 tracks): 0 of 21,332 shapes | run 29, e4ecbca |

`ENTRIES` is 16, the smallest accepted value, because even there the
synthesized netlist holds 101,756 cells (run 07). The excess over the estimate
of 50,000 placed instances is stated in run 01; the design was not cut to
reach it.

## What is open

Release 1.6 (run 29, `runs/29_release.rst`) passes sign-off with an empty
pending list. Sign-off's DRC judges 118 of the die's 588 windows in each
draw; on release 1.6 the default draw and 20 others (seeds 11 to 30) judged
437 of them together (74.3%), with no marker outside the stock rules, and
the windows never drawn were not judged. Release 1.5
(run 27) passed the same draws but has the faults of rows S13 to S16 of the
design review, and release 1.4 fails V7.M7.EN.1 on seeds 13, 15, 17 and 18
(run 26): neither should be used.

Limits of the mended design:

- With responses in any order every beat is taken for round trips of up to 256 - 4 x `ENTRIES` - 16 cycles (176 at 16 entries), and in the order of their ops up to 432. Beyond 176 a bank can run out of rows, and an order that keeps the walk on one bank then leaves beats waiting in C1, which no choice of banks avoids for every order (specification, section 6.3); the results still come one a cycle, and the bench's `return_beyond` case takes 3,753 beats in 4,000. Answered one op id parity at a time in phases of 144 cycles at round trips of 288 to 432, the block takes 6,801 to 6,929 beats in 8,000 cycles, against 7,278 to 7,303 with the bank choice by load of commit 11dd563, which refuses beats in op order (probe runs outside the project's bench, `runs/34_release.rst`, Table 3).
- The in-order bound of 432 cycles needs the two record banks to fill alike. Taking the banks in turn, with the spread of eight, keeps them close, and the rows that open entries leave unused take up the difference, but that is shown by workloads, not proved for every traffic (specification, section 6.3). The bench's `return_rows` and `return_turns` cases each catch an earlier bank choice at one round trip only (432, and 429 or 423 cycles); a neighbouring round trip did not show those faults.
- The proofs of the count of rows in use assume that the walk releases only rows in use, which is not proved. They show the bank rule as built, not a bound on the difference between the banks.
- A response that the RAU drops for an unknown or repeated id still holds its bank in E0, so the walk can wait a cycle behind it (specification, section 4.1); `make check-formal` shows a counterexample of seven cycles.
- The response buffer's read-ahead relies on the macros holding their read data over writes, which the kit's macros are taken to do (specification, section 4); a macro with write-through read data would need the head's data in flops.
- The raced counter reads of the `resets` run return a permitted value on release 1.5 as well, because the hazard is a capture of changing data that zero-delay simulation does not show; the assertion in `rau_regs` is what fails on release 1.5.
- Coverage leaves one branch unreached (349 of 350, sign-off's `coverage` at commit 7a17ddb): the zero of a counter read ended by a core reset before its acknowledge (`rau_regs.sv:277`).

Change order 1 is open: `rau_co1` has not been through sign-off, run 28's final netlist failed the scan shift simulation on gate names (the ECO file is fixed at cb69f8a but not run again), it has no hand-off views target, no DRC draws and no picture with the new cells marked, and the patched bench's extra mutant draws (seeds 2 and 3) left eight survivors in base logic without a better test. It is built on release 1.5, not on release 1.6.

Narrow margins and known limits:

- Hold at FF is +1.1 ps (+2.0 on run 27). Flat timing of a block inside a chip has been seen to read hold a few picoseconds worse than the block alone, so the chip should time the block's boundary flat or keep that margin.
- Manufacturability rule 1 is closed: 0 of 872 trunk nets on run 29, and 0 of 816 on runs 21, 23, 25 and 27 (124 on release 1.1). The cause, measured on run 18 (`runs/18_trunk_pins.txt`), was pin windows narrowed by the M5 supply straps and by neighbouring trunk pins; the fix places every trunk cell clear of both (specification, section 8.6).
- Setup at SS is +9.4 ps on run 29 (+9.9 on run 27), after 406 SLVT swaps in the change orders, on a path from the response buffer's read pointer into a record store SRAM's address, whose timing view is typical only.
- Static IR drop on VDD is 2.83%, within the 3% limit and 0.33 points over the block's 2.5% share.
- The `reg_clk` scan chain holds the whole register domain and cannot be
  within 20% of the `clk` chains (specification, section 9).
- The block holds more than twice the estimated 50,000 instances at the
  smallest `ENTRIES`.
- Run time: the flow stages of run 29 took 5 h 4 min on 8 threads, detailed routing 2 h 4 min of it at about 42.9 GB of 48 GB, the views and their read-back 40 min, and the own scripts and a sign-off run 1 h 30 min at the second start; `make signoff` took 3 h 41 min on run 27, whose design had 5,349 fewer synthesized cells.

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
| `tests/` | four-state reset check, floorplan and scan target check, formal proofs of the bank rules (`tests/formal/`), planted faults in `tests/cases/` |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` from it is signed off. It also needs Verilator,
Icarus Verilog, Yosys with `read_slang`, SymbiYosys with Yices, OpenROAD, KLayout, rumur (Debian
package, for `make model` only) and the ASAP7 platform of
OpenROAD-flow-scripts, all used where they are installed.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff`, the
reference model's self-test, the four-state reset simulation and its planted fault, the
formal proofs of the bank rules and their planted faults, the flow through placement, `signoff run --early` on the placed database, and the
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
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/rau.toml --record` and the project's own scripts: scan shift simulation through every chain, four-state reset simulation, utilization and outline, Vt mix and the compliance report, each script with its planted fault; the block is flat, so no timing across a hierarchy is run. Release 1.0 (run 16) is one `make signoff` from a clean checkout, 2 h 25 min; it ends `signoff: 2 failed` (the sign-off run on clock pin slew, and the compliance report on rule 1) |
| `make model` | both Murphi models (outside CI) |
| `make model-faults` | planted model faults, each must give a counterexample |
| `make check-formal` | proofs of the response buffer's read-ahead and of the record bank choice (specification, section 11.3); `check-formal-fault` plants a fault in each, and each must give a counterexample |
| `make lint` | Verilator lint of the RTL |
