Interface specification
=======================

The emission-model estimator keeps, for every resident well, the model that the pulse detector classifies with: a mean and a variance for each of five states (baseline and four analogs) on each of two channels, and a forgetting factor and drift statistic for each channel. It updates the model from the detector's own labels, one well-frame per cycle in each of eight lanes, and sends the updated model back to the detector. Wells are loaded and unloaded over a 256-bit state stream.

This page gives what can be seen at the ports and in the status registers, fully enough to build a testbench from. The lane partition's ports are given at the end, because the partition is delivered as a hardened block.

Conventions
-----------

A cycle is one period of the clock that the port is timed on. A transfer on an AXI4-Stream port happens at a rising edge where TVALID and TREADY are both high. Bit fields are given as ``[msb:lsb]``. Unsigned fields are plain binary, signed values are two's complement. ``floor`` rounds toward minus infinity. "Counted" means that the named status counter of the lane or of the top is incremented by one.

``W`` is the parameter ``RESIDENT_WELLS``, the number of wells resident in each lane. It is 64 in the delivered design. Every multiple of 16 from 48 to 96 must elaborate and work. Slots of a lane are numbered 0 to W-1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk_core``
     - Core clock, 770 MHz (1.2987 ns), 800 MHz in revision B, 900 MHz (1.1111 ns) in revisions C, F and H. Times every port except the state stream.
   * - ``clk_state``
     - State stream clock, 667 MHz (1.4992 ns), asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``rst_state_n``
     - State stream reset, active low. Asserted asynchronously, released through a synchronizer.

Each reset must be held low for at least 10 ns. That covers the two-stage release synchronizers in both clock domains (three edges of the slower clock, 4.5 ns) and the registered reset that the top sends to the lanes (one more core edge), with margin for an asynchronous assertion that lands close to an edge. Both clocks must run while a reset is low. The effects of each reset alone are given under Resets.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``smp_tdata``
     - in
     - 256
     - core
     - Sample beat, one 32-bit slice per lane (lane i: bits ``[32i+31:32i]``)
   * - ``smp_tvalid``
     - in
     - 1
     - core
     - Sample beat valid
   * - ``smp_tready``
     - out
     - 1
     - core
     - Sample beat accepted, driven from a register
   * - ``lbl_valid``
     - in
     - 8
     - core
     - Label valid, one per lane
   * - ``lbl_data``
     - in
     - 128
     - core
     - Label, 16 bits per lane (lane i: bits ``[16i+15:16i]``)
   * - ``mdl_valid``
     - out
     - 8
     - core
     - Model word valid, one per lane
   * - ``mdl_slot``
     - out
     - 56
     - core
     - Slot of the model word, 7 bits per lane
   * - ``mdl_data``
     - out
     - 2560
     - core
     - Model word, 320 bits per lane (lane i: bits ``[320i+319:320i]``)
   * - ``st_in_tdata``, ``st_in_tvalid``, ``st_in_tlast``
     - in
     - 256, 1, 1
     - state
     - State stream in (AXI4-Stream sink)
   * - ``st_in_tready``
     - out
     - 1
     - state
     - State stream in ready
   * - ``st_out_tdata``, ``st_out_tvalid``, ``st_out_tlast``
     - out
     - 256, 1, 1
     - state
     - State stream out (AXI4-Stream source)
   * - ``st_out_tready``
     - in
     - 1
     - state
     - State stream out ready
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 74, 74
     - shift
     - Scan chains. Chains 0 to 63 belong to the lanes (lane i: chains 8i to 8i+7), 64 to 71 to the top's ``clk_core`` registers, 72 and 73 to its ``clk_state`` registers

Every output is driven from a register. The model port, ``smp_tready`` and ``st_in_tready`` are low while the logic behind them is in reset.

Samples
-------

A sample beat carries one frame of one well slot for all eight lanes. Each lane's slice is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[11:0]``
     - Channel 0 sample, unsigned
   * - ``[23:12]``
     - Channel 1 sample, unsigned
   * - ``[30:24]``
     - Slot
   * - ``[31]``
     - Last mark: this is the last sample of the well now in this slot, and a swap round for the slot follows

Every slice of a beat must carry the same slot, and wells must arrive in rotation groups of 16 slots aligned on a multiple of 16, in ascending slot order. The two slots of a pair (2k and 2k+1) therefore arrive one after the other, with only withheld or idle cycles between them. A sample whose slot is W or more is ignored and counted (``sample_range``).

The top accepts a beat whenever ``smp_tready`` is high. It lowers ``smp_tready`` only while it is in reset, to mark a swap boundary and, in revisions D to H, while a last mark may have to wait for its round (see Marks in revision D). A beat held back by ``smp_tready`` low keeps its data until it is accepted, as AXI4-Stream requires.

Labels
------

The detector returns one label for every accepted sample, in sample order, on ``lbl_valid[i]`` and ``lbl_data[16i+15:16i]``. There is no ready: a label is taken in the cycle in which its valid is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - State: 0 baseline, 1 to 4 analogs. Codes 5 to 7 are invalid
   * - ``[9:3]``
     - Slot
   * - ``[15:10]``
     - Frame, counted from the well's swap-in modulo 64. The first sample of a well after its swap-in is frame 0

The sample-to-label latency L is the number of cycles from the edge that transfers a sample beat to the edge that takes its label. L is fixed for a run and must be between 2 and 16. A label cycle in which ``lbl_valid[i]`` is low is a gap.

Model port
----------

For every accepted label the lane sends the well's updated model on ``mdl_valid[i]``, ``mdl_slot[7i+6:7i]`` and ``mdl_data[320i+319:320i]``, valid for one cycle. The latency from the edge that takes the label to the edge after which ``mdl_valid`` is high is 11 cycles in this design, the same for every label, and the detector may rely on at most 13. A swap sends the new well's model 11 cycles after the gap cycle that carries it (see Swaps). No other cycle has ``mdl_valid`` high.

The model word holds the ten means and variances of each channel, in record order (see Well record):

.. list-table::
   :header-rows: 1

   * - Bits of the model word
     - Contents
   * - ``[159:0]``
     - Channel 0: record bits ``[159:0]`` (five means, then five variances)
   * - ``[319:160]``
     - Channel 1: record bits ``[351:192]``

Well record
-----------

Each resident well has a 384-bit record. Channel c occupies record bits ``[192c+191:192c]``:

.. list-table::
   :header-rows: 1

   * - Bits within the channel
     - Field
     - Format
   * - ``[16k+15:16k]``, k = 0 to 4
     - Mean of state k
     - unsigned, 12 integer and 4 fraction bits (sample units)
   * - ``[80+16k+15:80+16k]``, k = 0 to 4
     - Variance of state k
     - unsigned, 14 integer and 2 fraction bits (squared sample units)
   * - ``[167:160]``
     - Forgetting factor f
     - unsigned, the gain is (256 - f) / 256
   * - ``[179:168]``
     - Drift window count
     - unsigned
   * - ``[191:180]``
     - Drift exceed count
     - unsigned

The host writes a record when it swaps a well in, and reads it back when the well is swapped out. Records are not initialized by reset.

Update
------

An accepted label of state k, for slot s, with the held samples x0 and x1, updates channel c as follows. All values are integers in the units of their fields. ``r_mean`` and ``r_var`` are 8-bit values from the rounding sequence, drawn for each channel as given below.

1. The gain is g = 256 - f, between 1 and 256, with f as read from the record.
2. The innovation is e = 16·x - mean_k, a signed value of 17 bits.
3. The new mean is mean_k' = clamp(mean_k + floor((g·e + r_mean) / 256), 0, 65535).
4. The squared innovation in variance units is q = min(floor(e² / 64), 131071).
5. The difference is d = q - var_k, a signed value of 18 bits.
6. The new variance is var_k' = clamp(var_k + floor((g·d + r_var) / 256), 0, 65535).
7. The drift adapter updates f and the drift counts (see Drift adapter).

The added random value makes the rounding stochastic and unbiased: the expected increment equals g·e / 256 exactly, so a mean keeps converging when the increment is below one unit (a mean of 1000 and samples of 1005 with g = 1 give e = 80 and an increment of 1 with probability 80/256). Without it, small gains would stall the mean and small variances could only grow.

The rounding sequence is a 32-bit Galois shift register, set to ``0x2545F491`` by the core reset. Every accepted label takes the current value v and then advances the register once: v' = (v >> 1) XOR (``0x80200003`` if bit 0 of v is 1, else 0). Channel 0 uses ``r_mean = v[7:0]`` and ``r_var = v[15:8]``, channel 1 ``r_mean = v[23:16]`` and ``r_var = v[31:24]``. Labels are accepted in the order in which they are taken, so the sequence is fixed by the label stream and the outcomes below. Discarded labels and swaps do not advance it.

Only the fields of state k and the channel's forgetting factor and drift counts change. The moment store is written with a bit mask, so the other fields keep the values that were read.

Drift adapter
-------------

The adapter moves each channel's forgetting factor between two bounds, toward faster tracking when the squared innovation exceeds the variance too often, and toward slower tracking when it seldom does. A label exceeds when q > var_k · 2^shift, with var_k as read. For every accepted label, with the counts wc and xc of the channel:

1. If ``window`` is 0 the adapter is off, and f, wc and xc keep their values.
2. Otherwise wc' = wc + 1 and xc' = xc + 1 if the label exceeds, else xc.
3. If wc' ≥ ``window`` the window ends. If xc' ≥ ``high``, f' = min(max(max(f - step, 0), ``ff_min``), ``ff_max``). Otherwise, if xc' ≤ ``low``, f' = min(max(min(f + step, 255), ``ff_min``), ``ff_max``). Otherwise f' = f. In all three cases wc' = 0 and xc' = 0.
4. If the window has not ended, f' = f.

The counts are 12 bits wide. Step 3 compares wc' and xc' before they are stored in 12 bits, so a stored window count of 4095 still ends the window, and a stored exceed count of 4095 with an exceeding label meets ``high``. The window count that a label stores is always below ``window``, and only the exceed count can wrap, to 0, when it is 4095 and the label exceeds inside a window. A record written by the host should hold counts below ``window``, and a window count at or above it ends the window at the next accepted label.

Sample store joins
------------------

Each lane holds the last 32 frames of every slot pair. A label is joined to the sample of its slot and frame if that sample is still held and belongs to the slot's current well. The rules below are exact, so that the testbench can predict every join.

Each slot pair keeps a 6-bit pair index p, reset to 0, which advances by one whenever a sample word of the pair is written. A word is written when the second slot of the pair is taken right after the first, or when a sample is taken whose partner did not come (a broken pair, below). Every written word advances the frame count of both slots of the pair.

Each slot keeps a base b, taken at the first sample of each new well: b is the pair index at which that sample is written. The sample of frame n of a well is held at pair index p = (b + n) mod 64, in the store word for index p mod 32. The frame count of the slot is n_slot = (p_next - b) mod 64, where p_next is the index at which the slot's next sample will be written, and the slot is full once its frame count has reached 32 since the well's swap-in.

A label of frame f for a slot whose newest held frame is m is in the window when (m - f) mod 64 is less than the frame count, or less than 32 once the slot is full. Its sample is then read, and it joins only if the held entry is valid, carries the slot's residency bit and carries bit 5 of f. Otherwise it is discarded and counted (``discard_window``).

Each held entry carries bit 5 of its frame and a residency bit, which flips at every swap-in of its slot. Together with the window these make a label of a never-written frame, of a frame overwritten by a later one, or of the slot's previous well fail the join.

A broken pair is a sample of slot 2k whose next taken sample is not slot 2k+1 of the same lane, or a sample of slot 2k+1 that does not follow slot 2k. Its word is written with the missing half marked invalid, and it is counted (``pair_broken``). Labels for the missing half then fail the join.

The store uses single-port memories. A read for a label always wins over a sample write in the same bank. A write that loses waits in its bank's buffer and is written at the next cycle in which the bank is free, the older word first. The buffer holds one word, and in revisions G and H two words at W = 48 and 80, where the bank count W / 16 is odd. A label whose sample is still in a bank buffer, or a label of an even slot whose sample waits in the pair register, is answered from there, so every label with L ≥ 2 finds its sample. A label of an odd slot is never answered from the pair register. The odd slot's next sample is written together with the waiting one, so the odd slot's frame at the waiting word's index is 32 frames older than that sample and is held in the bank.

If a word arrives for a bank whose buffer is full, the word is lost and counted (``bank_overrun``). In revisions G and H this cannot happen with aligned rotation groups, at any W from 48 to 96 and in any order of the groups. In every revision a word is also lost and counted in this way when a broken pair's word and another word go to one bank in the same cycle, which only broken pairs bring about.

Revisions A to F differ in two points (design review, G2 and G3):

- The pair register also answers the odd slot of its pair at the waiting word's index. While the sample of slot 2k waits for slot 2k + 1, a label of slot 2k + 1 for frame m - 31, where m is that slot's newest frame and the slot is full, is answered from the absent half of the pair register and discarded (``discard_window``), although its sample is held in the bank.
- The buffer holds one word at every W. No word is lost at W = 64 or 96, nor at any size when the groups follow one another in ascending order. At W = 48 and 80 a jump from rotation group g to group g - 1, modulo the number of groups, loses a word at some latencies (L = 9 and 15 at W = 48, L = 13 at W = 80). Nothing marks the lost entry, so the label of that sample is judged on whatever the store word held at that index. If the old entry's valid, residency and frame bits match, the label joins the old sample, and otherwise it is discarded (``discard_window``) and no model word is sent. For example, at W = 48 and L = 15, after a core reset and a load of every slot, the groups of slots 32 to 47, 0 to 15, 0 to 15, 16 to 31 and 0 to 15, one beat a cycle, lose the word of slots 0 and 1 in all eight lanes at the jump from 16 to 31 back to 0 to 15. The label of slot 0's sample then reads the store word that was last written before the core reset, and joins that sample.

Label outcomes
--------------

A taken label is either accepted or discarded. Each discarded label increments exactly one counter, checked in this order:

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Counter
   * - 1
     - Slot W or more, or a slot that has held no well since the core reset
     - ``discard_empty``
   * - 2
     - State code 5 to 7
     - ``discard_state``
   * - 3
     - Label of a slot's previous well taken after that slot's swap and before the new well's first sample (see Swaps)
     - ``discard_stale``
   * - 4
     - Another label for the same slot that passed checks 1 to 3, or a swap of the slot, was taken in any of the 9 cycles before
     - ``discard_collision``
   * - 5
     - Frame outside the window, or the held entry does not match
     - ``discard_window``

An accepted label is counted (``labels_accepted``), updates the record and sends the model word. A discarded label changes nothing else. Two labels for one slot 10 or more cycles apart are both accepted, and the later one sees the earlier one's update. The detector's rotation revisits a slot every 16 cycles, so a collision is a protocol error.

Swaps
-----

A swap replaces the well in slot s of a lane with a new one. The host sends a swap round packet on the state stream, which carries slot s and one 384-bit record for each lane in its lane mask. The top forwards the records to their lanes, and each lane swaps in its own time, in the label gap that marks the end of the old well.

1. Before sending a round the top waits until every lane in the mask has a free record buffer and fewer than eight committed rounds wait for their boundaries. Each lane has six buffers, and a buffer is free again once its outgoing record has reached the host, so the host can keep the count itself. A round that waits holds back the packets behind it, and ``st_in`` stalls once the receive FIFO is full.
2. The round is committed when the top sends its commit beat, right behind its last record to the lanes. A round cut short by a reset or a malformed packet, or still waiting in the top when either reset is asserted, changes nothing in any lane (see State stream), and the host sends it again. With a free buffer in every lane of its mask and fewer than eight committed rounds waiting for their boundaries, a round is committed within 64 core cycles of its last beat on ``st_in``. A round sent while eight committed rounds wait is not committed before the oldest of them takes its boundary. In revisions A to C the front end must not mark the old well's last sample earlier than 128 core cycles after that beat, because a mark that meets no committed round is ignored. Revision D replaces this rule (see Marks in revision D).
3. The front end marks the old well's last sample with the last mark. The top takes the swap boundary at the first accepted beat whose slot equals the oldest committed round's slot and that has a last mark in any slice. It then holds ``smp_tready`` low for at least one cycle, and longer until the round's records have reached every lane. Boundaries are at least 17 cycles apart, because a slot returns only after a full rotation of 16 beats. A last mark on a beat that matches no committed round, or that comes within 16 cycles of the previous boundary, is ignored and counted (``marks_unmatched``, top).
4. In each lane of the round the next sample of slot s is the new well's first (frame 0). Its base and residency bit are set then.
5. The withheld beat returns as a label gap right after the label of the old well's last sample. In the first gap after that label the lane reads the old record, writes the new one 9 cycles later, and sends the new well's model word 11 cycles after the gap. The old well's last label is still in flight when the swap reads, so its masked write is merged into the outgoing record. In revisions G and H every write of the slot that is still in flight when the swap reads is merged as the store takes it, a label's update on the label's fields and an earlier swap's new record on every field, so the outgoing record is the record that the store holds once those writes have landed. Revisions A to F merge label writes only (design review, G1). A swap forced by a second boundary of its slot (see the table below) writes its new record 9 cycles after it is done, and the swap of the second boundary reads L + 1 cycles after that boundary, so at L from 2 to 10 it reads before that write lands or at the same edge. In revisions A to F it then returns the record that the forced swap took out a second time, and the record that the forced swap wrote never returns.
6. The outgoing record returns to the host in an outbound packet. The record buffer is then free again.

Outcomes around a swap:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Old well's label in flight when the swap reads
     - Its update goes into the outgoing record and to the model port as usual
   * - No gap between the old well's last label and the new well's first
     - The swap is done with the new well's first label, which is then updated from the new record. Counted (``late_swaps``), because the detector classified that sample without the new model
   * - A second boundary reaches a lane before its previous swap has found its gap
     - The previous swap is done at once in that cycle, and a label taken in that cycle is discarded as a collision. If the old well's last label had not been taken yet, that label is discarded as stale whenever it comes, until the new well's first label of frame 0. The next swap of the slot takes the record that the previous swap wrote, with any update since, as its outgoing record, in revisions A to F only at L of 11 or more (step 5)
   * - Label of the old well taken after the swap and before the new well's first sample
     - Discarded (``discard_stale``). After that sample a label carries nothing that tells the two wells apart, and it is judged against the new well
   * - Boundary for a lane that holds no committed record, or whose oldest record is for another slot
     - The lane swaps in its oldest committed record if it has one, else nothing. Counted (``bound_errors``)
   * - Swap of a slot that holds no well
     - The swap writes the new record, and the outgoing record is all zeros

The new well's first label comes 17 cycles after the old well's last one, after the swap write. The detector needs the new model 14 cycles after the old well's last label, and receives it 12 cycles after.

Marks in revision D
~~~~~~~~~~~~~~~~~~~

In revision D a last mark waits for its round. Unless a committed round whose commit beat has passed lane 7 waits for its boundary, the top takes a sample beat only after it has seen that beat offered with ``smp_tready`` low and without a last mark, as long as a swap round is pending or the oldest committed round's commit beat is still on its way to lane 7. A marked beat is therefore taken only once every lane of its round holds the round's record, so that each lane swaps in the label gap that the boundary gives, as in Swaps. A round is pending from the cycle in which its header shows at the head of the receive FIFO until the cycle after its commit beat. The top does not apply this guard in the first 15 cycles after a boundary, in which rule 3 allows no mark. Everything else in Swaps holds as above.

.. list-table::
   :header-rows: 1

   * - Rule
     - The front end or host must
   * - 1
     - Offer a beat that carries the last mark for a round no earlier than the fifth rising edge of ``clk_core`` after the ``clk_state`` edge that transferred the round's header beat on ``st_in``. A front end that learns of that transfer from the host through a two-stage synchronizer of its own keeps the rule when it offers the beat from the second core cycle after its synchronizer shows the transfer.
   * - 2
     - Mark rounds in the order of their packets on ``st_in``, one mark for each round.
   * - 3
     - Leave at least 15 beats without a mark between two marked beats.
   * - 4
     - Send the rest of a swap round without pausing once its header is sent, and keep taking ``st_out``.

The top takes a waiting marked beat in the ninth cycle after the round's commit beat leaves the top on the forward chain. A wait always ends, because the round is committed, dropped or aborted, or a reset comes. After the assertion of ``rst_state_n`` the waiting beat is taken by the eighth rising edge of ``clk_core``, unless the round's commit beat went out at the first edge after the assertion (see Recovery after a state reset), in which case the beat takes the boundary once that commit has passed lane 7, by the eleventh edge. Otherwise the receive FIFO's write pointer is cleared at the second ``clk_state`` edge, which is at most 2.3 core cycles later, and reaches the core side through two or three edges of its synchronizer, and the guard and the ready register take one edge each. In revision E the decoder still reads at the first edge at which its registered reset is low (see Resets in revision E), so the commit beat can go out at the first, second or third rising edge of ``clk_core`` after the assertion, and a waiting beat then takes the boundary by the thirteenth.

.. list-table::
   :header-rows: 1

   * - Mark
     - Outcome
   * - Offered while its round is received, waits for record buffers or is sent to the lanes
     - Waits with ``smp_tready`` low, then takes the boundary
   * - Offered while a committed round for its slot waits
     - Taken at once, and takes the boundary, once that round's commit beat has passed lane 7. Until then it waits
   * - Offered while its round waits for a place among the eight committed rounds
     - This breaks rule 2, because the eight rounds ahead of it have not taken their boundaries. The beat is taken at once, as the oldest committed round's commit beat has passed lane 7. It takes that round's boundary if it carries that round's slot, and is otherwise ignored and counted
   * - Its round is dropped as malformed
     - The wait ends in the first cycle in which the receive FIFO is empty and no other round is pending, which can come while the decoder is still dropping the packet. The beat is taken, and the mark is ignored and counted
   * - A state reset while it waits
     - The reset aborts the round and clears the receive FIFO and the decoder, which ends the wait. The beat is taken, and the mark is ignored and counted, unless a round committed before the reset matches it. The slot keeps the old well
   * - A core reset while it waits
     - ``smp_tready`` is low during the reset and for up to four cycles after. The beat is then taken, and the mark is ignored and counted. Every slot is empty
   * - Offered earlier than rule 1 allows
     - May be ignored and counted
   * - Its slot is not the oldest committed round's (rule 2 broken)
     - Ignored and counted
   * - Within 16 cycles of the previous boundary (rule 3 broken)
     - Ignored and counted

No sample beat passes while a marked beat waits. A waiting mark for a round of eight lanes that has its record buffers is taken 16 core cycles after the round's last beat on ``st_in`` in revision D's testbench, so a mark at the earliest point of rule 1 stops the stream for about 25 cycles. A round that waits for record buffers stops it until a buffer is free, at most L + 37 cycles after the boundary that frees it, and another 29 cycles to send the round and deliver its commit. While the guard holds and no mark waits, the stream carries at most one beat in two cycles, and a configuration or status packet at the head of the receive FIFO with no committed round costs one cycle. A host that sends every round early enough for its commit to come before the front end marks it sees neither cost. This is the case at the full round rate, because each round then waits for its buffers and is committed before its slot comes round (see Record buffers and rate).

A state reset that ends a wait loses that swap. In the recovery (step 3 below), every round that the host sends again is marked again by the front end, under the same rules, and the host restarts the old well, whose record has taken the front end's samples of the slot since the lost mark, from its own copy.

.. list-table::
   :header-rows: 1

   * - Front end
     - Revisions
     - Rounds per us at 770 MHz
   * - Marks 128 core cycles after the round's last beat (step 2)
     - A to C
     - 20.09 (6 rounds in 230 cycles)
   * - Marks 30 core cycles after the round's last beat, outside step 2
     - A to C
     - 45.29 (workload)
   * - Marks at the earliest point of rules 1 to 3
     - D
     - 45.29 (revision D workload, ``make test-bench-revd``)

Record buffers and rate
~~~~~~~~~~~~~~~~~~~~~~~

A record buffer is held from the cycle the top sends the new record until the outgoing record leaves the lane. For the farthest lane that is at most 93 cycles at L = 16: 24 cycles for a full round to reach lane 7, 16 for the slot to come round, L + 1 to the gap, 11 to the swap write, 16 for the lane's return slot and 9 to reach the top. Six buffers therefore carry one round every 16 cycles in every lane, and the top's limit of one boundary per 17 cycles binds first. The sample stream then keeps 16 of every 17 beats, 5.80 G well-frames/s at 770 MHz.

Above 872 MHz the state stream sets the round rate instead. A round of eight records is 13 beats on ``st_in`` and comes back as one 13-beat record packet on ``st_out``, so the stream carries at most one round per 13 ``clk_state`` cycles (51.31 rounds/us). One boundary per 17 core cycles is faster than that once the core period Tc is below 13 × 1.4992 / 17 = 1.1464 ns. Each round then reaches the top later, relative to its slot, than the one before by d = 13 Ts − 17 Tc, where Ts is the state clock period (0.601 ns at 900 MHz). A round that is not ready when its slot comes round waits a full rotation of the W slots, 64 cycles at W = 64. Meanwhile the following rounds fill the six record buffers of every lane, the decoder waits for credits and ``st_in_tready`` is held low until the missed round's outgoing records return.

The buffers limit how far rounds can run ahead of their slots after such a miss. The sixth round after the missed one is sent to the lanes only when the missed round's credits return, at most L + 37 core cycles after its boundary (L + 1 to the gap, 11 to the swap write, up to 16 for the lane's return slot and 9 to the top). Its last beat on ``st_in`` follows within 5 Tc + 5 Ts. That is two core cycles until the decoder reads again, three more until it has read the third of the four beats that the 8-entry receive FIFO could not take, four state cycles for that read to pass the two-stage pointer synchronizer, the registered ``st_in_tready`` and the transfer, and one state cycle for the last beat. A round can take its boundary at the first of its slots that comes at least M + 1 core cycles after its last beat, where M is the front end's mark delay and the extra cycle is the one in which the mark is placed ahead of its transfer. The slot of the sixth round comes 6 × 17 cycles after the missed boundary, so that round has a lead of at least A = (102 − L − 37 − M − 1 − 5) Tc − 5 Ts, less 12 Tc − 9 Ts at core periods above 1.1244 ns, where the decoder reads payload beats more slowly than the stream delivers them. Every later round loses d of this lead, so at least N = 7 + floor(A / d) rounds keep their slots from one miss to the next, and the sustained rate is at least N / ((17 N + 64) Tc). If A is negative, every six rounds lose k = ceil(−A / (64 Tc)) rotations instead, and the rate is at least 6 / ((102 + 64 k) Tc).

At 900 MHz with L = 16 and a mark delay of 30 cycles, the lead is A = 13 Tc − 5 Ts = 6.95 ns and N = 18, so the block keeps at least 18 rounds in 370 core cycles, 43.78 rounds/us. The bound holds while every round carries all eight lanes, consecutive rounds fall in consecutive rotation groups, the host keeps ``st_in`` busy and takes ``st_out`` at once, and the outbound FIFO does not hold the lanes back. That FIFO holds them once it looks 18 beats full, which with a packet in flight and the synchronizer's lag needs ``st_out`` to fall about 13 beats (19.5 ns) behind the boundaries, and a streak of N rounds gathers at most N d (10.8 ns at 900 MHz).

With the mark delay of 128 cycles that step 2 of Swaps asks of the front end, A is negative at every core period and k = 2, so the rate is only 6 / (230 Tc), 20.09 rounds/us at 770 MHz. One round per 17 cycles needs a mark delay of about 30 cycles, as the workload uses, which step 2 does not allow. This conflict is open.

State stream
------------

Every packet starts with a header beat. Bits ``[3:0]`` of a header give its kind and bits ``[11:4]`` a lane mask (bit 4 + i for lane i). Header bits that the tables below do not name for the packet's kind are ignored.

Packets in
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
     - Length
   * - 1
     - Configuration: writes the configuration fields of the header into every lane of the mask
     - 1 beat
   * - 2
     - Swap round: header with slot ``[22:16]``, then one record for each lane of the mask in ascending lane order, packed end to end (record j in payload bits ``[384j+383:384j]``, payload beat 1 holding bits ``[255:0]``)
     - 1 + ceil(384 · n / 256) beats for n lanes
   * - 3
     - Status request: every lane of the mask, and the top if bit 12 is set, returns its status record. Bit 13 set clears the top's ``core_reset`` flag, and a request with bits 12 and 13 both set returns the top's record with the flag already cleared
     - 1 beat

A packet whose length does not match its kind, whose kind is unknown, or whose swap round has an empty mask or a slot of W or more is dropped up to its TLAST and counted (``rx_bad_packets``, top). A dropped swap round changes nothing in any lane. It sends nothing on the forward chain, takes no record buffer and is not committed, so ``rounds_done`` and ``rounds_committed`` do not count it. The host learns of it from ``rx_bad_packets`` in the top status record and sends the round again with a valid slot, since its wells are still resident. The decoder of revisions A to D does not check the slot of a swap round, and commits a round for a slot of W or more, which no mark can then match, so every later mark is ignored. In those revisions this fault is open (design review, D3), and the host must not send such a round. Revision E checks the slot. Beats that arrive after a packet was cut by a core reset are dropped up to the next TLAST and counted once per cut packet (``rx_cut_packets``, top). A state reset clears this framing, so after it the host first sends a beat that ends any packet (see Recovery after a state reset).

Configuration fields in the header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
   * - ``[71:64]``
     - ``ff_min``
     - 192
   * - ``[79:72]``
     - ``ff_max``
     - 252
   * - ``[83:80]``
     - ``step``
     - 4
   * - ``[86:84]``
     - ``shift``
     - 2
   * - ``[107:96]``
     - ``window`` (0 turns the adapter off)
     - 0
   * - ``[123:112]``
     - ``high``
     - 64
   * - ``[139:128]``
     - ``low``
     - 8

A configuration is applied whole in each lane. Labels taken before the configuration packet's beat is transferred on ``st_in`` use the old values, labels taken 64 core cycles or more after it use the new ones, and a label in between may use either. A configuration packet behind a swap round that waits for record buffers or for a place among the eight committed rounds is read only once that round is sent, and the 64 cycles then count from the round's commit.

Packets out
~~~~~~~~~~~

The top returns records in record packets: one to eight records packed end to end as in a swap round, an odd count padded with zeros to a whole beat, then a trailer beat with TLAST.

.. list-table::
   :header-rows: 1

   * - Trailer bits
     - Field
   * - ``[3:0]``
     - Kind: 4 record packet, 15 aborted packet
   * - ``[7:4]``
     - Record count n, 1 to 8
   * - ``[16j+23:16j+8]``, j < n
     - Tag of record j: lane ``[2:0]``, slot ``[9:3]``, type ``[11:10]`` (1 outgoing well record, 2 lane status, 3 top status). The top status record's tag has lane 0 and slot 0

Records go into packets in the order in which they reach the top, and that order is free. A packet is closed after eight records, or once no record has arrived for 32 core cycles. While the outbound FIFO is short of room the lanes hold their records back.

The transmitter holds TVALID and the beat until it is taken. A packet cut by a core reset is closed with one beat of kind 15 and TLAST. A state reset clears the transmitter too, so a packet that it cuts simply ends, and the host discards its beats.

Status records
~~~~~~~~~~~~~~

Counters are 16 bits wide, saturate at 65535, are cleared by the core reset, and are read without being cleared. Counter i is in record bits ``[16i+15:16i]``. The top's counters 6 to 14 serve the recovery after a state reset and wrap at 65536 instead of saturating. Bit 255 of the top record is ``core_reset``, which the core reset sets and a status request with bit 13 set clears. Unused bits are 0.

.. list-table::
   :header-rows: 1

   * - i
     - Lane counter
     - Top counter
   * - 0
     - ``labels_accepted``
     - ``rx_bad_packets``
   * - 1
     - ``swaps_done``
     - ``rx_cut_packets``
   * - 2
     - ``late_swaps``
     - ``rounds_done``
   * - 3
     - ``discard_collision``
     - ``rounds_aborted``
   * - 4
     - ``discard_empty``
     - ``marks_unmatched``
   * - 5
     - ``discard_window``
     - ``packets_sent``
   * - 6
     - ``discard_state``
     - ``rounds_committed``
   * - 7
     - ``discard_stale``
     - ``records_taken`` of lane 0
   * - 8
     - ``pair_broken``
     - ``records_taken`` of lane 1
   * - 9
     - ``bank_overrun``
     - ``records_taken`` of lane 2
   * - 10
     - ``bound_errors``
     - ``records_taken`` of lane 3
   * - 11
     - ``samples_taken``
     - ``records_taken`` of lane 4
   * - 12
     - ``sample_range``
     - ``records_taken`` of lane 5
   * - 13
     -
     - ``records_taken`` of lane 6
   * - 14
     -
     - ``records_taken`` of lane 7

``rounds_done`` counts rounds when they are committed. ``rounds_aborted`` counts rounds aborted by a reset or a malformed packet after the top had begun to send their first record, which it does with that record's first chain beat once the packet's first payload beat has arrived, every lane of its mask has a free record buffer and fewer than eight committed rounds wait for their boundaries. A round still in the receive FIFO, or waiting for credits or for a place among the eight committed rounds, is dropped at a reset without being counted. ``packets_sent`` counts a record packet when the top writes its trailer into the outbound FIFO, so a packet that a state reset then loses there is counted. ``samples_taken`` counts samples of slots below W only, and a sample of slot W or more is counted in ``sample_range`` alone. A status record is taken when it is sent. A status request during swaps returns counters that may or may not include a swap in progress.

Resets
------

.. list-table::
   :header-rows: 1

   * - Logic
     - ``rst_core_n`` alone
     - ``rst_state_n`` alone
   * - Lanes: slots, pipelines, record buffers, counters, rounding sequence, configuration
     - reset (every slot empty)
     - kept
   * - Top: credits, committed rounds, sample control, counters
     - reset
     - kept
   * - Both asynchronous FIFOs, packet decoder, return collector
     - reset
     - reset
   * - Round not yet committed (being received, or waiting in the top)
     - aborted in every lane
     - aborted in every lane, credits returned
   * - Receive framing (drop to TLAST after a cut)
     - kept, so the rest of a cut packet is dropped
     - reset
   * - Transmit framing (hold TVALID, close a cut packet)
     - kept, so a cut packet is closed with an aborted beat
     - reset
   * - Records in the outbound FIFO
     - lost
     - lost

A committed round is never cut by the state reset: it completes in every lane, and its outgoing records wait in their lanes until the outbound FIFO runs again. Records that had already entered the outbound FIFO are lost with it. While the core reset is low and for up to four cycles after it rises, ``smp_tready`` is low, labels are ignored and ``mdl_valid`` is low. While either reset is low and for up to four ``clk_state`` cycles after, ``st_in_tready`` is low. A transfer offered in the first cycle after a reset ends waits until the ready rises and is then handled as usual.

Recovery after a state reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A state reset close to a round's last beat leaves the host unsure whether the round was committed, and it loses the outgoing records that were in the collector or the outbound FIFO. The core domain keeps its credits, its committed rounds and the top's counters across a state reset, and the top status record carries three fields for the host's recovery: ``rounds_committed``, ``records_taken`` for each lane and ``core_reset`` (see Status records). The first two wrap instead of saturating. The procedure rests on these rules.

- A round is committed in the cycle in which the top sends its commit beat, right behind the round's last record, and ``rounds_committed`` counts it then. Once the last record has left, the commit beat goes out even if a reset comes in that cycle.
- Rounds are committed in the order of their packets on ``st_in``, because the decoder takes no further packet while a round waits for credits or for a place among the eight committed rounds.
- ``records_taken`` of lane i counts each outgoing record of lane i in the cycle in which its second beat reaches the top and its credit is returned. A record that reaches the top while the collector is in reset is counted and then dropped.
- The collector takes the top status record 16 cycles after ``ret_hold`` rises, by which time every record that a lane started before has arrived, and writes it behind every record that it has counted. Every counted record that was not lost therefore reaches the host ahead of the top status record, in its packet or an earlier one. Records behind it in its packet are not counted in it.
- The records of one lane reach the host in the order of that lane's swaps. Only the order between lanes is free.
- A status request that reaches a lane while its status record is still pending is merged with it. A top status request gets a record of its own unless one is pending whose counters have not been read yet.

Once ``st_in_tready`` is high again the host proceeds as follows, and it starts again at step 1 whenever ``st_in_tready`` falls before step 2 has its record.

1. It drops the rest of any packet that it was sending on ``st_in`` when the reset began, including a beat that it was still offering, and sends one beat of kind 0 with TLAST, which the top drops either as the tail of a cut packet or as a bad packet. It discards the ``st_out`` beats received since the last TLAST before the reset, and their records count as not received. The front end sends no last mark for a round sent before the reset until step 3 has settled that round. In revision D a marked beat that the front end offered before the reset cannot be withdrawn, and it ends as Marks in revision D gives.
2. It sends a status request with bit 12 set and waits for the top status record. If another state reset comes first, it starts again at step 1.
3. If ``core_reset`` is set, a core reset has emptied every slot. The host then sends a status request with bit 13 set, which clears the flag, and reloads every well. Otherwise the host numbers its rounds n in the order it first sent them since the core reset, starting at 1, and a round sent again keeps its number. Round n was committed, and completes in every lane of its mask, if (``rounds_committed`` - n) modulo 65536 is below 32768. The host sends the later rounds again, in order, and also the configuration packets sent since its last top status record, which is harmless because a configuration is applied whole. In revision D the front end marks each round that is sent again.
4. For each lane, ``records_taken`` less the outgoing records received from that lane ahead of the top status record and those already counted as lost, all since the core reset and modulo 65536, is the number N of records newly lost. They are that lane's first N swaps, in swap order, whose records have neither been received nor counted as lost, because counted records reach the top in swap order. The host restarts each such well from its own latest copy of the well's record, normally the one it sent at the well's swap-in, and counts the record's buffer as free.

A round committed before the reset may still wait for its mark, so its swap and outgoing record come later and are counted by a later top status record.

Resets in revision E
~~~~~~~~~~~~~~~~~~~~

In revisions A to D the release synchronizers' outputs also gate logic directly: ``smp_tready``, ``st_in_tready``, ``mdl_valid``, the decoder's view of the receive FIFO and the transmitter's read of the outbound FIFO. These outputs fall between clock edges, so registers that the reset clears only at a later edge, or not at all, sample them at an arbitrary time (design review, D8). The round control's credits and committed rounds, which a state reset keeps, can then take a beat that the decoder did not send, and the receive framing, which a core reset keeps, can disagree with the host about a transfer. In revision E the synchronizer outputs drive only the registered resets, and every register and port sees a reset through these alone, so nothing changes between clock edges. The Resets table holds for every revision, and the timing of its effects in revision E is as follows.

A reset takes effect in a clock domain at edge k, the first rising edge of that domain's clock at which the domain's registered reset is low. This is the first or the second rising edge after the port falls, because the registered reset samples a synchronizer output that the port clears asynchronously, and an assertion that comes close to an edge is taken at the next one. Up to edge k the domain runs as usual, and every transfer at edge k is made as usual. The registers that the reset clears are cleared at edge k + 1. The logic behind a port is the logic of the port's own clock domain, so a port of one domain can still transfer while the other domain is already in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - ``rst_core_n``
     - ``rst_state_n``
   * - ``smp_tready``
     - Low from just after core edge k until the reset ends, and for up to four cycles after, as in revision D. A beat taken at edge k is lost with the rest of the sample state
     - Not affected
   * - ``st_in_tready``
     - Low from just after ``clk_state`` edge k. A beat taken at edge k is lost with the receive FIFO, and the receive framing counts it. If it was not its packet's last beat, the rest of the packet is dropped up to its TLAST and counted in ``rx_cut_packets``, and a packet that it ended is not counted. The core side can be in reset for up to one ``clk_state`` cycle before edge k, and a beat taken in that time is lost in the same way
     - Low from just after ``clk_state`` edge k. A beat taken at edge k is lost with the receive FIFO
   * - ``st_out``
     - The transmitter keeps running. It sends the beat that it holds and closes a cut packet with an aborted beat
     - The transmitter can load one more beat from the outbound FIFO at ``clk_state`` edge k and keeps TVALID high until edge k + 1, so the host can take a beat at both edges. These beats belong to the cut packet, which the host discards
   * - ``mdl_valid``
     - Low from just after core edge k + 1, at which the lanes' model outputs are cleared. A model word sent at edge k or earlier belongs to a label taken before the reset
     - Not affected

At a state reset the decoder acts at core edge k on whatever the receive FIFO shows, and is cleared at edge k + 1.

.. list-table::
   :header-rows: 1

   * - Decoder at core edge k
     - Outcome
   * - Reads a swap round's header
     - The round is dropped. No chain beat is sent and no counter counts it
   * - Reads a payload beat other than the last
     - The beat is sent. The top sends an abort in the next cycle and returns the round's credits, and ``rounds_aborted`` counts the round
   * - Reads the last payload beat
     - The decoder is in its commit state in the next cycle, the commit beat goes out at edge k + 1, and the round is committed and completes in every lane
   * - Sends the commit beat of a round whose last beat it read before
     - The commit beat goes out at edge k, and the round completes
   * - Holds a round that waits for record buffers or for a place among the eight committed rounds, or reads nothing
     - A waiting round is dropped and not counted

The commit beat of a round can therefore go out at the first, second or third core edge after ``rst_state_n`` falls. At a core reset the decoder also acts at edge k, and every core register is cleared from edge k + 1, committed rounds included. The three registered resets of the core domain sample the same synchronizer output separately, so an assertion close to an edge can reach them at different edges. Everything that they drive is cleared by the core reset, so the outcome does not change.

A registered reset that samples an assertion inside its capture window can go metastable, and has the rest of the cycle, less the delay through its fan-out, to settle. The kit gives no metastability data, so no failure rate is stated.

Revision F at 900 MHz
---------------------

Revision F is revision E's function with the core clock at 900 MHz (Tc = 1.1111 ns). Its ports, packets, marks and resets follow the sections above, including Marks in revision D and Resets in revision E, and every rule there counts in cycles of its own clock. The figures below are those that depend on the core period, with the state clock at Ts = 1.4992 ns.

A round of eight lanes takes 13 beats on ``st_in`` and returns as 13 beats on ``st_out``, 13 Ts = 19.49 ns each way, so the state stream carries at most 51.31 rounds/us. One boundary per 17 core cycles (18.89 ns) is faster than that, so at 900 MHz the front end marks one round every 18 core cycles (20.00 ns), and the host swaps slots 17 apart (s, s + 17, s + 34 and so on, modulo W), so that each marked slot comes 17 beats after the one before. Rounds of eight lanes are sent back to back, ``st_out`` is taken at once and the front end offers a sample beat in every cycle.

Each direction of the stream then has 18 Tc − 13 Ts = 0.51 ns in hand a round. Rounds gain that much lead over their slots each round (0.46 core cycles, about 7 cycles by the 16th boundary) until the record buffers hold them back, so every round is committed, and its commit has passed lane 7, before the front end marks it. No mark waits and the guard of Marks in revision D does not hold the sample stream. A backlog that a status request for lane records alone leaves on ``st_out`` drains at 0.51 ns a round and costs no boundary.

A status request that includes the top's record costs more while rounds are in flight. The top holds the return chain until the chain is quiet and its record is sent (Status records), 17 cycles, so each lane's credit comes back up to that much later. The decoder then waits for credits before a round's header, ``st_in`` stalls, the rounds lose up to about 22 cycles of lead, and the backlog of the records on ``st_out`` holds the lanes again when the outbound FIFO runs short of room. For about 30 rounds after such a request, boundaries can come 19 to 37 cycles apart and marks can wait. The figures below therefore hold from the 16th boundary for a host that asks for the top's record only while no round is in flight; after a request for the top's record during rounds, no least rate is given.

.. list-table::
   :header-rows: 1

   * - Figure at 900 MHz, L = 16, W = 64
     - Value
   * - Round rate, one boundary every 18 cycles
     - 50.00 rounds/us
   * - Samples taken, 17 beats in every 18 cycles, eight lanes
     - 6,800 well-frames/us
   * - Cycles of each lane without a sample (the withheld beat)
     - 5.56%
   * - Marks that wait, unmatched marks
     - 0, 0, after the first rounds
   * - Share of ``st_out`` used by the rounds
     - 97.5%

The first rounds after a reset or a pause of the host are not yet ahead of their slots. A waiting mark is taken at the fifteenth core edge after its round's last beat on ``st_in`` (14 to 15 cycles), so the first mark waits 26 or 27 cycles from the earliest point of rule 1, by the clocks' phase. Within 16 boundaries the rounds are ahead, and the figures above hold from there on.

A front end that marks consecutive rotation groups (slots 16 apart) at the earliest point of rules 1 to 3 gets boundaries 17 or 18 cycles apart, on average one round per 13 Ts (51.31 rounds/us) in a clean steady state, with 8.78% of each lane's cycles without a sample. Both directions of the stream are then fully used, so the start-up or a status request leaves a backlog on ``st_out`` that never drains, holds a lane's credit back later and spaces boundaries up to 30 cycles apart, and no least rate is given for that order. A front end held to one mark in 18 cycles with slots 16 apart misses each slot and waits a rotation (one round in about 82 cycles). Revisions A to C at 900 MHz keep the rule and rate of Record buffers and rate.

The times of Model port and Resets in revision E, at 900 MHz:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles
     - Time at 900 MHz
   * - Label taken to ``mdl_valid`` high
     - 11 core
     - 12.22 ns
   * - Latency that the detector may rely on
     - 13 core
     - 14.44 ns
   * - Old well's last label to the new well's model, and the detector's need
     - 12 and 14 core
     - 13.33 and 15.56 ns
   * - ``rst_core_n`` falls to core edge k, at which ``smp_tready`` falls
     - 1 or 2 core
     - at most 2.22 ns
   * - ``rst_core_n`` falls to core edge k + 1, at which the core registers and ``mdl_valid`` are cleared
     - 2 or 3 core
     - at most 3.33 ns
   * - Either reset falls to ``clk_state`` edge k, at which ``st_in_tready`` falls
     - 1 or 2 state
     - at most 3.00 ns
   * - Core side in reset before ``clk_state`` edge k at a core reset
     - up to 1 state
     - at most 1.50 ns
   * - ``rst_state_n`` falls to the last commit beat that can go out
     - 3 core
     - at most 3.33 ns
   * - ``rst_state_n`` falls to a waiting marked beat taking its boundary
     - 13 core
     - at most 14.44 ns
   * - ``rst_core_n`` rises to ``smp_tready`` high
     - up to 4 core
     - at most 4.44 ns
   * - Either reset rises to ``st_in_tready`` high
     - up to 4 state
     - at most 6.00 ns
   * - Release synchronizers and the registered state resets
     - 4 state
     - 6.00 ns
   * - Release synchronizers, the lanes' registered reset and the model pins' two stages
     - 6 core
     - 6.67 ns

The minimum reset length of Clocks and resets, 10 ns, covers the last two rows.

Revisions G and H
-----------------

Revisions G and H carry a mended lane. Revision G is revision E's function with that lane at 770 MHz, and revision H is revision F's function with it at 900 MHz. The lane differs from that of revisions A to F in three rules, each stated in its own section:

- A swap's outgoing record takes every write of its slot still in flight when the swap reads, an earlier swap's included (Swaps, step 5).
- The pair register answers labels of even slots only (Sample store joins).
- No sample word is lost with aligned rotation groups at any W from 48 to 96 and in any order of the groups (Sample store joins).

Every other rule is that of revision E in revision G and that of revision F in revision H, including Marks in revision D and Resets in revision E, and every figure and time of Revision F at 900 MHz holds in revision H. The ports, packets, status records and the lane partition's ports are unchanged.

Lane partition
--------------

``eme_lane`` is placed eight times. The top ties each copy's ``lane_id`` to its number. The forward chain carries beats from the top eastward through every lane, and the return chain carries beats westward to the top. Each lane registers a chain beat at its input edge and drives its output from a register, so a beat advances one lane per cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - north
     - Core clock
   * - ``lane_rst_n``
     - in
     - 1
     - north
     - Registered synchronous reset from the top, active low, the same cycle in every lane
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - north
     - Scan
   * - ``lane_id``
     - in
     - 3
     - north
     - Lane number, tied
   * - ``smp_tdata``
     - in
     - 32
     - north
     - Sample slice, registered every cycle
   * - ``smp_take``
     - in
     - 1
     - north
     - High in the cycle after a beat transfer, and qualifies the slice registered at that transfer's edge
   * - ``smp_bound``
     - in
     - 1
     - north
     - High together with ``smp_take`` for the old well's last sample in a round that includes this lane
   * - ``ret_hold``
     - in
     - 1
     - north
     - Start no record on the return chain
   * - ``lbl_valid``, ``lbl_data``
     - in
     - 1, 16
     - south
     - Label
   * - ``mdl_valid``, ``mdl_slot``, ``mdl_data``
     - out
     - 1, 7, 320
     - south
     - Model port
   * - ``chn_in_valid``, ``chn_in_kind``, ``chn_in_lane``, ``chn_in_last``, ``chn_in_data``
     - in
     - 1, 3, 3, 1, 256
     - west
     - Forward chain in
   * - ``chn_out_*``
     - out
     - as above
     - east
     - Forward chain out, every beat passed on unchanged
   * - ``ret_in_valid``, ``ret_in_kind``, ``ret_in_lane``, ``ret_in_last``, ``ret_in_data``
     - in
     - 1, 2, 3, 1, 256
     - east
     - Return chain in (tied to 0 at lane 7)
   * - ``ret_out_*``
     - out
     - as above
     - west
     - Return chain out

Forward chain beats:

.. list-table::
   :header-rows: 1

   * - ``chn_kind``
     - Beat
     - ``chn_last``
   * - 1
     - Configuration: data is the packet's header beat
     - 1
   * - 2
     - Record for lane ``chn_lane``, first beat: data is record ``[255:0]``
     - 0
   * - 2
     - Record, second beat: data ``[127:0]`` is record ``[383:256]``, data ``[134:128]`` the slot
     - 1
   * - 3
     - Commit: the round's records are complete, data ``[11:4]`` is its lane mask
     - 1
   * - 4
     - Abort: every lane drops the records it has received since the last commit
     - 1
   * - 5
     - Status request: data is the packet's header beat
     - 1

Return chain beats have ``ret_kind`` 1 (outgoing record) or 2 (lane status), ``ret_lane`` set to the sender, and two beats laid out as a forward record. The slot field of a status record is 0.

The return chain is time-shared, so no two beats can meet. Each lane counts cycles modulo 16 from its reset. Lane k starts a record only when its count is (k - 1) mod 16, and sends the second beat at count k, so its beats reach the top at counts 2k and 2k + 1. A lane sends its outgoing records first, then a pending status record, and starts neither while ``ret_hold`` is high.

The top's credits count the free record buffers of each lane. The top takes one when it sends a record and gives it back when the outgoing record of that buffer reaches it, or when the round is aborted.
