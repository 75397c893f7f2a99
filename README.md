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

![routed rau](runs/final_small.png)

The block is **not signed off**. Run 11 has been taken through placement,
the clock tree, global and detailed routing (no violations), the change order
stage, fill and the GDS, and the whole sign-off run has been made on it
(`signoff run --record`, flow of commit de9e7fe; figures in
`runs/signoff.csv`). Its verdict is SIGNOFF FAIL: setup is met at every
corner in both modes, and the misses are hold at a few endpoints, slew,
port-register skew at 9 endpoints, IR drop 0.5 points over its limit, two M6
and V7 design rules at the power grid's via stacks, the RTL-to-netlist
comparison and the clock trunk layer rule, each in `signoff/pending` with its
figure. The same run found 146 crossings and 40 unread inputs without an
entry; the entries were added while it ran (commit 24dd8eb), and
`signoff run --only structure,crossings` then passed. The RTL is frozen at
commit a811784 with the outline 208.656 x 272.160 um (56,787.8 um2), derived
in the specification, section 8.1.

Since run 11 the clock structure and the power grid have been redesigned
(specification, sections 8.4 and 8.5, reviewed in `doc/design_review.rst`,
rows C1 to C8), and the RTL was changed after freeze for the RTL-to-netlist
report (specification, section 12; the check proves every register of the new
synthesized netlist). Runs 12 to 14 took the new structure through the clock
stage and global routing (`runs/12_clock.rst`, `runs/13_hold.rst`): mean flop
arrival at SS 395 ps against 528, 1,955 hold buffers against 11,076, every
port register within 55.6 ps of the mean at SS and FF, no cell without a load,
and no overflow. No whole sign-off run has been made on them yet, so the
table below still gives run 11's routed figures.

## Targets and results

Each figure names the run that gave it. Runs are described in `runs/`; the
routed figures are from the sign-off run of run 11 at commit de9e7fe unless
another commit is named.

| target | required | measured | run, commit |
|---|---|---|---|
| Beat rate, single-sector workload | 1,000 per 1,000 cycles | 1,000 (both phases) | sign-off bench, de9e7fe |
| Remote ops and responses | 1,000 per 1,000 cycles | 1,000 and 1,000 | sign-off bench, de9e7fe |
| Response to first lane result | at most 7 cycles | 5 | sign-off bench, de9e7fe |
| Testbench coverage | 90% of lines and of branches | 100.0% of lines, 99.7% of branches | sign-off `coverage`, de9e7fe |
| Mutants caught | all | 100% of the draw, 100% of control mutants | sign-off `mutants`, de9e7fe |
| Testbench on the netlists | every run passes | synthesized and final netlist: all runs pass (`gatesim`, 24 items) | run 11, de9e7fe |
| Core clock, setup at SS with 5% OCV | 1,111 ps, slack at least 0 | functional mode +5.7 ps at SS, +106.0 ps at TT, +153.6 ps at FF; shift mode +598.5, +741.5 and +815.5 ps | run 11, de9e7fe |
| Hold, every corner | slack at least 0 | 36 endpoints miss at FF (worst -26.5 ps), 7 at SS (-32.8 ps), 6 at TT; with the RVT hold swaps of 541c781, 6 at FF (-21.1 ps), 5 at SS, 3 at TT | run 11, de9e7fe; 541c781 |
| Port registers against the mean clock arrival | within 55 ps at both corners | after the tree 1,511 of 1,511 within; after routing 9 of 1,571 over at SS (worst 65.6 ps) and 1 at TT | run 11, de9e7fe |
| Routing | no overflow, no router violation | global 0 overflow; detailed 0 violations after 8 passes; sign-off `routing`: 0 router violations, 1,063,791 um of wire, 1,286,575 vias | run 11, de9e7fe |
| DRC, LVS | no violation | DRC: 255 markers of M6.W.2 and 38 of V7.M7.EN.1 on 118 of 588 windows; LVS: clean | run 11, de9e7fe |
| Static IR drop | at most 3% per rail | VDD 3.51%, VSS 3.27%, at the operand store SRAMs | run 11, de9e7fe |
| Power | reported | 128.0 mW at TT over the bench's workload: SRAMs 68.0 (with their stated power), sequential 22.1, combinational 27.6, clock 10.3; leakage 1.9 | run 11, de9e7fe |
| Placed instances | about 50,000 | 125,156 placed after routing (116,520 standard cells, 8,622 taps, 14 macros), fill aside | run 11, de9e7fe |
| SRAM macros | 14 | 14 | run 11 |
| Outline | height 1.3 x width, 50% utilization | 208.656 x 272.160 um; 49.4% of the core after routing, repair buffers left out (final floorplan check) | run 11, de9e7fe |
| SLVT share | at most 35% of instances | 0.42% (491 of 116,520 standard cells) | run 11, de9e7fe |
| Scan | 32 chains, clock gating throughout | 32 chains (31 of 554 to 555 flops on `clk`, one of 68 on `reg_clk`), 170 clock gates; scan shift simulation of the final netlist passes through every chain | run 11, de9e7fe |
| Manufacturability rules | zero violations in the routed database | rule 1 (clock trunks on M6-M7): 274 of 611 trunk nets; rule 2 (padding): 0 of 28,652 cells; rule 3 (reserved M7 tracks): 0 of 8,195 shapes | run 11, de9e7fe |

`ENTRIES` is 16, the smallest accepted value, because even there the
synthesized netlist holds 101,756 cells (run 07). The excess over the estimate
of 50,000 placed instances is stated in run 01; the design was not cut to
reach it.

## What is open

The list of misses with their figures is `signoff/pending`, from the whole
sign-off run of run 11; `runs/11_route.rst` gives their causes. Work since
then, judged before detailed routing or on one routed database without a
sign-off run, stands against each:

- Hold: 36 endpoints at FF, 7 at SS and 6 at TT on run 11, by up to 32.8 ps, mostly scan inputs and SRAM write data. The new clock structure and the kit's delay cells for hold repair take the clock stage from 11,076 to 1,955 hold buffers (run 14), with hold met at the flow's estimate; the flow's port timing is being aligned with sign-off's (several corners in one session pick another reference register for the mean clock arrival).
- Slew: 24 data pins over 320 ps at SS and 584 clock pins over 60 ps at TT on run 11. Repair now works to 20% below the limits after stitching and at global routing, and no gate drives registers directly; not yet measured by sign-off.
- Port-register skew: 9 of 1,571 over 55.6 ps after routing on run 11. On runs 12 to 14 every port register lies within it at SS and FF after the clock stage; not yet measured after routing.
- IR drop: 3.51% (VDD) and 3.27% (VSS) on run 11. The rebuilt grid lowers the flow's estimate at placement from 3.97% to 2.79% on VDD (run 12); sign-off has not measured it.
- RTL against the final netlist: fixed at the cause (specification, section 12); the check proves every register of the new synthesized netlist, and a whole run has to confirm it on the final netlist.
- DRC at the grid's via stacks (M6.W.2, V7.M7.EN.1): the grid is rebuilt with one strap layer per via layer; the kit's deck, run on a drawn 22 x 22 um patch of it, found only the auxiliary classes that a stock block has; not yet run on a routed block.
- Manufacturability rule 1: the H-tree's long nets now route on M6 and M7, and the report counts every net that drives a clock cell (no mixed nets were found). On run 13's detail-routed database 476 of 827 trunk nets still have segments of 0.6 to 3.1 um below M6, all short hops between neighbouring clock cells (tree builder's root buffers, gates to their root buffers, taps); `runs/13_hold.rst`.
- The `reg_clk` scan chain holds the whole register domain and cannot be
  within 20% of the `clk` chains (specification, section 9).
- The block holds more than twice the estimated 50,000 instances at the
  smallest `ENTRIES`.
- Run time: detailed routing takes about 2.5 hours at 41.5 GB on 8 threads (run 13). From the stage times of runs 12 and 13 and run 11's sign-off run, `make signoff` would take about 6.5 hours, over the 5 it aims at.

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
figure, which comes from the flow's own timing-driven placement. Other
targets:

| target | does |
|---|---|
| `make synth`, `scan`, `floorplan`, `place`, `clock`, `route`, `trunk`, `droute`, `eco`, `final` | flow stages; each is redone only when its inputs' content changes; `trunk` detail-routes the clock trunk alone on M6 and M7 and holds it through `droute`; `final` writes the routed database, DEF, netlist and GDS |
| `make views` | hand-off views from the final database: GDS, LEF abstract with the reserved M7 tracks open, Liberty of both modes at SS and FF, SPEF at SS and FF, netlists with and without supplies, stand-alone SDC of each mode, compliance report |
| `make views-check` | each view read back by its consumer (OpenROAD, KLayout, OpenSTA) and the models' port timing compared with the block's; `views-check-fault` plants a renamed pin |
| `make ir-place` | static IR drop estimate of the placed grid with a flat toggle rate, for judging the grid before routing |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/rau.toml --record` and the project's own scripts: scan shift simulation through every chain, four-state reset simulation, utilization and outline, Vt mix and the compliance report, each script with its planted fault; the block is flat, so no timing across a hierarchy is run. Run 11's final database went through each of these steps, run one by one |
| `make model` | both Murphi models (outside CI) |
| `make model-faults` | planted model faults, each must give a counterexample |
| `make lint` | Verilator lint of the RTL |
