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

![routed rau, run 34](runs/34_final_small.png)

The block is **signed off**. Release 1.7 is commit 8aa20d0, run 34
(`runs/34_release.rst`): `make signoff` from a clean clone placed beside the
locked limits, on an empty build folder, with the pending list empty. Its RTL
is that of commit 4a2ee16; the flow stages ran at commit 71a143c, whose later
commits change only documents, and `make signoff` at 8aa20d0 found them up
to date by their content keys. It ended with SIGNOFF PASS, 28 checks passed,
sign-off's `lock` check among them, and every own script passing. The flow
stages took 3 h 1 min on 8 threads, and the views, the own scripts and the
sign-off run 1 h 7 min beside each other. The compliance report shows 0
violations of each manufacturability rule, with all 847 trunk nets on M6 and
M7. Setup and hold are met in both modes at SS, TT and FF (setup +12.7 ps at
SS, hold +2.1 ps at FF), and every port register lies within the bound of
the mean clock arrival (34.2 ps against 55.55 ps at SS).

Release 1.7 mends the return path of release 1.6 (design review, rows S17
to S19): the response buffer reads two slots in a cycle when no response
arrives, passes take the record banks in turn unless their rows in use differ
by eight, and a pass that would load a bank past seven writes waits in C1
instead of the walk. Results now come one a cycle for any order of responses,
every beat is taken in any order for round trips of up to 176 cycles at 16
entries and in op order up to 432 (interface, Table 8), and the bank rules
are proved (specification, section 11.3). Release 1.6 (e4ecbca, run 29)
passed sign-off but loses result cycles, and beats once the requester's tags
all wait for results, with responses in some orders that the interface
allows: it should not be integrated. Release 1.6 mended four faults of
release 1.5 (rows S13 to S16; specification, section 12): single-sector
beats whose ops carry two to four passes were not all taken, the first reads
after a register reset returned 0, STATUS read 0x1 before the transfer after
a core reset, and a counter read raced by a short core reset could capture a
changing snapshot. Release 1.5 (60c7596, run 27) has those faults. Runs 31
to 33 laid out commits 11dd563, 8fca10a and 4a2ee16 and were stopped before
a verdict, the first two when the bank choice changed and the third by the
end of a working session (`runs/31_layout.rst`, `runs/32_layout.rst`,
`runs/33_layout.rst`).
Earlier releases are listed by commit in
`runs/runs.rst`: 1.4 (6811291, run 25) passed sign-off but fails V7.M7.EN.1
on other DRC draws (run 26); 1.3 (69e1716, run 23) failed sign-off on the
port-register bound alone; 1.2 (5efe2ec, run 21) on data slew and routing;
1.1 (a1da99f, run 18) passed but failed rule 1 on 124 of 816 trunk nets.
The RTL was frozen at commit a811784 with the outline 208.656 x 272.160 um
(56,787.8 um2), derived in the specification, section 8.1, and changed after
freeze for the RTL-to-netlist report, at commit e4ecbca for the four mends
of release 1.6, and at commits 554dd5c to 4a2ee16 for the return path.

Change order 1 (CONTROL bit 8, `combine_off`; specification, section 13,
and interface, section 8) is **not signed off** and not part of release 1.7.
Its RTL and testbench patches, its sign-off configuration
`signoff/rau_co1.toml` and its ECO stage (`eco/co1.mk`, `flow/rau/co1.tcl`,
`flow/lib/change*`) run at commit cb69f8a, on release 1.5's RTL and routed
database, where `make co1-sources co1-synth co1-eco co1-final` builds it
(run 28). The ECO file maps release 1.5's netlist by name, so `eco/co1.mk`
is no longer included by the Makefile, and the testbench patch no longer
applies to the new testbench.

## Targets and results

Each figure names the run that gave it. Runs are described in `runs/`; the
routed figures are from the sign-off run of run 34, release 1.7, commit
8aa20d0, unless another run is named.

| target | required | measured | run, commit |
|---|---|---|---|
| Beat rate, single-sector workload | 1,000 per 1,000 cycles | 1,000 (both phases); 3,000 beats in 3,000 cycles in each multi-pass case of the `rates` run, and one result a cycle from queued responses | sign-off bench, run 34, 8aa20d0 |
| Remote ops and responses | 1,000 per 1,000 cycles | 1,000 and 1,000 | sign-off bench, run 34, 8aa20d0 |
| Response to first lane result | at most 7 cycles | 5 | sign-off bench, run 34, 8aa20d0 |
| Testbench coverage | 90% of lines and of branches | 100.0% of lines, 99.7% of branches | sign-off `coverage`, run 34, 8aa20d0 |
| Mutants caught | all | 100% of the draw, 100% of control mutants | sign-off `mutants`, run 34, 8aa20d0 |
| Testbench on the netlists | every run passes | synthesized and final netlist: all runs pass (`gatesim`, 24 items) | run 34, 8aa20d0 |
| Core clock, setup at SS with 5% OCV | 1,111 ps, slack at least 0 | functional mode +12.7 ps at SS, +93.7 ps at TT, +138.9 ps at FF; shift mode +690.5, +811.2 and +866.3 ps | run 34, 8aa20d0 |
| Hold, every corner | slack at least 0 | +16.1 ps at SS, +7.2 at TT, +2.1 at FF, both modes, no endpoint failing | run 34, 8aa20d0 |
| Scan enable in shift mode | within the shift period, hold met | timed from the pin with the scan inputs' budget; routed arrival at the 18,951 test enables 258.2 to 406.8 ps after the pin at SS, 169.3 to 297.5 ps at FF, slew 134.8 ps worst at SS | flow final timing, run 34, 8aa20d0 |
| Port registers against the mean clock arrival | within 55 ps at both corners | 0 of 1,569 over; farthest `rop_data[23]` at 34.2 ps at SS against 55.55, 26.3 at TT, 22.4 at FF | run 34, 8aa20d0 |
| Clock | insertion and slew | mean `clk` arrival 339.7 ps at SS, 256.4 at TT, 209.1 at FF, skew 79.3 ps at SS; clock pin slew 56.7 ps worst at TT (limit 60), 0 of 18,605 over | run 34, 8aa20d0 |
| Data slew and capacitance | within the limits | 0 over; worst slew 290.7 ps at SS (limit 320), capacitance 17.9 fF at FF (limit 23.04) | run 34, 8aa20d0 |
| Flow timing against sign-off | flow within sign-off's figures | setup and hold of both modes at SS, TT and FF equal to 0.1 ps (`runs/34_timing_table.txt`) | run 34, 8aa20d0 |
| Routing | no overflow, no router violation | global 0 overflow; detailed 0 violations after 6 passes; sign-off `routing`: 0 violations, 1,111,704 um of wire, 1,291,819 vias | run 34, 8aa20d0 |
| DRC, LVS | no violation | DRC: 0 violations (258 rules, 118 of 588 windows in the default draw; 12 other draws, seeds 11 to 22, 413 of 588 windows together, all pass); LVS: clean | run 34, 8aa20d0 |
| Static IR drop | at most 3% per rail | VDD 2.82% (19.8 mV), VSS 2.20% (15.4 mV), at the operand store SRAMs | run 34, 8aa20d0 |
| Power | reported | 126.2 mW at TT over the bench's workload: internal 76.7, switching 26.0, leakage 1.9 | run 34, 8aa20d0 |
| Placed instances | about 50,000 | 122,027 placed, fill aside, in the final database (logic 86,721, flops 18,605, clock gates 350, clock buffers 2,505, hold buffers 2,036, other repair buffers 275, port buffers 1,631, scan buffers 1,034, ties 234, taps 8,622, macros 14; 0 cells without a load) | run 34, 8aa20d0 |
| SRAM macros | 14 | 14 | run 34, 8aa20d0 |
| Outline | height 1.3 x width, 50% utilization | 208.656 x 272.160 um (56,788 um2, within the goal of 56,700 to 56,880) | run 34, 8aa20d0 |
| SLVT share | at most 35% of instances | 0.11% (130 of 113,391 standard cells) | run 34, 8aa20d0 |
| Scan | 32 chains, clock gating throughout | 32 chains (31 of 597 or 598 flops on `clk`, one of 68 flops on `reg_clk`; 18,601 scan flops), 174 clock gates from synthesis (350 after cloning); scan shift simulation of the final netlist passes through every chain | run 34, 8aa20d0 |
| Manufacturability rules | zero violations in the routed database | rule 1 (clock trunks on M6-M7): 0 of 847 trunk nets; rule 2 (padding): 0 of 33,072 cells; rule 3 (reserved M7 tracks): 0 of 20,772 shapes | run 34, 8aa20d0 |

`ENTRIES` is 16, the smallest accepted value, because even there the
synthesized netlist holds 101,756 cells (run 07). The excess over the estimate
of 50,000 placed instances is stated in run 01; the design was not cut to
reach it.

## What is open

Release 1.7 (run 34, `runs/34_release.rst`) passes sign-off with an empty
pending list. Sign-off's DRC judges 118 of the die's 588 windows in each
draw. On release 1.7 the default draw and 12 others (seeds 11 to 22)
judged 413 of them together (70.2%), with no marker outside the stock
rules. The windows never drawn were not judged. On
release 1.6 the default draw and 20 others (seeds 11 to 30) judged 437
windows together. Release 1.6 has the fault of row S17, release 1.5 (run
27) passed the same draws but has the faults of rows S13 to S16 of the
design review, and release 1.4 fails V7.M7.EN.1 on seeds 13, 15, 17 and 18
(run 26): none of them should be used.

The bank choice of release 1.7 takes fewer beats than the choice by load
of commit 11dd563 when responses come back one op id parity at a time
beyond the any-order bound (first item below). A bank choice that keeps the
first row of the interface's Table 8 and brings that rate back is not in
the RTL; it would need a layout of its own.

Limits of the mended design:

- With responses in any order every beat is taken for round trips of up to 256 - 4 x `ENTRIES` - 16 cycles (176 at 16 entries), and in the order of their ops up to 432. Beyond 176 a bank can run out of rows, and an order that keeps the walk on one bank then leaves beats waiting in C1, which no choice of banks avoids for every order (specification, section 6.3); the results still come one a cycle, and the bench's `return_beyond` case takes 3,753 beats in 4,000. Answered one op id parity at a time in phases of 144 cycles at round trips of 288 to 432, the block takes 6,801 to 6,929 beats in 8,000 cycles, against 7,278 to 7,303 with the bank choice by load of commit 11dd563, which refuses beats in op order (probe runs outside the project's bench, `runs/34_release.rst`, Table 3).
- The in-order bound of 432 cycles needs the two record banks to fill alike. Taking the banks in turn, with the spread of eight, keeps them close, and the rows that open entries leave unused take up the difference, but that is shown by workloads, not proved for every traffic (specification, section 6.3). The bench's `return_rows` and `return_turns` cases each catch an earlier bank choice at one round trip only (432, and 429 or 423 cycles); a neighbouring round trip did not show those faults.
- The proofs of the count of rows in use assume that the walk releases only rows in use, which is not proved. They show the bank rule as built, not a bound on the difference between the banks.
- A response that the RAU drops for an unknown or repeated id still holds its bank in E0, so the walk can wait a cycle behind it (specification, section 4.1); `make check-formal` shows a counterexample of seven cycles.
- The response buffer's read-ahead relies on the macros holding their read data over writes, which the kit's macros are taken to do (specification, section 4); a macro with write-through read data would need the head's data in flops.
- The raced counter reads of the `resets` run return a permitted value on release 1.5 as well, because the hazard is a capture of changing data that zero-delay simulation does not show; the assertion in `rau_regs` is what fails on release 1.5.
- Coverage leaves one branch unreached (349 of 350, sign-off's `coverage`, run 34): the zero of a counter read ended by a core reset before its acknowledge (`rau_regs.sv:277`).

Change order 1 is open: `rau_co1` has not been through sign-off, run 28's final netlist failed the scan shift simulation on gate names (the ECO file is fixed at cb69f8a but not run again), it has no hand-off views target, no DRC draws and no picture with the new cells marked, and the patched bench's extra mutant draws (seeds 2 and 3) left eight survivors in base logic without a better test. It is built on release 1.5, not on release 1.6 or 1.7.

Narrow margins and known limits:

- Hold at FF is +2.1 ps (+1.1 on run 29). Flat timing of a block inside a chip has been seen to read hold a few picoseconds worse than the block alone, so the chip should time the block's boundary flat or keep that margin.
- Manufacturability rule 1 is closed: 0 of 847 trunk nets on run 34, 0 of 872 on run 29, and 0 of 816 on runs 21, 23, 25 and 27 (124 on release 1.1). The cause, measured on run 18 (`runs/18_trunk_pins.txt`), was pin windows narrowed by the M5 supply straps and by neighbouring trunk pins; the fix places every trunk cell clear of both (specification, section 8.6).
- Setup at SS is +12.7 ps on run 34 (+9.4 on run 29), after 129 SLVT swaps in the change orders, on a path from `req_valid` into the enable of the ingress clock gate (`u_ingress.u_pin_gate.u_cell`).
- Clock pin slew is 56.7 ps at TT against the limit of 60 (run 34; 44.0 on run 29), at `u_combine.c2[577]`, after the change orders swapped the driver of the worst pins to SLVT (58.6 ps before).
- Static IR drop on VDD is 2.82%, within the 3% limit and 0.32 points over the block's 2.5% share.
- The `reg_clk` scan chain holds the whole register domain and cannot be
  within 20% of the `clk` chains (specification, section 9).
- The block holds more than twice the estimated 50,000 instances at the
  smallest `ENTRIES`.
- Run time: the flow stages of run 34 took 3 h 1 min on 8 threads, detailed routing 1 h 11 min of it at up to 43.5 GB of 48 GB, and the views, the own scripts and the sign-off run 1 h 7 min beside each other. Run 33 took 36.8 min for the same placement on an earlier machine against 27.6 here, and run 29's flow stages took 5 h 4 min.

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
