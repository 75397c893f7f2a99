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

The block is **not signed off**. It has been taken through placement, the
clock tree and global routing without overflow, each with timing and hold
repair (run 11). Detailed routing has not finished, so there is no routed
database, no GDS and no whole sign-off run yet. The RTL is
frozen at commit a811784 with the outline 208.656 x 272.160 um (56,787.8 um2),
derived in the specification, section 8.1.

## Targets and results

Each figure names the run that gave it. Runs are described in `runs/`.
Timing after placement and the clock tree is at the placement's parasitic
estimate, and after global routing at the global route's.

| target | required | measured | run, commit |
|---|---|---|---|
| Beat rate, single-sector workload | 1,000 per 1,000 cycles | 1,000 (both phases) | bench `+test=workload`, 71bed6d |
| Remote ops and responses | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench `+test=workload`, 71bed6d |
| Response to first lane result | at most 7 cycles | 5 | bench `+test=latency`, 71bed6d |
| Testbench coverage | 90% of lines and of branches | 100.0% of lines, 99.7% of branches | `signoff --only coverage`, 71bed6d |
| Mutants caught | all | 100% of the draw, 100% of control mutants | `signoff --only mutants`, 71bed6d |
| Testbench on the synthesized netlist | every run passes | 12 of 12 runs pass | `signoff --only gatesim`, a811784 |
| Core clock, setup at SS with OCV | 1,111 ps, slack at least 0 | +3.4 ps after placement (ideal clock); -1.6 ps after the clock tree; -31.5 ps (TNS -500 ps, 16 endpoints) after global routing | run 11, 71ba539 |
| Hold at FF | slack at least 0 | +5.0 ps after global routing, with 11,483 hold buffers | run 11, 71ba539 |
| Port registers against the mean clock arrival | within 55 ps at both corners | 1,511 of 1,511 within after the clock tree | run 11, 71ba539 |
| Global routing | no overflow | 0 | run 11, 71ba539 |
| Placed instances | about 50,000 | 110,694 after placement (102,058 cells, 8,622 taps, 14 macros); 123,753 after the clock tree (115,117 cells) | run 11, 71ba539 |
| SRAM macros | 14 | 14 | run 07, a811784 |
| Outline | height 1.3 x width, 50% utilization | 208.656 x 272.160 um, 49.7% at the floorplan | run 11, 71ba539 |
| SLVT share | at most 35% of instances | 0% (LVT only) after the clock tree | run 11, 71ba539 |
| Scan | 32 chains, clock gating throughout | 32 chains (31 of 554 to 555 flops on `clk`, one of 68 on `reg_clk`), 170 clock gates | run 11, 71ba539 |
| Static IR drop | at most 3% per rail | not run | |
| Manufacturability rules | zero violations in the routed database | applied from the floorplan on; the report needs a routed database | |

`ENTRIES` is 16, the smallest accepted value, because even there the
synthesized netlist holds 101,756 cells (run 07). The excess over the estimate
of 50,000 placed instances is stated in run 01; the design was not cut to
reach it.

## What is open

The list of misses with their figures is `signoff/pending`. Detailed
routing of the run 11 database was started, ended its first pass with
33,616 violations after 46 minutes at 38.6 GB, and has not finished, so fill,
the GDS, the change order stage, the compliance report, IR drop, power, the
scan shift simulation of the final netlist and the whole sign-off run have
not been run. After global routing, setup misses by 31.5 ps on 16 endpoints:
the first sort registers, whose clock arrives 139 ps early once the trunks
are routed, and the enable of the ingress pin registers' clock gate. The
`reg_clk` scan chain holds the whole register domain and cannot be within
20% of the `clk` chains (specification, section 9). The block holds more
than twice the estimated 50,000 instances at the smallest `ENTRIES`.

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
| `make synth`, `scan`, `floorplan`, `place`, `clock`, `route`, `droute`, `eco`, `final` | flow stages; each is redone only when its inputs' content changes; `final` writes the routed database, DEF, netlist and GDS |
| `make views` | hand-off views: LEF abstract, Liberty and SPEF at the slow and fast corners, netlist, SDC and GDS |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/rau.toml --record` and the project's own scripts: scan shift simulation through every chain, four-state reset simulation, utilization and outline, Vt mix and the compliance report, each script with its planted fault; the block is flat, so no timing across a hierarchy is run. Neither this nor `make views` has run to its end yet |
| `make model` | both Murphi models (outside CI) |
| `make model-faults` | planted model faults, each must give a counterexample |
| `make lint` | Verilator lint of the RTL |
