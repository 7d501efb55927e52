Runs
====

One row for each run that reached a stage worth recording. Slack is at the slow corner on the wires of the stage named, setup against the 770 MHz period (1.2987 ns) and against the 800 MHz period of revision B (1.25 ns). The rows of revisions C, F and H give setup against their own 900 MHz period (1.1111 ns) in the first figure. Hold is at the fast corner and is given once a clock tree exists. Overflow is the global router's, and DRC the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS 1.2987 / 1.25 ns (ps)
     - TNS 1.2987 / 1.25 ns (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um²)
   * - 001
     - 1232c09
     - eme_lane
     - detailed placement, global route
     - +95.4 / +46.7
     - 0 / 0
     - not built
     - 0
     - not routed
     - 40,996
     - 7,058
   * - 001
     - 1232c09
     - eme_top
     - detailed placement, global route
     - +34.5 / -14.2
     - 0 / -18.2
     - not built
     - 0
     - not routed
     - 29,991
     - 6,392
   * - 002
     - 3de27ef
     - eme_lane
     - detailed placement, global route
     - +84.9 / +36.2
     - 0 / 0
     - not built
     - 0
     - not routed
     - 41,270
     - 7,059
   * - 003
     - e8a57c0
     - eme_lane
     - whole sign-off
     - +105.0 / not timed
     - 0 / not timed
     - +5.7
     - 9 edges, one track each
     - 0
     - 47,665
     - 7,624
   * - 004
     - e8a57c0
     - eme_top
     - whole sign-off
     - +100.3 / -23.8 (flow report)
     - 0 / not timed
     - +4.4
     - 0
     - 0
     - 50,737
     - 8,033
   * - 005
     - 1652ea7
     - eme_lane
     - grid, power and drop only
     - +104.7 / not timed
     - 0 / not timed
     - +6.7
     - 25 edges, one track each
     - 0
     - 47,665
     - 7,625
   * - 006
     - 5afc19c
     - eme_lane
     - whole sign-off
     - +104.7 / not timed
     - 0 / not timed
     - +6.7
     - 25 edges, one track each
     - 0
     - 47,665
     - 7,625
   * - 007
     - 5afc19c
     - eme_lane
     - whole sign-off, SIGNOFF PASS
     - +104.7 / not timed
     - 0 / not timed
     - +6.7
     - 25 edges, one track each
     - 0
     - 47,665
     - 7,625
   * - 008
     - 056f246
     - eme_lane at W = 48, 64, 96
     - synthesis only
     - not placed
     - not placed
     - not built
     - not routed
     - not routed
     - 35,398 / 37,478 / 41,573 (synthesized)
     - 5,685 / 5,950 / 6,497
   * - 009
     - c442206
     - eme_lane
     - final stage, the flow's report
     - +119.4 / +70.7
     - 0 / 0
     - +4.9
     - 4 edges
     - 0
     - 43,344
     - 7,327
   * - 009
     - c442206
     - eme_top
     - final stage, the flow's report; physical checks of the sign-off on an earlier layout
     - +123.4 / +75.4
     - 0 / 0
     - +4.3
     - 57 edges
     - 0 (router); 1,215 M4.W.3 in the deck before the lane's strap change
     - 34,550
     - 6,981
   * - 010
     - 0e63efd
     - eme_lane
     - whole sign-off, SIGNOFF PASS
     - +128.6 / +70.9 (round's report)
     - 0 / 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 011
     - d84a14f
     - eme_top
     - whole sign-off, SIGNOFF PASS
     - +59.9 / +47.8 (round's report)
     - 0 / 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 012
     - fc8869a
     - eme_lane, revision B
     - whole sign-off, SIGNOFF OPEN (frozen, goals: tool rows)
     - +128.6 (A) / +79.9
     - 0 / 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 013
     - fc8869a
     - eme_top, revision B
     - whole sign-off, SIGNOFF OPEN (frozen, levels, goals: tool rows)
     - +59.9 (A) / +40.9
     - 0 / 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 014
     - 4e54edf
     - eme_lane
     - whole sign-off with --release, SIGNOFF PASS
     - +128.6 / not timed
     - 0 / not timed
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 015
     - 4e54edf
     - eme_top
     - whole sign-off with --release, SIGNOFF PASS
     - +59.9 / not timed
     - 0 / not timed
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 016
     - 9dd9575
     - eme_lane, revision C
     - whole sign-off, SIGNOFF FAIL (power, ir: the workload's round-rate check)
     - +13.0 at 1.1111 ns
     - 0
     - +1.5
     - 4 edges (revision A's)
     - 0
     - 43,364
     - 7,329
   * - 017
     - 9dd9575
     - eme_top, revision C
     - whole sign-off, SIGNOFF OPEN (power, ir, levels)
     - +4.8 at 1.1111 ns
     - 0
     - +7.6
     - 57 edges (revision A's)
     - 0
     - 40,587
     - 7,372
   * - 018
     - 388a6c1
     - eme_lane
     - revision A, whole sign-off with --release (release run), SIGNOFF PASS
     - +128.6 / not timed
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 019
     - 388a6c1
     - eme_top
     - revision A, whole sign-off with --release (release run), SIGNOFF PASS
     - +59.9 / not timed
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 020
     - 388a6c1
     - eme_lane, revision B
     - whole sign-off with --release (release run), SIGNOFF FAIL (frozen, goals: tool rows)
     - +128.6 (A) / +79.9
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 021
     - 388a6c1
     - eme_top, revision B
     - whole sign-off with --release (release run), SIGNOFF FAIL (frozen, levels, goals: tool rows)
     - +59.9 (A) / +40.9
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 022
     - 388a6c1
     - eme_lane, revision C
     - whole sign-off with --release (release run), SIGNOFF FAIL (power, ir)
     - +13.0 at 1.1111 ns
     - 0
     - +1.5
     - 4 edges (revision A's)
     - 0
     - 43,364
     - 7,329
   * - 023
     - 388a6c1
     - eme_top, revision C
     - whole sign-off with --release (release run), SIGNOFF FAIL (power, ir, levels)
     - +4.8 at 1.1111 ns
     - 0
     - +7.6
     - 57 edges (revision A's)
     - 0
     - 40,587
     - 7,372
   * - 024
     - 071d412
     - eme_lane, revision C
     - whole sign-off on the patched testbench, SIGNOFF PASS
     - +13.0 at 1.1111 ns
     - 0
     - +1.5
     - 4 edges (revision A's)
     - 0
     - 43,364
     - 7,329
   * - 025
     - 071d412
     - eme_top, revision C, round on the sign-off's extraction
     - whole sign-off on the patched testbench, SIGNOFF PASS
     - +12.0 at 1.1111 ns
     - 0
     - +7.4
     - 57 edges (revision A's)
     - 0
     - 40,587
     - 7,371
   * - 026
     - 5d4c3a1
     - eme_lane
     - revision A, whole sign-off with --release (release run), SIGNOFF PASS
     - +128.6 / not timed
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 027
     - 5d4c3a1
     - eme_top
     - revision A, whole sign-off with --release (release run), SIGNOFF PASS
     - +59.9 / not timed
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 028
     - 5d4c3a1
     - eme_lane, revision B
     - whole sign-off with --release (release run), SIGNOFF FAIL (frozen, goals: tool rows)
     - +79.9 at 1.25 ns
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 029
     - 5d4c3a1
     - eme_top, revision B
     - whole sign-off with --release (release run), SIGNOFF FAIL (frozen, levels, goals: tool rows)
     - +40.9 at 1.25 ns
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 030
     - 5d4c3a1
     - eme_lane, revision C
     - whole sign-off with --release (release run), SIGNOFF PASS
     - +13.0 at 1.1111 ns
     - 0
     - +1.5
     - 4 edges (revision A's)
     - 0
     - 43,364
     - 7,329
   * - 031
     - 5d4c3a1
     - eme_top, revision C
     - whole sign-off with --release (release run), SIGNOFF PASS
     - +12.0 at 1.1111 ns
     - 0
     - +7.4
     - 57 edges (revision A's)
     - 0
     - 40,587
     - 7,371
   * - 032
     - 52940fe
     - eme_lane
     - whole sign-off again on the lane's newly written stream (same DEF), SIGNOFF PASS
     - +128.6
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 033
     - 52940fe
     - eme_top, revision D
     - functional round on revision A's top, whole sign-off, SIGNOFF PASS
     - +59.9
     - 0
     - +7.9
     - 57 edges (revision A's)
     - 0
     - 40,675
     - 7,380
   * - 034
     - 4c1b173
     - eme_lane
     - revision A, whole sign-off with --release (release run of release 1.3), SIGNOFF PASS
     - +128.6 / not timed
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 035
     - 4c1b173
     - eme_top
     - revision A, whole sign-off with --release (release run of release 1.3), SIGNOFF PASS
     - +59.9 / not timed
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 036
     - 4c1b173
     - eme_lane, revision B
     - whole sign-off with --release (release run of release 1.3), SIGNOFF FAIL (frozen, goals: tool rows)
     - +79.9 at 1.25 ns
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 037
     - 4c1b173
     - eme_top, revision B
     - whole sign-off with --release (release run of release 1.3), SIGNOFF FAIL (frozen, levels, goals: tool rows)
     - +40.9 at 1.25 ns
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 038
     - 4c1b173
     - eme_lane, revision C
     - whole sign-off with --release (release run of release 1.3), SIGNOFF PASS
     - +13.0 at 1.1111 ns
     - 0
     - +1.5
     - 4 edges (revision A's)
     - 0
     - 43,364
     - 7,329
   * - 039
     - 4c1b173
     - eme_top, revision C
     - whole sign-off with --release (release run of release 1.3), stopped: the disk filled up
     - not reached
     -
     -
     -
     -
     - 40,587
     -
   * - 040
     - 4c1b173
     - eme_top, revision D
     - whole sign-off with --release (release run of release 1.3), stopped at once: the disk was full
     - not reached
     -
     -
     -
     -
     - 40,675
     -
   * - 041
     - 8ff200d
     - eme_top, revision E
     - functional round on revision D's top; partial sign-off without the testbench's, coverage, mutant, gate-level, power, drop, DRC and LVS checks, timing, equivalence and frozen layout pass
     - +60.0
     - 0
     - +7.35
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 042
     - 8ff200d
     - eme_top, revision E
     - whole sign-off, SIGNOFF FAIL (levels: the lane's stream written again since its run 032)
     - +60.0
     - 0
     - +7.35
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 043
     - 8ff200d
     - eme_top, revision E
     - whole sign-off on the lane's run 034, SIGNOFF PASS
     - +60.0
     - 0
     - +7.35
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 044
     - 110fa9f
     - eme_lane
     - revision A, whole sign-off with --release (release run of release 1.4), SIGNOFF PASS
     - +128.6 / not timed
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 045
     - 110fa9f
     - eme_top
     - revision A, whole sign-off with --release (release run of release 1.4), SIGNOFF PASS
     - +59.9 / not timed
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 046
     - 110fa9f
     - eme_lane, revision B
     - whole sign-off with --release (release run of release 1.4), SIGNOFF FAIL (frozen, goals: tool rows)
     - +79.9 at 1.25 ns
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 047
     - 110fa9f
     - eme_top, revision B
     - whole sign-off with --release (release run of release 1.4), SIGNOFF FAIL (frozen, levels, goals: tool rows)
     - +40.9 at 1.25 ns
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 048
     - 110fa9f
     - eme_lane, revision C
     - whole sign-off with --release (release run of release 1.4), SIGNOFF PASS
     - +13.0 at 1.1111 ns
     - 0
     - +1.5
     - 4 edges (revision A's)
     - 0
     - 43,364
     - 7,329
   * - 049
     - 110fa9f
     - eme_top, revision C
     - whole sign-off with --release (release run of release 1.4), SIGNOFF PASS
     - +12.0 at 1.1111 ns
     - 0
     - +7.4
     - 57 edges (revision A's)
     - 0
     - 40,587
     - 7,371
   * - 050
     - 110fa9f
     - eme_top, revision D
     - whole sign-off with --release (release run of release 1.4), SIGNOFF PASS
     - +59.9
     - 0
     - +7.9
     - 57 edges (revision A's)
     - 0
     - 40,675
     - 7,380
   * - 051
     - 110fa9f
     - eme_top, revision E
     - whole sign-off with --release (release run of release 1.4), SIGNOFF PASS
     - +60.0
     - 0
     - +7.35
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 052
     - 64c3ea6
     - eme_lane, revision C
     - whole sign-off on its stream written without dates, SIGNOFF PASS
     - +13.0 at 1.1111 ns
     - 0
     - +1.5
     - 4 edges (revision A's)
     - 0
     - 43,364
     - 7,329
   * - 053
     - bd754e2
     - eme_top, revision F
     - timing round on revision E's top, eight attempts, each judged on the sign-off's extraction (parasitics step alone) and flat timing; attempt 8 is the round
     - +17.9 at 1.1111 ns (flat, the lanes' own paths)
     - 0
     - +5.9 (flat)
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,383
   * - 054
     - bd754e2
     - eme_top, revision F
     - whole sign-off on revision C's lane run 052, SIGNOFF PASS
     - +27.8 at 1.1111 ns
     - 0
     - +5.9
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,383
   * - 055
     - eb931f6
     - eme_lane
     - revision A, whole sign-off on its stream written without dates, SIGNOFF PASS
     - +128.6 / not timed
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 056
     - d83b01d
     - eme_top, revision E
     - whole sign-off on revision A's lane run 055 and its own stream without dates, SIGNOFF PASS
     - +60.0
     - 0
     - +7.35
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 057
     - ff03b97
     - eme_top
     - revision A, whole sign-off on lane run 055 and its own stream without dates, SIGNOFF PASS
     - +59.9 / not timed
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 058
     - 94ea64a
     - eme_lane, revision G
     - whole sign-off, SIGNOFF FAIL on coverage alone (a null handle in the testbench's swap sweep)
     - +112.3 / not timed
     - 0
     - +9.1
     - 12 edges
     - 0
     - 44,753
     - 7,457
   * - 059
     - af69434
     - eme_lane, revision G
     - whole sign-off on the new run of the lane's flow at revision A's outline, SIGNOFF PASS
     - +112.3 / not timed
     - 0
     - +9.1
     - 12 edges
     - 0
     - 44,753
     - 7,457
   * - 060
     - af69434
     - eme_top, revision G
     - whole sign-off of revision E's top with lane run 059 and revision E's own constraints, SIGNOFF PASS
     - +60.0
     - 0
     - +5.3
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 061
     - af69434
     - eme_lane, revision H
     - whole sign-off of revision C's lane round on revision G's lane, SIGNOFF PASS
     - +13.9 / not timed
     - 0
     - +9.1
     - 12 edges (revision G's)
     - 0
     - 44,753
     - 7,457
   * - 062
     - af69434
     - eme_top, revision H
     - whole sign-off of revision F's top with lane run 061, stopped after its timing step failed
     - -24.7 / not timed
     - -80.3
     - not read
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 063
     - 006be09
     - eme_lane
     - revision A, whole sign-off again for revision E's levels check, SIGNOFF PASS
     - +128.6 / not timed
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 064
     - 006be09
     - eme_top, revision E
     - whole sign-off on revision E's own constraints and lane run 063, SIGNOFF PASS
     - +60.0
     - 0
     - +7.35
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 065
     - f90c017
     - eme_top, revision H
     - whole sign-off of revision H's round on revision F's top with lane run 061, SIGNOFF PASS
     - +27.8 / not timed
     - 0
     - +5.9
     - 57 edges (revision A's)
     - 0
     - 40,688
     - 7,383
   * - 066
     - 28a29fb
     - eme_top, revision G
     - whole sign-off again with the changed swap_merge test and lane run 059, SIGNOFF PASS
     - +60.0
     - 0
     - +5.3
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 067
     - 28a29fb
     - eme_lane, revision G
     - whole sign-off again with the changed swap_merge test, SIGNOFF PASS
     - +112.3
     - 0
     - +9.1
     - 12 edges
     - 0
     - 44,753
     - 7,457
   * - 068
     - 28a29fb
     - eme_lane, revision H
     - whole sign-off again with the changed swap_merge test, SIGNOFF PASS
     - +13.9 / not timed
     - 0
     - +9.1
     - 12 edges (revision G's)
     - 0
     - 44,753
     - 7,457
   * - 069
     - dcc5750
     - eme_lane
     - revision A, whole sign-off with --release (first release run of release 1.5, stopped by a restart of the machine), SIGNOFF PASS
     - +128.6 / not timed
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 070
     - dcc5750
     - eme_top
     - revision A, whole sign-off with --release (first release run of release 1.5, stopped by a restart of the machine), SIGNOFF PASS
     - +59.9 / not timed
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 071
     - dcc5750
     - eme_lane, revision B
     - whole sign-off with --release (first release run of release 1.5, stopped by a restart of the machine), SIGNOFF FAIL (frozen, goals: tool rows)
     - +79.9 at 1.25 ns
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 072
     - dcc5750
     - eme_top, revision B
     - whole sign-off with --release (first release run of release 1.5, stopped by a restart of the machine), SIGNOFF FAIL (frozen, levels, goals: tool rows)
     - +40.9 at 1.25 ns
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 073
     - dcc5750
     - eme_lane, revision C
     - whole sign-off with --release (first release run of release 1.5, stopped by a restart of the machine), SIGNOFF FAIL (design, bench, coverage, mutants, gatesim, power, ir, record: no testbench copy in the build)
     - +13.0 at 1.1111 ns
     - 0
     - +1.5
     - 4 edges (revision A's)
     - 0
     - 43,364
     - 7,329
   * - 074
     - dcc5750
     - eme_top, revision E
     - whole sign-off with --release (first release run of release 1.5, stopped by a restart of the machine), SIGNOFF PASS
     - +60.0
     - 0
     - +7.35
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
   * - 075
     - dcc5750
     - eme_top, revision F
     - whole sign-off with --release (first release run of release 1.5, stopped by a restart of the machine), SIGNOFF FAIL (levels, record: lane run 073 failed)
     - +27.8 at 1.1111 ns
     - 0
     - +5.9
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,383
   * - 076
     - 37a9f23
     - eme_lane
     - revision A, whole sign-off with --release (second release run of release 1.5, stopped after revision E), SIGNOFF PASS
     - +128.6 / not timed
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 077
     - 37a9f23
     - eme_top
     - revision A, whole sign-off with --release (second release run of release 1.5, stopped after revision E), SIGNOFF PASS
     - +59.9 / not timed
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 078
     - 37a9f23
     - eme_lane, revision B
     - whole sign-off with --release (second release run of release 1.5, stopped after revision E), SIGNOFF FAIL (frozen, goals: tool rows)
     - +79.9 at 1.25 ns
     - 0
     - +2.2
     - 4 edges
     - 0
     - 43,364
     - 7,329
   * - 079
     - 37a9f23
     - eme_top, revision B
     - whole sign-off with --release (second release run of release 1.5, stopped after revision E), SIGNOFF FAIL (frozen, levels, goals: tool rows)
     - +40.9 at 1.25 ns
     - 0
     - +7.9
     - 57 edges
     - 0
     - 40,587
     - 7,373
   * - 080
     - 37a9f23
     - eme_lane, revision C
     - whole sign-off with --release (second release run of release 1.5, stopped after revision E), SIGNOFF PASS
     - +13.0 at 1.1111 ns
     - 0
     - +1.5
     - 4 edges (revision A's)
     - 0
     - 43,364
     - 7,329
   * - 081
     - 37a9f23
     - eme_top, revision E
     - whole sign-off with --release (second release run of release 1.5, stopped after revision E), SIGNOFF PASS
     - +60.0
     - 0
     - +7.35
     - 57 edges (revision A's)
     - 0
     - 40,686
     - 7,381
