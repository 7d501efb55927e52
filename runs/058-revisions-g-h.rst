Runs 058 to 064: revisions G and H, and revision E on its own constraints
==========================================================================

Revisions G and H carry the lane's mends (``eco/revision_g.rst``). Every run below used the development build folder,
one whole sign-off at a time, with ``--record``.

Release 1.5's first start
-------------------------

``make signoff SIGNOFF_FLAGS=--release`` was started on a clean clone of commit b4db7de with its build folder a link to
an empty folder under ``/var/cache`` (119 GB free) at 02:52:55 UTC and stopped at 03:40:02, during revision A's lane
sign-off, so that the machine's one whole sign-off at a time could serve revisions G and H. Every build and equivalence
step before it passed:

::

   build-reva                   pass in 232 s
   build-revb                   pass in 61 s
   build-revc                   pass in 41 s
   build-revd                   pass in 402 s
   build-reve                   pass in 376 s
   build-revf                   pass in 373 s
   lec-revb-eme_lane            pass in 15 s
   lec-revb-eme_top             pass in 87 s
   lec-revc-eme_lane            pass in 15 s
   lec-reve-eme_top             pass
   lec-revf-eme_top             pass in 138 s

Its DEFs equal the signed-off ones by sha256: ``eme_lane`` f70892fa, ``eme_top`` b23dd4fd, revision C's lane 6999ddb4,
revision D's top 2db2a4fb, revision E's 51600cab and revision F's ef0be79c. No sign-off of that run finished, so release
1.5 has not run. Its build folder was copied to the development folder, where the runs below started.

Revision F's round holding core_any_rst_n
-----------------------------------------

Revision F's round now holds the paths from ``core_any_rst_n`` 75 ps tighter during its repair, as those from
``core_rst_n`` and ``lane_rst_n``. Run again on the copied build, it gave the same netlist and a byte-equal stream, and
a DEF (0b3885c9...) that differs from ef0be79c only in the order of one net's pins (``net12246``). Its equivalence
passes. Run 054's verdict was given on ef0be79c, and the stream that it judged is the rebuilt one byte for byte.

Flat timing from the five registered resets, on parasitics-only runs of the sign-off's extraction of revision C's lane
and revision F's top (``--only parasitics`` into ``eme_lane_revc.probe`` and ``eme_top_revf.probe``, then ``make
check-flat-revf REV_TOP_RUN_revf=eme_top_revf.probe REV_LANE_RUN_revf=eme_lane_revc.probe``):

::

   slow    setup_wns         17.9 ps
   fast    hold_wns           5.9 ps
   slow    from core           127.8 ps to u_counters.g_counter[1].value[4]$_DFFE_PP_/D, at least 100.0 ps
   slow    from core_any       223.9 ps to u_rounds.chn_data[186]$_DFFE_PP_/D, at least 100.0 ps
   slow    from lane           131.2 ps to u_lane_7/u_intake.label_data[7]$_SDFF_PP0_/D, at least 100.0 ps
   slow    from state          964.7 ps to u_transmit.open$_DFFE_PP_/D, at least 100.0 ps
   slow    from state_any      463.0 ps to u_transmit.st_out_tdata[72]$_DFFE_PP_/D, at least 100.0 ps
   FLAT TIMING PASS

Revision G's lane
-----------------

The first run of the lane's flow on revision G's RTL sized the outline from the cell area, 116.37 × 167.13 um, which
the top's floorplan cannot place and which exceeds the lane's 19,300 um² goal. The floorplan now takes revision A's
608 rows and 2,104 sites (``OUTLINE_eme_lane``), and the lane's LEF abstract then equals revision A's byte for byte.
The cells with their scan flops take 6,855.3 um², 52.8% of the area left by the memories and their halos, where
revision A's took 52.0%, and the global router reported 12 gcell edges over the adjusted capacity, against revision
A's 6 in the same report.

Three faults of the flow were found on the way and fixed where they arose:

- ``signoff run signoff/eme_lane_revg.toml --only slack,electrical`` failed on one pin: ``hold6158/Y``, an
  HB1xp67 that the hold repair put in front of three ``wmask_in`` pins of a register file, at 0.3455 ns against
  0.32 ns. Revision G's lane now repairs slew and load once more after hold, with a 15% margin on the global-route
  estimate (``GROUTE_eme_lane``); that pass resized one cell, and the pin passes.
- Revision H's lane round failed its equivalence check (NOT-EQUIVALENT at ``u_moment.u_macro[4].u_regfile.u_cell.rclk``).
  The netlist of revision G's detailed placement was equivalent to the RTL and that of its clock stage was not: the
  clock stage hangs each memory's clock pins beside the nearest leaf buffer, and in this placement the nearest leaves
  of register files 4 and 5 were those of a gated clock (``_11697_``). The leaf is now taken only below the net that
  the pins were detached from. Revision A's lane, rebuilt with the fix, gives DEF f70892fa and its views byte for byte,
  and revision G's routed netlist is now proved equivalent to its RTL (``make lec-revg-eme_lane``), as is revision H's.
  The lane's own equivalence check reads the detailed placement, before the clock tree, and could not see this.
- The sign-off allows at most 12 testbench runs a configuration, and the first configuration listed 15. Revisions G
  and H leave out three of revision E's or F's runs there (``+test=swaps +latency=16``, ``+test=hazards +latency=16
  +seed=2``, ``+test=marks +latency=9 +seed=3``), which ``make test-bench-revg`` and ``test-bench-revh`` still run.

Run 058, the first whole run of the fixed lane (04:12:28 to 04:42:22 UTC), failed only its coverage step, on
``+test=swaps``:

::

   ERROR coverage     1 of 2 items passed, 154 s
           error run: run test=swaps of eme_tb does not pass: %Error: build/revg/tb/eme_tb_tests.svh:271: Null pointer dereferenced
   SIGNOFF FAIL eme_lane_revg (not signed off): 27 passed; failed: coverage; not applicable: frozen, antenna, rebuilt, levels, faults, record

The line is revision E's swap-gap sweep, ``while (rounds_pending.size() == 0 || cycle - rounds_pending[0].complete <
150)``, which the coverage build of this lane stops on while the queue is empty. Revision G's testbench patch now reads
the queue's head only once it exists. A coverage build of the same sources with that change passed ``+test=swaps``
(development run, not committed), and the three targets of revision G's testbench gave the same verdicts again.

Run 059, ``signoff run signoff/eme_lane_revg.toml --record`` on commit af69434, 05:02:46 to 05:24:59 UTC:

::

   SIGNOFF PASS eme_lane_revg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_well_frames_per_us=5797.7 bench_swap_rounds_per_us=45.29 ... synth_cells=38492 die_area_um2=19256
   core_area_um2=18651 cell_area_um2=7456.6 power_mw=64.299 period_ns=1.2987 setup_slack_ns=0.11235 hold_slack_ns=0.009124

Coverage was 99.3% of lines and 98.1% of branches, and the mutants 28 of 30 and 18 of 20 in control logic. The static
drop was 0.59% on VDD and 0.50% on VSS. Four mutants survived, none of them in the mended logic: 13 (``own || partner``
stuck at 1 in ``u_sample.slot_full``), 19 (``lane_rst_n`` stuck at 1 in ``u_intake.history_pass``), 100
(``lane_rst_n`` stuck at 0 for ``u_intake.stale_valid``) and 108 (``label_frame == swap_frame`` inverted in
``u_intake``'s last-label logic). They have no better test yet.

Run 060: revision G's top
-------------------------

``signoff run signoff/eme_top_revg.toml --record`` on commit af69434, 05:26:41 to 06:06:37 UTC, on revision E's routed
top streamed with revision G's lane, revision E's own functional constraints, and lane run 059 for the levels check:

::

   SIGNOFF PASS eme_top_revg: 31 passed; not applicable: antenna, faults, record
   figures: bench_well_frames_per_us=5797.7 bench_swap_rounds_per_us=45.29 ... power_mw=524.76 period_ns=1.2987
   setup_slack_ns=0.05997 hold_slack_ns=0.005334 ... moved_pct=0.41303

Setup +60.0 ps and hold +5.3 ps, where revision E with revision A's lanes had +60.0 and +7.35 ps (run 043). The
static drop was 0.78% on VDD and 0.80% on VSS, coverage 99.6% of lines and 98.9% of branches, and the mutants 27 of 30
and 18 of 20. Five mutants survived: 3 (``preload_8[0]`` inverted in ``merge_drift_9``, the mended merge's drift
select), 17 (a register file's read enable stuck at 1), 25 (``lane_rst_n`` stuck at 1 for ``slot_full``), 101
(``buffer_valid[0]`` stuck at 1 in a bank's chip enable) and 103 (``label_frame == stale_frame`` stuck at 0). Survivor
3 is in the mended logic: the tests do not tell the drift fields merged from an earlier swap's record from those that
the read returned. None of the five has a better test yet.

The project's checks on runs 059 and 060:

::

   make check-flat-revg
   slow    setup_wns         60.4 ps
   fast    hold_wns           2.2 ps      u_lane_2/u_model.mdl_data[63]$_DFF_P_/QN to mdl_data[703]
   slow    from core           124.7 ps
   slow    from core_any       386.4 ps
   slow    from lane           185.5 ps
   slow    from state          964.7 ps
   slow    from state_any      463.0 ps
   FLAT TIMING PASS

   make check-clocks-revg-eme_lane: insertion 272.5 ps, skew 22.8 ps at the slow corner, CLOCK TREE PASS
   make check-clocks-revg-eme_top: insertion 734.3 ps; skew 41.6 ps and the lanes' clock pins 40.9 ps apart at the
   slow corner, CLOCK TREE FAIL (revision A's tree, as in revision E)

Scan shift passed through all 8 chains of the lane and all 74 of the top, the four-state reset check on the netlists
passed, and the Vt check gave 0% SLVT and 57.4% utilization in the lane and 23.2% in the top. Flat hold at the fast
corner is 2.2 ps on lane 2's model outputs, 5.5 ps less than revision E's with revision A's lanes, and within the 4 to
6 ps by which flat hold can fall below a block's own.

Run 061: revision H's lane
--------------------------

Revision C's lane round ran on revision G's routed lane (``make eco-revh-eme_lane``): 576 cells to another threshold,
2 resized, none added, removed or moved, 267 SLVT cells (0.60%), clock tree unchanged. Its summary names the start
"revision A" and the result "revision C", as the round script writes them. The round's report gave setup -86.1 ps at
1,111.1 ps before and +9.0 ps after, on the flow's extraction, and its netlist is proved equivalent to revision G's RTL
(``make lec-revh-eme_lane``).

``signoff run signoff/eme_lane_revh.toml --record`` on commit af69434, 06:07:02 to 06:29:21 UTC:

::

   SIGNOFF PASS eme_lane_revh: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_well_frames_per_us=6800.1 bench_swap_rounds_per_us=50 ... synth_cells=38492 cell_area_um2=7456.6
   power_mw=72.833 period_ns=1.1111 setup_slack_ns=0.013881 hold_slack_ns=0.009068

Setup +13.9 ps at 1.1111 ns and hold +9.1 ps, where revision C's lane had +13.0 and +1.5 ps (run 052). The static drop
was 0.68% on VDD and 0.56% on VSS, coverage 99.3% of lines and 98.1% of branches, and the mutants 28 of 30 and 18 of
20, with the same four survivors as run 059. ``make check-clocks-revh-eme_lane``: insertion 271.8 ps and skew 22.3 ps
at the slow corner, CLOCK TREE PASS. Scan shift, the four-state reset check and the Vt check (0.6% SLVT, 57.4%
utilization) passed on its netlist and layout.

Run 062: revision H's top, stopped
----------------------------------

``signoff run signoff/eme_top_revh.toml --record`` on commit af69434 started at 06:30:47 UTC on revision F's routed top
streamed with revision H's lane and on lane run 061. Its timing step failed, and the run was stopped at 06:48, after
its first 18 checks, so that revision E could be signed off on its own constraints in the time left:

::

   FAIL  slack        41 of 42 items passed, 698 s
           fail setup/func/SS: -0.02466 ns (at least 0), lbl_data[16] to u_lane_1/lbl_data[0]; 6 of 29545 endpoints miss, by 0.0803 ns in all
           note: timed by the project's Liberty views as given, not flat: eme_lane

The six endpoints are input paths into lanes 1 and 7 through the lane's view: ``lbl_data[16]`` (-24.7 ps),
``scan_in[61]`` (-19.3 ps), ``lbl_data[30]`` (-15.7 ps), ``smp_tdata[43]`` (-7.4 ps), ``lbl_data[112]`` (-6.8 ps) and
one more. The other 17 checks that ran passed: rebuilt, lock, size, structure, design, bench, crossings, rtl, coverage,
placement, equiv, frozen, grid, parasitics, electrical, corners and macros. Flat timing on the run's parasitics gives
the same picture (``make check-flat-revh``):

::

   slow    setup_wns        -28.1 ps
   slow    setup     -28.1 ps  lbl_data[16] to u_lane_1/u_intake.label_data[0]$_SDFF_PP0_/D
   slow    setup     -16.9 ps  scan_in[61] to u_lane_7/u_record.record_2[209]$_DFF_P_/SI
   slow    setup     -13.7 ps  lbl_data[30] to u_lane_1/u_intake.label_data[14]$_SDFF_PP0_/D
   fast    hold_wns           5.9 ps
   slow    from core 127.8, core_any 223.9, lane 102.6, state 964.7, state_any 463.0 ps
   FLAT TIMING FAIL

Revision F's round closed these paths on revision C's lane, in which the label and scan registers behind these pins
sit elsewhere. Revision H's lane places them anew, and its own run meets the lane's port budgets, which leave the
label and scan groups to flat timing at 1,111.1 ps (Design plan, section Ports). Revision H therefore needs either a
round on the top with revision H's lane views, as revision F's was, or a lane round that holds those inputs to the time
that revision F's top leaves them. Neither has run. ``make check-clocks-revh-eme_top`` gives insertion 733.9 ps and
skew 41.3 ps at the slow corner (revision F's tree).

Run 063: revision A's lane again
--------------------------------

Revision E's levels check reads revision A's lane run, which the development folder no longer held. ``signoff run
signoff/eme_lane.toml --record`` on commit 006be09, 06:46:59 to 07:17:10 UTC, on the lane rebuilt with the fixed
clock stage (DEF f70892fa, as before):

::

   SIGNOFF PASS eme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal runs 010 and 055 (setup +128.6 ps, hold +2.2 ps, 64.2 mW, 37,478 cells), and ``runs/signoff.csv``
did not change.

Run 064: revision E on its own constraints
------------------------------------------

``signoff run signoff/eme_top_reve.toml --record`` on commit 006be09, 07:17:10 to 07:59:51 UTC, with revision E's own
functional constraints (reset ports bounded to 649.4 ps) and lane run 063:

::

   SIGNOFF PASS eme_top_reve: 31 passed; not applicable: antenna, faults, record
   figures: ... power_mw=524.18 period_ns=1.2987 setup_slack_ns=0.05997 hold_slack_ns=0.00735 timed_endpoints=65022
   exceptions=15 excepted_endpoints=3324 max_delays_ns=4.5455 moved_pct=0.41303

Setup, hold, power (524.2 mW) and static drop (0.78% and 0.80%) equal run 043's. The records that changed are the
constraints' own: 15 exceptions and 3,324 excepted endpoints (14 and 3,316 before), one more bound on the reset ports.
Flat timing on runs 063 and 064 (``make check-flat-reve``): setup +60.4 ps, hold +7.7 ps, and 124.7, 386.4, 188.7,
964.7 and 463.0 ps after ``core_rst_n``, ``core_any_rst_n``, ``lane_rst_n``, ``state_rst_n`` and
``state_any_rst_n``, FLAT TIMING PASS.

What did not run
----------------

Release 1.5 has not run, revision H's top has neither a round nor a sign-off that passes, the surviving mutants of
runs 059 and 060 have no better tests, and revision F's rebuilt DEF (0b3885c9) has not been through a whole sign-off.
The tops of revisions C and D and revision B's runs were not signed off again.
