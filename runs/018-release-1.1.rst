Release 1.1
===========

Release 1.1 is revision A of both levels, signed off, with revisions B (800 MHz) and C (900 MHz) as timing ECOs of it, neither of which is signed off by the command. It comes from commit 388a6c1, the commit that the release run below rebuilt. Later commits change documents, records and the project's own report scripts only.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran once, in one go, on a clean clone of commit 388a6c1, with its build folder a link to an empty folder under ``/var/cache`` and nothing else running on the build. It rebuilt every level and revision from RTL to GDS, ran the ECO rounds and their equivalence, ran each of the six sign-off configurations with ``--release`` (runs 018 to 023), the project's own checks and the hand-off views, and printed this table at its end:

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
     eme_lane_revb                SIGNOFF FAIL eme_lane_revb (not signed off): 28 passed; failed: frozen, goals; ...
     eme_top_revb                 SIGNOFF FAIL eme_top_revb (not signed off): 29 passed; failed: frozen, levels, goals; ...
     eme_lane_revc                SIGNOFF FAIL eme_lane_revc (not signed off): 28 passed; failed: power, ir; ...
     eme_top_revc                 SIGNOFF FAIL eme_top_revc (not signed off): 29 passed; failed: power, ir, levels; ...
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
     check-flat-revc              fail (exit 2)
     check-vt-revc                pass
     check-clocks-revc-eme_lane   pass
     check-clocks-revc-eme_top    fail (exit 2)
     handoff                      pass
   failed: eme_lane eme_top eme_lane_revb eme_top_revb eme_lane_revc eme_top_revc check-clocks-eme_top check-flat-revc check-clocks-revc-eme_top

It started at 10:34 and ended at 13:10, 2 hours 36 minutes, and exited with status 2. The runs took 18 (lane A), 27 (top A), 22 (lane B), 30 (top B), 15 (lane C) and 30 minutes (top C), and the builds, equivalence checks, project checks and hand-off 15 minutes together. ``make handoff`` wrote 66 views, 22 for each revision.

The last line is wrong in one respect. It names ``eme_lane`` and ``eme_top`` among the failed steps, although both printed SIGNOFF PASS, because the step script compared the whole verdict line, which the command prints with the run's name and counts, with the bare words. The step script now takes the first words (commit 72b30a1 fixes this, and ``tests/test_steps.py`` has the printed form as a case, which fails on the old script). The other seven named steps did fail, each for the reason that the README gives.

Against the README
------------------

Every figure that the README gives for revisions A and B equals the release run's: setup +128.6 and +59.9 ps, hold +2.2 and +7.9 ps, static drop 0.74% and 0.80%, power 64.2 and 524.2 mW, coverage and mutants as listed (revision A), and setup +79.9 and +40.9 ps, drop 0.77% and 0.82% (revision B). Revision C's equal those of runs 016 and 017: setup +13.0 and +4.8 ps, hold +1.5 and +7.6 ps, 253 and 675 cells changed, 0 and 6 moved, and the workload's 6,821.1 well-frames/us at 47.37 rounds/us. The project's checks give the README's figures too: flat timing +60.5 / +7.4 ps (A), +35.7 / +7.4 ps (B) and -19.8 / +7.8 ps (C), the top's skew 41.0 ps (A) and 40.7 ps (C).

The configurations that can pass, revision A's lane and top, passed with ``--release`` (runs 018 and 019). Revision B's two runs (020, 021) fail under ``--release`` on their ``tool:`` rows, and revision C's two (022, 023) on their rows for the workload's round-rate check, which ``--release`` does not allow to stay open.

Layouts
-------

Every DEF of the clean build equals by sha256 the one that the sign-off runs 010 to 013, 016 and 017 checked, for all three revisions of both levels:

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
     - d3f4217b020019c5

The streamed layouts differ from the earlier builds only in the date fields of their library and structure headers: ``checks/gds_same.py`` found every other record equal for all six GDS files, and it reports the first differing record between revision A's and revision C's lane.

Drivers without parasitics
--------------------------

The flat timing check counts 419 of 387,587 drivers without parasitics at both corners, in every revision, and lists them in ``unannotated.<corner>.txt`` in its folder. None of them has a load or a wire, so the extractor writes no net for them, and the check now fails on any such driver whose net has loads.

.. list-table::
   :header-rows: 1

   * - Drivers
     - Count
     - Nets, in every lane or in the top
     - Why no load
   * - ``u_sample.u_bank[0..3].u_sram.u_cell/rd_out[31:27]`` and ``rd_out[63:59]``
     - 320 (40 a lane)
     - ``_11455_`` to ``_11459_``, ``_11487_`` to ``_11491_``, and so on in steps of 32 up to ``_11679_`` to ``_11683_``
     - a sample bank stores two 27-bit entries in each 64-bit word and writes the top five bits of each half as zero, so those read bits are never used
   * - ``CON`` of ``FAx1`` full adders in the lane
     - 96 (12 a lane)
     - ``_14069_``, ``_14475_``, ``_14496_``, ``_14601_``, ``_14695_``, ``_14792_``, ``_27978_``, ``_28217_``, ``_28310_``, ``_28547_``, ``_36557_``, ``_36580_``
     - the adders sit at the top bit of sums that are cut to width (the sample ingest's frame offsets, the update datapaths' squares and the chain's counters), so the carry leaves the word
   * - ``CON`` of ``FAx1`` full adders in the top
     - 3
     - ``_28159_``, ``_28670_``, ``_28677_``
     - the same, in the round credit and the receive FIFO's fill compare

Open at release
---------------

- Revision B: the frozen check refuses a layout equal to its start, and the moved-share goal and the top's levels check follow it (``tool:`` rows).
- Revision C: the workload at 900 MHz fails the testbench's round-rate check, because the state stream carries at most 47.4 rounds/us, so power and static drop are not measured there. The flat timing check misses by 19.8 ps on a functional-mode scan path.
- The top's clock skew, 41.0 ps (revision C 40.7 ps) against the plan's 30 ps.
