Design plan
===========

The emission-model estimator keeps, for every resident well, the model that the pulse detector classifies with, and updates it from the detector's own labels. It is built in ASAP7 as eight copies of one hardened partition, ``eme_lane``, inside the top level ``eme_top``. Each lane holds 64 resident wells and takes one well-frame per cycle at 770 MHz. The top decodes the state stream, forwards swap and configuration records to the lanes, collects their outgoing records and paces the sample stream around swaps. Revision B runs the same database at 800 MHz after a timing ECO, and revision C at 900 MHz.

What is seen at the ports and in the status registers is specified in the Interface specification.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells planned
     - Cells synthesized
     - Cells placed
     - Cell limit
     - Macros
   * - ``eme_lane``
     - 8
     - 24,000
     - 37,478
     - 43,364
     - 48,000
     - 4 ``fakeram_256x64``, 6 ``fakeregfile_64x64``
   * - ``eme_top``
     - 1
     - 14,000 of its own
     - 24,782
     - 40,587
     - 28,000
     - none of its own
   * - Chip block
     -
     - 206,000
     - 324,606
     - 387,499
     -
     - 80 (32 and 48)

The counts are those of the signed-off layouts of runs 010 (lane) and 011 (top). Cell counts leave out macros, the lanes inside the top, and fill and tap cells, and the chip block is eight lanes and the top. The cell limit is the sign-off setting of each level, which holds synthesized cells to 1.5 times it.

The planned counts are the requirements' figures. They leave out most of the state that the specification keeps in flops, with the selects around it, and every cell that layout adds. The largest contributors are listed below. Cells are from a synthesis with the hierarchy kept (38,356 in the lane, 23,929 in the top), registers from the flat netlist, and layout cells from the signed-off layouts of runs 010 (lane) and 011 (top). Scan adds no cells, since each flop is swapped for its scan twin, but together with the added buffers it takes the lane's cell area from 5,950 um² synthesized to 7,329 um² placed.

.. list-table::
   :header-rows: 1

   * - Level and step
     - Contributor
     - Cells
     - Registers
   * - Lane, synthesis
     - Chain node (six record buffers, chain registers)
     - 10,660
     - 2,970
   * -
     - Sample ingest (per-slot and per-pair tables, bank buffers)
     - 7,720
     - 1,497
   * -
     - Update datapaths with their drift adapters
     - 5,942
     - 1,552
   * -
     - Record path
     - 5,198
     - 1,280
   * -
     - Model port (ring of eight 320-bit entries)
     - 5,113
     - 2,891
   * - Lane, layout
     - Hold buffers, 293 of them on paths into the memories and 209 at the chain node's registers
     - 854
     -
   * -
     - Repair buffers, 77 for slew, load and wire length and 3,118 for timing
     - 3,195
     -
   * -
     - Port buffers, 262 of them turned into delay cells by hold repair
     - 1,449
     -
   * -
     - Clock tree buffers, 10 of them for the memories
     - 481
     -
   * -
     - Tie cells (41) and gates rebuilt by setup repair (54)
     - 95
     -
   * - Top, synthesis
     - Outbound FIFO (32 entries of 256 bits)
     - 12,916
     - 8,272
   * -
     - Return collector
     - 3,608
     - 1,021
   * -
     - Receive FIFO (8 entries of 256 bits)
     - 3,205
     - 2,096
   * - Top, layout
     - Hold buffers, 2,153 on the model outputs, 512 at the lanes' sample and label inputs and 298 at the receive FIFO's registers
     - 3,113
     -
   * -
     - Repair buffers, 5,180 for slew, load and wire length and 2,447 for timing
     - 7,627
     -
   * -
     - Port buffers, 328 of them turned into delay cells by hold repair
     - 3,605
     -
   * -
     - Clock tree buffers
     - 1,160
     -
   * -
     - Tie cells (307) and gates rebuilt by setup repair (33)
     - 340
     -

Each layout step names the cells that it adds, and the layout rows count them by these names: ``input`` and ``output`` for the port buffers, ``load_slew`` and ``max_length`` for the repair of slew, load and wire length, ``rebuffer`` for the buffers of timing-driven placement and setup repair, ``remap`` for the gates that setup repair rebuilds, ``hold`` for hold repair, and ``clkbuf_`` for the clock tree (``clkbuf_hard_`` for the lane's memory branches). Tie cells are told by their masters. Timing-driven placement and setup repair give their buffers the same name, so the timing buffers are one figure. Port buffers that hold repair changed into delay cells keep their names and are counted as port buffers. Each hold buffer is assigned to the first memory, register, lane pin or port that its output reaches through other buffers.

The top's layout adds 15,845 cells to its 24,782 synthesized ones and removes 40 of them (10 tie cells, 10 inverters and 20 other gates), which gives the 40,587 placed cells of run 011. The lane's layout adds 6,074 cells to its 37,478 and removes 188, 131 of them inverters, which gives the 43,364 of run 010.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Registers
   * - ``clk_core``
     - 1.2987 ns (770 MHz), 1.25 ns in revision B, 1.1111 ns in revisions C, F and H
     - 40 ps
     - 8 ps
     - every lane register and the top's core side
   * - ``clk_state``
     - 1.4992 ns (667 MHz), asynchronous to ``clk_core``
     - 45 ps
     - 8 ps
     - the state stream side of both FIFOs and its framing
   * - both, ``shift`` mode
     - 10 ns (100 MHz), ``scan_en`` = 1
     - 40 ps (45 ps on ``clk_state``)
     - 8 ps
     - every scan flop

Timing is closed at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast corners for hold, with 5% on-chip variation. The two memories have a typical view only, so they are derated by 10% and every figure that rests on their timing is an estimate.

``rst_core_n`` and ``rst_state_n`` are active low, asserted asynchronously and released through two-stage synchronizers in each clock domain that they reach. Every other register has a synchronous reset, because the kit's scan flops have no asynchronous reset. The lanes get one registered reset, ``lane_rst_n``, from the top, so all eight lanes leave reset on the same edge and their return chain time share stays aligned. What each reset alone does, and the minimum length of 10 ns, are given in the Interface specification, section Resets. In revisions A to D the synchronizer outputs also gate each ``tready``, the decoder's FIFO head and the transmitter's FIFO read, so that a port stops at once, but registers that a reset clears only at a later edge then sample a signal that changes between edges (design review, D8). Revision E gates everything by the registered resets, and the assertion takes effect at the first edge at which they are low.

Lane
----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module (instance)
     - Function
   * - Sample ingest
     - ``eme_sample_ingest`` (``u_sample``)
     - Registers its 32-bit slice every cycle and qualifies it with ``smp_take`` one cycle later. Keeps the pair register, the pair indices, the slot bases and residency bits, writes the sample store and answers joins, forwarding from the pair register and the bank buffers.
   * - Label intake
     - ``eme_label_intake`` (``u_intake``)
     - Registers the label, runs the discard checks in the specified order, tracks collisions and runs the swap sequence (pending, armed, done, late and forced swaps).
   * - Moment store
     - ``eme_moment_store`` (``u_moment``)
     - Six masked 1R1W macros, one 384-bit record per slot.
   * - Record path
     - ``eme_record_path`` (``u_record``)
     - Registers the read record, selects the fields of state k, forms the masked write and merges the writes still in flight into the outgoing record.
   * - Update datapath, one per channel
     - ``eme_update_channel`` (``u_update0``, ``u_update1``)
     - Innovation, mean and variance updates with stochastic rounding and saturation, seven register stages, and the drift adapter (``eme_drift_adapter``).
   * - Rounding sequence
     - ``eme_round_sequence`` (``u_round``)
     - 32-bit Galois register, advanced once per accepted label at edge 3.
   * - Model port
     - ``eme_model_port`` (``u_model``)
     - Holds each read record in a ring of eight 320-bit entries until its update is known, then registers ``mdl_valid``, ``mdl_slot`` and ``mdl_data``.
   * - Chain node
     - ``eme_chain_node`` (``u_chain``)
     - Forward chain register and pass-through, configuration registers, six record buffers with commit and abort, status request, return chain register and insertion in the lane's time slot.
   * - Status
     - ``eme_lane_status`` (``u_status``)
     - Thirteen saturating 16-bit counters.

Memories, clock gates and synchronizers sit behind the wrappers ``eme_sram_256x64``, ``eme_regfile_64x64``, ``eme_clock_gate`` and ``eme_sync``. The kit ships no usable simulation model for either macro (the register file's model has other ports, and both models OR a write into the old word), so the testbench uses models written from the Liberty pins. A write replaces the word or the masked bits, and a read of the address written at the same edge returns the old word.

Label pipeline
~~~~~~~~~~~~~~

A label goes through the lane in a fixed number of cycles, without stalls. Edge 0 is the edge that registers ``lbl_valid`` and ``lbl_data`` in the lane.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work in the cycle before the edge, and what the edge registers
   * - 0
     - Label registered at the south edge.
   * - 1
     - Slot table look-ups, early checks (empty slot, state code, stale label), collision compare. Sample store and moment store read addresses registered at the macros.
   * - 2
     - Macro read data (clock to output 218 ps typical, 240 ps with the derate, an estimate). Join result and held samples registered on the sample side, read record on the record path.
   * - 3
     - State field select and sample select. Acceptance decided, rounding sequence advanced, innovation e registered.
   * - 4, 5
     - e² and g·e in two-stage multipliers.
   * - 6
     - New mean rounded and saturated, d = q - var_k, drift compare.
   * - 7, 8
     - g·d in a two-stage multiplier.
   * - 9
     - New variance rounded and saturated, drift counts and forgetting factor updated.
   * - 10
     - Masked write to the moment store. Model word assembled from the ring entry and the new fields.
   * - 11
     - Model port registered.

The moment store is read at edge 1 and written at edge 10 for the same slot. A label taken 9 cycles or less after another label for its slot would read the old record, so it is discarded as a collision, and two labels at least 10 cycles apart both update. The detector's rotation revisits a slot every 16 cycles.

The bound on the label to model latency is 13 cycles and the pipeline uses 11. The two spare cycles are kept for wire-dominated hops that placement may show, for example between the south edge and the macros.

Memories
~~~~~~~~

Each sample bank is one ``fakeram_256x64`` holding 8 slot pairs of 32 frames, two 32-bit entries a word (24 sample bits, bit 5 of the frame, the residency bit and a valid bit). Pair p lives in bank p mod B at word (p / B)·32 + index[4:0], with B = W/16 banks. The banks are single ported. A label read always wins, and a sample word that loses waits in its bank's buffer. Within a rotation group consecutive pairs use different banks, so labels keep one bank busy for at most 4 cycles in a row (two pairs, one on either side of a jump between groups), and any three words for one bank are at least 8 cycles apart, at any label latency and with any idle cycles. A buffer of two words therefore never overflows with aligned groups. Revisions G and H give each buffer a second word where W/16 is odd (W = 48 and 80) and keep one word at W = 64 and 96, where no order of the groups loses a word. Revisions A to F have one word at every W, so at W = 48 and 80 some jumps between groups lose a word (Interface specification, section Sample store joins).

The moment store holds one 384-bit record per slot across six ``fakeregfile_64x64``. Macros 0 to 2 hold channel 0 (record bits ``[63:0]``, ``[127:64]``, ``[191:128]``) and macros 3 to 5 channel 1 (``[255:192]``, ``[319:256]``, ``[383:320]``). Above 64 wells a second group of six macros holds slots 64 and up. The field layout is given in the Interface specification, section Well record.

``RESIDENT_WELLS`` (W) may be any multiple of 16 from 48 to 96. The macro counts follow it.

.. list-table::
   :header-rows: 1

   * - W
     - Slot pairs
     - Sample banks (W/16)
     - Moment macros (6·ceil(W/64))
     - Macros per lane
     - Macros in the block
     - Macro power per lane
   * - 48
     - 24
     - 3
     - 6
     - 9
     - 72
     - 12.6 mW
   * - 64
     - 32
     - 4
     - 6
     - 10
     - 80
     - 14.4 mW
   * - 80
     - 40
     - 5
     - 12
     - 17
     - 136
     - 23.4 mW
   * - 96
     - 48
     - 6
     - 12
     - 18
     - 144
     - 25.2 mW

A bank always holds 8 pairs of 32 frames, so every sample bank is full at any W. At W = 80 the second moment group uses 16 of its 64 words. Every W must elaborate and work in simulation. Only W = 64 is laid out, because the floorplan below has room for exactly four sample banks across a lane.

The lane was synthesized at three values of W (run 008), and each of them elaborates and synthesizes. The top does not depend on W. The chip's placed counts at W = 48 and 96 are estimates, scaled by the lane's ratio of placed to synthesized cells in run 007 (1.27).

.. list-table::
   :header-rows: 1

   * - W
     - Lane cells
     - Lane registers
     - Lane macros
     - Chip cells synthesized
     - Chip cells placed
     - Chip macros
   * - 48
     - 35,398
     - 10,684
     - 9
     - 307,275
     - 410,900 (estimate)
     - 72
   * - 64
     - 37,478
     - 11,043
     - 10
     - 323,915
     - 432,033
     - 80
   * - 96
     - 41,573
     - 11,763
     - 18
     - 356,675
     - 473,700 (estimate)
     - 144

W stays 64, because that design comes nearest the required size of about 206,000 placed cells and 80 macros. The lane grows by about 130 cells a well, so only about 8,300 of its cells follow W and the rest already exceed the 24,000 planned. Every accepted W therefore places about twice the required cells (1.99 times at W = 48, 2.10 at 64 and 2.30 at 96), and the cell count hardly separates the values. The macro count does, and it is exact only at W = 64. Taken as the product of the two ratios, each counted as a factor of at least one, the distance from the required size is 2.22 at W = 48, 2.10 at W = 64 and 4.14 at W = 96. The excess cells are the stored state and the buffers listed at the start of this plan, which no value of W removes.

Swaps
~~~~~

A swap replaces the well in one slot. Swaps go in rounds, and a round replaces one slot s in up to eight lanes, with one 384-bit record for each. The protocol is specified in the Interface specification, section Swaps. In outline:

1. The top sends a round's records down the forward chain once every lane of the round has a free record buffer and fewer than eight committed rounds wait for their boundaries, and then sends a commit beat. A round cut short by a reset or a malformed packet is aborted in every lane.
2. The front end marks the old well's last sample with the last mark. At the first marked beat of slot s the top takes the boundary, raises ``smp_bound`` for the lanes of the round and withholds the next beat until the round's records have reached every lane.
3. The withheld beat comes back as a label gap right after the old well's last label. Each lane reads the old record in that gap, writes the new one 9 cycles later and sends the new model word 11 cycles after the gap, which is 12 cycles after the old well's last label. The detector needs it by 14.
4. The old well's last label is still in flight when the swap reads, so its masked write is merged into the outgoing record. In revisions G and H so is the write of an earlier swap of the slot, which a forced swap can leave in flight (Interface specification, Swaps, step 5). The outgoing record returns on the return chain and frees the record buffer.

Record buffers and rate
~~~~~~~~~~~~~~~~~~~~~~~

A record buffer is held from the cycle the top sends the new record until the outgoing record has left the lane. For lane 7 at the longest label latency (L = 16) the loop is at most 93 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Full round of 17 chain beats reaches lane 7 (16 record beats, 1 commit, 7 more lane hops)
     - 24
   * - Slot s comes round in the rotation
     - 16
   * - Boundary beat to the label gap (L + 1)
     - 17
   * - Gap to the swap write
     - 11
   * - Wait for the lane's return slot
     - 16
   * - Return chain to the top
     - 9
   * - Total
     - 93

Six buffers carry one round every 16 cycles (6 × 16 = 96 ≥ 93) with 3 cycles to spare, and 9 to spare at the top's limit of one boundary every 17 cycles (6 × 17 = 102). Two buffers, as first planned, would carry one round every 47 cycles at L = 16. The workload run checks the round rate.

The loop holds only if the front end marks each round in the first rotation after its commit. In revisions A to C the front end cannot see the commit, and the Interface specification's rule of 128 core cycles after the round's last beat allows 6 rounds in 230 cycles. In revision D a mark that comes before the commit waits for it (Interface specification, Marks in revision D), so the front end marks at the first beat of the slot that its rules allow, and the loop sets the rate again. At one boundary every 17 cycles the host is held by the record buffers, so the sixth round after round n is sent when round n's buffer is free, at most L + 37 = 53 cycles after round n's boundary. It is committed 19 cycles later (the credit's register, 16 record beats and the commit beat, with the decoder's two-cycle start), and a mark can take it 10 cycles after that, once the commit beat has passed lane 7, 82 cycles after round n's boundary, while its slot comes at 6 × 17 = 102. The front end's mark therefore never waits at the full rate, with 20 cycles to spare at L = 16. The decoder sends 17 chain beats for each round of eight records, so one round every 17 cycles also fills the forward chain.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - State receive
     - ``clk_state`` to ``clk_core``
     - AXI4-Stream sink and an asynchronous FIFO of 8 entries with Gray pointers. After a cut packet it drops beats up to the next ``st_in_tlast``.
   * - Packet decoder
     - ``clk_core``
     - Parses configuration, swap round and status packets, checks lengths, keeps the credits (free record buffers per lane) and the queue of committed rounds, and sends forward chain beats.
   * - Sample control
     - ``clk_core``
     - Registers ``smp_tvalid`` and drives ``smp_tready`` from a register. Broadcasts ``smp_take``, raises ``smp_bound`` for the lanes of the oldest committed round at its marked beat, and withholds the following beat.
   * - Return collector
     - ``clk_core``
     - Packs return chain records into record packets with their trailer, closes a packet after eight records or 32 idle cycles, and raises ``ret_hold``.
   * - State transmit
     - ``clk_core`` to ``clk_state``
     - Asynchronous FIFO of 32 entries and an AXI4-Stream source. Holds ``st_out_tvalid`` and the beat until taken, and closes a packet cut by a reset with an aborted beat.
   * - Reset control
     - both
     - Synchronizers, the lanes' registered reset, aborts of partial rounds, and the gating of each ``tready`` by the asynchronously cleared synchronizer output (by the registered reset in revision E), so that no port accepts a beat while the logic behind it is in reset.

The forward chain enters lane 0 on its west edge and passes east through every lane, one lane per cycle. Lane 7's forward output is left open. The return chain runs west, with lane 7's return input tied to 0, and the lanes share it by a fixed time slot (lane k starts a record at count k - 1 modulo 16), so no two beats meet and no ready signal runs along the strip. Each lane reads its number from the tied pins ``lane_id``.

``ret_hold`` is high while the outbound side is in reset or has room for fewer than 14 beats. Up to five records that the lanes have already started can still arrive after it rises, and with the collector's own beats up to 13 more beats can be written. The write side sees the read pointer through a synchronizer, so at the full return rate the FIFO looks 4 to 6 beats fuller than it is. With 16 entries ``ret_hold`` would then rise in ordinary bursts and lengthen the record-buffer loop, so the transmit FIFO has 32 entries (review table, C4).

Floorplan
---------

Die and lanes
~~~~~~~~~~~~~

The die is a strip between the ingest front end on the north and the detector array on the south. Samples come in on the north edge, labels come in and the model leaves on the south edge, and the state stream, clocks, resets and scan are on the west end. No pin is on the east edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Place and size
     - Contents
   * - West block
     - full height of the west end, 76 um wide
     - FIFOs, decoder, collector, sample control, reset control, clock roots, scan ports
   * - North spine
     - along the north edge, 10 um high
     - the clock trunk to the lanes, ``smp_take``, ``smp_bound``, ``ret_hold``, ``lane_rst_n``, ``scan_en`` and the lane scan chains
   * - Lanes
     - one row of eight, 115.8 × 166.3 um each, 2 um above the south edge, with 9.2 um channels
     - lane i from x = 76 + 124.98·i um, on the placement grid
   * - Channels
     - 9.2 um wide (the limit is 12 um)
     - forward and return chain wires between neighbouring lanes, the top's straps

Stacked north to south the die is the 10 um spine, a 166.3 um lane and a 2 um margin, 178.3 um in all. West to east it is the 76 um west block, eight lanes of 115.8 um with seven 9.2 um channels and a 2 um margin, 1,068.6 um in all. The die is therefore 1,068.6 × 178.3 um (190,554 um²), 6.0 : 1, within the area goal of 190,600 um². With 10 um channels it was 1,074.2 × 178.3 um (191,551 um²), and a west block narrowed to 70 um instead overflowed global routing there, so the channels were narrowed. The planning estimate was 825 × 138 um. The first synthesis measured about twice the planned cell area, and the outline follows the measured figure, as derived under Budgets.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Top pins
     - Lane pins
   * - North
     - ``smp_tdata[32i+31:32i]`` above lane i
     - ``smp_tdata`` over the west sample channel. ``clk_core``, ``lane_rst_n``, ``smp_take``, ``smp_bound``, ``ret_hold``, ``scan_en``, ``scan_in``, ``scan_out`` and ``lane_id`` over the east sample channel
   * - South
     - ``lbl_valid[i]``, ``lbl_data[16i+15:16i]``, ``mdl_valid[i]``, ``mdl_slot[7i+6:7i]``, ``mdl_data[320i+319:320i]`` below lane i
     - the same slices across the lane's width
   * - West
     - ``clk_core``, ``clk_state``, ``rst_core_n``, ``rst_state_n``, ``st_in_*``, ``st_out_*``, ``smp_tvalid``, ``smp_tready``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``chn_in_*`` on M4 and ``ret_out_*`` on M6, below the moment store
   * - East
     - none
     - ``chn_out_*`` on M4 and ``ret_in_*`` on M6, each at the same height as its partner on the west edge

Lane pins on the north and south edges are on M3. The top places each of its north and south pins straight above or below the lane pin that it feeds, so those connections are straight wires of about 10 um and 2 um. Because bit j of ``chn_out`` sits at the height of bit j of ``chn_in``, every chain wire crosses its channel straight.

Inside a lane
~~~~~~~~~~~~~

Data flows north to south, and the macros are placed from that flow. Macros stay in R0 or MY, because their pins are on M4 along one vertical edge.

- The four sample banks stand along the north edge in two mirrored pairs (MY, R0, MY, R0), 3 um apart. The pin edges of each pair face a shared channel of about 21.9 um, which holds the bank buffers and the write and read multiplexers.
- The moment store stands below them, 8 um clear of their halos, in two groups of three. Channel 0's macros are at the west edge in MY and channel 1's at the east edge in R0, 6 um apart within a group and about 39.5 um apart between the groups, so every pin edge faces the lane's middle and its own datapath.
- The record path, the two update datapaths (channel 0 west, channel 1 east), the model ring and the chain node lie in the band below the moment store. The model port registers lie along the south edge, under the datapaths whose fields they carry.
- The chain registers sit at the west and east edges of that band, next to their pins.

Every macro has a 1.5 um halo. The label register at the south edge reaches the macros' address pins at edge 1 across at most about 120 um.

Routing layers
~~~~~~~~~~~~~~

Lanes route signals on M2 to M6 and clocks on M4 to M6. The top routes up to M7. M7 is vertical, so the top never crosses a lane east to west. Everything that runs the strip's length either goes through the chains or along the spine.

Power
-----

Lanes carry M1 and M2 rails on every row and M5 and M6 straps at a pitch of 5.4 um (20 rows). The M6 straps are the lane's supply pins. The sample memories' M4 supply pins connect to the core's M5 straps that cross them. A register file draws about 5.5 mW in the workload, and one core strap crosses it, so each register file carries three VDD and VSS pairs of its own on M5. They are 0.12 um wide and land on the M6 straps. At 0.216 um they took the kit's wide M4 to M5 via, whose M4 plate grew to the pins' 0.096 um height, an even multiple of the least width, which the DRC deck forbids. The top adds M7 straps over the whole die, which land on the lanes' M6 pins, and its own rails and M5 and M6 straps over the west block, the spine and the channels. The M7 straps go in VDD and VSS pairs at a twelfth of the lanes' pitch (10.414 um with 9.2 um channels), with one pair on the middle of every lane and one beside it on each side. The IR analysis joins each lane's current to its M6 pins at the lane's middle, and with the first pitch of 10.8 um the nearest straps fell up to 4.9 um from it, so the current ran along the 0.288 um pins and the drop reached 2.5%.

The chip's M8 straps cross the top's M7 straps, and each crossing is a feed point of the block. The integration notes state the pitch that the IR analysis assumes.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Static IR drop, whole block (limit)
     - 2.5% per rail
   * - Share inside a lane
     - 1.0% (7.0 mV of the 0.7 V typical supply)
   * - Share in the top
     - 1.5% (10.5 mV)
   * - ``fakeram_256x64``
     - 1.8 mW each
   * - ``fakeregfile_64x64``
     - 1.2 mW each
   * - Macro power per lane
     - 4 × 1.8 + 6 × 1.2 = 14.4 mW (20.6 mA)
   * - Macro power in the block
     - 8 × 14.4 = 115.2 mW

The drops of the two levels add, so each level is held to its own share. The logic power comes from the workload's activity and is not known before the first routed run.

Clocking and clock gating
-------------------------

``clk_core`` enters on the west edge. Its tree runs from the west block to the middle of the spine and from there as a binary tree along the spine to the eight lane clock pins, with the same buffers and about the same wire to each. The eight lanes share one layout, so their insertion delays are equal and the top balances only to their pins. The top's own core registers are balanced to the same arrival. Each lane builds its own tree from its north pin.

``clk_state`` stays in the west block. It clocks the state side of both FIFOs, the stream framing and its synchronizers. The two clocks are asynchronous, and every crossing goes through a Gray-coded FIFO pointer or a two-stage synchronizer.

Clock gates are kit ICG cells behind ``eme_clock_gate``, with their test enable on ``scan_en``. They gate, while idle:

- the update datapaths' stages,
- the read record register and the model ring entries,
- the record buffers and the chain registers,
- the FIFO storage.

The trees are built to meet the clock pin slew at the slow corner.

Scan
----

Every flop is a scan flop, except the reset and pointer synchronizers, which need an asynchronous clear that no scan flop of the kit has. Each lane has eight balanced chains on ``clk_core`` (lane i: ``scan_in[8i+7:8i]``). The top has ten chains of its own, eight on ``clk_core`` (64 to 71) and two on ``clk_state`` (72 and 73). A chain never mixes the two clocks, so no lock-up latch is needed. Chains are stitched after placement in the order of placement. In shift mode both clocks run at 100 MHz and ``scan_en`` is 1.

The planned limit is about 1,500 flops a chain. The first synthesis gave 10,979 registers in a lane and about 12,400 in the top, of which about 10,300 are on ``clk_core``. Four chains a lane would have held 2,745 flops each, so the lane has eight chains of about 1,370 and the top eight core chains of about 1,300 and two state chains of about 1,050.

Budgets
-------

Lane outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area
   * - Cells
     - 24,000 × 0.12 um²
     - 2,880 um²
   * - Cell region at 52%
     - 2,880 / 0.52
     - 5,538 um²
   * - Sample banks with halos
     - 4 × (16.72 + 3) × (42 + 3)
     - 3,550 um²
   * - Moment macros with halos
     - 6 × (8.36 + 3) × (28 + 3)
     - 2,113 um²
   * - Lane
     - sum
     - 11,201 um²

The lane height h follows from the die's 6 : 1 ratio, (40 + 8·A/h + 70 + 2) / (10 + h + 2) = 6 with A = 11,201 um², which gives h = 126 um and a width of 89 um at the planned cell count. The floorplan script solves the same equation from the measured cell area with scan flops. It takes 148 um across for the top (the 76 um west block, seven 10 um channels and a 2 um margin) and 12 um for the spine and south margin. The top's channels were narrowed to 9.2 um afterwards, which leaves 142.4 um across, but the script keeps 148 um so that the lane outline of revision A does not change. With the synthesized lane (37,478 cells, 6,754.9 um² with scan flops) it gives a core of 113.6 × 164.2 um inside a 1.08 um margin, a lane of 115.8 × 166.3 um and a starting utilization of 52.0%. The die built from it is 1,068.6 × 178.3 um, still 6.0 : 1.

Register estimate
~~~~~~~~~~~~~~~~~

The 0.12 um² average holds only while flops stay near a seventh of the cells, because a scan flop (``SDFHx1``) takes 0.36 um². The storage that the specification implies is larger.

.. list-table::
   :header-rows: 1

   * - Group (lane, W = 64)
     - Flops (estimate)
   * - Record buffers, 6 × (384 + slot)
     - 2,350
   * - Model ring, 8 × 320, and the model port, 328
     - 2,890
   * - Read record and held update fields
     - 480
   * - Forward and return chain registers
     - 530
   * - Sample side (slice, pair register, bank buffers, pair indices, slot bases and flags)
     - 1,250
   * - Update datapaths, 7 stages each
     - 1,200
   * - Label control, counters, rounding sequence, configuration
     - 500
   * - Total
     - 9,200

The first synthesis measured 10,979 registers and 37,152 cells in a lane (6,706 um² with scan flops), against this estimate of 9,200 registers. The difference is mostly the per-slot tables of the sample side and the pipeline registers of the record path.

Chains and the state stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Capacity
     - Load of one full round (8 records)
     - Use at one round per 17 core cycles
   * - Forward chain, 256 bits at 770 MHz
     - 197 Gb/s, one beat a cycle
     - 16 record beats and 1 commit, 17 cycles
     - 100%
   * - ``st_in``, 256 bits at 667 MHz
     - 171 Gb/s
     - 1 header and 12 payload beats, 19.5 ns
     - 88% of 22.1 ns
   * - Return chain, time-shared
     - one record per lane every 16 cycles
     - 16 beats
     - 94%
   * - ``st_out``, 256 bits at 667 MHz
     - 171 Gb/s
     - 12 record beats and 1 trailer, 19.5 ns
     - 88%

The forward chain is exactly full at the top's limit of one boundary every 17 cycles, so a configuration or status beat delays the next round by one cycle. That only lowers the swap rate and raises the sample throughput. A 128-bit chain would need 3 beats a record and 25 a round, and would cap swaps at 4% of each lane's cycles.

Throughput
~~~~~~~~~~

At the highest round rate the sample stream keeps 16 of every 17 beats, so the block takes 8 × 770 MHz × 16/17 = 5.80 G well-frames/s against the 5.5 G required, a margin of 5.4%. Without swaps it takes 6.16 G. A 50-million-well sensor at 100 frames/s needs 5.0 G. Swaps cost 1/17 = 5.9% of each lane's cycles, under the 10% allowed. Revision B gives 8 × 800 MHz × 16/17 = 6.02 G against the 5.2 G that the faster sensor needs. The workload prints ``well_frames_per_us`` and its goal is 5,500. A round is 13 beats in each direction of the state stream, so the stream carries at most 51.31 rounds/us, and one round every 17 core cycles holds up to 872 MHz (1.1464 ns). Above that, rounds fall behind their slots by 13 Ts − 17 Tc a round, and a round that misses its slot waits a rotation of 64 cycles while the six record buffers of each lane fill and ``st_in_tready`` is held low. The least sustained rate then follows from the six record buffers, as the Interface specification derives it (section Record buffers and rate). At revision C's 900 MHz it is 43.78 rounds/us (18 rounds in 370 cycles). The workload measures 47.37 rounds/us there (96 rounds in 1,824 cycles, three rotations lost, ``make test-bench-revc``) and 6,821.1 well-frames/us (6.82 G well-frames/s), and swaps take 47.37/900 = 5.3% of each lane's cycles. Revision C's testbench checks the lesser of the derived rate and one round per 17 core cycles, and the locked testbench, which asks one round per 17 cycles at every period, fails there. In revisions A to C these rates assume a front end that marks 30 cycles after a round's last beat, which the Interface specification's 128-cycle rule does not allow; with that rule the rate is 20.09 rounds/us at 770 MHz. Revision D's front end keeps its rules and marks at the earliest point they allow, and its workload gives 45.29 rounds/us and 5,797.7 well-frames/us at 770 MHz, with swaps in 5.88% of each lane's cycles, no unmatched mark and 11 cycles from label to model (``make test-bench-revd``, run 033). Revision F runs revision E's function at 900 MHz, where one round per 17 core cycles outruns the stream. Its front end marks one round every 18 core cycles, and the host swaps slots 17 apart, so that each marked slot comes 17 beats after the last. Each direction of the stream then has 2.5% in hand, rounds run ahead of their slots and no mark waits, which gives 50.00 rounds/us, 8 × 900 MHz × 17/18 = 6.80 G well-frames/s and 5.6% of each lane's cycles without a sample (Interface specification, section Revision F at 900 MHz). Marking consecutive rotation groups at the earliest point would average the stream's 51.31 rounds/us, but with no time in hand on ``st_out`` a status request or the start-up leaves a backlog that never drains. Revision F's testbench checks the 18-cycle figures and measures 50.00 rounds/us and 6,800.1 well-frames/us, with boundaries exactly 18 cycles apart from the 16th boundary at W = 48, 64 and 96 (``make test-bench-revf``). A status request for the top's record costs boundaries while rounds are in flight (design review, F18), so the figures hold for a host that asks for that record between rounds.

Latency
~~~~~~~

The detector revisits a well every 16 cycles and needs 3 of them, so a label must reach its well's model port within 16 - 3 = 13 cycles. The pipeline takes 11, and 2 cycles (2.6 ns at 770 MHz, 2.5 ns at 800 MHz) are spare. At a swap the new well's first label comes 17 cycles after the old well's last, the new model is needed 3 cycles earlier at 14, and it is sent at 12.

Ports
~~~~~

The top's port budgets are external delays counted from the mean clock arrival at the registers. The time left inside is the period less the budget and the setup uncertainty, before the 5% derate and the register's own setup.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside at 770 MHz
     - Left inside at 800 MHz
   * - ``smp_*`` in and out
     - 500 ps
     - 759 ps
     - 710 ps
   * - ``lbl_*`` in
     - 560 ps
     - 699 ps
     - 650 ps
   * - ``mdl_*`` out
     - 625 ps
     - 634 ps
     - 585 ps
   * - ``st_*`` in and out
     - 675 ps
     - 779 ps
     - 779 ps
   * - ``scan_*`` in shift mode
     - 4 ns
     - 5.96 ns
     - 5.96 ns

Every input's minimum delay is 0 for hold. The lane's own constraints add 100 ps to the sample, label and model budgets for the top's wire and buffer between the die pin and the lane pin (600, 660 and 725 ps). The control inputs from the spine get 450 ps and the chain ports 700 ps each way. The longest of these paths is the spine broadcast to lane 7, about 790 um from the west block, which must fit in the 450 ps outside the lane. Flat timing across the hierarchy checks every boundary path in one piece.

The lane's budgets are the same in every revision. For revision C they were derived again at 1,111.1 ps from the top's die budgets and the top's own delays, measured in the flat layout of both revision C rounds at the slow corner (both netlists linked, each lane copy with the lane's parasitics, constraints of revision C). A lane input's outside time is its arrival at the lane pin less the mean clock arrival at that lane copy's registers. An output's outside time is the period plus that mean, less the setup uncertainty and the required time at the lane pin. Every copy's mean arrival lies within 17 ps of the point that the top's die budgets count from, so that offset is not budgeted.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Lane budget
     - Worst outside time
     - Where
     - Worst flat slack
   * - ``smp_tdata``
     - 600 ps
     - 708 ps
     - lane 1, die budget 500 ps and 208 ps in the top
     - +107 ps
   * - ``lbl_valid``, ``lbl_data``
     - 660 ps
     - 781 ps
     - lane 1, die budget 560 ps and 221 ps in the top
     - +54 ps
   * - ``mdl_*``
     - 725 ps
     - 809 ps
     - lane 5, die budget 625 ps and 184 ps in the top
     - +26 ps
   * - ``lane_rst_n``, ``ret_hold``
     - 450 ps
     - 417 ps
     - lane 7 and lane 0, from the west block's registers
     - +29 ps
   * - ``smp_take``, ``smp_bound``
     - 450 ps
     - 652 and 754 ps
     - lanes 7 and 6, from the sample control in the west block
     - +95 ps
   * - ``chn_*``, ``ret_*``
     - 700 ps
     - 500 ps
     - lane 0's return output to the top's collector
     - +205 ps
   * - ``scan_in``, ``scan_out`` (functional mode)
     - 450 and 700 ps
     - 785 and 754 ps
     - lanes 3 and 5, along the strip
     - +20 ps

Most of the top's delay on the sample, label and model bits is hold delay cells. Both levels repair hold on these paths, and each sees the other side at its minimum delay of 0 ps, so up to four delay cells stand on each side of a lane pin. The bits without delay cells in the top reach at most 551, 625 and 679 ps, within the budgets. The control signals from the west block cross the strip to the far lanes. The scan ports carry no data in the functional mode, and their timing there only keeps the views complete. The chain ports keep at least 200 ps in hand.

Six groups (samples, labels, model, ``smp_take`` and ``smp_bound``, and the scan ports) therefore need more time outside the lane than its budgets allow, at 1,111.1 ps as at 1,298.7 ps, where the same measurement gives the same outside times within 25 ps. The lane's own sign-off does not cover their paths, and budgets at the measured times would ask the lane for 23 ps more on the labels, 51 ps on the model port and 34 to 90 ps on the scan ports. These paths are covered by the top's sign-off, which times each bit through the lane's timing view except where it ends at a die output (review table, row V4), and by the flat timing check, which times them in one piece and passes with the slack in the table. The figures come from ``make lane-budgets-revc`` on the layouts of revision C's first rounds, with the flow's own extraction, and ``make lane-budgets`` gives revision A's. On the top's second round, which was signed off (run 025), the same report gives every group's worst outside time within 14 ps of the table (``smp_take`` 666 ps, model 803 ps, scan 785 and 747 ps), and the same six groups over their budgets.

The macro read path from edge 1 to edge 2 leaves about 1,000 ps for the wire from the macro pins to the registers after the derated 240 ps clock to output, the setup uncertainty and the register's setup (an estimate from the typical view).

Vt and the ECO revisions
~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells are at most 25% of each level's cells, and LVT is free. Revision A aims at under 5% SLVT, so that revision B has about 20 points to swap. ASAP7's Vt flavours share footprints, so a Vt swap moves no instance. Revision B's period is 48.7 ps (3.75%) shorter. To leave room, placed worst slack against 1.25 ns at the slow corner must be no worse than about -62 ps (5% of 1.25 ns), and the lanes keep their starting utilization. An ECO round may move at most 3% of a partition's instances. The budget is taken on the instances that carry logic in the routed database (cells, macros and lanes), because fill and tap cells carry no logic, and counting them would raise it to 7,488 in a lane and 26,987 in the top. It was 1,430 instances in a lane (3% of 47,672 in run 007) and 1,522 in the top (3% of 50,745 in run 004), and it is counted again on each rebuilt database. On the layouts of runs 010 and 011 the ECO rounds count the placed standard cells other than taps, 43,364 in the lane and 40,587 in the top, so the budget is 1,300 and 1,217. One lane ECO serves all eight instances and the top has its own. RTL, floorplan, pins, macros and clock tree structure stay as frozen, and each ECO round is proven equivalent to the frozen RTL.

Revision C runs ``clk_core`` at 900 MHz (1,111.1 ps), 187.6 ps (14.4%) shorter than revision A, by the same kind of round. At 1,111.1 ps revision A's lane misses by 68.0 ps and its top by 86.2 ps (the rounds' own reports, flow's extraction), both within reach of threshold swaps, so revision C reads the kit's SLVT cells, which revisions A and B leave out. The state stream clock, the clock uncertainties, the derates and the die pins' budgets stay as in revision A. The clock crossing bound follows the core period (1,111.1 ps) and the reset release bound is two core periods (2,222.2 ps), as revision A derives them. The label to model latency of 11 cycles takes 12.2 ns. The state stream limits the round rate, as given under Throughput.

Revision F takes revision E's routed top to 900 MHz by a timing round of the same kind as revision C's top round, with revision C's lane, whose RTL is revision A's and which is signed off at 1,111.1 ps (run 024). The top keeps revision C's constraints (``constraints/eme_top_revc.func.sdc``), in which only the core period and the two bounds that follow it differ from revision A's. The round starts from a read of revision E's paths at 1,111.1 ps. A first estimate takes the slow-corner setup slack of every core-clock endpoint in revision E's sign-off (run 043, at 1,298.7 ps with revision A's lane views) less the 187.6 ps by which the period shrinks. The die pins' budgets, the uncertainty and the clock tree stay, so every path inside the core clock loses exactly that, as do the crossings, whose bound is one core period, while paths inside the state clock lose nothing. It gives 87 failing endpoints on core-clock registers, lane pins and die ports. Output ports are read here as the sign-off times them, which read them 28 to 71 ps better than OpenSTA on revision C's first top round (revision C's record, run 024), so four more ``scan_out`` ports, ``mdl_data[2170]`` and ``smp_tready`` may fail in flat timing too:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints, worst (estimate)
     - Revision A, same estimate
     - Revision C's top round
   * - Receive FIFO read side to its read pointer, the decoder and the round control's credits
     - 55, -113.3 ps (``read_binary[1]`` to ``read_gray[2]``)
     - 4, -15.9 ps
     - not failing after the round
   * - Die ports to the west block's sample control (``smp_tdata``)
     - 18, -101.7 ps
     - 18, -98.0 ps
     - threshold swaps and sizes, 858 changes on all port paths
   * - Transmit FIFO's read pointer synchronizer to the return collector (``u_collector.lead``)
     - 2, -1.6 ps
     - none
     - none
   * - Scan ports to and from the lanes along the strip (``scan_in``, ``scan_out``)
     - 9, -89.7 ps
     - 8, -38.4 ps
     - sized along the strip; its first round missed flat timing by 19.8 ps on ``scan_out[56]``
   * - Registered resets' fan-out (``core_rst_n`` to the counters, ``lane_rst_n`` to lane 7)
     - 2, -59.0 ps
     - none
     - none
   * - Round control (``round_taken`` to ``oldest_delivered``)
     - 1, -22.0 ps
     - 1, -8.6 ps
     - 24 changes on internal paths

Revision E's change made the receive FIFO's read side 97 ps longer. The round grafted the decoder's new slot compare and the registered reset's gating onto the cones of ``read_gray[2]`` and of the decoder's head registers as cells placed at their sinks, without the sizing that synthesis and the flow's repair gave the rest, and at 770 MHz these paths still had 74 to 110 ps in hand. The lane pins are timed through revision A's views in this estimate, and revision C's lane is faster inside, so the lane classes are bounded above by it. The round's first step is therefore a timing run of revision E's top at 1,111.1 ps on the sign-off's extraction of revision E's top (``build/signoff/eme_top_reve.start``), with revision C's lane views, which replaces this estimate by class before any change is made.

Two classes are harder than in revision C. On the path from ``smp_tdata[24]`` to ``u_samples.since_boundary[4]`` every cell is already LVT, and SLVT is 15 to 16% faster in the slow tables, so threshold swaps alone gain at most about 86 of the 101.7 ps needed, and the path needs sizes and a buffer on its long wire, as revision C's round gave it. The path from ``scan_in[48]`` to lane 6 had 165.9 ps at 1,298.7 ps in revision A's sign-off, 91.7 ps in revision D's (run 033) and 97.9 ps in revision E's (run 043), so the first timing run traces the loss in revision D's round before the round changes the path.

The round then works class by class, as revision C's top round did. Threshold swaps come first, from RVT to LVT and then SLVT, because ASAP7's flavours share footprints and a swap moves nothing. Sizing follows on the cells that swaps do not close, and buffers only on the long wires of the port and scan paths. The grafted cells of revision E's round are sized and swapped like any others. SLVT is held under 5% of the top's cells. The paths from the registered resets keep at least 100 ps, because a registered reset that samples an assertion in its capture window has only that slack to settle, 128.6 ps at 770 MHz. The round holds the three of the core domain tighter during its repair, and the flat timing check holds all five (section Revisions G and H). Hold is repaired last, at the fast and slow corners.

The flow's extraction and the sign-off's differ by -65 to +54 ps at the top's endpoints, and revision C's first round left ``scan_out[56]`` at +25.8 ps on the first and -19.8 ps on the second, a gap of 45.6 ps. So the round aims at 25 ps on the sign-off's extraction of the start and at least 46 ps on the flow's extraction for the strip's scan and lane-pin paths, and its routed layout is extracted by the sign-off (``--only parasitics``) and timed flat across both levels with revision C's lane, on every endpoint, before any whole sign-off run. The lane's stream is written without dates and revision C's lane signed off again on it first, because the lane stream of the development build is no longer the one that run 024 judged, and the top's levels check compares them.

Revision C's bound of two core periods (2,222.2 ps) on the reset ports rests on the synchronizers at the lanes' model pins, which revision E removed, and the specification's reset times in ns count from the port as if the port reached the west block's synchronizers at once. Revision F's constraints (``constraints/eme_top_revf.func.sdc``) therefore bound the reset ports to half a core period, 555.6 ps, so that a clear lands and the synchronizer's output reaches its registered copy within the core period that those times allow, and the sign-off's path report on both ports gives the figure.

What ran is in revision F's record (``eco/revision_f.rst``, runs 053 and 054). The first timing run found 103 failing endpoints, not 87, with the port class at -110.2 ps and the internal class at -113.6 ps. Revision D's loss on ``scan_in[48]`` came from its wire-length repair, which split the strip's wire with an RVT BUFx3 and left the driver at BUFx3. The setup repair with a 50 ps margin stopped on the whole design at ``scan_out[57]``, whose 21 buffers were all BUFx12f SLVT already, so the round adds SLVT swaps cell by cell along every path under 45 ps, holds the registered resets' paths 75 ps tighter during the repair, lets the scan flops change threshold, and keeps the wires of cells that only change threshold. Eight attempts were judged on the sign-off's extraction and flat timing before the whole sign-off. The round's layout gives +17.9 ps flat (the lanes' own paths), +5.9 ps of hold at FF, 127.8 ps and 131.2 ps after ``core_rst_n`` and ``lane_rst_n``, and 2.63% SLVT. The aim of 25 ps is missed on ``scan_out[57]`` and ``scan_out[59]`` through the lane views (+15.0 and +22.4 ps). The first's buffers are all BUFx12f SLVT, so no threshold or size raises it; the second's are SLVT at smaller sizes, which the round did not try to raise.

Revisions G and H
-----------------

Revisions G and H mend three faults of the lane that revisions A to F share (design review, G1 to G3). The change is one patch, ``eco/revision_g.patch``, on four lane files (``eme_label_intake.sv``, ``eme_record_path.sv``, ``eme_sample_ingest.sv`` and ``eme_lane.sv``), and the top is not touched. Revision G is revision E with the mended lane at 770 MHz, and revision H is revision F with it at 900 MHz.

- Swap merge. The label intake counts a write of an earlier swap of the same slot as a hit, as it counts a label's write, both when the outgoing record is loaded and while it is open. The record path merges what the store takes, the update on the label's fields and the new record on the swap's fields. A swap that reads exactly 9 cycles after an earlier swap of its slot has its read on the edge of that swap's write, so the outgoing register that the next swap will load copies each swap's write at stage 9, and a swap that reads in that cycle keeps the copy instead of the read. One new register, ``preloaded_1``, makes that choice. The register that takes the copy is always free then, because at most one swap can start while another is at stages 1 to 8. The mend does not depend on W.
- Pair register. It answers labels of even slots only. An odd slot's label of the waiting word's index is 32 frames older, and its sample is still in the bank. A label for the odd slot's frame not yet taken falls outside the window.
- Sample store. Where W/16 is odd, each bank buffer has a second word, generated on the bank count. The older word is written first, and forwarding checks both words (section Memories).

At W = 64 the mended lane synthesizes to 38,502 cells and 11,044 registers, 1,014 cells (2.7%) and one register more than before. Nearly all of the growth is the input logic of the two outgoing registers (768 bits), and the pair register's mend alone saves 119 cells.

The lane is laid out again rather than changed by a functional round on its routed database, as revisions D and E changed the top. The swap merge changes the input logic of all 768 outgoing-record bits, about 1,000 cells, and adds a register, which a round would have to place, stitch into a scan chain and connect to the clock tree. Revision G's lane is therefore a new run of the lane's flow from revision G's RTL (``make final-revg-eme_lane``), held to revision A's outline of 608 rows and 2,104 sites instead of the outline that the floorplan script would derive from the larger cell area. The lane's LEF abstract then equals revision A's byte for byte, so the top's floorplan, pins and routing stand, and the added cells raise the lane's starting utilization above revision A's 52.0%. Revision H's lane is revision C's lane round run on revision G's lane (``make eco-revh-eme_lane``), so that it takes revision C's constraints and SLVT cells at 1,111.1 ps.

Revision G's top is revision E's, whose DEF, netlist and parasitics stay as they are, streamed with revision G's lane. Revision H's lane reaches some of its label, sample and scan registers later than revision C's lane, partly through the lane's own hold cells at those pins, and gives some model outputs later, so revision F's top misses setup with it by up to 28.1 ps in flat timing. Revision H's top is therefore revision F's timing round run again on revision F's top with revision H's lane views (``eco/revision_h.rst``), within the same ECO limits. Revisions A to F keep the three faults: A and B because the frozen RTL stays as it is, C because it is a timing ECO of A, and D, E and F because their lanes are revision A's or revision C's.

Revision G's top is timed with revision E's own functional constraints (``constraints/eme_top_reve.func.sdc``). They are revision A's with the reset ports bounded to half a core period, 649.4 ps, in place of two periods. The two periods rested on the synchronizers at the lanes' model pins, which revision E removed, and they let core edge k fall on the third edge after the port falls, where the Interface specification (section Resets in revision E) takes a reset at the first or the second (design review, G5). Revision H keeps revision F's constraints, with their bound of 555.6 ps.

Revision E has five registered resets, ``core_rst_n``, ``core_any_rst_n`` and ``lane_rst_n`` on ``clk_core``, and ``state_rst_n`` and ``state_any_rst_n`` on ``clk_state``. Each of them can sample an assertion inside its capture window, so the margin of 100 ps (section Vt and the ECO revisions) applies to the paths from all five. ``core_any_rst_n`` gates the decoder's view of the receive FIFO and the round control's accept and abort, and its fan-out lies in the receive class, which the estimate for revision F found worst. The flat timing check of revisions E to H holds all five to 100 ps, and revision F's round holds the three of the core domain 75 ps tighter during its repair (design review, G4).

Estimates and open figures
--------------------------

The cell counts, the cell area, the register estimate, the macro timing and the lane's internal timing margins above are estimates. The macro timing rests on a typical-only view. No synthesis, placement or IR run has produced a figure yet, and the measured results will be recorded with the runs.
