===========================================================
Run 15b: detailed routing with the held trunk as obstructions
===========================================================

Run 15b is run 15 (``15_trunk.rst``) from its trunk stage's database on,
with the detailed routing of commit 290bb30 and the ``make signoff`` of
commit 675a6c2. The stages up to the trunk stage were run 15's (commit
42cdecb, 9b37844 from the trunk stage on); the build folder was a copy of
run 15's, so only detailed routing, the change orders, the final stage and
the sign-off run were redone. The machine that held its folder was
replaced afterwards, so its reports are not committed; the figures below
were read from its logs while it ran.

Why
===

Run 15's sign-off run failed DRC on 7 corner-to-corner spacing markers
(M2.S.6 1, M3.S.6 6) and the routing check on 26 corner-spacing violations,
all at trunk via stacks held as special nets. A probe on run 15's database
found the cause: the detailed router's own check (``drt::check_drc``) skips
corner-to-corner spacing against a special net's shapes. With the trunk as a
special net, 5 of 6 probed markers were not reported; with the same shapes
drawn as obstructions, all 6 were. Commit 290bb30 therefore draws every held
trunk shape on M2 to M5 (segments and via boxes) as an obstruction while
detailed routing runs, and removes the obstructions before the database is
written.

Figures
=======

.. list-table:: Table 1. Run 15b
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - detailed route
     - 25,161 obstructions drawn; violations after each pass 35,124, 6,393,
       4,919, 190, 1, 1, 0; 490 trunk nets given back their wires; peak
       41.4 GB on 8 threads
     - 1 h 53 min
   * - change orders
     - 100 SLVT swaps, setup +7.4 ps at SS; the hold swaps changed 1 cell
       and left hold at -1.7 ps at FF on 3 endpoints (worst
       ``history_vector[0][113]`` SI from ``history_vector[3][108]`` QN,
       -1.66 ps; ``rop_data[10]`` SI, -0.63 ps; one path from
       ``scan_in[26]``)
     - 9 min
   * - final
     - functional mode setup +7.3, +89.2 and +135.6 ps at SS, TT and FF,
       hold +1.9, +0.9 and -1.7 ps; shift mode setup +649.6, +792.2 and
       +867.2 ps
     - about 22 min

Sign-off, as far as it had run
==============================

The sign-off run was cut off with the machine before its routing check
ended. Of the checks that had ended: design, size, structure, bench,
coverage, placement, equiv, crossings, grid, rtl (6 of 6), gatesim, LVS,
mutants, electrical, parasitics, corners, power and macros pass. ``slack``
fails on hold at 3 of 36,653 endpoints, -1.656 ps at FF, the same three
that the flow's final timing found. ``drc`` failed only because the pending
rows of M2.S.6 and M3.S.6 had nothing under them: the corner-spacing
markers of run 15 are gone. The routing check's verdict was not seen.

The hold swaps
==============

Why the change orders swapped one cell where three endpoints failed: they
looked cells up by name in the database, which misses names with brackets
such as ``history_vector[0][113]``, and scaled the timer's setup slack,
already in ps, by 1e12 again. Commit bc3f3e9 takes the cells through the
timer's objects and reads the slack as it is. Tried on run 15b's routed
database in a scratch folder: 4 cells to RVT, hold from -1.7 to +0.3 ps at
FF, setup +7.4 ps at SS. The whole change order and final stages of that
commit were not run on run 15b before the machine was replaced; run 16
carries it.
