Runs 052 to 054: revision F
===========================

Run 052: revision C's lane on its stream without dates
-------------------------------------------------------

Streams are now written without dates (``flow/lib/stream.py``), so that one DEF always gives the same bytes. Revision
C's lane stream was written again from its DEF (6999ddb4..., unchanged), and ``make check-stream-revc-eme_lane`` found
a second stream of the same DEF byte-equal to it (9,291,673 records, dates included). ``signoff run
signoff/eme_lane_revc.toml --record -j 10`` on commit 64c3ea6 then ran from 13:42:58 to 14:11:48 UTC:

::

   SIGNOFF PASS eme_lane_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal runs 024 and 048: setup +12.96 ps at 1.1111 ns, hold +1.5 ps, 72.2 mW, 43,364 cells; the record
step wrote the same 15 figures to ``runs/signoff.csv``, which did not change. Revision F's levels check reads this run.

The lanes of revisions A and B are streamed without dates too, so their bytes differ from the dated streams that
their runs judged (010, 012, 034, 044 and 046). Revision A's lane was therefore signed off again on its new stream
(run 055, below), so that the levels checks of revisions A, D and E read a run of the stream that they use. Revision
B's lane run (046) still judged a dated stream; release 1.5's run signs every level again.

Run 053: revision F's round, eight attempts
-------------------------------------------

Each attempt is ``make eco-revf-eme_top`` at 4 threads on revision E's routed top, then ``signoff run
signoff/eme_top_revf.toml --only parasitics --out build/signoff/eme_top_revf.probe`` and ``make check-flat-revf
REV_TOP_RUN_revf=eme_top_revf.probe``, as ``eco/revision_f.rst`` describes; attempts 1 and 2 were judged on the round's
report alone. The first report of every attempt is revision E at 1,111.1 ps on the sign-off's extraction: setup
-113.6 ps and -5,230 ps of TNS at the slow corner, 103 failing endpoints, hold +8.3 ps at the fast corner.

The worst paths of the attempts and what followed:

- Attempt 1, margin 25 ps: ``scan_out[16]`` at -3.7 ps on the flow's extraction, through a chain of RVT buffers that
  the repair had not reached. The margin went to 50 ps.
- Attempts 2 and 3: the repair ended at +15.8 ps on ``scan_out[57]``, whose 21 buffers were BUFx12f SLVT already,
  and stopped on the whole design. Flat timing of attempt 3 gave +7.9 ps (``smp_tdata[24]`` to
  ``u_samples.since_boundary[4]``, a capturing flop still RVT, since scan flops are barred from repair) and 24.7 ps
  and 41.9 ps after ``core_rst_n`` and ``lane_rst_n``. The scan flops were freed for threshold swaps and the reset
  paths held tighter during the repair.
- Attempts 4 and 5: the reset paths reached 79.8/86.0 ps with 50 ps tighter and 102.9/104.1 ps with 75 ps, and the
  sample path fell to +1.6 ps flat in attempt 5, after its wire's buffers were sized and routed again.
- Attempts 6 and 7: SLVT cell by cell along every path under 35 ps (204 cells) and 45 ps (746 cells). Attempt 6
  gave +19.8 ps at the top through the lane views; attempt 7 routed 2,649 nets again, one for every swapped cell,
  and ``scan_in[56]`` to lane 7 fell to +7.6 ps.
- Attempt 8 keeps the wires of cells that only change threshold and routes 820 nets again: +17.9 ps flat, on the
  lanes' own paths, every top path above it; through the lane views the top's worst is ``scan_out[57]`` at +15.0 ps and
  only 10 endpoints are under 40 ps; hold +20.1 ps at the slow corner and +5.9 ps at the fast one; 127.8, 131.2 and
  964.7 ps after the three registered resets. A second run into another folder gave the same DEF (ef0be79c...), and
  ``make lec-revf-eme_top`` proved the netlist equivalent to revision E's RTL.

Attempt 8 is the round of commit bd754e2, with the round's netlist rule of commit 81ba765. Commit 14a381f changes a comment of the round's
script and writes the make rules of the start's extraction and of the stream through shared definitions; the round run
again there gives the same DEF, its equivalence passes and its stream is byte-equal to the signed-off one.

A clean build
-------------

A clean clone of commit bd754e2 with an empty build folder ran ``make eco-revf-eme_top lec-revf-eme_top`` from 15:27:17
UTC. It stopped after 9 minutes: revision E's cones read revision D's routed netlist, which no rule made known to
make, and make's view of the folder did not show the file that revision D's round had just written. The development
build had always had it from an earlier call. Commit 81ba765 gives the netlist a rule that follows the round's
database; with that file in the clone, the same command went on from 15:36:21 and ended at 15:52:38 with the
equivalence proved. Every DEF of that build equals the development build's: f70892fa (lane A), b23dd4fd (top A),
6999ddb4 (lane C), 2db2a4fb (top D), 51600cab (top E) and ef0be79c (top F), and the streams of revision C's lane and
revision F's top are byte-equal to the development build's.

Run 054: revision F's whole sign-off
------------------------------------

``signoff run signoff/eme_top_revf.toml --record`` on the round of commit bd754e2 (DEF ef0be79c...), after the clean
build, ran from 15:52:57 to about 16:19 UTC with nothing else building:

::

   PASS  frozen       4 of 4 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  slack        42 of 42 items passed, 455 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1541 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS eme_top_revf: 31 passed; not applicable: antenna, faults, record

- Timing at 1.1111 ns: setup +27.8 ps and hold +5.9 ps; 65,022 timed endpoints, the lanes through revision C's views.
- Frozen on revision E's top: logic, pins, outline and clock tree with 0 changes; 1,522 cells resized, 8 moved, 0
  added or removed, 558 nets routed again by the sign-off's count; moved_pct 0.0197 against 3.0.
- Power 589.3 mW on the workload at 1.1111 ns, each lane at the 72.15 mW of run 052; static drop 0.87% on VDD and
  0.90% on VSS, against 1.5%.
- Testbench: all twelve runs, with the workload at 6,800.1 well-frames/us, 50.00 rounds/us, boundaries 18 to 18
  cycles apart in the window, 5.56% of each lane's cycles without a sample, 0 unmatched marks, 11 cycles from label to
  model, 1 waiting mark and 4 guard cycles before the window and none in it. Coverage 99.05% of lines and 98.44% of
  branches; mutants 28 of 30 and 18 of 20 in control logic.
- Levels: ``build/signoff/eme_lane_revc/report.json`` says PASS (run 052).
- Reset ports: the sign-off times both against the bound of 555.6 ps with the synchronizers' clock latency, and gives
  +595.2 ps (``rst_state_n``) and +617.7 ps (``rst_core_n``) of recovery slack at SS and +565.6 and +576.4 ps at FF.
  The ports reach the synchronizers' clears 97.3 and 74.9 ps after the pin at SS, in OpenSTA on the same parasitics.

The project's checks on the same layout and parasitics: flat timing +17.9 ps setup and +20.1 / +5.9 ps hold at the
slow and fast corners, 127.8, 131.2 and 964.7 ps after ``core_rst_n``, ``lane_rst_n`` and ``state_rst_n``; clock
insertion 731.0 ps with 41.3 ps of skew and the lanes' clock pins 41.4 ps apart (failing, revision A's tree); view gap
and lane budgets pass; scan shift through all 74 chains; the four-state reset check on the netlist; the reset-domain
check on the routed netlist with 0 register inputs reached; SLVT 2.6%, utilization 23.2%; a second stream of the DEF
byte-equal to the built one.

Run 055: revision A's lane on its stream without dates
------------------------------------------------------

``signoff run signoff/eme_lane.toml --record`` on commit eb931f6 (DEF f70892fa..., unchanged) ran from 16:48:05 to
17:07:31 UTC, after revision F's sign-off and CI:

::

   SIGNOFF PASS eme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal runs 010 and 044: setup +128.6 ps, hold +2.2 ps, 64.2 mW; ``runs/signoff.csv`` did not change in
the lane's rows.

Run 056: revision E's top on streams without dates
--------------------------------------------------

``signoff run signoff/eme_top_reve.toml --record`` on commit d83b01d (DEF 51600cab..., unchanged, its stream and its
lanes' written without dates) ran from 17:08:06 to 17:32:04 UTC, with the levels check reading run 055:

::

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS eme_top_reve: 31 passed; not applicable: antenna, faults, record

Its figures equal runs 043 and 051: setup +60.0 ps, hold +7.35 ps, 524.2 mW, 5,797.7 well-frames/us;
``runs/signoff.csv`` did not change.

Run 057: revision A's top on streams without dates
--------------------------------------------------

``signoff run signoff/eme_top.toml --record`` on commit ff03b97 (DEF b23dd4fd..., unchanged) ran from 17:32:09 to
17:53:54 UTC, with the levels check reading run 055:

::

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS eme_top: 30 passed; not applicable: frozen, antenna, faults, record

Its figures equal runs 011 and 045: setup +59.9 ps, hold +7.9 ps, 524.2 mW; ``runs/signoff.csv`` did not change.
Revisions B, C and D were not signed off again on streams without dates; release 1.5's run signs B again, and C's and
D's tops keep their runs of release 1.4.

A second clean clone, of commit 6fccaea, ran ``make eco-revf-eme_top lec-revf-eme_top check-stream-revf-eme_top`` into an
empty build folder in one go, from 18:20:13 to 18:43:19 UTC: DEF ef0be79c..., the equivalence proved, and a stream
byte-equal to a second one and to the signed-off one.

