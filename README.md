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

![placed rau](runs/place.png)

The block is **not signed off**. It has been taken through placement; clock
tree, routing, the whole sign-off run and the compliance report from a routed
database have not been run yet.

## Targets and results

Each figure names the run that gave it. Runs are described in `runs/`.

| target | required | measured | run, commit |
|---|---|---|---|
| Beat rate, single-sector workload | 1,000 per 1,000 cycles | 1,000 (both phases) | bench `+test=workload`, 7770db9 |
| Remote ops and responses | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench `+test=workload`, 7770db9 |
| Response to first lane result | at most 7 cycles | 5 | bench `+test=latency`, 7770db9 |
| Testbench coverage | 90% of lines and of branches | 100.0% of lines, 99.7% of branches | `signoff --only coverage`, 4d45c1b |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20; the survivor forwards a write arriving in the cycle its row is read, which legal traffic never produces | `signoff --only mutants`, c3523d8 |
| Core clock, setup at SS with OCV | 1,111 ps, slack at least 0 | -68.4 ps WNS, -21.1 ns TNS after placement, before the clock tree and timing repair | run 06, 6ae0093 |
| Hold at FF | slack at least 0 | -12.7 ps before the clock tree; not run after it | run 06, 6ae0093 |
| Placed instances | about 50,000 | 114,310 (104,910 cells, 9,386 taps, 14 macros) | run 06, 6ae0093 |
| SRAM macros | 14 | 14 | run 06, 6ae0093 |
| Outline | height 1.3 x width, 50% utilization | 209.5 x 272.2 um, 50.0% | run 06, 6ae0093 |
| SLVT share | at most 35% of instances | 0% (LVT only so far) | run 06, 6ae0093 |
| Static IR drop | at most 3% per rail | not run | |
| Scan | 32 chains, clock gating throughout | 17,560 scan flops and 171 clock gates placed, chains not stitched yet | run 06, 6ae0093 |
| Manufacturability rules | zero violations in the routed database | applied from the floorplan on; report not run | |

`ENTRIES` is 16, the smallest accepted value, because even there the
synthesized netlist holds 101,069 cells (run 01). The excess over the estimate
of 50,000 placed instances is stated in run 01; the design was not cut to
reach it.

## What is open

The list of misses with their figures is `signoff/pending`. Placed setup
slack has not yet come within 55 ps of the period: run 06 gives -68.4 ps, on
the select of the write buffer's forwarded copy in the return walk. The
clock tree, scan stitching, routing, the compliance report, IR drop and the
whole sign-off run have not been run. The `reg_clk` scan
chain holds the whole register domain and cannot be within 20% of the `clk`
chains (specification, section 9).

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
that counts the steps passed and failed. On this machine it takes about an
hour, most of it in timing-driven global placement, which is longer than the
20 minutes CI aims at. Other targets:

| target | does |
|---|---|
| `make synth`, `scan`, `floorplan`, `place` | flow stages; each is redone only when its inputs' content changes |
| `make model` | both Murphi models (outside CI) |
| `make model-faults` | planted model faults, each must give a counterexample |
| `make lint` | Verilator lint of the RTL |
