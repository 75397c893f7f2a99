=========================================
Run 33: layout of commit 4a2ee16, stopped
=========================================

Run 33 laid out commit 4a2ee16 for release 1.7: ``make signoff`` of that
commit from a clean clone placed beside the locked limits, on a build folder
that started empty, 8 threads, with the pending list empty. It started at
16:44 and ended the trunk stage at 18:53. The end of the working session
stopped it in detailed routing, and its build folder did not survive on the
next machine, so the same commit is laid out again from synthesis as run 34
(``34_release.rst``, which also gives the cause and fix). Run 33 is no
release.

Times are from the stage stamps of the build folder. Table 1 gives the
stages that ended.

.. list-table:: Table 1. Run 33 by stage
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, scan, rules
     - 106,746 cells
     - 3.6 min
   * - floorplan
     - 208.656 x 272.160 um, as frozen
     - 2.7 min
   * - placement
     - setup +10.6 ps at ideal clocks, on the sort stage's ``s1``
       registers; hold -10.3 ps before the tree
     - 36.8 min
   * - clock
     - setup +8.0 ps, hold -0.9 ps (repaired at global route); 0 port
       registers outside the bound at either corner (1,512 ``clk``
       registers against 55.6 ps)
     - 19.0 min
   * - global route
     - no overflow; setup +1.2 ps, hold +5.0 ps; clock pin slew 56.0 ps
       at TT, none over 60
     - 18.8 min
   * - trunk
     - 847 trunk nets, 839 held in the first round and 8 in the second, 0
       left to detailed routing
     - 47.7 min
   * - detailed route
     - started at 18:53, stopped by the session's end
     - not ended

The change orders, final stage, views, own scripts and sign-off run did not
run.
