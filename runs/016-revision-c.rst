Revision C at 900 MHz
=====================

Revision C runs ``clk_core`` at 1,111.1 ps on revision A's routed databases. Its rounds (``make eco-revc-eme_lane eco-revc-eme_top``, commit 9dd9575) read the kit's SLVT cells and repair setup by threshold swaps first, then by sizing. Both rounds' netlists were proved equal to the RTL (``make lec-revc-eme_lane lec-revc-eme_top``). The lane was signed off with ``signoff run signoff/eme_lane_revc.toml --record`` (run 016) and the top, on the lane round's views, with ``signoff/eme_top_revc.toml --record`` (run 017).

Worst paths by class
--------------------

The rounds' own reports read the paths at 1,111.1 ps by class before and after, with the flow's extraction. Every change is listed in ``build/<level>/revc/changes.txt`` with the class of the path that it served.

.. list-table::
   :header-rows: 1

   * - Level, class
     - Revision A at 1,111.1 ps
     - Revision C
     - Changes that served it
   * - lane, internal
     - -68.0 ps, 103 endpoints failing
     - +10.1 ps
     - 170 threshold swaps
   * - lane, chain
     - -32.0 ps, 30 failing
     - +11.0 ps
     - 80 threshold swaps
   * - lane, memory
     - -3.2 ps, 3 failing
     - +11.8 ps
     - 2 threshold swaps
   * - lane, port
     - -1.4 ps, 1 failing
     - +25.8 ps
     - 1 threshold swap
   * - top, port
     - -86.2 ps, 33 failing
     - +11.6 ps
     - 371 threshold swaps, 262 resized
   * - top, internal
     - -34.4 ps, 33 failing
     - +25.4 ps
     - 36 threshold swaps, 4 resized
   * - top, lane
     - +19.3 ps
     - +28.9 ps
     - 1 threshold swap, 1 resized
   * - top, chain
     - over +150 ps
     - over +150 ps
     - none

The lane's internal misses were the carry chains of the update datapaths' 20-bit sums (17 ``FAx1`` in a row in ``u_update1``), and its chain misses the forward chain's output registers, whose ``QN`` drives an inverter and a buffer with eight loads besides the port. The top's port misses were the sample inputs, which reach the sample control in the west block over four buffers (199 ps of revision A's worst path at 1,111.1 ps), whose registers are clocked 90 ps ahead of the mean arrival that the budgets count from.

Three causes were found and fixed while the rounds were set up, each read from the log or the paths:

1. The first lane round changed 20 cells and ended at -67.1 ps. ``read_db`` keeps only the libraries held in revision A's database, so the SLVT masters were missing, and their Liberty cells had been barred as cells without a layout. The round now reads the SLVT LEF after the database, lifts that bar and applies the project's own list of barred cells again. With the SLVT cells the threshold swaps alone took the lane to +10.1 ps.
2. Fill placement then stopped on the SLVT implant (no fill cell of that flavour), so the SLVT fill cells join the fill list.
3. The top's first round aimed 10 ps past zero and ended at -1.3 ps once extracted, on ``smp_tdata[24]`` to ``u_samples.since_boundary[4]``, because the estimate on global routes read that wire 11 ps faster than extraction. A higher price of period against area, tried on the same round, changed nothing. The top now aims 25 ps past zero, and its round ended at +11.6 ps.

Sign-off
--------

::

   eme_lane_revc (run 016)
   PASS  slack        setup 0.012961 ns, hold 0.001535 ns
   PASS  frozen       logic, pins, outline, clock_tree: 0 changes
   PASS  goals        die_area_um2 19256, period_ns 1.1111, moved_pct 0
   PASS  drc, lvs, equiv, rtl, electrical, clocks
   ERROR power        the workload test=workload +period_ns=1.1111 fails on the final netlist:
                      BENCH FAIL workload: swap rounds throttled: 96 rounds in 1824 cycles
   ERROR ir           (the same)
   SIGNOFF FAIL eme_lane_revc (not signed off): 27 passed; failed: power, ir

The lane meets 900 MHz: +13.0 ps of setup at the slow corner, on the forward chain's output to ``chn_out_data[158]``, and +1.5 ps of hold at the fast corner. The frozen check compared the layout with revision A's and found 253 cells changed in master, none added, removed or moved, and 444 nets routed again.

The power and drop checks need the testbench's workload at 1.1111 ns, and that run fails the testbench's round-rate check. The workload gave 6,821.1 well-frames/us at 47.37 swap rounds/us, against the 52.94 rounds/us that one round every 17 core cycles means at 900 MHz. The state stream stays at 667 MHz and its record packets carry at most about 47.4 rounds/us (revision B, one round every 17 cycles at 800 MHz, gave 47.06), so above about 805 MHz the top throttles the rounds. This is a limit of the state stream, not of timing, and no ECO round can lift it. The rows stand in ``signoff/pending`` as open items of the design, and revision C's power and static drop at 900 MHz are therefore not measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run 010), 1.2987 ns
     - Revision C (run 016), 1.1111 ns
   * - Setup slack, slow
     - +128.6 ps
     - +13.0 ps
   * - Hold slack, fast
     - +2.2 ps
     - +1.5 ps
   * - Clock latency, skew (slow)
     - 247.7 ps, 21.5 ps
     - 247.8 ps, 21.5 ps
   * - Cells changed
     -
     - 253 of 43,364 (threshold only), 0 moved
   * - SLVT share
     - 0%
     - 0.35%
   * - Power, static drop
     - 64.2 mW, 0.74%
     - not measured (workload fails)

::

   eme_top_revc (run 017)
   PASS  slack        setup 0.004759 ns (scan_in[56] to u_lane_7/scan_in[0]), hold 0.007602 ns
   PASS  frozen       logic, pins, outline, clock_tree: 0 changes
   PASS  goals        bench_well_frames_per_us 5797.7, die_area_um2 1.9055e+05, period_ns 1.1111, moved_pct 0.014783
   PASS  drc, lvs, equiv, rtl, electrical, clocks, crossings, mutants, gatesim
   OPEN  power, ir    the workload test=workload +period_ns=1.1111 fails on the final netlist (as the lane's)
   OPEN  levels       build/signoff/eme_lane_revc/report.json says FAIL
   SIGNOFF OPEN eme_top_revc (not signed off): 28 passed; open: power, ir, levels

The top meets 900 MHz at sign-off with +4.8 ps of setup, on the functional-mode path from ``scan_in[56]`` to lane 7's scan input, and +7.6 ps of hold. Its worst core path inside the top closed by 11.6 ps in the round's report. The frozen check counted 675 cells changed in master and 6 moved, with 674 nets routed again, and ``moved_pct`` is 0.015%.

The project's own checks on these runs' netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``make check-flat-revc``)
     - FAIL: setup -19.8 ps at the slow corner on ``u_lane_7/u_model.g_entry[3].stored[62]`` to ``scan_out[56]`` in the functional mode, hold +7.8 ps at the fast corner
   * - SLVT share (``make check-vt-revc``)
     - PASS: lane 0.35%, top 0.46%
   * - lane clock tree (``make check-clocks-revc-eme_lane``)
     - PASS: insertion 269.0 ps at the slow corner
   * - top clock tree (``make check-clocks-revc-eme_top``)
     - FAIL: skew 40.7 ps, lanes' clock pins 42.0 ps apart (35.4 ps typical), insertion 730.3 ps; the tree is revision A's
   * - equivalence (``make lec-revc-eme_lane lec-revc-eme_top``)
     - PASS at both levels

The flat miss is a path that the top's sign-off times through the lane's view at +48.3 ps. In the flat design the launching flop of lane 7, at the east end, is clocked 760 ps after the edge, the lane takes 206 ps to its pin, and the top's wire to the west edge takes 598 ps over 16 buffers, against a functional-mode budget of 100 ps at the die pin. Its cause was not traced further in this revision, and no round was run to repair it.

Not run on revision C: the scan shift and reset checks on its netlists (the rounds change cell masters and no connection) and the testbench on its gate netlist beyond the sign-off's own gate-level runs.

A development round, not committed and not signed off, tested a fix for the flat miss: ``flow/eme_top/eco.tcl`` of commit 388a6c1 with a setup margin of 75 ps in place of 25, run on the same start and lane views into a scratch folder, with the flat check's script run on its netlist by hand, so that it takes up the paths that its view-based timing gives less than 75 ps. It changed 1,523 cells (568 threshold swaps, 955 resized) and moved 52 (0.13%), with 1.06% SLVT and the clock tree unchanged, and its report gave +18.2 ps at the slow corner. The flat check on that round's netlist and the lane round's, with the flow's own extraction, then passed with +10.1 ps of setup (lane-internal paths) and +7.9 ps of hold. That round is the candidate for closing the flat miss in a later revision C round.

Revision C was signed off later, on a new top round timed on the sign-off's extraction and with a testbench whose round-rate goal follows the state stream (``runs/024-revision-c-signed-off.rst``).
