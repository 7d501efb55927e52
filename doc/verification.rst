Verification
============

The estimator is verified at the top level by one self-checking testbench, written from the Interface specification, with the lane tested where it stands in all eight copies. A scoreboard in the testbench predicts every model word, every counter and every outgoing record from the specification. The update arithmetic is also checked against vectors that the reference model generates, so the testbench and the model, written apart, agree on every rounding and clamp.

Testbench runs
--------------

Each run is selected by a plusarg, has a watchdog, and ends with BENCH PASS only if every check passed and a minimum number of checks ran. The twelve runs take about 10 s together in the simulator that the sign-off uses, and about 37 s in the event-driven simulator, which compiles each run (``make test-bench``). Of these, the recovery run takes about 5 s and 13 s.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review rows
   * - ``workload``
     - Sustained traffic on every lane at a label latency of 16, swap rounds at one per 17 cycles, every model word and outgoing record. Prints ``well_frames_per_us`` and ``swap_rounds_per_us`` and fails under 5,500 well-frames/us or under one round per 17 cycles. Revision C's patched copy fails under the lesser of one round per 17 cycles and the rate that the state stream allows, counted from the window's ``clk_state`` cycles, and ``+sender_every=N`` holds its sender to one round every N cycles.
     - R2, R3, S1, S4
   * - ``vectors``
     - The 512 update vectors of the reference model, loaded by 64 swap rounds, updated once and swapped out again. Fails if the vector file is missing.
     - S1
   * - ``swaps`` (latency 2, 16, and 9 with another seed)
     - Swaps at every phase of the rotation with the old well's last label in flight, the swap's gap 1 to 13 cycles after that label with drift windows ending, an adapter-off phase on records with full-width counts, lane 7 alone at latency 2, labels of the new well 0, 31 and 32 frames back, one slot of a pair swapped, frames never written, late and forced swaps, stale labels, an empty slot's zero record.
     - R1, R4, R5, R6, R9, S2
   * - ``hazards`` (latency 2 and 16)
     - Labels 1 to 10 cycles apart on one slot, empty slots, state codes 5 to 7, window and entry failures, broken pairs, slots of 64 and more, every label latency from 2 to 16 at full rate, labels at every lag of 1 to 31 frames on 48 slots, configuration in mid-traffic, status during swaps.
     - R7
   * - ``resets`` (two seeds)
     - Both resets together for 10 ns at the start of every run, each reset alone in mid-traffic, the core reset in 16 beat positions of a round packet, the state reset in 44, a reset with a record packet half sent, readies low in reset, the reset table.
     - R8, S3
   * - ``stream`` (latency 2 and 16)
     - Malformed packets, ``st_out_tready`` low for 3,000 cycles with no record lost, trailers, tags and padding, status with partial masks.
     -
   * - ``recovery``
     - The state reset alone, held for 10 ns, at every core-cycle offset from 40 cycles before to 128 cycles after the last beat of a round for all eight lanes, with the round's beats three state cycles apart. At even offsets the outgoing records of two earlier rounds wait in the outbound FIFO behind a stalled ``st_out`` and are lost. Four more resets hit a round that waits in the top for a record buffer. Nine cases add a second state reset inside the procedure: before ``st_in_tready`` rises, on the closing beat, on the status request, on the top record's packet and on the rounds sent again. Three cases are a core reset, alone and together with the state reset. The testbench acts as the host of the recovery procedure and checks each conclusion against what the ports show.
     - R8, S3

The host of the recovery run follows the procedure of the Interface specification (section Resets, Recovery after a state reset). It drops every packet that it was sending or had queued, sends the closing beat of kind 0 and a status request for the top alone, and starts again whenever ``st_in_tready`` falls first. It numbers its rounds from the core reset, settles them from ``rounds_committed``, and sends the later rounds and any configuration packet not yet confirmed by a top status record again. It then takes each lane's newly lost records from ``records_taken`` and marks them on its own log of that lane's swaps, and holds back every last mark until the rounds are settled. A ``core_reset`` flag makes it acknowledge the flag with bit 13, configure the lanes and reload every well. The power-up reset is acknowledged in the same way before the first well is loaded.

After each case the testbench waits until every swap's record has arrived or has been taken as lost, and then requires the following.

- Every record taken as lost never arrived, and the host's copy of its well equals the record that the lane loaded at the well's swap-in. Every record that never arrived was taken as lost.
- Every round sent since the core reset swapped exactly once, and a later mark on its slot meets no round.
- A round whose last beat was never taken is not committed, and one whose last beat came 64 or more core cycles before the reset is committed unless it waited for a record buffer.
- ``rounds_aborted`` does not grow for a round that was committed, waited for a record buffer, or had only its header taken, because the top begins to send the first record with the round's first payload beat.
- Once settled, ``rounds_committed`` equals the rounds and ``records_taken`` the lane's swaps since the core reset, and ``core_reset`` is 0.

Each mismatch prints a ``RECOVERY FAULT`` line with the case's offset, the cycle, the field and its observed and expected values. The run ends with one summary line that counts the procedures that ended committed, not committed and after a core reset, and one line with the offsets of the first two outcomes in the sweep.

Every top status record of every run is also checked field by field. ``rounds_committed`` must equal ``rounds_done``, each lane's ``records_taken`` must lie between the records received from that lane ahead of the top record and the swaps that the lane has done, ``core_reset`` must follow the core reset and the acknowledgement, and bits 254 to 240 and the record's second beat must be 0.

The wrap of the recovery counters at 65,536 is not exercised. Each committed round holds a record buffer that only a swap frees, and boundaries are at least 17 cycles apart, so the wrap needs more than 1.1 million core cycles, about 60 s in the simulator that the sign-off uses. The host's comparisons are written modulo 65,536.

With seed 1 the recovery run passes in both simulators (``make test-bench`` and the sign-off's bench check). The round was committed at every offset from 4 core cycles after its last beat on and at none before. Of 189 procedures, 127 ended committed, 59 not committed and 3 after a core reset, 4 second resets made the host start again at step 1, and 718 lost records (706 in the simulator that the sign-off uses) were found and matched to the host's copies.

The sign-off's coverage check measured 99.1% of the RTL's lines and 97.7% of its branches over all twelve runs (run 011), and the mutant check caught 27 of 30 mutants and 18 of 20 in control logic at the top and 28 of 30 and 17 of 20 in the lane (runs 011 and 010).

Revision D's testbench
----------------------

Revision D's testbench is the locked testbench with ``eco/revision_d_bench.patch``, which make applies to a copy in ``build/revd/tb``, and its twelve runs are those of ``designs/eme_top_revd.json``. The run ``swaps`` with latency 9 and seed 3 becomes ``marks`` with the same settings, which runs the whole swaps sequence first and then the new mark tests, so it keeps that run's coverage. The other new tests are folded into the ``resets`` and ``recovery`` runs.

The checks of the locked testbench that revision D makes wrong are changed only in the copy, each with its reason, as listed in the notes of revision D's round (``eco/revision_d.rst``, section Tests of the old behaviour).

New checks and tests, from the specification:

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it checks
   * - Unmarked beat under the guard
     - every run
     - an unmarked beat offered with ``smp_tready`` low is taken at the next edge
   * - ``mark_window``
     - ``marks``
     - a mark at each core cycle from the fifth after the header to past the commit, for rounds of eight lanes and of lane 0 or lane 7 alone; every mark takes its boundary, and all waiting marks are released in the same cycle after the round's last beat
   * - ``mark_earliest``
     - ``marks``
     - a mark in exactly the fifth core cycle after the header, with the header at 16 phases of the core period and rounds of eight lanes and one lane
   * - ``mark_in_flight``
     - ``marks``
     - a mark for the oldest committed round while another round is in flight, then a mark for that round
   * - ``mark_packet_cost``
     - ``marks``
     - a configuration or status packet with no committed round costs exactly one cycle of ``smp_tready``
   * - Rule breaks
     - ``marks``
     - a mark earlier than rule 1, out of packet order, or within 16 cycles of a boundary is ignored and counted
   * - Resets while a mark waits
     - ``resets``
     - a core reset, a state reset and a malformed round while a mark waits, each with its outcome, an access in the first cycle after each reset ends, resets at their minimum of 10 ns
   * - ``state_reset_phases``
     - ``resets``
     - a state reset at 16 phases of the core period, on a stream under the guard and with a waiting mark; no beat is lost or taken twice, and the waiting beat is taken within the specification's bound
   * - ``recovery_waiting_mark``
     - ``recovery``
     - a state reset while a mark waits, then the host's recovery procedure, in which the front end marks the round sent again; that round and three more take one boundary each, with model words from their own records
   * - Workload
     - ``workload``
     - the front end marks at the earliest point of rules 1 to 3; fails under one round per 17 core cycles or 5,500 well-frames/us, and prints the swap share of each lane's cycles, unmatched marks and the label-to-model latency

``checks/mutants.py`` puts each of the 16 one-line mutants of the changed logic in ``checks/mutants_revd.txt`` into a copy of revision D's RTL and fails unless the ``marks`` run (and the workload for one of them) fails on every mutant and passes without one. The sign-off's own draw of mutants over the whole design rarely lands in a change of this size. Its no-op case (``tests/cases/mutants_revd_noop.txt``) shows the script failing on a survivor, and revision E's mutants run through the same script.

Revision E's testbench
----------------------

Revision E's testbench is revision D's with ``eco/revision_e_bench.patch`` on top, which make applies to a copy in ``build/reve/tb``, and its twelve runs are those of ``designs/eme_top_reve.json``. Two of revision D's runs are replaced by runs that start with the same sequence, so that the sign-off's limit of twelve runs holds: ``resets`` with latency 12 and seed 2 becomes ``reset_reads``, and ``stream`` with latency 2 and seed 2 becomes ``slots``. ``make test-bench-reve`` runs the twelve at W = 64, then ``slots``, ``swaps``, ``resets``, ``reset_reads``, ``recovery`` and the workload again at W = 48 and 96, from copies of the RTL and the testbench that make writes with their package constants changed.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it checks
   * - Bad slot alone
     - ``slots``
     - a swap round for slot W, W + 1 and 127 with the sample stream idle; the status records before and after differ only by one ``rx_bad_packets``, with ``rounds_done``, ``rounds_committed``, ``rounds_aborted``, ``marks_unmatched``, every ``records_taken`` and all lane counters unchanged, and rounds for the slots that the field could alias then swap
   * - Bad slot while a mark waits
     - ``slots``
     - the mark that waits for the bad round is ignored and counted, also when it is taken before the packet's TLAST, the slot keeps its old well, and the round sent again with a valid slot takes its boundary; a good round ahead of or behind the bad one keeps its boundary
   * - Bad slot back to back
     - ``slots``
     - good, bad, good, bad and good rounds; the three good ones swap in order with no mark ignored, and 2 W / 16 more rounds swap with 0 unmatched marks
   * - Resets in mid-traffic
     - ``resets``
     - each reset alone at 16 phases of the core cycle; ``smp_tready`` is still high at edge k and low after it, the beat taken at edge k is lost, model words due at edges k and k + 1 appear, and a beat offered in the first cycle after the reset is taken
   * - Resets on the state stream
     - ``resets``
     - a record packet half sent on ``st_out`` and packets on ``st_in``, with each reset and both together at 16 phases of the ``clk_state`` cycle before the edges that take the header, payload beats and the last beats; the beat at edge k is taken, ``rx_cut_packets`` and the other counters follow the specification, and after a core reset the transmitter sends the beat it holds and then an aborted beat
   * - Both resets from random traffic
     - ``resets``
     - both resets for exactly 10 ns after random traffic on every port, from 8 random starts, then the reset state
   * - Resets in each cycle of a round's read
     - ``reset_reads``
     - the state reset and the core reset at 16 phases before each core edge from the 1st to the 22nd after a round's header, with a mark waiting at rule 1's earliest point and a packet in the first ``clk_state`` cycle after the reset; the round is dropped, aborted or committed as the table of Resets in revision E gives, in that order, and committed exactly when edge k is at least the commit edge less one
   * - Workload
     - ``workload``
     - as in revision D, at W = 48, 64 and 96

The checks of revision D's testbench that revision E makes wrong are changed only in the copy: ``smp_tready`` and ``st_in_tready`` are required low from edge k + 1 of their domain and a beat at edge k counts as taken and lost, ``mdl_valid`` from core edge k + 2 with the model words of edges k and k + 1 checked, ``rx_cut_packets`` counts a packet still open after ``clk_state`` edge k, ``st_out`` at a core reset may end with the held beat before its aborted beat, and the guard may hold until nine cycles after the third core edge of a state reset. A low ``smp_tready`` after a marked beat counts as a boundary only if a round for its slot can be the oldest committed one, since the guard also holds while a bad round is dropped. The host drops a packet whose header it was offering at a state reset, which revision D's copy sent on headless, and reset edges stay 20 ps from either clock's edges. The group count and the workload's warm-up follow W.

All runs pass (``make test-bench-reve`` at commit ebf3fb7, 2 minutes 22 seconds). The workload gives 5,797.7 well-frames/us and 45.29 rounds/us at each W, with swaps 5.88% of each lane's cycles, 0 unmatched marks and 11 cycles from label to model. On revision D's RTL the slot test fails at W = 48, 64 and 96 (the bad round is committed and later marks are ignored), and the reset tests fail on ``smp_tready`` falling before edge k, missing model words at edges k and k + 1, ``st_in_tready`` low at edge k, and rounds left uncommitted by a state reset at the edge before their commit.

The reference model has a revision E setting, in which the first edge of a reset still runs and the ready outputs fall after it, with revision D's guard. Its test shows a beat offered at a core reset's first edge taken in revision E and refused in revision D, and the model's trace of revisions A to C is unchanged. The model drops a swap round with a slot of W or more in every setting, as the specification intends, so on that case it disagrees with the RTL of revisions A to D (review table, D3).

``checks/mutants_reve.txt`` holds 7 one-line mutants of revision E's changed lines (the slot check, both ``tready`` gates and the transmitter's read), and ``make check-mutants-reve`` catches all 7. Three more were tried and dropped because no test from the specification can tell them apart: the gate of the decoder's FIFO head by its registered reset, which the decoder's own reset, the FIFO's reset and the round control's gate already cover, and ``ready`` resting at 0 instead of 1 in reset in the sample control and in the receive side, which moves the rise of ``tready`` one edge later, still within the four cycles that the specification allows.

Revision F's testbench
----------------------

Revision F's testbench is revision E's with ``eco/revision_f_bench.patch`` on top, which make applies to a copy in
``build/revf/tb``, and runs on revision E's RTL. Its twelve runs are those of ``designs/eme_top_revf.json``, the same as
revision E's, and every run is timed at 1.1111 ns unless ``+period_ns`` says otherwise. ``make test-bench-revf`` runs
the twelve at W = 64 and the runs that depend on W again at 48 and 96.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it checks
   * - Rate at 900 MHz
     - ``workload``
     - one mark every 18 core cycles at the earliest point of rules 1 to 3, warm-up included, with the host swapping
       slots 17 apart and a sample beat in every cycle; from the 16th boundary to the 176th, every boundary 18 cycles
       after the one before, 17 samples a lane between boundaries, 50.00 rounds/us, 6,800 well-frames/us and 5.56% of
       each lane's cycles without a sample, against the specification's revision F table; the requirements' 5,500
       well-frames/us with swaps under 10%
   * - Waits and guard
     - ``workload``
     - marks that wait, the cycles they wait and the cycles in which the guard holds an unmarked beat, counted for the
       whole run and for the window, none in the window
   * - First round
     - ``workload``
     - the first mark waits, its boundary comes at the 15th core edge after the round's last beat on ``st_in``, and the
       wait from rule 1's earliest point is 26 or 27 cycles
   * - Status requests
     - ``workload``
     - a request for every lane and the top before the first round, and one for every lane at boundary 12 under load,
       both answered in full before the window
   * - Reads at a reset
     - ``reset_reads``
     - revision E's sweep, which now runs to core edge 23, two edges past the commit beat at 900 MHz, and waits between
       passes until the swap's gap has come and its records are back

The checks of revision E's testbench that 900 MHz makes wrong are changed only in the copy: the default period, the
workload's check of one round per 17 cycles, which the state stream cannot carry at 900 MHz (review table, F14), the
end of the ``reset_reads`` sweep and its wait between passes. Reset edges are placed from the clock periods measured in
the run, since the sign-off's simulator rounds the half periods to 1 ps. Where no shift of up to 20 ps keeps both ends
of a reset 20 ps from every clock edge, the shift that keeps farthest is taken; in the committed runs the closest end
came 11 ps from an edge in ``resets`` and 20 ps in ``reset_reads``.

The workload asks for the top's status record only before the first round. A request for it while rounds are held by
the record buffers holds the return chain and costs boundaries for about 30 rounds (review table, F18), which the
specification now states; no committed run checks that cost. ``st_out``'s share, 97.5% in the specification, is not
measured.

Revisions G and H's testbench
-----------------------------

Revision G's testbench is revision E's with ``eco/revision_g_bench.patch`` on top, which make applies to a copy in
``build/revg/tb``, and it runs on revision G's RTL at 1.2987 ns. Revision H's testbench is revision F's with the same
patch, in ``build/revh/tb``, and runs on the same RTL at 1.1111 ns. The patch adds one test for each of the lane's
mends. The sign-off takes at most twelve runs a configuration, so the runs of ``designs/eme_top_revg.json`` and
``designs/eme_top_revh.json`` are revision E's and revision F's without ``+test=swaps +latency=16``, ``+test=hazards
+latency=16 +seed=2`` and ``+test=marks +latency=9 +seed=3``, and with the three new tests.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - What it checks
   * - Swap merge
     - ``swap_merge``
     - a swap that finds no gap, because from the first boundary to the second every label cycle, the gap included,
       carries a label that checks 1 and 2 of the label outcomes discard, forced by a second boundary of the same
       slot 17 beats later; the first swap must still wait at the second boundary, and the second swap's outgoing
       record must equal the record that the first round wrote, in every lane, at every L from 2 to 16 and for the
       first, eighth and last slot of a group (review table, G1). The two rounds' records differ in every field, and
       the first round's forgetting factors and drift counts differ from any that the old well's record can reach, so
       that a merge that takes the drift fields from another source is named field by field. One swap of another
       slot before the middle case of each latency makes every latency start from either outgoing register
   * - Pair register
     - ``pair_forward``
     - once every slot holds 32 frames or more, slot 2k taken, 10 idle cycles, then slot 2k + 1; a label of slot
       2k + 1 for frame m - 31 in an idle cycle must give its model word on time and equal to the reference model's,
       at L = 2, 4, 9 and 16, for 8 pairs and every idle cycle from the second after slot 2k's transfer that keeps the
       label 10 cycles ahead of slot 2k + 1's own (review table, G2)
   * - Group order
     - ``group_order``
     - every slot loaded and the store filled, then a core reset and a new load; labels of frames never written since
       the swap-in must all be discarded (``discard_window``); then, at every L from 2 to 16, every ordered pair of
       rotation groups from an idle stream and one stream with every ordered pair, with ``bank_overrun`` unchanged and
       no model word missing or wrong (review table, G3)

A test that fails names its own check's message in the verdict line (``BENCH FAIL swap_merge: ...``) ahead of the
scoreboard's. The patch also corrects the testbench's reference model of the sample store, which counted an even
slot's waiting sample as already written for its odd partner and so agreed with revisions A to F on G2.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make test-bench-revg``
     - revision E's twelve runs and the three tests on revision G's RTL at W = 64, then ``slots``, ``swaps``,
       ``resets``, ``reset_reads``, ``recovery``, the workload and the three tests at W = 48, 80 and 96, all at
       1.2987 ns; every run must pass
   * - ``make test-bench-revh``
     - revision F's twelve runs and the three tests on revision G's RTL at 1.1111 ns, W = 64; every run must pass
   * - ``make check-bench-revg-unmended``
     - each test on revision E's RTL with revision G's testbench wherever its fault occurs, ``swap_merge`` and
       ``pair_forward`` at W = 48, 64, 80 and 96 and ``group_order`` at W = 48 and 80; every run must fail with its own
       check's message

Not covered:

- ``make test-bench-revh`` runs only at W = 64, so at 900 MHz the other sizes are not run. The lane's logic is the
  same in both revisions, and revision G's runs cover W = 48, 80 and 96 at 770 MHz.
- The sign-off's bench, coverage, mutant and gate-level checks of revisions G and H leave out the three runs named
  above, which only the make targets run.
- Every run is a zero-delay simulation. The swap that reads on the edge of an earlier swap's write (L = 10 in
  ``swap_merge``) relies on the register file returning the old word for a read of the address written at the same
  edge, which the testbench's model, written from the Liberty pins, assumes and no run checks on the macro itself.
- The four-state reset check runs on the netlists of revisions G and H, not on revision G's RTL.
- No list of mutants covers the mended lines, as ``checks/mutants_reve.txt`` does revision E's.
- ``group_order`` sends pairs of groups and one stream with every ordered pair, not every sequence of groups. The
  model of the bank arbitration that covers every sequence of three groups at W = 48 and 80 and of four at W = 48 is
  not committed.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
   * - Reference model self-test
     - The model's arithmetic against hand-worked cases, the join rules, the collision window, and the generated vector files against a fresh run of their generators.
   * - Four-state reset check
     - Both resets for 10 ns from an unknown state in the simulator, then no control output unknown for 200 cycles. Runs on the RTL, on revision A's netlists, on revision C's, on revision D's RTL and top netlist, on revision E's RTL, and on the netlists of revisions E to H, each top with its own revision's lanes (``make check-reset-netlist-revg`` and the like).
   * - Scan shift
     - A pseudo-random pattern through every chain of the routed netlists in shift mode, with each chain's own inversions. Runs on revision A's netlists, on revision C's, whose rounds change cell masters, on revision D's top netlist, and on the netlists of revisions E to H. Revisions G and H are checked on their own lanes as well as with their tops (``make check-scan-revg-eme_lane``, ``check-scan-revg-eme_top`` and the same for revision H).
   * - Flat timing
     - Setup and hold at the slow and fast corners, with the top's and the lane's sign-off netlists linked and the lane's parasitics read into each of the eight copies. It fails on negative slack, on a lane copy without parasitics, on drivers without parasitics above 1% of the instances, and on any such driver whose net has loads. The drivers without parasitics are listed in ``unannotated.<corner>.txt`` in the check's folder. With ``--from-slack`` it also reports the worst setup slack from named start registers and fails where it is under the bar at the slow corner, where the register does not exist or where no path from it is timed; the checks of revisions E to H hold the five registered resets (``core_rst_n``, ``core_any_rst_n``, ``lane_rst_n``, ``state_rst_n`` and ``state_any_rst_n``) to 100 ps, as the design plan asks, and the script's test fails a short group and a missing register.
   * - GDS comparison
     - ``checks/gds_same.py`` compares two streams record by record with the date fields of the library and structure headers left out, and fails on the first record that differs, on a cut stream and on a missing end record. It shows that a rebuilt layout equals the one that was signed off. Streams are written without dates, and with ``--bytes`` it compares every byte, dates included: ``make check-stream-revc-eme_lane`` and ``check-stream-revf-eme_top`` write a level's stream a second time from its DEF and find it byte-equal to the built one, and the script's test fails a pair that differs only in its dates.
   * - Lane port budgets
     - The outside time of every pin of the eight lane copies, at the slow corner in the flat design built from the final layouts and their own parasitics, against the budget that the lane's constraints give the pin's group. For an input it is the arrival at the lane pin less the copy's mean late clock arrival at its registers, and for an output the period plus the copy's mean early clock arrival, less the setup uncertainty and the required time at the pin. It is a report, and it fails only when it cannot run or its log is incomplete.
   * - Revision C's workload
     - ``make test-bench-revc`` runs the workload on the locked and the patched testbench. It fails unless both give the same figures and verdict at 1.2987 and 1.25 ns, the patched one passes at 1.1111 ns, and its round-rate check fails with the sender held to one round every 21 cycles.
   * - Views against flat timing
     - The setup and hold slack through every pin of the eight lane copies, at one corner in OpenSTA, with the top timed once through the lanes' timing views and once flat on the same sign-off netlists, parasitics and constraints, grouped by port and tabulated. It is a report, and it fails only when it cannot run, a report is incomplete or a line is unparsed, or a pin is in one report and not the other.
   * - Floorplan and scan targets
     - Starting utilization, macro keep-outs and orientation, pin sides, chain count, length and clock, routing layers, on the placed lane.
   * - Equivalence
     - The placed lane's netlist against the RTL, with ``scan_en`` held at 0.
   * - Reset-domain crossings
     - ``checks/reset_domains.py`` reads a netlist and Liberty, finds every flip-flop whose asynchronous clear or preset a reset port drives through buffers and inverters, and fails on any other driver of such a pin. From each register, clock-gate, memory and block input and each output port it follows the logic back to registers, ports and blocks. An input whose logic reaches an asynchronously cleared net fails, unless it is a synchronizer's second stage, fed only by its own first stage on its clock, whose input is a constant, or a registered reset, a flip-flop fed by synchronizer outputs of its own clock alone. ``make check-rdc-eme_lane``, ``check-rdc-eme_top``, ``check-rdc-revd`` and ``check-rdc-reve`` run it on the synthesized netlists, and the last also on revision E's routed netlist without the scan pins. It judges what the sign-off's crossing check leaves out, registers that a reset reaches before their own registered reset does, and it does not judge metastability of the registered resets themselves.

Known weaknesses
----------------

These were found while building and running the checks and are not yet covered.

- The simulator that the sign-off uses can let a register behind a clock gate take the new value of a register that changes on the same edge, at the first edge after the gate opens, as a small test of the kit's clock-gate model showed. The design passes the sign-off's testbench and gate-level checks in that simulator, and no sign-off failure has been traced to it. The top's mutant check did fail its run with no mutant on, but that came from the return collector's variable part-select, which Yosys wrote as a negative signed offset that the simulator read as zero. The line now uses a constant index.
- Three mutants in the label intake act only when a swap is forced before the old well's last label has been taken, which one label per sample, a latency of at most 16 cycles and boundaries 17 cycles apart rule out. One mutant in the sample side sets a slot full one frame early, which no label outcome can show. They survive.
- ``bound_errors`` cannot be reached from the ports, so the testbench only checks that it stays 0.
- Whether the label taken in the cycle of a forced swap is discarded as a collision is not visible at the ports in a way the testbench can time, and it is not checked.
- Labels within four cycles after the core reset ends may be ignored or counted as ``discard_empty``, and the testbench accepts either.
- A reset asserted exactly on a clock edge in zero-delay simulation makes the testbench's ready checks race the asynchronous clear. The committed runs place resets off the edges.
- When a state reset arrives while a header beat is offered but not taken, the testbench drops that beat and sends the rest of the packet. The design then drops the headless packet as malformed, as it should, and the testbench does not model that.
- After a state reset close to a round's last beat, the host cannot tell from the ports alone whether the round was committed. The resets run gives such rounds up, and only the recovery run reads the outcome from the status records.
- The assertions inside the round control use the registered reset in ``disable iff``, so they can fire before the first reset in a run from a random two-state start.
- The derived round rate of revision C's workload is a lower bound from a model of the record buffers. It was compared with runs from 1.10 to 1.15 ns and at mark delays of 20 to 60 cycles, and it stands about 8% below the measured rate at 900 MHz, so a sender held to one round every 20 cycles (45.76 rounds/us) still passes the check.
- Revision D's testbench was not run at W = 48 or 96. The margin of its rule 1 (``smp_tready`` low from the third core edge after the header, against the fifth that the rule allows) was measured only in zero-delay simulation, where the pointer synchronizer takes a fixed number of edges. The cycle in which a waiting mark is released is not visible at the ports and was read with a probe of the forward chain in a development copy. A state reset in the same time step as a ``clk_state`` edge is not tested, because the order of events there is not defined.
- The locked testbench's ``configure_all`` takes the new configuration two cycles after its packet, where a label may still use either. It passes in revisions A to C, and revision D's copy waits until no label is in flight.
- In revisions A to D ``core_fifo_running`` falls between core edges at a state reset and reaches registers of the decoder and the round control through ``head_valid`` (review table, D8). The reset-domain check lists 862 register inputs and output ports of this kind on the synthesized top of revisions A and D. Simulation cannot show the metastability that this can cause.
- Zero-delay simulation cannot place a reset's assertion inside a registered reset's capture window, so the case in which the assertion is taken one edge later (review table, E1), a commit at the third core edge after a state reset, registered resets that take one assertion at different edges, and a registered reset that settles late (E4) are not simulated. In revision E's runs edge k was always the first edge after the assertion.
- Revision E's random start comes from random traffic on the ports, not from random register contents, which the sign-off's gate-level simulation gives. A round that waits for a record buffer at a reset is reached only by the four cases of the recovery run, a round that waits for a place among the eight committed rounds is not run at all, nor a mark offered while it waits, and the wrap of the recovery counters is not exercised.

