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

![routed rau, run 18](runs/final_small.png)

The block is **not signed off**, because the project's compliance report
fails rule 1. The `signoff` command itself gives SIGNOFF PASS. Release 1.1
is commit a1da99f, run 18 (`runs/18_release.rst`): one `make
signoff` from a clean checkout of commit 88e4aeb on an empty build folder,
3 h 33 min. Commit a1da99f has the same flow files as 88e4aeb. That run's
own verdict was SIGNOFF FAIL only because the pending list of 88e4aeb still
carried two rows of clock pin slew, which the run no longer fails.
a1da99f removes those rows, and its sign-off run of the same database ends
SIGNOFF PASS, with 27 checks passed (`runs/18_signoff_a1da99f.txt`). The
verdict therefore comes from a later commit's sign-off run on an earlier
commit's database, and because the clone had no locked limits beside it,
sign-off's `lock` check was not applicable. Run 18c, one `make signoff` of
a clean clone of commit fe34409 (the flow files and pending list of
a1da99f) placed beside the locked limits, ended SIGNOFF PASS with 28
checks passed, `lock` among them, and the setup, hold, power and wire
length of run 18.
Setup and hold are met in both modes at SS, TT and FF (setup +12.9 ps at
SS, hold +1.9 ps at FF). Clock pin slew is 32.8 ps worst at TT. DRC, LVS,
routing, IR drop, the RTL-to-netlist check, the bench on the netlists and
the port-register spread all pass. Of the project's own scripts, the
compliance report fails rule 1 (124 of 816 clock trunk nets with segments
below M6), after three attempts that are listed in `signoff/pending`. Scan
shift, four-state reset, floorplan and outline, Vt mix and the views'
read-back pass. Release 1.0 (commit 7147fe2, run 16) failed sign-off on
clock pin slew. Releases are listed by commit in `runs/runs.rst`. The RTL
is frozen at commit a811784 with the outline 208.656 x 272.160 um
(56,787.8 um2), derived in the specification, section 8.1, and
changed after freeze only for the RTL-to-netlist report (specification,
section 12).

## Targets and results

Each figure names the run that gave it. Runs are described in `runs/`; the
routed figures are from the sign-off run of run 18, release 1.1, flow of
commit 88e4aeb, unless another run is named.

| target | required | measured | run, commit |
|---|---|---|---|
| Beat rate, single-sector workload | 1,000 per 1,000 cycles | 1,000 (both phases) | sign-off bench, run 18, 88e4aeb |
| Remote ops and responses | 1,000 per 1,000 cycles | 1,000 and 1,000 | sign-off bench, run 18, 88e4aeb |
| Response to first lane result | at most 7 cycles | 5 | sign-off bench, run 18, 88e4aeb |
| Testbench coverage | 90% of lines and of branches | 100.0% of lines (1,043 of 1,043), 99.7% of branches (346 of 347) | sign-off `coverage`, run 18, 88e4aeb |
| Mutants caught | all | 100% of the draw (30 of 30), 100% of control mutants (20 of 20) | sign-off `mutants`, run 18, 88e4aeb |
| Testbench on the netlists | every run passes | synthesized and final netlist: all runs pass (`gatesim`, 24 items) | run 18, 88e4aeb |
| Core clock, setup at SS with 5% OCV | 1,111 ps, slack at least 0 | functional mode +12.9 ps at SS, +95.4 ps at TT, +142.2 ps at FF; shift mode +636.4, +781.6 and +859.9 ps | run 18, 88e4aeb |
| Hold, every corner | slack at least 0 | +18.9 ps at SS, +9.7 at TT, +1.9 at FF, both modes, no endpoint failing | run 18, 88e4aeb |
| Port registers against the mean clock arrival | within 55 ps at both corners | 0 of 1,570 over; worst 49.2 ps at SS, 37.5 at TT, 30.8 at FF (`rop_valid`) | run 18, 88e4aeb |
| Clock | insertion and slew | mean `clk` arrival 339.4 ps at SS, 256.9 at TT, 210.1 at FF; clock pin slew 32.8 ps worst at TT (limit 60), 0 of 17,274 over | run 18, 88e4aeb |
| Data slew and capacitance | within the limits | 293.9 ps worst at SS (limit 320), 0 pins over; capacitance 0 over | run 18, 88e4aeb |
| Flow timing against sign-off | flow within sign-off's figures | setup and hold of both modes at SS, TT and FF equal to 0.1 ps (`runs/18_timing_table.txt`) | run 18, 88e4aeb |
| Routing | no overflow, no router violation | global 0 overflow; detailed 0 violations after 6 passes; sign-off `routing`: 0 violations, 1,042,394 um of wire, 1,184,889 vias | run 18, 88e4aeb |
| DRC, LVS | no violation | DRC: 0 violations (258 rules, 118 of 588 windows); LVS: clean | run 18, 88e4aeb |
| Static IR drop | at most 3% per rail | VDD 2.81% (19.7 mV), VSS 2.18% (15.3 mV), at the operand store SRAMs | run 18, 88e4aeb |
| Power | reported | 125.7 mW at TT over the bench's workload: internal 76.4, switching 25.8, leakage 1.9; clock 11.2, sequential 22.0, combinational 24.7 | run 18, 88e4aeb |
| Placed instances | about 50,000 | 116,759 placed, fill aside, in the final database (logic 83,127, flops 17,274, clock gates 331, clock buffers 2,358, hold buffers 1,958, other repair buffers 1,178, port buffers 1,631, scan buffers 32, ties 234, taps 8,622, macros 14; 0 cells without a load) | run 18, 88e4aeb |
| SRAM macros | 14 | 14 | run 18, 88e4aeb |
| Outline | height 1.3 x width, 50% utilization | 208.656 x 272.160 um (56,788 um2, within the goal of 56,700 to 56,880) | run 18, 88e4aeb |
| SLVT share | at most 35% of instances | 0.12% (131 of 108,123 standard cells) | run 18, 88e4aeb |
| Scan | 32 chains, clock gating throughout | 32 chains (31 of 554 to 555 flops on `clk`, one of 68 on `reg_clk`; 17,270 scan flops), 170 clock gates in the RTL (331 after cloning); scan shift simulation of the final netlist passes through every chain | run 18, 88e4aeb |
| Manufacturability rules | zero violations in the routed database | **rule 1 (clock trunks on M6-M7): 124 of 816 trunk nets**; rule 2 (padding): 0 of 28,925 cells; rule 3 (reserved M7 tracks): 0 of 17,982 shapes | run 18, 88e4aeb |

`ENTRIES` is 16, the smallest accepted value, because even there the
synthesized netlist holds 101,756 cells (run 07). The excess over the estimate
of 50,000 placed instances is stated in run 01; the design was not cut to
reach it.

## What is open

The list of misses with their figures is `signoff/pending`, from release
1.1 (run 18, `runs/18_release.rst`):

- Manufacturability rule 1: 124 of 816 trunk nets have segments below M6 longer than the pin access on run 18 (119 on run 17, 278 on release 1.0). Three attempts: the trunk routed first and alone on M6 and M7 and held through detailed routing (487 to 490 nets kept); cutting every pin window apart (429 kept, reverted); and a second round with cut windows for the nets that the first round left (commit aad315d, 653 kept). Of the 163 that neither round keeps, 161 are named in the router's remaining violations: spacing and shorts of the trunk's via stacks against the M5 supply stripes and against one another (specification, section 8.6). Keeping the pin windows clear of the M5 stripes is the next step and has not been tried. Open.
- Clock pin slew, which failed release 1.0 (60.18 ps at TT), is closed: the clock stage moves leaf buffers to the median of their registers (commit 88e4aeb), and run 18's sign-off finds 32.8 ps worst at TT. The change orders' SLVT swap of a routed leaf driver (commit 840c848) was not needed on run 18.
- Corner spacing at the trunk's via stacks, open on run 15, is closed: detailed routing draws the held trunk as obstructions on M2 to M5 (commit 290bb30), and run 16's sign-off finds 0 DRC violations and 0 router violations.
- Hold, open on run 13, is met on runs 16 and 18 in both modes at every corner (+1.9 ps at FF on run 18, after 4 RVT swaps in the change orders, which take their cells through the timer's objects since commit bc3f3e9).
- The `reg_clk` scan chain holds the whole register domain and cannot be
  within 20% of the `clk` chains (specification, section 9).
- The block holds more than twice the estimated 50,000 instances at the
  smallest `ENTRIES`.
- Run time: `make signoff` took 3 h 33 min on run 18, inside the 5 hours it aims at, with a trial and CI beside it for its first 25 minutes: the trunk stage's two rounds 38 min at a peak of 26.3 GB, detailed routing 57 min at 41.5 GB on 8 threads (of 48 GB), the sign-off run 50 min beside the views and the own scripts. Run 16, with one trunk round and nothing beside it, took 2 h 25 min.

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
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/rau.toml --record` and the project's own scripts: scan shift simulation through every chain, four-state reset simulation, utilization and outline, Vt mix and the compliance report, each script with its planted fault; the block is flat, so no timing across a hierarchy is run. Release 1.0 (run 16) is one `make signoff` from a clean checkout, 2 h 25 min; it ends `signoff: 2 failed` (the sign-off run on clock pin slew, and the compliance report on rule 1) |
| `make model` | both Murphi models (outside CI) |
| `make model-faults` | planted model faults, each must give a counterexample |
| `make lint` | Verilator lint of the RTL |
