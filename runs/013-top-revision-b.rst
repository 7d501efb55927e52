Top, revision B
===============

The top's revision B round (``make eco-eme_top``) ran on the signed-off top of run 011, with the views of the lane's round at 1.25 ns, and changed no cell: the round's report gave +47.8 ps of setup at the slow corner and +8.8 ps of hold at the fast one. Its netlist was proved equal to the RTL. The sign-off ran with ``signoff run signoff/eme_top_revb.toml --record``.

::

   PASS  slack        setup 0.04091 ns at 1.25 ns, hold 0.0079 ns
   PASS  power        539.4 mW for the block on the workload at 1.25 ns
   PASS  ir           0.79829 % (VDD), 0.82343 % (VSS), at most 1.5
   PASS  drc          3 of 3 items passed
   OPEN  frozen       error run: frozen.start is the final layout itself
   OPEN  levels       build/signoff/eme_lane_revb/report.json says OPEN
   OPEN  goals        moved_pct: this run measured no figure cells_moved
   SIGNOFF OPEN eme_top_revb (not signed off): 28 passed; open: frozen, levels, goals

Every check that judges the design passed. The three open checks stand in ``signoff/pending`` under ``tool:`` rows: the frozen check refuses a layout equal to its start, the moved share has no figures without it, and the levels check reads the lane's revision B run, which is open on the same two rows (run 012).

The project's own checks on revision B ran on these runs' netlists and parasitics: flat timing at 1.25 ns passes (setup +35.7 ps at the slow corner, hold +7.4 ps at the fast one, ``make check-flat-revb``), and the SLVT share is 0% at both levels (``make check-vt-revb``). The clock trees, scan chains and netlists are revision A's, so the checks of those were not repeated. The testbench's workload run at revision B's period (the event-driven simulator, ``+test=workload +period_ns=1.25``, seed 1, on the RTL of commit 8e36c62) printed 6,023.5 well-frames/us at 47.06 rounds/us.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run 011), 1.2987 ns
     - Revision B (run 013), 1.25 ns
   * - Setup slack, slow
     - +59.9 ps
     - +40.9 ps
   * - Hold slack, fast
     - +7.9 ps
     - +7.9 ps
   * - Static drop, VDD / VSS
     - 0.78% / 0.80%
     - 0.80% / 0.82%
   * - Power of the block
     - 524.2 mW
     - 539.4 mW
   * - Cells moved or changed
     -
     - 0 of 40,587
