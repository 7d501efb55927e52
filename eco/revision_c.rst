Revision C rounds
=================

Revision C raises ``clk_core`` to 900 MHz (1,111.1 ps) by timing ECO on revision A's routed databases. It is revision
B's round with another period, folder and kit: ``flow/eco.mk`` defines both revisions from one template, and
``flow/<level>/eco.tcl`` reads the revision's letter, constraints and extra cells from the environment that the
template sets. Everything described in ``eco/revision_b.rst`` holds here too, apart from the points below.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Setting
     - Revision B
     - Revision C
   * - Core period
     - 1,250 ps
     - 1,111.1 ps
   * - Clock crossings and reset release (top)
     - 1,250 and 2,500 ps
     - 1,111.1 and 2,222.2 ps
   * - Constraints
     - ``constraints/<level>_revb.func.sdc``
     - ``constraints/<level>_revc.func.sdc``
   * - Folder
     - ``build/<level>/revb``
     - ``build/<level>/revc``
   * - Cells
     - RVT and LVT
     - RVT, LVT and SLVT (Liberty at every corner, LEF, and GDS in the stream)
   * - Sign-off
     - ``signoff/<level>_revb.toml``
     - ``signoff/<level>_revc.toml``
   * - Targets
     - ``eco-revb-<level>``, ``lec-revb-<level>``
     - ``eco-revc-<level>``, ``lec-revc-<level>``

Every other constraint is revision A's, including the state stream clock, scan shift, uncertainties, derates, the die
pins' budgets and the lanes' own port budgets (see the design plan, section Ports).

The SLVT cells are read after revision A's database, because ``read_db`` keeps only the libraries that the database
holds. Their Liberty cells were read before their masters and are therefore barred until the round lifts the bar, and
the project's list of barred cells (scan flops, clock gates, latches and the smallest sizes) then applies to them as to
the other flavours. Their fill cells join the fill list, because fill is matched to the implant of its neighbours.

Repairs
-------

Setup repair first swaps thresholds alone, since a swap keeps every cell where it is, and then sizes. At the lane the
swaps reached the margin of 10 ps. The top's first round aimed at 10 ps too and ended at -1.3 ps once extracted: the
worst path runs from ``smp_tdata[24]`` over four buffers to ``u_samples.since_boundary[4]`` in the west block, and the
estimate on global routes read that wire 11 ps faster than extraction. The top now aims at 25 ps.

Parasitics of the top's round
-----------------------------

The top's round times revision A's top on the sign-off's own extraction of it, one SPEF for each corner, which
``signoff run signoff/eme_top.toml --only parasitics`` writes into ``build/signoff/eme_top.start``. The round's key
counts those files without their date line. The flow's extraction, which the first revision C round read, differs
from the sign-off's by -65 to +54 ps of slack at the top's endpoints at 1,111.1 ps (median -4 ps) on that round's
layout (run 017), in a development session that is not committed. On the path from
lane 7's last scan flop to ``scan_out[56]`` it gave +25.8 ps, with the clock reaching lane 7's pin 40.7 ps earlier
and the top's wire along the strip 37.4 ps faster than the sign-off's extraction, which gives -22.6 ps, so that
round left the path alone and flat timing failed on it. The lane's round keeps the flow's extraction, on which the
lane's round and its sign-off agree within 3 ps on the worst path, and so does revision B's top round, which changed
no cell.

Rounds on the signed-off layouts
--------------------------------

The figures are the rounds' own reports (``build/<level>/revc/reports/eco.summary``). Revision A's column is timed
on the sign-off's extraction at the top and on the flow's at the lane, and revision C's on the flow's extraction of the
round's own routing at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Revision A at 1,111.1 ps (ps)
     - Revision C (ps)
   * - lane
     - port
     - -1.4, 1 endpoint failing
     - +25.8
   * - lane
     - chain
     - -32.0, 30 failing
     - +11.0
   * - lane
     - memory
     - -3.2, 3 failing
     - +11.8
   * - lane
     - internal
     - -68.0, 103 failing
     - +10.1
   * - lane
     - hold (fast corner)
     - +5.7
     - +5.7
   * - top
     - port
     - -111.5, 58 failing
     - -1.8, 1 failing (``scan_out[16]``)
   * - top
     - chain
     - over +150
     - over +150
   * - top
     - lane
     - +24.9
     - +23.2
   * - top
     - internal
     - -20.5, 6 failing
     - +2.1
   * - top
     - hold (fast corner)
     - +8.3
     - +8.8

The lane's worst internal path is the carry chain of a 20-bit sum in ``u_update1`` (17 full adders in a row), its
chain paths leave the forward chain's output registers through an inverter and a buffer with a fanout of 8, and both
closed by threshold swaps alone. The top's failing port paths were the sample inputs to the west block's sample
control, whose registers are clocked 90 ps ahead of the mean clock arrival that the port budgets count from, and the
functional-mode paths from the lanes' scan outputs along the strip to the die's ``scan_out`` pins. The round's own
figure after routing is read on the flow's extraction, which misses by -1.8 ps on ``scan_out[16]``, while the
sign-off's extraction of the same layout passes flat timing with +14.8 ps (run 025).

.. list-table::
   :header-rows: 1

   * - Change
     - Lane
     - Top
   * - threshold swaps between RVT and LVT
     - 100
     - 184
   * - threshold swaps to SLVT
     - 153
     - 214
   * - resized (37 of them to SLVT at the top)
     - 0
     - 484
   * - moved (legalized after a resize)
     - 0
     - 27
   * - SLVT share
     - 153 of 43,364 cells (0.35%)
     - 251 of 40,587 cells (0.62%)
   * - moved or removed
     - 0%
     - 0.07%

Of the lane's changes, 170 served internal paths, 80 chain paths, 2 memory paths and 1 a port path. Of the top's, 858
served port paths and 24 internal paths. No delay cell was needed at either level, and the clock trees
(510 cells in the lane, 1,200 in the top) are unchanged. Both netlists were proved equal to the RTL by
``make lec-revc-eme_lane lec-revc-eme_top``.

Testbench
---------

The locked testbench asks one swap round per 17 core cycles at every period, which the state stream cannot carry
above 872 MHz (Interface specification, section Record buffers and rate). Revision C's sign-off therefore runs a copy
of ``tb/`` with ``eco/revision_c_workload.patch``, which ``make bench-revc`` writes into ``build/revc/tb``. The patch
changes the workload test alone. It counts the ``clk_state`` edges in the measured window, sets the round-rate goal to
the lesser of one round per 17 core cycles and the rate that the specification derives from them, and adds
``+sender_every=N``, which holds the sender to one round every N core cycles (off by default). Every other figure,
message and check is the locked one, and revisions A and B keep ``tb/``.

The design files ``designs/eme_lane_revc.json`` and ``designs/eme_top_revc.json`` differ from the locked
``designs/eme_lane.json`` and ``designs/eme_top.json`` only in the bench's files and include folder::

   -      "tb/eme_tb_pkg.sv",
   -      "tb/eme_tb.sv"
   +      "build/revc/tb/eme_tb_pkg.sv",
   +      "build/revc/tb/eme_tb.sv"
   ...
   -      "tb"
   +      "build/revc/tb"

``make test-bench-revc`` runs the workload on both testbenches and compares them:

.. list-table::
   :header-rows: 1

   * - Run
     - Locked testbench
     - Patched testbench
   * - 1.2987 ns
     - 5,797.7 well-frames/us, 45.29 rounds/us, BENCH PASS
     - the same lines
   * - 1.25 ns
     - 6,023.5 well-frames/us, 47.06 rounds/us, BENCH PASS
     - the same lines
   * - 1.1111 ns
     - 6,821.1 well-frames/us, 47.37 rounds/us, BENCH FAIL (swap rounds throttled: 96 rounds in 1824 cycles)
     - the same figures, goal 43.78 rounds/us, BENCH PASS
   * - 1.1111 ns, ``+sender_every=21``
     -
     - 42.86 rounds/us, BENCH FAIL (swap rounds throttled: 96 rounds in 2016 cycles)

A sender held to one round every 20 cycles still gave 45.76 rounds/us in a development run, above the derived 43.78, so 21 cycles is the
least throttle that the check must catch. The patch::

   --- a/tb/eme_tb_tests.svh
   +++ b/tb/eme_tb_tests.svh
   @@ -89,8 +89,18 @@
      real frames;
      real rate;
      real rate_goal;
   +  int every;
   +  longint sent_at;
   +  longint state_start;
   +  longint window_states;
   +  real state_ratio;
   +  real loss;
   +  real lead;
   +  int streak;
   +  real round_cycles;
    
      if (latency == 0) latency = 16;
   +  if (!$value$plusargs("sender_every=%d", every)) every = 0;
      run_settings = adapter_settings(16);
      configure_all(run_settings);
    
   @@ -99,6 +109,7 @@
      measured = 96;
      total = warm + 8 + measured + 4;
      sent = 0;
   +  sent_at = cycle - every;
      mark_delay = 30;
      rotation_group = 0;
      rotation_cycle_groups = 1'b1;
   @@ -106,11 +117,12 @@
      fork
        begin
          while (sent < total) begin
   -        if (rounds_pending.size() + rounds_queued < 7) begin
   +        if (rounds_pending.size() + rounds_queued < 7 && cycle - sent_at >= every) begin
              int position;
              position = (sent < warm) ? (sent / 4) % 16 : 5;
              void'(send_random_round(16 * (sent % 4) + position, 8'hFF));
              sent++;
   +          sent_at = cycle;
            end
            @(posedge clk_core);
          end
   @@ -121,20 +133,35 @@
          window_beats = 0;
          window_cycles = 0;
          window_rounds = 0;
   +      state_start = state_cycle;
          wait_boundaries(measured, 40000);
          window_open = 1'b0;
   +      window_states = state_cycle - state_start;
        end
      join
    
      window_us = real'(window_cycles) * core_period / 1000.0;
      frames = real'(window_beats) * real'(LANES) / window_us;
      rate = real'(window_rounds) / window_us;
   -  rate_goal = 1000.0 / (real'(BOUNDARY_SPACING) * core_period);
   +
   +  // where a round takes longer on the state stream than the boundary spacing, rounds lose lead on their
   +  // slots and a round that misses its slot waits a rotation. The six record buffers then restore at least
   +  // this lead, in core cycles, so misses are at least a streak of rounds apart.
   +  round_cycles = real'(BOUNDARY_SPACING);
   +  state_ratio = (window_states > 0) ? real'(window_cycles) / real'(window_states) : 0.0;
   +  loss = 13.0 * state_ratio - real'(BOUNDARY_SPACING);
   +  if (loss > 0.0) begin
   +    lead = real'(6 * BOUNDARY_SPACING - (latency + 37) - (mark_delay + 1) - 5) - 5.0 * state_ratio;
   +    if (9.0 * state_ratio < 12.0) lead = lead - 12.0 + 9.0 * state_ratio;
   +    streak = 7 + int'($floor(lead / loss));
   +    round_cycles = real'(streak * BOUNDARY_SPACING + WELLS) / real'(streak);
   +  end
   +  rate_goal = 1000.0 / (round_cycles * core_period);
      $display("FIGURE well_frames_per_us %0.1f", frames);
      $display("FIGURE swap_rounds_per_us %0.2f", rate);
      $display("window %0d cycles, %0d beats, %0d rounds (goal %0.2f rounds per us)", window_cycles, window_beats,
               window_rounds, rate_goal);
   -  if (window_rounds * BOUNDARY_SPACING < window_cycles - 1)
   +  if (real'(window_rounds) * round_cycles < real'(window_cycles - 1))
        fail($sformatf("swap rounds throttled: %0d rounds in %0d cycles", window_rounds, window_cycles));
      else pass_check();
      if (frames < 5500.0) fail($sformatf("throughput %0.1f well-frames per us is below 5500", frames));
