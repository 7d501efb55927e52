Release 1.5, stopped runs
=========================

Release 1.5 is to be revisions A, E, F, G and H, signed off, with revision B as the timing ECO that the command does not sign off. Two release runs, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone with the build folder a link to an empty folder under ``/var/cache``, ran part of the way. Neither reached the sign-offs of revisions G and H, so release 1.5 is not a release, and release 1.4 stays the last one. Synthesis and place-and-route ran at 8 threads, the ECO rounds and their equivalence checks at 4, as the make files pin them, and the sign-off command at its default core count.

The run of 2026-12-28
---------------------

The first run, on a clean clone of commit dcc5750, started at 21:09 UTC with 120 GB free. Every build, equivalence check and the hand-off passed, and seven sign-offs ended before the machine was restarted during the eighth, which ended the run. Its build folder went with the restart, so the figures here are those read from its reports while it ran:

::

   eme_lane (run 069)        SIGNOFF PASS in 1033 s
   eme_top (run 070)         SIGNOFF PASS in 1585 s
   eme_lane_revb (run 071)   SIGNOFF FAIL (frozen, goals: the tool rows) in 1110 s
   eme_top_revb (run 072)    SIGNOFF FAIL (frozen, levels, goals: the tool rows) in 1454 s
   eme_lane_revc (run 073)   SIGNOFF FAIL (design, bench, coverage, mutants, gatesim, power, ir, record) in 524 s
   eme_top_reve (run 074)    SIGNOFF PASS in 1431 s
   eme_top_revf (run 075)    SIGNOFF FAIL (levels, record) in 1478 s

Revision C's lane sign-off reads revision C's testbench copy in ``build/revc/tb``, which the build step ``build-revc`` no longer made once revision C's top had left the run; the development build had the copy from before. On the empty build folder the lane's run failed every check that reads the testbench, on "there is no file build/revc/tb/eme_tb_pkg.sv", while its timing passed (+12.96 ps setup, +1.5 ps hold at 1.1111 ns). Revision F's top then failed its levels check, which reads that lane run's verdict, and its recorded power (12.128 mW against 589.34 mW), since the top's power adds the lane run's. Commit 37a9f23 has ``build-revc`` make the copy (``bench-revc``). Every other figure of the seven runs equalled the recorded one (120 compared), the project's checks that ran gave the README's figures, and every DEF was the one that the second run's build gave (below).

The run of 2026-12-29
---------------------

The second run, on a clean clone of commit 37a9f23, started at 00:28:12 UTC with 120 GB free and was stopped at 05:09 UTC, after 4 hours 41 minutes, once the sign-off of revision E's top and its checks had ended. CI's command (``.ci/run``, at 4 threads, on another clean clone of the same commit, which passed) ran beside its first hour. On this machine the sign-off of a top took 3,325 to 3,582 s, against 1,431 to 1,585 s in the run of 2026-12-28, its longest check, DRC, taking 3,310 to 3,566 s, and a lane's took 1,607 to 2,093 s. At that pace the eleven sign-offs one after the other take about 8 hours, and the run would have ended after the machine's working time. The steps that ended:

::

   build-reva                   pass in 440 s
   build-revb                   pass in 192 s
   build-revc                   pass in 125 s
   build-revd                   pass in 1030 s
   build-reve                   pass in 805 s
   build-revf                   pass in 907 s
   build-revg                   pass in 255 s
   build-revh                   pass in 972 s
   lec-revb-eme_lane            pass in 35 s
   lec-revb-eme_top             pass in 242 s
   lec-revc-eme_lane            pass in 39 s
   lec-reve-eme_top             pass in 362 s
   lec-revf-eme_top             pass in 318 s
   lec-revg-eme_lane            pass in 37 s
   lec-revh-eme_lane            pass in 45 s
   lec-revh-eme_top             pass in 253 s
   handoff                      pass in 733 s
   eme_lane (run 076)           SIGNOFF PASS eme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults in 2005 s
   eme_top (run 077)            SIGNOFF PASS eme_top: 31 passed; not applicable: frozen, antenna, faults in 3518 s
   eme_lane_revb (run 078)      SIGNOFF FAIL eme_lane_revb (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults in 1607 s
   eme_top_revb (run 079)       SIGNOFF FAIL eme_top_revb (not signed off): 29 passed; failed: frozen, levels, goals; not applicable: antenna, faults in 3325 s
   eme_lane_revc (run 080)      SIGNOFF PASS eme_lane_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults in 2093 s
   eme_top_reve (run 081)       SIGNOFF PASS eme_top_reve: 32 passed; not applicable: antenna, faults in 3582 s
   check-scan-eme_lane          pass in 9 s
   check-scan-eme_top           pass in 29 s
   check-reset                  pass in 1 s
   check-reset-netlist          pass in 8 s
   check-flat                   pass in 87 s
   check-clocks-eme_lane        pass in 9 s
   check-clocks-eme_top         fail (exit 2) in 12 s
   check-vt-eme_lane            pass in 5 s
   check-vt-eme_top             pass in 11 s
   check-rdc-eme_lane           pass in 19 s
   check-rdc-eme_top            fail (exit 2) in 16 s
   check-flat-revb              pass in 92 s
   check-vt-revb                pass in 20 s
   check-vt-revc-eme_lane       pass in 6 s
   check-clocks-revc-eme_lane   pass in 12 s
   check-scan-revc-eme_lane     pass in 14 s
   check-stream-revc-eme_lane   pass in 53 s
   check-flat-reve              pass in 83 s
   check-vt-reve                pass in 9 s
   check-clocks-reve-eme_top    fail (exit 2) in 15 s
   check-scan-reve-eme_top      pass in 25 s
   check-reset-reve             pass in 1 s
   check-reset-netlist-reve     pass in 5 s
   check-mutants-reve           pass in 88 s
   check-rdc-reve               pass in 52 s

   failed: eme_lane_revb eme_top_revb check-clocks-eme_top check-rdc-eme_top check-clocks-reve-eme_top

The table is ``flow/steps.sh --table`` over the steps that had ended. The sign-off of revision F's top had just started and was stopped with the run, so the sign-offs of revision F's top and revisions G and H and the project's checks that read them (flat timing, threshold share, clock trees, scan, reset and reset-domain checks of revisions F to H, and the stream check of revision F's top) did not run. The failed steps are the ones that the README expects to fail among those that ran.

The build folder held 41 GB when the run was stopped.

Against the README
------------------

Every sign-off that ended gave the verdict that the README gives. Revisions A and E and revision C's lane passed with ``--release`` (runs 076, 077, 080 and 081), and revision B's two runs (078 and 079) failed only on their ``tool:`` rows, which ``--release`` does not allow to stay open, with the message of the earlier runs: "frozen.start is the final layout itself".

Every figure that ``runs/signoff.csv`` holds for the configurations that ended equals the run's (92 figures, compared at a relative tolerance of 5e-6), and the README's sign-off figures are these recorded ones. The project's checks that ran give the README's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
     - Revision C's lane
     - Revision E
   * - Flat timing, setup at SS / hold at FF
     - +60.5 / +7.4 ps
     - +35.7 / +7.4 ps
     - not in the run
     - +60.4 / +7.7 ps, with 124.7, 386.4, 188.7, 964.7 and 463.0 ps after the five registered resets
   * - Clock tree
     - lane pass; top fail, skew 41.0 ps, lane pins 42.8 ps apart (plan: 30 ps)
     - not run (revision A's tree)
     - pass, insertion 269.0 ps
     - top fail, skew 41.6 ps, lane pins 41.3 ps apart
   * - SLVT share, lane / top
     - 0.0% / 0.0%
     - 0.0% / 0.0%
     - 0.4%
     - top 0.0%
   * - Utilization, lane / top
     - 56.4% / 23.1%
     - 56.4% / 23.1%
     - 56.4%
     - top 23.2%
   * - Scan shift
     - 8 lane chains, 74 top chains, pass
     - not run
     - 8 chains, pass
     - 74 chains, pass
   * - Four-state reset check
     - pass on RTL and netlist
     - not run
     - not run
     - pass on RTL and netlist
   * - Reset-domain check
     - lane pass; top fail, 862 inputs and ports
     - not run
     - not run
     - pass on the synthesized and the routed top
   * - Revision's own mutants
     - none kept
     - none kept
     - none kept
     - 7 of 7 caught

Layouts
-------

Both clean builds gave the DEFs below. Where an earlier record gives a DEF's sha256 (the release records of releases 1.1 to 1.4, ``runs/058-revisions-g-h.rst`` and ``eco/revision_h.rst``), the DEF equals it, revision F's top the rebuilt one that the README names. No record gives the sha256 of the lanes of revisions G and H that runs 059 and 061 judged, so for those two the table shows only that both clean builds agree:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 of ``final.def`` (first 16 digits)
     - Earlier sign-offs of the same DEF
   * - ``eme_lane``, revisions A and B
     - f70892fa3eefc76c
     - 010, 012, 055 and 063
   * - ``eme_top``, revisions A and B
     - b23dd4fd28cac037
     - 011, 013 and 057
   * - ``eme_lane``, revision C (revision F's lane)
     - 6999ddb4baf0007b
     - 024 and 052
   * - ``eme_top``, revisions E and G
     - 51600cab049d47ee
     - 043, 064, 060 and 066
   * - ``eme_top``, revision F
     - 0b3885c9d9016abb
     - none: run 054 read ef0be79c, which differs only in the order of one net's pins, and the sign-off of this DEF did not run
   * - ``eme_lane``, revision G
     - ac1e3d14b9775207
     - not shown: no record gives the DEF of runs 059 and 067 by sha256
   * - ``eme_lane``, revision H
     - ff23c35d1e811fe8
     - not shown: no record gives the DEF of runs 061 and 068 by sha256
   * - ``eme_top``, revision H
     - ff1258bb98bae93c
     - 065

Streams are written without dates. ``make check-stream-revc-eme_lane``, a step of the run, wrote revision C's lane a second time from its DEF and found it byte-equal to the built stream that the sign-off read (9,291,673 records). No development build folder was left on the machine, so the streams were not compared with those that the earlier runs judged; each top's levels check compared its lanes' streams with the ones that the lane's run in the same release run judged.

Open
----

- The release run itself: the sign-offs of revisions G and H and of revision F's rebuilt top have not run from a clean checkout, and their verdicts stand on run 054 (F, on a DEF that differs only in the order of one net's pins) and on runs 059, 066 and 067 (G) and 061, 065 and 068 (H), on a development build folder.
- Revision B: the frozen check refuses a layout equal to its start, and the moved-share goal and the top's levels check follow it (``tool:`` rows). It was tried again on sign-off 1.6d in both runs and failed the same checks, in the second run with the earlier runs' message.
- The top's clock skew, 41.0 to 41.6 ps against the plan's 30 ps, on revision A's tree in every revision.
- The reset-domain crossings of revisions A to D (design review, D8), closed in revision E.
