from dataclasses import dataclass, field

from .lane import (CHAIN_ABORT, CHAIN_COMMIT, CHAIN_CONFIG, CHAIN_RECORD, CHAIN_STATUS,
                   RETURN_WELL, ChainBeat, Counters, Lane, LaneInputs)
from .record import RECORD_BITS, bits
from .stream import (KIND_CONFIG, KIND_STATUS, KIND_SWAP, TAG_LANE_STATUS, TAG_TOP_STATUS,
                     TAG_WELL, aborted_beat, header_kind, header_mask, record_packet, tag)

LANES = 8
RECORD_BUFFERS = 6
RECOVERY_COUNTERS = ("rounds_committed",) + tuple(f"records_taken_{lane}" for lane in range(LANES))
TOP_COUNTERS = ("rx_bad_packets", "rx_cut_packets", "rounds_done", "rounds_aborted",
                "marks_unmatched", "packets_sent") + RECOVERY_COUNTERS
CORE_RESET_BIT = 255
PACKET_RECORDS = 8
PACKET_TIMEOUT = 32
HOLD_ROOM = 32
STATUS_DELAY = 16

# The spacing count saturates at 16. With the revision D setting a boundary needs it saturated, which keeps
# boundaries at least 17 cycles apart.
SPACING_COUNT = 16
MARK_GUARD_COUNT = 15


@dataclass
class CoreInputs:
    rst_n: int = 1
    smp_tdata: int = 0
    smp_tvalid: int = 0
    lbl_valid: int = 0
    lbl_data: int = 0


@dataclass
class CoreOutputs:
    smp_tready: int = 0
    mdl_valid: int = 0
    mdl_slot: int = 0
    mdl_data: int = 0
    labels: list = field(default_factory=lambda: [None] * LANES)
    swaps: list = field(default_factory=lambda: [None] * LANES)


@dataclass
class StateInputs:
    rst_n: int = 1
    st_in_tdata: int = 0
    st_in_tvalid: int = 0
    st_in_tlast: int = 0
    st_out_tready: int = 0


@dataclass
class StateOutputs:
    st_in_tready: int = 0
    st_out_tdata: int = 0
    st_out_tvalid: int = 0
    st_out_tlast: int = 0


class CrossingFifo:
    """Asynchronous FIFO seen as a queue whose entries become visible a fixed number of
    destination edges after they are written."""

    def __init__(self, depth, latency):
        self.depth = depth
        self.latency = latency
        self.entries = []

    def clear(self):
        self.entries = []

    def room(self):
        return self.depth - len(self.entries)

    def push(self, value):
        assert self.room() > 0, "crossing FIFO overflow"
        self.entries.append([value, 0])

    def tick(self):
        for entry in self.entries:
            entry[1] += 1

    def peek(self):
        if self.entries and self.entries[0][1] >= self.latency:
            return self.entries[0][0]
        return None

    def pop(self):
        return self.entries.pop(0)[0]


@dataclass
class Round:
    slot: int
    mask: int
    reached: int = None


def marked(data):
    return any(bits(data, 32 * lane + 31, 32 * lane + 31) for lane in range(LANES))


class Top:

    def __init__(self, wells=64, crossing=3, fifo_depth=64, release=2, revision_d=False, revision_e=False):
        self.wells = wells
        self.release = release
        self.revision_d = revision_d or revision_e
        self.revision_e = revision_e
        self.core_reset_edge = False
        self.state_reset_edge = False
        self.lanes = [Lane(i, wells) for i in range(LANES)]
        self.st_in = CrossingFifo(fifo_depth, crossing)
        self.st_out = CrossingFifo(fifo_depth, crossing)
        self.st_in_ready = 0
        self.receive_drop = False
        self.receive_open = False
        self.transmit_open = False
        self.transmit_cut = False
        self.presented = None
        self.state_release = 0
        self.reset_core()
        self.reset_stream()

    def reset_core(self):
        self.cycle = 0
        self.core_release = self.release + 1
        self.counters = Counters(TOP_COUNTERS, wrapping=RECOVERY_COUNTERS)
        self.core_reset = 1
        self.credits = [RECORD_BUFFERS] * LANES
        self.rounds = []
        self.commits = []
        self.hold_round = None
        self.hold_min = 0
        self.since_boundary = SPACING_COUNT
        self.tready = 0
        self.take = 0
        self.bound_mask = 0
        self.lane_outputs = [None] * LANES
        self.chain_register = None
        self.chain_queue = []
        self.return_beat = None

    def reset_stream(self):
        self.st_in.clear()
        self.st_out.clear()
        self.decoder = "header"
        self.round_slot = 0
        self.round_mask = 0
        self.round_lanes = []
        self.round_sent = []
        self.round_begun = False
        self.payload = 0
        self.payload_bits = 0
        self.payload_beats = 0
        self.returning = [0] * LANES
        self.packet = []
        self.idle = 0
        self.status_wait = None

    # core domain

    def step_core(self, inputs):
        self.st_in.tick()
        out = CoreOutputs()
        # With the revision E setting the logic sees a reset through its registered copy, so the first edge of a
        # reset still runs as usual.
        first_edge = self.revision_e and not inputs.rst_n and not self.core_reset_edge
        self.core_reset_edge = not inputs.rst_n
        if not inputs.rst_n and not first_edge:
            if self.receive_open:
                self.receive_drop = True
            if self.transmit_open or self.presented is not None:
                self.transmit_cut = True
            self.reset_core()
            self.reset_stream()
            for lane in self.lanes:
                lane.reset()
            return out

        t = self.cycle
        in_reset = self.core_release > 0
        self.core_release = max(self.core_release - 1, 0)
        guard = self.revision_d and self._mark_guard()
        seen_unmarked = inputs.smp_tvalid and not self.tready and not marked(inputs.smp_tdata)
        if not self.state_release:
            self._decode()
        accepted = self._samples(t, inputs, in_reset)
        self._lanes(inputs, out, in_reset)
        self._collect()
        self.take, self.bound_mask = accepted
        self.since_boundary = 0 if self.bound_mask else min(self.since_boundary + 1, SPACING_COUNT)

        ready = not self.core_release and t + 1 >= self.hold_min
        if self.hold_round is not None:
            reached = self.hold_round.reached
            ready = ready and reached is not None and t + 1 >= reached
            if ready:
                self.hold_round = None
        if guard and not seen_unmarked:
            ready = False
        self.tready = int(ready and not first_edge)
        out.smp_tready = self.tready
        self.cycle = t + 1
        return out

    def _mark_guard(self):
        # A round counts as committed once the decoder has queued its commit beat, so the cycle between the commit
        # and the round showing as the oldest committed one, which the top also counts as pending, does not arise.
        # The guard holds until the oldest committed round's commit has passed lane 7.
        pending = self.st_in.peek() is not None or self.decoder in ("credits", "round")
        oldest = self.rounds[0] if self.rounds else None
        delivered = oldest is not None and oldest.reached is not None and self.cycle + 1 >= oldest.reached
        return (pending or oldest is not None) and not delivered and self.since_boundary >= MARK_GUARD_COUNT

    def _decode(self):
        if self.decoder == "credits":
            if all(self.credits[lane] for lane in self.round_lanes):
                self.decoder = "round"
            return
        if len(self.chain_queue) > 2:
            return
        beat = self.st_in.peek()
        if beat is None:
            return
        self.st_in.pop()
        data, last = beat

        if self.decoder == "drop":
            if last:
                self.decoder = "header"
            return
        if self.decoder == "round":
            self._payload(data, last)
            return

        kind = header_kind(data)
        mask = header_mask(data)
        if kind in (KIND_CONFIG, KIND_STATUS) and last:
            self.chain_queue.append(ChainBeat(CHAIN_CONFIG if kind == KIND_CONFIG else CHAIN_STATUS, 0, 1, data))
            if kind == KIND_STATUS and bits(data, 12, 12) and self.status_wait is None:
                self.status_wait = STATUS_DELAY
            if kind == KIND_STATUS and bits(data, 13, 13):
                self.core_reset = 0
        elif kind == KIND_SWAP and mask and not last and bits(data, 22, 16) < self.wells:
            self.round_slot = bits(data, 22, 16)
            self.round_mask = mask
            self.round_lanes = [lane for lane in range(LANES) if mask >> lane & 1]
            self.round_sent = []
            self.round_begun = False
            self.payload = 0
            self.payload_bits = 0
            self.payload_beats = 0
            self.decoder = "round" if all(self.credits[lane] for lane in self.round_lanes) else "credits"
        else:
            self.counters.count("rx_bad_packets")
            self.decoder = "header" if last else "drop"

    def _payload(self, data, last):
        self.payload |= data << self.payload_bits
        self.payload_bits += 256
        self.payload_beats += 1
        while self.payload_bits >= RECORD_BITS and len(self.round_sent) < len(self.round_lanes):
            lane = self.round_lanes[len(self.round_sent)]
            record = self.payload & ((1 << RECORD_BITS) - 1)
            self.payload >>= RECORD_BITS
            self.payload_bits -= RECORD_BITS
            self.credits[lane] -= 1
            self.round_sent.append(lane)
            self.chain_queue.append(ChainBeat(CHAIN_RECORD, lane, 0, record & ((1 << 256) - 1)))
            self.chain_queue.append(ChainBeat(CHAIN_RECORD, lane, 1, (record >> 256) | (self.round_slot << 128)))

        # The top sends a record's first chain beat with the payload beat that carries it, so the round counts as
        # begun from its first well-formed payload beat, although the model queues both chain beats together.
        expected = -(-RECORD_BITS * len(self.round_lanes) // 256)
        if self.payload_beats < expected and not last:
            self.round_begun = True
            return
        if self.payload_beats == expected and last:
            round_ = Round(self.round_slot, self.round_mask)
            self.chain_queue.append(ChainBeat(CHAIN_COMMIT, 0, 1, self.round_mask << 4))
            self.commits.append(round_)
            self.rounds.append(round_)
            self.decoder = "header"
            return

        self.counters.count("rx_bad_packets")
        self._abort_round()
        self.decoder = "header" if last else "drop"

    def _abort_round(self):
        self.chain_queue.append(ChainBeat(CHAIN_ABORT, 0, 1, 0))
        for lane in self.round_sent:
            self.credits[lane] += 1
        if self.round_begun:
            self.counters.count("rounds_aborted")
        self.round_sent = []
        self.round_begun = False

    def _samples(self, t, inputs, in_reset):
        if in_reset or not (inputs.smp_tvalid and self.tready):
            return 0, 0
        data = inputs.smp_tdata
        slot = bits(data, 30, 24)
        if not marked(data):
            return 1, 0
        spaced = not self.revision_d or self.since_boundary >= SPACING_COUNT
        if self.rounds and self.rounds[0].slot == slot and spaced:
            round_ = self.rounds.pop(0)
            self.hold_min = t + 2
            self.hold_round = round_
            return 1, round_.mask
        self.counters.count("marks_unmatched")
        return 1, 0

    def _lanes(self, inputs, out, in_reset):
        chain = self.chain_queue.pop(0) if self.chain_queue else None
        if chain is not None and chain.kind == CHAIN_COMMIT:
            # lane 7 acts on a beat nine edges after it leaves the queue
            self.commits.pop(0).reached = self.cycle + LANES + 1
            self.counters.count("rounds_done")
            self.counters.count("rounds_committed")
        hold = int(self.state_release > 0 or self.st_out.room() < HOLD_ROOM or self.status_wait is not None)
        previous = self.lane_outputs
        results = []
        for i, lane in enumerate(self.lanes):
            east = previous[i + 1] if i + 1 < LANES else None
            west = previous[i - 1] if i > 0 else None
            lane_in = LaneInputs(
                smp_tdata=bits(inputs.smp_tdata, 32 * i + 31, 32 * i),
                smp_take=self.take,
                smp_bound=self.bound_mask >> i & 1,
                ret_hold=hold,
                lbl_valid=0 if in_reset else inputs.lbl_valid >> i & 1,
                lbl_data=bits(inputs.lbl_data, 16 * i + 15, 16 * i),
                chn_in=self.chain_register if i == 0 else (west.chn_out if west else None),
                ret_in=east.ret_out if east else None,
            )
            result = lane.step(lane_in)
            results.append(result)
            out.labels[i] = result.label
            out.swaps[i] = result.swap
            if result.mdl_valid:
                out.mdl_valid |= 1 << i
                out.mdl_slot |= result.mdl_slot << (7 * i)
                out.mdl_data |= result.mdl_data << (320 * i)
        self.return_beat = previous[0].ret_out if previous[0] else None
        self.lane_outputs = results
        self.chain_register = chain

    def _collect(self):
        beat = self.return_beat
        arrived = False
        if beat is not None:
            if not beat.last:
                self.returning[beat.lane] = beat.data
            else:
                record = self.returning[beat.lane] | (bits(beat.data, 127, 0) << 256)
                slot = bits(beat.data, 134, 128)
                kind = TAG_WELL if beat.kind == RETURN_WELL else TAG_LANE_STATUS
                if kind == TAG_WELL:
                    self.credits[beat.lane] += 1
                    self.counters.count(f"records_taken_{beat.lane}")
                # a record that arrives while the collector is in reset is counted and dropped
                if not self.state_release:
                    self.packet.append((tag(beat.lane, slot, kind), record))
                    arrived = True
        if self.status_wait is not None:
            if self.status_wait:
                self.status_wait -= 1
            else:
                self.status_wait = None
                self.packet.append((tag(0, 0, TAG_TOP_STATUS), self.status_record()))
                arrived = True

        self.idle = 0 if arrived else self.idle + 1
        full = len(self.packet) == PACKET_RECORDS or self.idle >= PACKET_TIMEOUT
        if self.packet and full and not self.state_release:
            beats = record_packet(self.packet)
            for i, data in enumerate(beats):
                self.st_out.push((data, int(i == len(beats) - 1)))
            self.counters.count("packets_sent")
            self.packet = []

    def status_record(self):
        return self.counters.record() | self.core_reset << CORE_RESET_BIT

    # state domain

    def step_state(self, inputs):
        self.st_out.tick()
        out = StateOutputs()
        first_edge = self.revision_e and not inputs.rst_n and not self.state_reset_edge
        self.state_reset_edge = not inputs.rst_n
        if not inputs.rst_n and not first_edge:
            if self.decoder in ("credits", "round"):
                self._abort_round()
            self.receive_drop = False
            self.receive_open = False
            self.transmit_open = False
            self.transmit_cut = False
            self.presented = None
            self.st_in_ready = 0
            self.reset_stream()
            self.state_release = self.release + 1
            return out
        self.state_release = max(self.state_release - 1, 0)

        # receive
        if self.st_in_ready and inputs.st_in_tvalid:
            last = inputs.st_in_tlast
            if self.receive_drop:
                if last:
                    self.receive_drop = False
                    self.counters.count("rx_cut_packets")
            else:
                self.st_in.push((inputs.st_in_tdata, last))
                self.receive_open = not last
        ready = not self.state_release and not self.core_release and self.st_in.room() > 0
        self.st_in_ready = int(ready and not first_edge)
        out.st_in_tready = self.st_in_ready

        # transmit
        if self.presented is not None and inputs.st_out_tready:
            self.transmit_open = not self.presented[1]
            self.presented = None
        if self.presented is None:
            if self.transmit_cut:
                self.transmit_cut = False
                if self.transmit_open:
                    self.presented = (aborted_beat(), 1)
            elif self.st_out.peek() is not None:
                self.presented = self.st_out.pop()
        if self.presented is not None:
            out.st_out_tvalid = 1
            out.st_out_tdata, out.st_out_tlast = self.presented
        return out


def clock_edges(core_ps=1299, state_ps=1499, start_ps=0):
    """Yields "core" or "state" for every rising edge in time order, core first on a tie."""
    core, state = start_ps + core_ps, start_ps + state_ps
    while True:
        if core <= state:
            yield "core"
            core += core_ps
        else:
            yield "state"
            state += state_ps
