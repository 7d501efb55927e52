Runs 042 and 043: revision E's whole sign-off
=============================================

Both runs are ``signoff run signoff/eme_top_reve.toml --record`` on the round of commit 8ff200d (DEF 51600cab...),
with revision E's testbench of commit ebf3fb7, after release 1.3's run had stopped.

Run 042
-------

Run 042 passed every check that judges the top, the testbench's runs, coverage, mutants, gate-level simulation, DRC
and LVS among them, and failed the levels check:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail eme_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL eme_top_reve (not signed off): 30 passed; failed: levels; not applicable: antenna, faults, record

The lane's stream had been written again at the end of the previous session, when the streams became keyed on
their content, so its date records differ from those of the stream that run 032 judged. Without the lane's own run the
top's power also lacked the lanes' share and read 10.4 mW. The lane's run 034, in release 1.3's run at commit 4c1b173,
had judged a stream of the same layout: its inputs differ from run 032's only in that stream's sha256, and
``checks/gds_same.py`` finds the two streams equal apart from dates. Run 034's folder and its stream were put in place
of run 032's in the development build.

Run 043
-------

Run 043 gave SIGNOFF PASS, with the same timing as run 042 and the lanes' power counted from run 034:

::

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed, 393 s
   PASS  frozen       7 of 7 items passed, 356 s
           note: placement: frozen.except allows 168 changes
   PASS  power        4 of 4 items passed, 943 s
           note: each eme_lane counts with the 64.22 mW of its own run
   PASS  drc          3 of 3 items passed, 2174 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS eme_top_reve: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 043
   * - Setup, hold
     - +60.0 ps, +7.35 ps
   * - Power, static drop
     - 524.2 mW, 0.78% (VDD) and 0.80% (VSS)
   * - Coverage
     - 99.05% of lines, 98.18% of branches
   * - Mutants
     - 28 of 30, 18 of 20 in control logic
   * - Workload
     - 5,797.7 well-frames/us, 45.29 rounds/us, 11 cycles from label to model
   * - Cells added, removed, resized, moved; nets routed again
     - 178, 167, 11, 1; 564 (0.41% moved or removed)

The project's checks, run again on run 043's parasitics, give the same figures as on run 041's: flat timing +60.4 ps
and +7.7 ps, and the top's clock skew 41.6 ps with the lanes' clock pins 41.3 ps apart, the listed miss.
