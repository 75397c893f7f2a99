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

The block is **not signed off**. Release 1.2 is commit 5efe2ec, run 21
(`runs/21_release.rst`): one `make signoff` of that commit from a clean
clone placed beside the locked limits, on an empty build folder, 3 h 14
min, with sign-off's `lock` check passed. Its verdict is SIGNOFF FAIL on
two checks: `electrical`, where 25 test-enable pins of clock gate clones
reach 456.5 ps of slew at SS against 320 ps, and `routing`, with one
corner-spacing violation on M6 beside a held trunk net. Both are fixed in
the flow by commit b85aa2e and listed in `signoff/pending` until a full run
has been through sign-off. The compliance report passes for the first time,
with 0 violations of each manufacturability rule: the clock stage now
places every trunk cell clear of the supply straps and of other trunk pins
(run 19), and all 816 trunk nets route on M6 and M7. The scan enable tree is
planned at placement and timed in shift mode (run 20). Setup and hold are
met in both modes at SS, TT and FF (setup +5.1 ps at SS, hold +3.2 ps at
FF). Scan shift, four-state reset, floorplan and outline, Vt mix and the
views' read-back pass. Release 1.1 (commit a1da99f, run 18) passed sign-off
but failed rule 1 on 124 of 816 trunk nets; release 1.0 (commit 7147fe2, run
16) failed sign-off on clock pin slew. Releases are listed by commit in
`runs/runs.rst`. The RTL is frozen at commit a811784 with the outline
208.656 x 272.160 um (56,787.8 um2), derived in the specification, section
8.1, and changed after freeze only for the RTL-to-netlist report
(specification, section 12).

## Targets and results

Each figure names the run that gave it. Runs are described in `runs/`; the
routed figures are from the sign-off run of run 21, release 1.2, commit
5efe2ec, unless another run is named.

| target | required | measured | run, commit |
|---|---|---|---|
| Beat rate, single-sector workload | 1,000 per 1,000 cycles | 1,000 (both phases) | sign-off bench, run 21, 5efe2ec |
| Remote ops and responses | 1,000 per 1,000 cycles | 1,000 and 1,000 | sign-off bench, run 21, 5efe2ec |
| Response to first lane result | at most 7 cycles | 5 | sign-off bench, run 21, 5efe2ec |
| Testbench coverage | 90% of lines and of branches | 100.0% of lines, 99.7% of branches | sign-off `coverage`, run 21, 5efe2ec |
| Mutants caught | all | 100% of the draw, 100% of control mutants | sign-off `mutants`, run 21, 5efe2ec |
| Testbench on the netlists | every run passes | synthesized and final netlist: all runs pass (`gatesim`, 24 items) | run 21, 5efe2ec |
| Core clock, setup at SS with 5% OCV | 1,111 ps, slack at least 0 | functional mode +5.1 ps at SS, +96.1 ps at TT, +143.5 ps at FF; shift mode +627.1, +774.8 and +854.4 ps | run 21, 5efe2ec |
| Hold, every corner | slack at least 0 | +13.8 ps at SS, +9.1 at TT, +3.2 at FF, both modes, no endpoint failing | run 21, 5efe2ec |
| Scan enable in shift mode | within the shift period, hold met | timed from the pin with the scan inputs' budget; routed arrival at the test enables 269.9 to 508.2 ps after the pin at SS, 173.8 to 374.4 ps at FF | run 21, 5efe2ec |
| Port registers against the mean clock arrival | within 55 ps at both corners | 0 of 1,570 over; worst 52.0 ps at SS, 39.1 at TT, 31.9 at FF (`rop_valid`) | run 21, 5efe2ec |
| Clock | insertion and slew | mean `clk` arrival 337.6 ps at SS, 254.6 at TT, 207.5 at FF; clock pin slew 32.2 ps worst at TT (limit 60), 0 of 17,274 over | run 21, 5efe2ec |
| Data slew and capacitance | within the limits | **25 pins over 320 ps at SS** (worst 456.5 ps, clock gate clones' test enables; fixed in b85aa2e, not yet run); capacitance 0 over | run 21, 5efe2ec |
| Flow timing against sign-off | flow within sign-off's figures | setup and hold of both modes at SS, TT and FF equal to 0.1 ps (`runs/21_timing_table.txt`) | run 21, 5efe2ec |
| Routing | no overflow, no router violation | global 0 overflow; detailed 0 violations after 6 passes; **sign-off `routing`: 1 corner-spacing violation on M6** (fixed in b85aa2e, not yet run), 1,053,618 um of wire, 1,196,695 vias | run 21, 5efe2ec |
| DRC, LVS | no violation | DRC: 0 violations (258 rules, 118 of 588 windows); LVS: clean | run 21, 5efe2ec |
| Static IR drop | at most 3% per rail | VDD 2.81% (19.7 mV), VSS 2.18% (15.3 mV), at the operand store SRAMs | run 21, 5efe2ec |
| Power | reported | 125.7 mW at TT over the bench's workload: internal 76.4, switching 25.8, leakage 1.9 | run 21, 5efe2ec |
| Placed instances | about 50,000 | 116,455 placed, fill aside, in the final database (logic 83,131, flops 17,274, clock gates 331, clock buffers 2,358, hold buffers 1,911, other repair buffers 331, port buffers 1,631, scan buffers 618, ties 234, taps 8,622, macros 14; 0 cells without a load) | run 21, 5efe2ec |
| SRAM macros | 14 | 14 | run 21, 5efe2ec |
| Outline | height 1.3 x width, 50% utilization | 208.656 x 272.160 um (56,788 um2, within the goal of 56,700 to 56,880) | run 21, 5efe2ec |
| SLVT share | at most 35% of instances | 0.44% (470 of 107,819 standard cells) | run 21, 5efe2ec |
| Scan | 32 chains, clock gating throughout | 32 chains (31 on `clk`, one of 68 flops on `reg_clk`; 17,270 scan flops), 170 clock gates in the RTL (331 after cloning); scan shift simulation of the final netlist passes through every chain | run 21, 5efe2ec |
| Manufacturability rules | zero violations in the routed database | rule 1 (clock trunks on M6-M7): 0 of 816 trunk nets; rule 2 (padding): 0 of 28,925 cells; rule 3 (reserved M7 tracks): 0 of 19,819 shapes | run 21, 5efe2ec |

`ENTRIES` is 16, the smallest accepted value, because even there the
synthesized netlist holds 101,756 cells (run 07). The excess over the estimate
of 50,000 placed instances is stated in run 01; the design was not cut to
reach it.

## What is open

Release 1.2 (run 21, `runs/21_release.rst`) failed sign-off on two
misses, both fixed in the flow after it (commit b85aa2e) and not yet through
a full sign-off run; the pending list is empty ahead of the next release run:

- Slew at 25 test-enable pins of clock gate clones, up to 456.5 ps at SS against 320 ps, on scan enable leaves that each clone's original gate had stretched across the core (up to 233 um). Each clone now joins the nearest leaf; run 22's clock stage estimates 151.8 ps worst at SS.
- One corner-spacing violation on M6 between the held trunk net `clock_tap_net_20` and a signal net. Detailed routing now draws the held trunk as obstructions up to M7.
- Manufacturability rule 1 is closed: 0 of 816 trunk nets on run 21 (124 on release 1.1). The cause, measured on run 18 (`runs/18_trunk_pins.txt`), was pin windows narrowed by the M5 supply straps and by neighbouring trunk pins; the fix places every trunk cell clear of both (specification, section 8.6).
- Port-register spread at SS is 52.0 ps against 55.6 ps on run 21, 2.8 ps closer to the bound than run 18's 49.2 ps.
- Setup at SS is +5.1 ps on run 21, against +12.9 ps on run 18, after 470 SLVT swaps in the change orders.
- Static IR drop on VDD is 2.81%, within the 3% limit and 0.31 points over the block's 2.5% share.
- The `reg_clk` scan chain holds the whole register domain and cannot be
  within 20% of the `clk` chains (specification, section 9).
- The block holds more than twice the estimated 50,000 instances at the
  smallest `ENTRIES`.
- Run time: `make signoff` took 3 h 14 min on run 21 (trunk stage 17 min, detailed routing 57 min at a peak of 42.1 GB on 8 threads of 48 GB, views, own scripts and the sign-off run 58 min).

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
