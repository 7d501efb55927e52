Release 1.2
===========

Release 1.2 is revisions A (770 MHz) and C (900 MHz) of both levels, signed off, with revision B (800 MHz) as a timing ECO that the command does not sign off. It comes from commit 5d4c3a1, the commit that the release run below rebuilt. Later commits change documents and records only.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran once, in one go, on a clean clone of commit 5d4c3a1, with its build folder a link to an empty folder under ``/var/cache``. It rebuilt every level and revision from RTL to GDS, ran the ECO rounds and their equivalence, ran each of the six sign-off configurations with ``--release`` (runs 026 to 031), the project's own checks and the hand-off views, and printed this table at its end:

::

   step verdicts (logs in build/steps)
     build-reva                   pass
     build-revb                   pass
     build-revc                   pass
     lec-revb-eme_lane            pass
     lec-revb-eme_top             pass
     lec-revc-eme_lane            pass
     lec-revc-eme_top             pass
     eme_lane                     SIGNOFF PASS eme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     eme_top                      SIGNOFF PASS eme_top: 31 passed; not applicable: frozen, antenna, faults
     eme_lane_revb                SIGNOFF FAIL eme_lane_revb (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
     eme_top_revb                 SIGNOFF FAIL eme_top_revb (not signed off): 29 passed; failed: frozen, levels, goals; not applicable: antenna, faults
     eme_lane_revc                SIGNOFF PASS eme_lane_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
     eme_top_revc                 SIGNOFF PASS eme_top_revc: 32 passed; not applicable: antenna, faults
     check-scan-eme_lane          pass
     check-scan-eme_top           pass
     check-reset                  pass
     check-reset-netlist          pass
     check-flat                   pass
     check-clocks-eme_lane        pass
     check-clocks-eme_top         fail (exit 2)
     check-vt-eme_lane            pass
     check-vt-eme_top             pass
     check-flat-revb              pass
     check-vt-revb                pass
     check-flat-revc              pass
     check-vt-revc                pass
     check-clocks-revc-eme_lane   pass
     check-clocks-revc-eme_top    fail (exit 2)
     check-scan-revc-eme_lane     pass
     check-scan-revc-eme_top      pass
     check-reset-netlist-revc     pass
     handoff                      pass
   failed: eme_lane_revb eme_top_revb check-clocks-eme_top check-clocks-revc-eme_top

It started at 15:50 and ended at 18:54, 3 hours 4 minutes, and exited with status 2, naming as failed exactly the four steps that the README gives. The runs took 18 (lane A), 32 (top A), 20 (lane B), 33 (top B), 24 (lane C) and 34 minutes (top C), and the builds, equivalence checks, project checks and hand-off 24 minutes together. The builds took 14 minutes, 8 of them for revision C's rounds, the sign-off's extraction of revision A's top and the streams.

Against the README
------------------

Every figure that the README gives for the three revisions equals the release run's. Revision A: setup +128.6 and +59.9 ps, hold +2.2 and +7.9 ps, power 64.2 and 524.2 mW, static drop 0.74% and 0.80%. Revision B: setup +79.9 and +40.9 ps, drop 0.77% and 0.82%. Revision C: setup +13.0 and +12.0 ps, hold +1.5 and +7.4 ps, power 72.15 and 588.7 mW, drop 0.86% and 0.90%. The project's checks give the README's figures too: flat timing +60.5 / +7.4 ps (A), +35.7 / +7.4 ps (B) and +14.8 / +7.4 ps (C), the top's skew 41.0 ps (A) and 41.1 ps (C), and scan shift and the four-state reset check pass on revision C's netlists.

Revision A's and revision C's lane and top passed with ``--release`` (runs 026, 027, 030 and 031). Revision B's two runs (028 and 029) failed on their ``tool:`` rows, which ``--release`` does not allow to stay open. That was the retry of those rows on sign-off 1.6d, and the frozen check still stops with "frozen.start is the final layout itself" on an unchanged layout.

Layouts
-------

Every DEF of the clean build equals by sha256 the one that the sign-off runs 010 to 013, 024 and 025 checked:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 of ``final.def`` (first 16 digits)
   * - ``eme_lane``, revisions A and B
     - f70892fa3eefc76c
   * - ``eme_top``, revisions A and B
     - b23dd4fd28cac037
   * - ``eme_lane``, revision C
     - 6999ddb4baf0007b
   * - ``eme_top``, revision C
     - 57f068b7ac380db3

The streamed layouts differ from the dev build's only in the date fields of their library and structure headers: ``checks/gds_same.py`` found every other record equal for revision A's and revision C's lane and top.

Open at release
---------------

- Revision B: the frozen check refuses a layout equal to its start, and the moved-share goal and the top's levels check follow it (``tool:`` rows).
- The top's clock skew, 41.0 ps (revision C 41.1 ps) against the plan's 30 ps.
- The Interface specification's 128-cycle mark rule conflicts with the round rate (review row V5).
