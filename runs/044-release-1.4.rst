Release 1.4
===========

Release 1.4 is revisions A, C, D and E, signed off, with revision B as the timing ECO that the command does not sign off. It replaces release 1.3, whose run stopped on a full disk (``runs/034-release-1.3.rst``). It comes from commit 110fa9f, the commit that the release run below rebuilt. Later commits change documents and records only.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran once, in one go, on a clean clone of commit 110fa9f, with its build folder a link to an empty folder under ``/var/cache``. It started at 07:42:36 UTC with 74 GB free on the build folder's disk, and ended at 12:38:48 UTC, after 4 hours 56 minutes. No other build, flow, simulation or sign-off ran on the machine during it. Two reviews of revision F's documents ran beside it, which read files and ran a small Python model. Synthesis and place-and-route ran at 8 threads, the ECO rounds and their equivalence checks at 4, as the make files pin them, and the sign-off command at its default core count. The eight sign-offs ran one after the other, since the sign-off command is run one whole run at a time on this machine. They took 4 hours 7 minutes together, the builds 28 minutes, the equivalence checks 8 and the project's checks and hand-off 13. The run exited with status 2, naming as failed exactly the eight steps that the README gives:

::

   build-reva                   pass in 322 s
   build-revb                   pass in 97 s
   build-revc                   pass in 613 s
   build-revd                   pass in 75 s
   build-reve                   pass in 555 s
   lec-revb-eme_lane            pass in 17 s
   lec-revb-eme_top             pass in 102 s
   lec-revc-eme_lane            pass in 15 s
   lec-revc-eme_top             pass in 102 s
   lec-revd-eme_top             pass in 123 s
   lec-reve-eme_top             pass in 147 s
   eme_lane (run 044)           SIGNOFF PASS eme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults in 1371 s
   eme_top (run 045)            SIGNOFF PASS eme_top: 31 passed; not applicable: frozen, antenna, faults in 2018 s
   eme_lane_revb (run 046)      SIGNOFF FAIL eme_lane_revb (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults in 1453 s
   eme_top_revb (run 047)       SIGNOFF FAIL eme_top_revb (not signed off): 29 passed; failed: frozen, levels, goals; not applicable: antenna, faults in 2028 s
   eme_lane_revc (run 048)      SIGNOFF PASS eme_lane_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults in 1534 s
   eme_top_revc (run 049)       SIGNOFF PASS eme_top_revc: 32 passed; not applicable: antenna, faults in 2225 s
   eme_top_revd (run 050)       SIGNOFF PASS eme_top_revd: 32 passed; not applicable: antenna, faults in 2127 s
   eme_top_reve (run 051)       SIGNOFF PASS eme_top_reve: 32 passed; not applicable: antenna, faults in 2074 s
   check-scan-eme_lane          pass in 7 s
   check-scan-eme_top           pass in 13 s
   check-reset                  pass in 0 s
   check-reset-netlist          pass in 3 s
   check-flat                   pass in 47 s
   check-clocks-eme_lane        pass in 6 s
   check-clocks-eme_top         fail (exit 2) in 10 s
   check-vt-eme_lane            pass in 2 s
   check-vt-eme_top             pass in 6 s
   check-flat-revb              pass in 52 s
   check-vt-revb                pass in 9 s
   check-flat-revc              pass in 51 s
   check-vt-revc                pass in 9 s
   check-clocks-revc-eme_lane   pass in 6 s
   check-clocks-revc-eme_top    fail (exit 2) in 10 s
   check-scan-revc-eme_lane     pass in 4 s
   check-scan-revc-eme_top      pass in 17 s
   check-reset-netlist-revc     pass in 3 s
   check-flat-revd              pass in 54 s
   check-vt-revd                pass in 6 s
   check-clocks-revd-eme_top    fail (exit 2) in 8 s
   check-scan-revd-eme_top      pass in 15 s
   check-reset-revd             pass in 1 s
   check-reset-netlist-revd     pass in 3 s
   check-mutants-revd           pass in 18 s
   check-flat-reve              pass in 51 s
   check-vt-reve                pass in 7 s
   check-clocks-reve-eme_top    fail (exit 2) in 9 s
   check-scan-reve-eme_top      pass in 18 s
   check-reset-reve             pass in 0 s
   check-reset-netlist-reve     pass in 3 s
   check-mutants-reve           pass in 37 s
   check-rdc-eme_lane           pass in 11 s
   check-rdc-eme_top            fail (exit 2) in 12 s
   check-rdc-revd               fail (exit 2) in 12 s
   check-rdc-reve               pass in 29 s
   handoff                      pass in 225 s

   failed: eme_lane_revb eme_top_revb check-clocks-eme_top check-clocks-revc-eme_top check-clocks-revd-eme_top
           check-clocks-reve-eme_top check-rdc-eme_top check-rdc-revd

The build folder held 44 GB at the end.

A first start, at 07:11 on a clean clone of commit 914b243, was stopped after 18 minutes. Revision E's round failed after 17 s on the clean build, because the reset-domain check wrote its report into the checks folder, which a clean build does not have at that point. The development build had that folder, so the round had never run without it. Commit 110fa9f makes the folder first. The round of revision E's top, its testbench copies and its equivalence check then ran to a pass on that clone, and the release was started again from a new clone and an empty folder.

Against the README
------------------

Every sign-off gave the verdict that the README gives. Revisions A, C, D and E passed with ``--release`` at every level (runs 044, 045 and 048 to 051), and revision B's two runs (046 and 047) failed only on their ``tool:`` rows, which ``--release`` does not allow to stay open. That was the retry of those rows on sign-off 1.6d, and the frozen check still stops on an unchanged layout.

Every figure that ``runs/signoff.csv`` holds for the eight configurations equals the release run's (127 figures, compared at a relative tolerance of 5e-6), and the README's sign-off figures are these recorded ones (setup and hold of every level and revision read against them). The project's checks give the README's figures too:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
     - Revision C
     - Revision D
     - Revision E
   * - Flat timing, setup at SS / hold at FF
     - +60.5 / +7.4 ps
     - +35.7 / +7.4 ps
     - +14.8 / +7.4 ps
     - +60.5 / +7.4 ps
     - +60.4 / +7.7 ps
   * - Top's clock skew at SS (plan: 30 ps)
     - 41.0 ps, fail
     - not run (revision A's tree)
     - 41.1 ps, fail
     - 42.0 ps, fail
     - 41.6 ps, fail
   * - SLVT share, lane / top
     - 0.0% / 0.0%
     - 0.0% / 0.0%
     - 0.4% / 0.6%
     - top 0.0%
     - top 0.0%
   * - Top's utilization
     - 23.1%
     - 23.1%
     - 23.1%
     - 23.2%
     - 23.2%
   * - Reset-domain check on the top
     - fail, 862 inputs and ports
     - not run
     - not run
     - fail (its count was not read in this run)
     - pass, also on the routed netlist

Scan shift passed through all 74 chains of every top that it ran on (A, C, D and E) and all 8 of the lanes (A and C), the four-state reset check passed on the RTL of revisions A, D and E and on the netlists of A, C, D and E, the own mutants of revisions D and E were all caught (16 and 7), the lanes' clock trees passed, and the reset-domain check passed on the lane. The hand-off views were written for every revision.

Layouts
-------

Every DEF of the clean build equals by sha256 the one that was signed off, and ``checks/gds_same.py`` found every stream equal to the development build's apart from the date fields of its library and structure headers:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 of ``final.def`` (first 16 digits)
     - Stream against the development build
   * - ``eme_lane``, revisions A and B
     - f70892fa3eefc76c
     - same apart from dates (9,270,237 records)
   * - ``eme_top``, revisions A and B
     - b23dd4fd28cac037
     - same apart from dates (22,065,294 records)
   * - ``eme_lane``, revision C
     - 6999ddb4baf0007b
     - same apart from dates (9,291,673 records)
   * - ``eme_top``, revision C
     - 57f068b7ac380db3
     - same apart from dates (22,117,966 records)
   * - ``eme_top``, revision D
     - 2db2a4fbc125da38
     - same apart from dates (22,080,638 records)
   * - ``eme_top``, revision E
     - 51600cab049d47ee
     - same apart from dates (22,092,996 records)

Revision E's round in a clean build of commit 110fa9f gives the DEF of commit 8ff200d's round, which run 043 signed off.

Open at release
---------------

- Revision B: the frozen check refuses a layout equal to its start, and the moved-share goal and the top's levels check follow it (``tool:`` rows).
- The top's clock skew, 41.0 to 42.0 ps against the plan's 30 ps, on revision A's tree in every revision.
- The reset-domain crossings of revisions A to D (design review, D8), closed in revision E.
- Revisions B and C keep the decoder's missing slot check (D3) and the 128-cycle mark rule of the Interface specification's Swaps section.
