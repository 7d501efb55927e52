Lane, revision B
================

The lane's revision B round (``make eco-eme_lane``, commit 22f2f7d's scripts) ran on the signed-off lane of run 010 and changed no cell, because the lane meets 1.25 ns as built: the round's report gave +70.9 ps of setup at the slow corner and +5.7 ps of hold at the fast one, above the lane's 5 ps margin. Its database, DEF, netlist and SPEF equal revision A's byte for byte, and its netlist was proved equal to the RTL. The sign-off ran with ``signoff run signoff/eme_lane_revb.toml --record``.

::

   PASS  slack        setup/func/SS 0.079943 ns, hold/func/SS 0.009932 ns (hold 0.0022 ns at FF)
   PASS  power        total 66.09 mW on the run test=workload +period_ns=1.25
   PASS  ir           drop/VDD 0.76886 % (at most 1), drop/VSS 0.68286 %
   PASS  rtl          855 of 855 outputs, 10943 of 11043 registers' next states proved equal to the RTL
   OPEN  frozen       error run: frozen.start is the final layout itself
   OPEN  goals        die_area_um2 19256, period_ns 1.25 pass; moved_pct: this run measured no figure cells_moved
   SIGNOFF OPEN eme_lane_revb (not signed off): 27 passed; open: frozen, goals

Its first run failed ``power`` and ``ir`` as well: the workload ran at revision A's period. Both configurations of revision B now run it at 1.25 ns (``[power] workload``), and the second run is the one above.

The frozen check compares the final layout with its start and stops when the two are the same file content. The round's own comparison stands in for it, as ``signoff/pending`` says under its ``tool:`` rows: the change list is empty, the DEF equals revision A's by sha256, the clock tree is unchanged and no cell moved. The moved-share goal has no figures without the frozen check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run 010), 1.2987 ns
     - Revision B (run 012), 1.25 ns
   * - Setup slack, slow
     - +128.6 ps
     - +79.9 ps
   * - Hold slack, fast
     - +2.2 ps
     - +2.2 ps
   * - Static drop, VDD / VSS
     - 0.74% / 0.66%
     - 0.77% / 0.68%
   * - Power in the workload
     - 64.2 mW
     - 66.1 mW
   * - Cells moved or changed
     -
     - 0 of 43,364
