Design review
=============

Each row is a fault that was shown in the plan with a concrete case, and the fix that the design now has. Rows R1 to R12 are from the review of the first plan, and rows S1 to S4 from the review of the plan after those fixes. Bench runs are named by the testbench's run, and layout runs by the stage.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A swap that waits for its slot's label in flight misses its only label gap. With a label every cycle no other gap comes, the lane never frees its buffer and the state stream deadlocks.
     - serious
     - The swap never waits. It reads in the gap and merges the in-flight label's masked write into the outgoing record.
     - swaps run, at every phase of the rotation
   * - R2
     - Each lane's swap withheld a beat of the shared sample stream, so at 2% swaps per lane the block took 5.17 G well-frames/s, under the 5.5 G required.
     - serious
     - Swaps go in rounds of one slot in up to eight lanes, with one withheld beat per round.
     - workload run
   * - R3
     - 128-bit chains and one record buffer per lane held swaps to 3 to 4% per lane. Lane 7's credit loop alone was about 24 cycles.
     - serious
     - Both chains are 256 bits wide, and each lane has six record buffers (see S4).
     - workload run
   * - R4
     - The withheld beat's label gap could reach a lane before its record, since the chain takes 10 cycles and more.
     - serious
     - The top withholds the beat after the boundary until the round's records have reached every lane.
     - swaps run at L = 2 with a swap in lane 7
   * - R5
     - The frame count restarted at the swap write, after the new well's first samples, so the new well's labels never joined.
     - serious
     - The boundary is taken at the marked beat, the slot's base is taken at the new well's first sample, and entries carry a residency bit.
     - swaps run, label lag of 0 and 31 frames
   * - R6
     - A store word holds both slots of a pair but frames were counted per slot, so after one slot of a pair was swapped its labels joined the wrong frame without error.
     - serious
     - The pair index runs on across swaps, each slot keeps a base from its swap-in, and a label joins only within the slot's last min(32, frames since swap-in) frames.
     - swaps run, hazards run
   * - R7
     - With rotation sets such as slots 0, 1, 8, 9, 16, 17 every pair maps to one bank, reads win every cycle and pair writes are lost.
     - serious
     - Rotation groups are aligned blocks of 16 slots in ascending order, and a sample whose partner does not follow is written half invalid and counted.
     - hazards run, every label lag from 0 to 19 cycles
   * - R8
     - A reset of one domain split state stream packets. The decoder read well state as a header, the transmitter dropped TVALID without TLAST, a lane could join two packets into one record, and ``tready`` was high in the cycle the reset was asserted.
     - serious
     - Receive drops beats up to the next TLAST after a cut, transmit holds TVALID and closes a cut packet with an aborted beat, partial rounds are aborted in every lane, and each ``tready`` is gated by the asynchronously cleared synchronizer output.
     - resets run, stream run
   * - R9
     - After a swap-in, old entries of the slot keep random sixth frame bits, so a label of a frame never written could join.
     - minor
     - Covered by the window rule of R6.
     - swaps run, hazards run
   * - R10
     - A 10 um spine, 126 um lanes and a 10 um south channel do not fit a 138 um die.
     - serious
     - Lanes sit 2 um from the south edge, and the 1.5 um halo is stated. The die became about 825 × 138 um, and C2 later resized it.
     - floorplan run
   * - R11
     - Cell limits at twice the estimates (48,000 and 28,000) cannot catch an overrun of the planned size.
     - minor
     - No change to the limits, because synthesis settings alone move the count by half. The starting utilization and the outline fixed at RTL freeze hold the size.
     - first synthesis
   * - R12
     - "Meets 1.25 ns within about 5%" could be read as a margin or as a shortfall.
     - minor
     - Placed worst slack against 1.25 ns at the slow corner is no worse than about -62 ps.
     - placement run at 1.25 ns
   * - S1
     - Rounded updates stall. With a gain of 1/256, a mean of 1000 and samples of 1005, the increment rounds to 0 every time, and a variance under 128 LSB can only grow.
     - serious
     - Stochastic rounding, with a fixed 32-bit sequence that the testbench can follow (Interface specification, section Update).
     - vectors run, workload run
   * - S2
     - Nothing told the sample source which sample is the new well's first, so a queued sample of the old well became frame 0 of the new one.
     - serious
     - The last mark in bit 31 of the slice. The top takes the boundary from the mark and withholds the next beat until the round's records have arrived.
     - swaps run
   * - S3
     - A reset of the state domain alone left the lanes with half a round, restarted credits against full buffers, stale records, and a lost outgoing record.
     - serious
     - Rounds commit only when the whole packet has arrived and are otherwise aborted in every lane. Credits and committed rounds are reset only by the core reset. Outgoing records wait in their lanes while the outbound FIFO is short of room or in reset. Records that had entered the collector or the outbound FIFO are still lost at a reset, and the host recovers from the top status record (rows P1 to P3).
     - resets runs, recovery run
   * - S4
     - Two record buffers per lane cannot carry one round per rotation, because the buffer loop takes L + 27 cycles and more.
     - serious
     - Detector latency bounded to 16 cycles, and six record buffers per lane for a loop of at most 93 cycles. The workload checks the round rate.
     - workload run

Changes after the first synthesis
---------------------------------

The first synthesis and placement of both levels changed the plan in the points below. Each was checked against the requirements and the plan in the same way as the rows above.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - With 10,979 registers in a lane, four chains would hold 2,745 flops each, against about 1,500 planned. The top's two core chains would hold about 5,000 each.
     - serious
     - Eight chains a lane and ten in the top (eight on ``clk_core``, two on ``clk_state``), 74 scan ports in all.
     - floorplan check in CI
   * - C2
     - A lane synthesizes to 37,073 cells against 24,000 planned, because the model ring (2,560 flops) and the record buffers (2,346) were not in the estimate. An outline of 825 × 138 um would put the lane far above 52%.
     - serious
     - The lane outline is sized from the measured cell area at 52%, with its height set by the 6 : 1 strip. As built, a lane is 115.8 × 166.3 um and the die 1,068.6 × 178.3 um, with the channels narrowed from 10 to 9.2 um to keep the die within its area goal.
     - floorplan run, floorplan check in CI
   * - C3
     - The top's 6,400 um² of cells do not fit a 40 um west block.
     - minor
     - The west block is 76 um wide.
     - floorplan run
   * - C4
     - With a 16-entry outbound FIFO, the lag of the pointer synchronizers makes the FIFO look 4 to 6 beats fuller than it is, so ``ret_hold`` trips in ordinary bursts and the buffer loop grows past 93 cycles.
     - minor
     - The outbound FIFO holds 32 beats, at about 4,100 cells.
     - workload run (round rate)
   * - C5
     - ``ret_hold`` from the west block missed lane 7 by 92 ps, since 1,000 um of spine and 633 ps inside the lane do not fit one cycle.
     - serious
     - The registers that drive ``lane_rst_n``, ``smp_take`` and ``ret_hold`` into every lane are placed at the middle of the spine.
     - placement run of the top

Recovery after a state reset
----------------------------

After RTL freeze, a state reset close to a round's last beat still left the host unable to tell from the ports whether the round was committed, and unable to count the records lost in the outbound FIFO. The fix is a change to the top alone: the top status record gains wrapping counts of committed rounds and of records taken from each lane, and a flag that the core reset sets, and the Interface specification gives the host's procedure (section Resets, Recovery after a state reset). Two reviews that had no part in the change read the procedure, the second also the RTL change, and worked cases through them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A procedure built on ``rounds_done`` and the lanes' ``swaps_done`` fails: both saturate at 65,535 after about 1.5 ms of swaps at the highest rate, ``swaps_done`` counts a swap about nine cycles before its outgoing record is ready, and a record on the return chain or in the collector during a reset is counted nowhere.
     - serious
     - ``rounds_committed`` and ``records_taken`` of each lane wrap at 65536 and are counted at the commit beat and where a record's credit returns. The top status record is taken 16 cycles after ``ret_hold`` rises, behind every record that it counts.
     - recovery run
   * - P2
     - A status record lost in a second state reset cleared ``core_reset``, so the host trusted slots that a core reset had emptied.
     - serious
     - ``core_reset`` is cleared only by a status request with bit 13 set, which the decoder takes in stream order.
     - recovery run (core reset cases)
   * - P3
     - The procedure left the host's half-sent packet, the cut outbound packet, the order of lost records after two resets, the modular comparison, and marks of unsettled rounds undefined, and one pending top request could merge with a later one.
     - serious
     - Steps 1 to 4 state each of these. A top status request that arrives once the counters have been read gets a record of its own.
     - recovery run, model self-test
   * - P4
     - ``rounds_aborted`` was defined as counting after a whole record had gone out, while the top counts a round once its first chain beat has gone.
     - minor
     - The specification states the top's rule.
     - recovery run


Revision C at 900 MHz
---------------------

Revision C's sign-off runs and the project's checks at 1,111.1 ps showed the cases below. V1 and V2 were traced and closed within revision C, and V5 by revision D. The others need a change outside a timing ECO or a decision on the requirements, and stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - At 900 MHz the workload's swap rounds come at 47.37 rounds/us, one every 19.0 core cycles, and the locked testbench's check of one round per 17 cycles fails. A round is 13 beats each way on the 667 MHz state stream (51.31 rounds/us), slower than one boundary per 17 cycles above 872 MHz, so now and then a round misses its slot and waits a 64-cycle rotation while the record buffers fill and ``st_in_tready`` is held low (8% of the window's state cycles). Raising the sender's cap of 7 rounds changes nothing.
     - serious
     - The Interface specification states the limit and derives the least rate from the record buffers (43.78 rounds/us at 900 MHz). Revision C's testbench, a patched copy, checks that rate. Throughput stays at 6,821.1 well-frames/us and swaps at 5.3% of the lanes' cycles.
     - workload trace at 1.1111, 1.25 and 1.2987 ns, ``make test-bench-revc``
   * - V2
     - The functional-mode path from lane 7's last scan flop to ``scan_out[56]`` missed flat timing by 19.8 ps, while the top's sign-off gave it +48.3 ps. The lane's view is not the cause (2.8 ps pessimistic on this path). The top's round had timed the path on the flow's extraction (+25.8 ps), and the sign-off reads output ports later than OpenSTA (V4).
     - serious
     - The top's round times revision A's top on the sign-off's extraction. Its layout passes flat timing with +14.8 ps.
     - ``make view-gap-revc``, flat timing check at 1,111.1 ps
   * - V3
     - Six groups of lane ports (samples, labels, model, ``smp_take`` and ``smp_bound``, scan ports) need 54 to 335 ps more time outside the lane than the lane's budgets give, in every revision, so the lane's own sign-off does not cover those boundary paths.
     - minor
     - Open. The top's sign-off times them through the lane's view and the flat check in one piece. Most of the overrun is hold delay cells that both levels put on the same sample, label and model paths.
     - ``make lane-budgets``, ``make lane-budgets-revc``, flat timing check
   * - V4
     - The top's sign-off reads the setup slack of an output port against its reference register's late clock arrival with no common-path credit, where OpenSTA takes the early arrival and the credit. On revision C's first top that was 28 to 71 ps more at every output port, so a failing port can pass the sign-off's slack check.
     - serious
     - The sign-off cannot be changed here. The project's flat timing check judges the output ports in OpenSTA, and the integration notes give the difference.
     - a development comparison, not committed, of the sign-off's endpoint slacks with OpenSTA on the same inputs (run 017); flat timing check
   * - V5
     - Step 2 of Swaps asks the front end to mark a swap no earlier than 128 core cycles after the round's last beat. With that delay the six record buffers allow only 6 rounds in 230 cycles, 20.09 rounds/us at 770 MHz, against the one round per 17 cycles that the specification and the throughput rest on. The workload marks after 30 cycles.
     - serious
     - Closed in revision D, where a mark waits for its round and the front end's rules refer only to the ports (see Revision D below). A front end that keeps them swaps at 45.29 rounds/us at 770 MHz. Revisions B and C keep the old rule.
     - workload with a mark delay of 128 cycles in a testbench copy (20.09 to 23.72 rounds/us from 1.2987 to 1.10 ns); revision D's workload at the earliest marks, ``make test-bench-revd``, and its sign-off, run 033
   * - V6
     - At the top, the flow's extraction and the sign-off's give endpoint slacks that differ by -65 to +54 ps at 1,111.1 ps on the layout of run 017, so any round or report on the flow's extraction can pass a path that fails at sign-off.
     - minor
     - The top's revision C round reads the sign-off's extraction. The flow's own reports are not changed. Revisions A and B pass flat timing on the sign-off's extraction (+60.5 and +35.7 ps).
     - the same endpoints timed on both extractions in one development session (not committed)


Revision D
----------

Revision D lets a last mark wait for its round (Interface specification, section Marks in revision D). The proposed change went through the same review before its RTL was written, with the requirements, the specification's Swaps and State stream sections, the proposal and the RTL of the modules involved. Rows D1 to D8 are the faults shown there, and D9 was found by revision D's testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A state reset while a mark waits aborts the round and ends the wait, so the beat is taken and its mark ignored. The front end cannot withdraw an offered beat, so step 1 of the recovery could not be kept. The host then sends the round again, it commits with no mark left for it and stays the oldest committed round, every later mark is ignored, and the credits run out.
     - serious
     - The wait still ends, because the specification lets no stall outlast a reset. The specification gives the outcome, and in the recovery the front end marks every round that is sent again, so the resent round takes its boundary. Holding the mark across the state reset was not taken, because the stall would then last until the host sends the round again, or until a core reset.
     - revision D testbench, state reset while a mark waits, then the round sent and marked again
   * - D2
     - The guard first read the decoder's ``head_valid``, which includes ``core_fifo_running``. That signal falls between core edges when ``rst_state_n`` is asserted, and reached the ``ready`` register, which the state reset does not clear and which drives ``smp_tready``.
     - moderate
     - The guard reads the receive FIFO's own flag, which changes only at core edges. The same gate reaches registers of the decoder and of the round control in every revision (D8).
     - RTL change, and revision D testbench, state reset at many phases while the guard holds
   * - D3
     - The decoder does not check the slot of a swap round. At W = 64 a round for slot 70 is committed, no mark can match it, and every later mark is ignored.
     - moderate
     - Closed in revision E, whose decoder drops such a round as a bad packet, and open in revisions A to D. Revision D's first round carried the check, which changes the next state of 49 registers of the decoder, the receive FIFO's read pointer and the round control, some of them only in rare states, and its equivalence proof did not conclude, so the round was kept to the guard. Revision E's round found all of them, ``read_gray[2]`` included, and its proof concluded. The specification tells the host of revisions A to D not to send such a round.
     - revision E testbench, ``slots`` run at W = 48, 64 and 96, which fails on revision D's RTL; revision E's equivalence proof
   * - D4
     - Rule 1 counts from an edge at the host's port in the other clock domain, and "the fifth cycle after" had two readings.
     - minor
     - Rule 1 is stated by edges, with the form that a front end keeps when it learns of the header through a synchronizer of its own. The worst phase needs the fifth edge, so the rule has no spare cycle.
     - revision D testbench, a mark at each core cycle after the header's transfer, at several clock phases
   * - D5
     - A configuration packet behind a short round that waits for record buffers is read long after the 64 core cycles that the specification gave. This holds in every revision.
     - minor
     - The specification counts the 64 cycles from that round's commit.
     - specification only, no test
   * - D6
     - The Samples section, step 2 of Swaps, the rate derivation and the recovery became false under revision D, and no rule asked the host to finish a round once its header is sent.
     - minor
     - Rewritten for revision D, with rule 4 for the host. The old text stands for revisions A to C.
     - revision D testbench checks of ``smp_tready``
   * - D7
     - A waiting mark stops the whole sample stream, not only its slot. With the mark at rule 1's limit for every round it stops for about 20 cycles a round, and the lane keeps well under 90% of its beats.
     - moderate
     - The specification states the stop. A host that sends rounds early enough for their commit to come first sees no stop, which is the case at the full round rate, as the revision D workload shows.
     - revision D workload at the earliest marks, 30 and 128 cycles
   * - D8
     - ``core_fifo_running`` falls between core edges at a state reset and gates ``head_valid``, which feeds the decoder's state and the round control's registers in the cycle before the registered reset reaches them. A register there can go metastable at a state reset.
     - moderate
     - Closed in revision E, whose logic sees each reset only through its registered copy, and open in revisions A to D. The sign-off's crossing check passes it, and simulation cannot show the metastability. The project's reset-domain check lists 852 register inputs and 10 output ports of this kind on the synthesized top of revisions A and D.
     - reset-domain check, failing on revision D's synthesized top and passing on revision E's synthesized and routed netlists; revision E testbench, ``resets`` and ``reset_reads`` runs
   * - D9
     - Revision D's testbench, not the review, showed that a mark released as soon as its round was committed reached the far lanes before the commit did. At a label latency of 2, lanes 5 to 7 swapped 1 to 3 cycles late, and lanes 6 and 7 sent the new model after the detector's 14 cycles.
     - serious
     - A marked beat waits until the oldest committed round's commit has passed lane 7, ten cycles after the commit beat.
     - revision D testbench, swaps, hazards, resets and stream runs at latency 2

The review also worked these cases through the proposal and found no fault in them: the round pending with no gap from its header to its commit, the timing of rule 1 at both clock phases, the hand-off from one guarded beat to the next, the boundary spacing and rule 3, a boundary in the cycle of the next round's commit, back-to-back rounds at one boundary per 17 cycles, full record buffers, a mark while another round is in flight, a malformed round while a mark waits, configuration and status packets with no committed round, a commit in the cycle of a state reset, a core reset and both resets while a mark waits, the first cycle after the core reset, scan shift, W of 48 and 96, and a search for stalls without end. It did not see ``eme_top.sv``, so the source of the commit pulse and the release of ``core_fifo_running`` after a reset rest on the testbench.

Revision E closes D3 and D8 (Interface specification, sections State stream and Resets in revision E). The proposed change went through the same review before its RTL was written, by a reviewer who had no part in it, with the requirements, the specification's Swaps, Marks in revision D, State stream and Resets sections, the proposal, the report of the reset-domain check on revision D's top and the RTL of every module involved, ``eme_top.sv`` and ``eme_reset_control.sv`` included. Rows E1 to E7 are the faults shown there. D3 and D8 stay open in revisions A to D.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The registered resets sample a synchronizer output that the port clears between edges, so an assertion just before an edge is taken one edge later. With ``rst_state_n`` falling 30 ps before a core edge, the decoder reads at the next two edges, the commit beat goes out at the third, and a waiting mark takes its boundary at the thirteenth edge, where the proposal said the twelfth.
     - moderate
     - The specification counts every outcome from the first edge at which the domain's registered reset is low, and gives the first, second or third edge for the commit and the thirteenth for the mark.
     - revision E testbench, ``reset_reads`` run, state reset at 16 phases before each core edge of a round's read; zero-delay simulation cannot place an assertion inside the capture window, so the later edge is not simulated
   * - E2
     - ``mdl_valid`` kept its asynchronous drop. A core reset 0.2 ns before an edge drops it mid-cycle, after the 625 ps output budget, so the detector's register can go metastable on a model word that a lane sent before the reset.
     - moderate
     - The model stages at each lane's pins take the lanes' registered reset through two plain stages with no asynchronous clear, so ``mdl_valid`` changes only at core edges and falls after the edge that clears the lanes' model outputs. The reviewer proposed the core release as their input, but its synchronizer sits at the west end, and the first round's path from it to the model stages had 3.5 ps of setup slack, where the lanes' reset already reaches every lane in time.
     - reset-domain check on revision E's netlists; revision E testbench, ``resets`` run (model words at edges k and k + 1)
   * - E3
     - The reset-domain check passed every output port, did not compare clocks, took only plain flip-flops as reset stages, and ran only on the synthesized netlist. A ``tready`` gated by a synchronizer output, or a reset stage on the other clock, passed, and the five scan-swapped reset stages of a layout netlist failed.
     - moderate
     - Output ports fail like registers. A second synchronizer stage must be fed by its own first stage on its clock, and a reset stage by synchronizer outputs of its clock. Scan flip-flops count as flip-flops, and the check runs on revision E's routed netlist too, without scan pins.
     - the check's own cases; the check on revisions D and E
   * - E4
     - A registered reset that goes metastable and settles late can be read differently by the decoder and the round control, so a round is aborted in the lanes and committed in the queue, which the state reset keeps.
     - moderate
     - The specification states the window, the rest of the cycle less the delay through the reset's fan-out. The kit gives no metastability data, so no failure rate is stated, and the risk stays listed.
     - none
   * - E5
     - At a state reset ``st_out`` can still transfer at the first and second ``clk_state`` edges, and at a core reset the transmitter keeps running, which the proposal's sentence that every valid is low after edge k denied.
     - minor
     - The specification gives the ``st_out`` outcome of each reset.
     - revision E testbench, ``resets`` run, a half-sent record packet with each reset at 16 ``clk_state`` phases
   * - E6
     - At a core reset the core side of the receive FIFO can be in reset for up to 0.2 ns before ``st_in_tready`` falls, and a beat taken then is lost.
     - minor
     - The logic behind a port is that of the port's own clock domain, and the specification states that such a beat is lost with the FIFO and counted by the framing as a cut packet's beat.
     - revision E testbench, ``resets`` run, ``st_in`` with the core reset at 16 ``clk_state`` phases
   * - E7
     - While a round with a bad slot is dropped, the receive FIFO can run empty between its beats, and a waiting mark is then taken before the packet's TLAST, where the specification said after.
     - minor
     - The specification says that the wait can end while the packet is being dropped. The outcome, an ignored and counted mark, is the same.
     - revision E testbench, ``slots`` run, a bad slot while a mark waits

The review also worked through the slot check in the header and commit states, back to back with good rounds, while a mark waits and at W of 48, 64 and 96, the remaining uses of the synchronizer outputs, the rise of each ready after a reset, the receive framing at a core reset, the header, payload and last-beat cases at a state reset, the credits and refunds, and the lanes' handling of an abort after a lone first beat, and found no fault in them.

Revision F
----------

Revision F takes revision E's function to 900 MHz by a timing round on revision E's routed top, with revision C's lane (Interface specification, section Revision F at 900 MHz, and the design plan, section Vt and the ECO revisions). Before its round is run, its plan, the specification's revision F section, the constraints and an estimate of the worst paths at 1,111.1 ps were reviewed by a reviewer who had no part in them. Rows F1 to F11 are the faults shown there. The first draft of the specification had one mark every 18 core cycles with the slots of consecutive rotation groups, and rows F1 to F4 are against that draft. Its second draft marked consecutive rotation groups at the earliest point, and a second reviewer, with a cycle model of the receive FIFO, decoder, round control, sample control, return chain and outbound FIFO written from the RTL, found rows F12 to F17 in it. The present text, one mark every 18 cycles with slots 17 apart, follows F13's fix, and revision F's testbench is to check it. Revision F's testbench (``make test-bench-revf``), the round's attempts (run 053) and its whole sign-off (run 054) cover the rows as the last column gives, and row F18 was found by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A front end held to one mark per 18 cycles cannot mark the workload's slots, which come 16 beats apart (5, 21, 37, 53). Slot 21 is offered 17 cycles after slot 5's boundary, and waits a rotation of 64 beats, so the rate falls to one round in 81 cycles, 11.1 rounds/us.
     - serious
     - The host swaps slots 17 apart, so that a mark every 18 cycles finds its slot 17 beats after the last one. The specification states it, and that slots 16 apart with marks 18 cycles apart wait a rotation each.
     - revision F testbench, workload at 1.1111 ns: 50.00 rounds/us with every boundary of the window 18 cycles apart, at W = 48, 64 and 96
   * - F2
     - From reset, a front end that keeps rule 1 marks the first round about 28 cycles before its commit passes lane 7, so the mark waits, and the guard then holds the sample stream for a few cycles at the next two rounds. The same happens after either reset or a pause of the host, where the draft said that no mark waits and the guard never holds.
     - serious
     - The specification gives its figures from the 16th boundary, and states that the first marks after a reset or a pause wait for their rounds, as Marks in revision D allows.
     - revision F testbench, workload from reset: 1 mark waits (23 cycles) and 4 guard cycles in the whole run, none in the window
   * - F3
     - The draft's lead of a round over its slot at full buffers, 30.28 ns, counted 16 cycles from the last beat to the mark, which holds when the decoder waits on the stream. With the receive FIFO full the decoder finishes later, and the same count gives 28.9 ns.
     - minor
     - The lead at full buffers no longer enters the derivation, which rests on the stream's delivery of a round every 13 Ts and the wait of each marked beat.
     - none needed
   * - F4
     - At the rounds' full rate ``st_out`` is busy nearly all the time. A status request for all lanes and the top takes 14 more beats, so polling more often than about every 41 rounds holds the lanes back, and the draft left out the host's conditions.
     - minor
     - The specification states the conditions (rounds back to back, ``st_out`` taken at once), and with one mark every 18 cycles the 2.5% in hand on ``st_out`` drains a status request's backlog (see F12).
     - revision F testbench, workload: a request for every lane and the top before the first round and one for every lane at boundary 12, both drained before the window; a request for the top's record under load is row F18
   * - F5
     - The plan's class table gave 57 receive-side endpoints and 10 scan endpoints, where the estimate has 55 and 9, and left out two endpoints on the transmit FIFO's pointer synchronizer. It read output ports from the sign-off, which reads them 28 to 71 ps better than OpenSTA, so more ``scan_out`` ports, ``mdl_data[2170]`` and ``smp_tready`` may fail in flat timing.
     - minor
     - The table is corrected and says how output ports are read. The first timing run of the round replaces the estimate class by class, on OpenSTA's reading of the output ports.
     - the round's first timing run at 1,111.1 ps: 103 failing endpoints, 41 port, 1 lane and 61 internal (revision F's record, run 053)
   * - F6
     - Two classes are harder than in revision C. Every cell on ``smp_tdata[24]`` to ``u_samples.since_boundary[4]`` is already LVT, and SLVT gains at most about 86 of the 101.7 ps needed. ``scan_in[48]`` to lane 6 lost 74 ps in revision D's round (165.9 ps in revision A, 91.7 ps in revision D at 1,298.7 ps), which the plan did not explain, and needs 109.7 ps at 900 MHz.
     - serious
     - The plan takes sizes and a buffer on the long wire for the sample path, and the first timing run traces revision D's loss on the scan path before the round changes it.
     - traces of ``scan_in[48]`` on revisions A and D and the round's first timing run (revision F's record): revision D's wire-length repair put an RVT BUFx3 on the strip's wire and left its driver at BUFx3, 69.9 ps more; the round gave both SLVT at their sizes and the path ends at +39.6 ps through the lane views on run 054's parasitics, and the sample path ends at +29.5 ps through the lane views
   * - F7
     - The plan kept 20 ps on the strip's scan and lane-pin paths as revision C's gap on ``scan_out[56]``, which was 45.6 ps (+25.8 ps on the flow's extraction, -19.8 ps flat). A path left at +20 ps could end at -25.6 ps, and timing only the changed paths flat misses paths whose lane side changes from revision A's lane to revision C's.
     - serious
     - The round aims at 25 ps on the sign-off's extraction and at 46 ps on the flow's for those paths, and its layout is extracted by the sign-off and timed flat on every endpoint with revision C's lane before any whole sign-off.
     - flat timing with revision C's lane on the sign-off's extraction of each attempt before the whole sign-off (run 053, ``make check-flat-revf``): +17.9 ps on the round
   * - F8
     - The development build's stream of revision C's lane is not the one that run 024 judged (same DEF, new dates), so revision F's levels check would fail as run 042's did.
     - serious
     - Streams are written without dates, and revision C's lane is signed off again on its new stream before revision F's sign-off.
     - ``make check-stream-revc-eme_lane`` and ``check-stream-revf-eme_top`` (byte-equal streams, and ``checks/gds_same.py --bytes`` fails a dated pair in its test); revision C's lane sign-off on its new stream (run 052); revision F's levels check (run 054)
   * - F9
     - The bound of two core periods on the reset ports rests on the synchronizers at the lanes' model pins, which revision E removed. A port delay of 1.2 ns meets the bound but puts core edge k 2.31 ns after the port falls, past the specification's 2.22 ns, and holds ``st_in_tready`` low for five state cycles after a reset instead of four.
     - minor
     - Revision F's constraints bound the reset ports by what the specification's reset times allow, with that reason. The present delay is small, because the synchronizers sit in the west block next to the pins.
     - the sign-off's path report on both reset ports (run 054): +595.2 and +617.7 ps of recovery slack against the 555.6 ps bound at SS, with the ports reaching the clears 97.3 and 74.9 ps after the pins in OpenSTA on the same parasitics; the bound counts from the synchronizers' clock edge, which the specification's edge k reaches one clock latency after the block's pin
   * - F10
     - The specification's revision F table gave 5.61 ns for the release chain, revisions A to D's. In revision E the state side adds its registered resets (four state edges, 6.00 ns) and the model pins two stages after ``lane_rst_n`` (six core edges, 6.67 ns).
     - minor
     - The table gives both rows. The 10 ns minimum covers them.
     - revision E testbench, ``resets`` run at the minimum length
   * - F11
     - A registered reset that samples an assertion in its capture window has its path's slack to settle, 128.6 ps at 770 MHz on ``core_rst_n``'s worst fan-out path, and a round that aims at 25 ps would leave it a fifth of that.
     - minor
     - The plan keeps at least 100 ps on the paths from the three registered resets where the round reaches them. No failure rate is stated (E4). G4 extends the margin to all five registered resets.
     - flat timing from the three registered resets (``make check-flat-revf``, at least 100 ps): 127.8, 131.2 and 964.7 ps

   * - F12
     - With consecutive rotation groups marked at the earliest point, each direction of the stream is fully used. One status request leaves the outbound FIFO about 13 beats fuller for good, and a second one 200 rounds later holds lane 0's credit for 108 cycles, longer than six rounds take (105.2), so the decoder waits, ``st_in`` stalls, boundaries come 19 to 30 cycles apart and the rate falls to 50.80 rounds/us, where the draft said a poll costs its time once.
     - serious
     - The rate is given for one mark every 18 cycles with slots 17 apart, which leaves 2.5% of each direction in hand, so a backlog drains. The specification states the fully used case without a least rate.
     - revision F testbench, workload with two status requests before its window: the window's boundaries are all 18 cycles apart
   * - F13
     - From reset, a first slot offered before rule 1 allows its mark is marked a rotation later, 61.7 cycles after its round's last beat. The rounds behind it, already committed, catch up at one boundary per 17 cycles, faster than the stream, and leave a backlog on ``st_out`` that holds boundaries 19 to 26 cycles apart for about 175 rounds (3.5 us).
     - serious
     - One mark every 18 cycles with slots 17 apart, for which the model gives boundaries exactly 18 cycles apart from any start slot and with status requests. The specification says that the figures hold from the 16th boundary.
     - revision F testbench, workload from reset with its window from the 16th boundary: no mark waits and no guard cycle in the window
   * - F14
     - Revision E's workload ends its warm-up at slot 63 and marks slot 5 next, 6 beats later, so rule 3 pushes that mark a rotation, and its window falls into the catch-up of F13. Its check of one round per 17 cycles would also fail any correct revision F run.
     - serious
     - Revision F's testbench marks every 18 cycles with slots 17 apart, keeps rule 3 in its warm-up and checks the figures of the specification's revision F table.
     - revision F testbench, workload: rule 3 kept in the warm-up, 0 unmatched marks, the table's figures checked in place of one round per 17 cycles
   * - F15
     - The draft took the 16 cycles from a round's last beat to its waiting mark from revision D's testbench at 770 MHz. At 900 MHz the mark is taken at the fifteenth core edge after the beat, 14 to 15 cycles, so the first mark waits about 26 cycles, not 28.
     - minor
     - The specification gives the fifteenth edge and about 26 cycles.
     - revision F testbench, trace of the first round: its boundary at the 15th core edge after its last beat, its mark waiting 26 cycles (26 or 27 over 16 phases)
   * - F16
     - The draft's swap share counted only the withheld cycle. With consecutive rotation groups 8.78% of each lane's cycles carry no sample, which is what the testbench's swap figure reads.
     - minor
     - The specification's table gives the cycles without a sample, 5.56% at one boundary in 18 cycles.
     - revision F testbench, workload: 5.56% of each lane's cycles without a sample
   * - F17
     - The conditions did not ask for a sample beat in every cycle. One idle cycle in a rotation group lets the guard hold an unmarked beat, and a boundary then comes 19 or 20 cycles after the one before.
     - minor
     - The specification asks for a beat in every cycle.
     - revision F testbench, workload: a beat offered in every cycle, checked
   * - F18
     - Found by revision F's testbench, not by a review. A status request that includes the top's record holds the return chain until the chain is quiet and the record is sent (``ret_hold`` while ``status_pending``, 16 quiet cycles), so while the rounds are held by the record buffers each lane's credit comes back up to 17 cycles late. The decoder waits for credits, ``st_in`` stalls, the rounds lose up to about 22 cycles of lead, and the records' backlog then holds the lanes again. In a trace at W = 64 with the request at boundary 54, boundaries came 21 and 30 cycles apart some 20 rounds later and 2 marks waited; 8 of 84 steady-state runs had a boundary over 18 cycles (development runs of the testbench at 4 phases and 21 request points, not committed). The text said that a status request's backlog drains at 0.51 ns a round.
     - serious
     - The specification states the cost of a request for the top's record during rounds, gives its figures for a host that asks for that record only while no round is in flight, and gives no least rate after such a request. A request for lane records alone drains without cost.
     - revision F testbench, workload: the top's record before the first round, lane records at boundary 12 under load. The cost of a request for the top's record under load is not checked by any committed run.

The two reviews also checked and found holding: the arithmetic of the stream's limit, the reset rows of the specification's revision F table other than the release chain, the label-to-model times, the estimate's method (core paths and both crossing bounds lose 187.6 ps, state paths keep their slack), the crossing bound at 1,111.1 ps (the worst FIFO word path keeps +151.5 ps), that the receive class can close by threshold swaps (its worst path has about 240 ps to gain against 138 ps needed), that the 185 endpoints under 25 ps keep at least +27.8 ps of hold at the fast corner, revision C's lane views at the lane pins, the round's budget of 1,220 moved or removed cells, and the other constraints at 900 MHz.

Revisions G and H
-----------------

Revisions G and H close three faults of the lane and hold two reset checks to what the documents state (Interface specification, section Revisions G and H, and the design plan, section Revisions G and H). Rows G1 to G3 are faults of the lane's RTL, which the lanes of every revision from A to F share, and G4 and G5 are reset margins and bounds that the checks held more loosely than the documents gave. Each test of G1 to G3 fails on revision E's RTL with its own check's message wherever the fault occurs (``make check-bench-revg-unmended``), and must pass on revision G's RTL (``make test-bench-revg`` and ``test-bench-revh``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Round A for slot s takes its boundary, and the detector sends a label in every cycle from then on, filling the withheld beat's gap with labels of empty slots or of state codes 5 to 7, so A's swap finds no gap and waits. Seventeen cycles later round B for slot s takes its boundary on the new well's first sample, which forces A's swap at once, and A writes its new record X 9 cycles later. B's swap reads in the gap after X's only label, L + 1 cycles after its boundary. At L from 2 to 10 that is before X lands or on the same edge, and the outgoing record merges only the writes of labels, so B returns the record that A took out a second time and X never returns. This happens at any W.
     - serious
     - Every write of the slot still in flight when a swap reads is merged as the store takes it, an earlier swap's new record included. A swap that reads on the edge of an earlier swap's write keeps the copy of that write that its outgoing register took at stage 9, chosen by one new register. Revisions A to F keep the fault.
     - ``swap_merge`` in ``make test-bench-revg`` at W = 48, 64, 80 and 96 and in ``make test-bench-revh`` at W = 64: L from 2 to 16, three slot positions, every lane, with the two rounds' records differing in every field, the forgetting factors and drift counts included, and each latency started from either outgoing register. It fails on revision E's RTL at all four W.
   * - G2
     - Once every slot holds 32 frames, slot 2k is taken and the front end idles before slot 2k + 1. A label of slot 2k + 1 for frame m - 31, m being that slot's newest frame, comes in the idle cycles. Its sample is in the bank, but the pair register's 5-bit index compare matches, its absent odd half answers, and the label is discarded (``discard_window``) with no model word. The testbench's reference model had the same rule, so it agreed with the RTL.
     - serious
     - The pair register answers labels of even slots only. The reference model in revision G's testbench counts only an even slot's own sample as waiting.
     - ``pair_forward`` in both targets: L = 2, 4, 9 and 16, 8 pairs, every idle position that the label can take, W = 48, 64, 80 and 96 (W = 64 in ``make test-bench-revh``). It fails on revision E's RTL at all four W.
   * - G3
     - At W = 48 and L = 15, after a core reset and a load of every slot, the front end sends the groups of slots 32 to 47, 0 to 15, 0 to 15, 16 to 31 and 0 to 15, one beat a cycle. At the jump back to 0 to 15 the word of slots 0 and 1 meets a full one-word bank buffer and is lost in all eight lanes (``bank_overrun``). Nothing marks the entry, and 15 cycles later the label of slot 0 reads the word last written before the core reset, whose valid, residency and frame bits match, so it joins that sample. In lane 0 the model word's mean for state 3 on channel 0 is 17935 where 21259 is due from x0 = 2493. Words are lost at W = 48 with L = 9 and 15 and at W = 80 with L = 13, each on a jump from group g to group g - 1.
     - serious
     - At W = 48 and 80, where W/16 is odd, each bank buffer holds two words, the older written first, and forwarding checks both. Any three words for one bank come at least 8 cycles apart (design plan, section Memories). W = 64 and 96 keep one word. Revisions A to F keep the fault.
     - ``group_order`` in both targets: labels of frames never written after a core reset, then every ordered pair of groups from an idle stream and one stream with every ordered pair, at every L from 2 to 16, with no ``bank_overrun`` and no model word missing or wrong, at W = 48, 64, 80 and 96 (W = 64 in ``make test-bench-revh``). It fails on revision E's RTL at W = 48 and 80. A model of the bank arbitration, not committed, found no loss in any sequence of three groups at W = 48 and 80 or of four groups at W = 48, at every L from 2 to 16 with idle cycles. Longer sequences rest on the spacing argument.
   * - G4
     - The plan keeps 100 ps on the paths from the registered resets, and the specification gives a capture window for every registered reset, but the flat timing check and revision F's round held the margin only from ``core_rst_n``, ``lane_rst_n`` and ``state_rst_n``. ``core_any_rst_n`` gates the decoder's view of the receive FIFO and the round control's accept and abort, which is the case of E4 (a round aborted in the lanes and committed in the queue), and its fan-out lies in the receive class that the plan's estimate for revision F found worst. Its slack and that of ``state_any_rst_n`` were not measured.
     - moderate
     - The flat timing check of revisions E to H holds all five registered resets to 100 ps, and revision F's round holds the three of the core domain 75 ps tighter during its repair.
     - ``make check-flat-reve``, ``check-flat-revf``, ``check-flat-revg`` and ``check-flat-revh``, setup slack from each of the five at the slow corner. No run measures the settling of a registered reset itself, and no failure rate is stated (E4).
   * - G5
     - Revision E was signed off with revision A's functional constraints, which bound both reset ports at 2,597.4 ps because the release may reach the synchronizers at the lanes' model pins a cycle after those in the west block. Revision E has no clear on those stages, so the reason is false, and a clear may reach the release synchronizers late enough that core edge k is the third edge after the port falls, where the specification gives the first or the second (F9 gives the effect on ``st_in_tready``).
     - minor
     - Revision E has functional constraints of its own, revision A's with the reset ports bounded to half a core period, 649.4 ps, and that reason. Revision E is signed off on them, and revision G uses them.
     - revision E's sign-off on its own constraints and revision G's on the same constraints, with the path report on both reset ports. Zero-delay simulation cannot delay a reset port, so no simulation checks the bound.
   * - G6
     - Revision H's lanes are a new layout. They reach some of their label, sample and scan registers later than revision C's lane does, partly through the lane's own hold cells at those pins, and give some model outputs later. Revision F's top, closed against revision C's lane, then misses setup at 900 MHz on ``lbl_data[16]`` into lane 1 by 28.1 ps in flat timing, and on other inputs into lanes 1 and 7 and on model outputs of lanes 2 to 7 by up to 16.9 ps (run 062's parasitics).
     - serious
     - Revision H's top is revision F's timing round run again on revision F's top with revision H's lane views, within the same ECO limits (``eco/revision_h.rst``). The lane's hold budgets stay as they are.
     - revision H's whole sign-off (run 065) and ``make check-flat-revh`` on its parasitics.

No run covers the same-edge case of G1 in the moment store itself. The testbench's model of the register file, written from its Liberty pins, returns the old word for a read of the address written at the same edge, and the mend relies on that. The tests of G1 to G3 run in zero-delay simulation of the RTL, and on netlists only in the sign-off's gate-level check of the bench. Revisions A to F are not mended, and their testbenches do not run these tests.
