Runs 032 and 033: revision D, a mark that waits for its round
================================================================

Revision D is a functional ECO on revision A's routed top that lets a last mark wait for its swap round, so that a front
end that keeps every rule of the Interface specification swaps at one round per 17 core cycles (review row V5). Run 032
is the lane's whole sign-off again, on revision A's lane, whose stream had been written anew with new date records,
and run 033 is revision D's top.

Cause
-----

The commit's latency was traced on revision A's RTL with the workload at 1.2987 ns, with a monitor in a development copy
of the testbench (not committed). In the measured window every round ran back to back, the forward chain was busy in
99.9% of core cycles, some lane held all six record buffers for 32.6% of them, and ``st_in_tready`` was low for 11.7%
of the offered state cycles.

.. list-table::
   :header-rows: 1

   * - Core cycles, min / median / max
     - Warm-up (72 rounds)
     - Measured window (96 rounds)
   * - Header's transfer on ``st_in`` to the commit beat
     - 20.0 / 23.8 / 77.9
     - 23.1 / 23.7 / 24.9
   * - Last beat's transfer to the commit beat
     - 6.1 / 7.8 / 8.3
     - 7.2 / 7.8 / 8.4
   * - Waiting for record buffers
     - 0 / 0 / 54
     - 0 / 0 / 1

A mark matched a round only from the second cycle after its commit beat, 7.8 cycles after the last beat with an idle
decoder. Marks 1.8 and 6.8 cycles after the last beat, a mark for a slot other than the oldest committed round's and one
3 cycles after a boundary were each ignored and counted in ``marks_unmatched``. In every case the lane kept the old
well, whose record then took the front end's next well's samples and labels. The committed round waited for the slot's
next mark, so the next well ran on the record meant for the one before, and the outgoing record held both wells. A
front end that counts frames from its own mark rather than from the lane's swap-in saw its labels discarded as out of
the window and its swap held until another boundary forced it. The specification's rule of 128 cycles after the last
beat avoids all of this but allows only 6 rounds in 230 cycles.

Change and review
-----------------

The change lies in the top alone, because only the top decides whether a marked beat takes a boundary. A marked beat
now waits with ``smp_tready`` low while a round is pending, and is taken once the round's commit has passed lane 7
(Interface specification, section Marks in revision D). The proposal went through the design review before its RTL was
written. Its serious finding was the state reset while a mark waits (D1), settled in the specification's outcome and
the recovery procedure. Two moderate ones changed the RTL or its scope: the guard reads the receive FIFO's own flag
rather than a signal that the state reset drops between edges (D2), and the decoder's missing check of a round's slot
(D3, in every revision) stays open. Revision D's testbench then showed that a mark released at the commit reached
lanes 5 to 7 before the commit did (D9), and the release moved to the commit's arrival at lane 7.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Cells grafted
     - Result
   * - Guard and slot check, centroid placement (development script, not committed)
     - 155 for 50 endpoints
     - setup -572.5 ps on ``smp_tdata[255]`` to ``u_samples.ready``: the new cells stood midway along the strip
   * - The same, cells started at their sinks (commit e092263)
     - 155
     - setup +43.8 ps, but 65,536 random patterns had missed ``u_receive_fifo.read_gray[2]``, and the equivalence
       proof ended inconclusive after 1,235 s
   * - Guard alone, released at the commit (commit 7b3ab08)
     - 10 for 1 endpoint
     - setup +47.8 ps, hold +8.8 ps, proved equivalent; failed revision D's testbench at latency 2 (D9)
   * - Guard alone, released at lane 7 (commit d656b3b, signed off)
     - 10 for 1 endpoint
     - setup +47.8 ps, hold +8.8 ps on the flow's extraction, 11 removed, 2 moved, 142 nets routed again, 0 router
       violations, proved equivalent, the same DEF when run again

Sign-off
--------

Run 032 repeated the lane's whole sign-off on revision A's lane, whose DEF is unchanged (sha256 f70892fa...) but whose
stream had been written again with new date records, because the top's levels check judges the lane's run on the GDS
that it reads. It gave SIGNOFF PASS with the figures of run 010 (setup +128.6 ps, hold +2.2 ps, record 16 of 16).

Run 033 is revision D's top, with ``signoff/eme_top_revd.toml``, on commit 52940fe:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  frozen       7 of 7 items passed, 359 s
   PASS  slack        42 of 42 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 817 s
   PASS  power        4 of 4 items passed, 1031 s
   PASS  mutants      2 of 2 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 2191 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS eme_top_revd: 31 passed; not applicable: antenna, faults, record

Its frozen check keeps ports, pins, pin order, outline, clock tree and the placement of every start cell but the 13
that the round removed or moved. The goals give a period of 1.2987 ns and 0.032% of the placed cells moved or
removed. Coverage is 99.05% of lines and 97.66% of branches, and 28 of 30 mutants and 18 of 20 in control logic were
caught. The run wrote its figures to ``runs/signoff.csv`` (``--record``). The project's checks on the same layout:
scan shift through all 74 chains, the four-state reset check on revision D's RTL and top netlist, flat timing (setup
+60.5 ps, hold +7.4 ps on the parasitics of runs 032 and 033), SLVT share 0% and utilization 23.2%, and the 16 own
mutants pass. The top's clock check fails as revision A's does (skew 42.0 ps, lane pins 41.3 ps apart). These figures stand in ``runs/signoff.csv`` under ``checks_revd``.

Figures
-------

The workload on revision D's RTL, from ``make test-bench-revd``, with the front end keeping each mark rule at 770 MHz
and L = 16. The 128-cycle row fails the round-rate check, as it is meant to, and gives the rate of 6 rounds in 230
cycles that the specification derives for that rule.

.. list-table::
   :header-rows: 1

   * - Front end
     - Rounds/us
     - Well-frames/us
     - Swaps, share of lane cycles
     - Unmatched marks
     - Label to model
   * - Earliest point of revision D's rules 1 to 3
     - 45.29
     - 5,797.7
     - 5.88%
     - 0
     - 11 cycles
   * - 30 cycles after the round's last beat (the locked workload)
     - 45.29
     - 5,797.7
     - 5.88%
     - 0
     - 11 cycles
   * - 128 cycles after the round's last beat (rule of revisions A to C)
     - 20.09
     - 5,999.3
     - 2.61%
     - 0
     - 11 cycles

.. list-table::
   :header-rows: 1

   * - Top
     - Revision A (run 011)
     - Revision D (run 033)
   * - Setup, slow corner
     - +59.9 ps
     - +59.9 ps
   * - Hold
     - +7.9 ps
     - +7.9 ps
   * - Power on the workload
     - 524.2 mW
     - 524.2 mW
   * - Static drop, VDD and VSS
     - 0.78%, 0.80%
     - 0.78%, 0.80%
   * - Clock skew, slow corner (project's check)
     - 41.0 ps
     - 42.0 ps
   * - Flat timing, setup and hold (project's check)
     - +60.5 ps, +7.4 ps
     - +60.5 ps, +7.4 ps

The worst setup and hold paths of the top lie outside the changed cone in both revisions, and the path through it has
+47.8 ps in the round's own report.

Not checked
-----------

Revision D's testbench was not run at W = 48 or 96, nor on the netlists apart from the sign-off's gate-level runs. The
margin of rule 1 (``smp_tready`` low from the third core edge after the header, against the fifth that the rule
allows) was measured in zero-delay simulation only. The cycle in which a waiting mark is released is not visible at the
ports, and rests on a probe of the forward chain in a development copy of the testbench. The top's clock skew stays a
listed miss, since the tree is revision A's.
