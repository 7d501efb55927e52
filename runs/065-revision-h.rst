Runs 065 to 068: revision H's top round, and revisions G and H on the new swap-merge test
==========================================================================================

Revision H's top is a timing round on revision F's top with revision H's lane views (``eco/revision_h.rst``), and the
``swap_merge`` test now gives its two rounds' records different forgetting factors and drift counts. Every run below
used the development build folder, one whole sign-off at a time, with ``--record``.

Cause
-----

Run 062 had revision F's top streamed with revision H's lanes, and failed setup on six input paths into lanes 1 and 7.
OpenSTA on run 062's parasitics, flat with each lane in turn (a development comparison, not committed), puts the
difference inside the lane. On ``lbl_data[16]`` the top's part is the same with either lane, and the lane's part takes
199 ps in revision H's lane against 121 ps in revision C's:

::

   revision H's lane                                   revision C's lane
    50.7  u_lane_1/input3924/Y (HB1xp67_ASAP7_75t_R)    65.5  u_lane_1/input3907/Y (HB1xp67_ASAP7_75t_R)
    45.1  u_lane_1/_43366_/Y (AND2x2_ASAP7_75t_R)       55.3  u_lane_1/_42182_/Y (AND2x2_ASAP7_75t_R)
   102.9  u_lane_1/hold6138/Y (HB4xp67_ASAP7_75t_R)
          slack -28.1 ps                                      slack +48.9 ps

The hold cell serves the lane's own hold budget of 0 ps at its input pins and stays. The top's part of the same path
runs through three RVT hold cells at the top (165 ps), and model outputs of lanes 2 to 7 missed by up to
11.8 ps flat, which the sign-off's timing through the lane views did not show. A round on the top was therefore run, as
revision F's was, and the lane was left as signed off in run 061.

The round
---------

``make final-revh-eme_top lec-revh-eme_top`` first stopped at the fill. The start holds SLVT cells already, so
``read_round_cells`` read no new LEF and the round had no SLVT fill to place. That procedure now takes the fill of a
library that the start already holds, and the rounds of revisions B to F, run again, give the DEFs that they gave
before (revision F's 0b3885c9). Its first report,
with revision H's lane views on the sign-off's extraction of revision F's top, gave -24.7 ps on 31 port endpoints; the
repair left +5.7 ps on its own estimate, and the flow's extraction -14.0 ps on ``scan_out[16]``, which the sign-off's
extraction reads more than 40 ps better (``eco/revision_f.rst``). A run of the parasitics step alone and flat timing on
it then judged the round before the whole sign-off:

::

   slow    setup     13.6 ps  u_lane_7/u_model.g_entry[6].stored[217]$_DFF_P_/QN to scan_out[57]
   slow    from core 128.6, core_any 223.9, lane 102.6, state 964.7, state_any 463.0 ps
   fast    hold       2.8 ps  u_lane_2/u_model.mdl_data[63]$_DFF_P_/QN to mdl_data[703]
   FLAT TIMING PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision F's top, revision H's lanes (run 062)
     - Revision H's round (run 065)
   * - Sign-off setup through the lane views
     - -24.7 ps, 6 endpoints
     - +27.8 ps
   * - Flat setup / hold (project's check)
     - -28.1 / +5.9 ps
     - +13.6 / +2.8 ps
   * - SLVT share of the top
     - 2.63%
     - 3.43%
   * - Cells moved against revision E's top
     - 8
     - 9

Run 065: revision H's top
-------------------------

``signoff run signoff/eme_top_revh.toml --record`` on commit f90c017, 16:12:52 to 16:43:59 UTC, on lane run 061:

::

   PASS  slack        42 of 42 items passed, 547 s
   PASS  frozen       4 of 4 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 1298 s
   SIGNOFF PASS eme_top_revh: 31 passed; not applicable: antenna, faults, record

Setup +27.8 ps and hold +5.9 ps at 1.1111 ns, 594.8 mW, static drop 0.88% on VDD and 0.91% on VSS, coverage 99.6% of
lines and 99.0% of branches, mutants 28 of 30 and 18 of 20, moved_pct 0.022 (9 cells against revision E's top, 8 of
them from revision F's round). The survivors are 17, 25, 101 and 103, as in revision G's top. On the same parasitics:
``make check-flat-revh`` as above, ``check-clocks-revh-eme_top`` insertion 733.9 ps and skew 41.3 ps (CLOCK TREE FAIL,
revision F's tree), ``check-vt-revh`` 3.4% SLVT and 23.2% utilization, ``check-scan-revh-eme_top`` SCAN SHIFT PASS,
``check-reset-netlist-revh`` RESET X PASS, ``check-rdc-revh`` pass on the routed top, and ``check-stream-revh-eme_top``
found the stream byte-equal.

Run 066: revision G's top on the new test
-----------------------------------------

``signoff run signoff/eme_top_revg.toml --record`` on commit 28a29fb, 16:44 to 17:21:50 UTC, on lane run 059, with
revision G's testbench rebuilt from the changed patch:

::

   SIGNOFF PASS eme_top_revg: 31 passed; not applicable: antenna, faults, record

Every recorded figure equals run 060's. Mutants 28 of 30 and 18 of 20, where run 060 had 27 of 30: mutant 3
(``preload_8[0]`` inverted in ``merge_drift_9``) is caught by ``swap_merge``, and 17, 25, 101 and 103 survive. The
same change made by hand in every lane of a copy of revision G's RTL fails ``+test=swap_merge`` at L = 10 with the
test's drift-field message, and the earlier testbench passes it. Coverage 99.6% of lines and 99.0% of branches.

Runs 067 and 068: the lanes of revisions G and H on the new test
----------------------------------------------------------------

``signoff run signoff/eme_lane_revg.toml --record`` on commit 28a29fb, 17:22:59 to 17:48:00 UTC, and
``signoff/eme_lane_revh.toml`` after it, 17:48:00 to 18:11:49, on the lanes of runs 059 and 061:

::

   SIGNOFF PASS eme_lane_revg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eme_lane_revh: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every recorded figure equals runs 059 and 061. Mutants 28 of 30 and 18 of 20 in both, with the survivors 13, 19, 100
and 108, coverage 99.3% of lines and 98.1% of branches, static drop 0.59% / 0.50% and 0.68% / 0.56%.

The side-by-side steps of make signoff
--------------------------------------

``make signoff SIGNOFF_CONFIGS=eme_lane_revh SIGNOFF_FREE_GB=60 SIGNOFF_FLAGS=--record`` with three of the lane's checks
named for that configuration ran from 17:48:14 to 18:07:18 UTC on the development build. The build steps passed in 0
to 60 s each, the equivalence checks in 9 to 212 s and the hand-off in 436 s, in one sequence, while the sign-off step
waited for ``build-revh`` and the checks waited for the sign-off. The sign-off step itself stopped at once with
``SIGNOFF ERROR: another run is using .../eme_lane_revh``, because run 068 had been started on the same folder two
minutes before, and the table at the end named it as the failed step:

::

     eme_lane_revh                SIGNOFF ERROR: another run is using /var/cache/eme-build/signoff/eme_lane_revh; give another --out in 0 s
     check-vt-revh-eme_lane       pass in 1 s
     check-clocks-revh-eme_lane   pass in 5 s
     check-scan-revh-eme_lane     pass in 5 s
   failed: eme_lane_revh

The whole step list, with its eleven sign-offs, has not run.
