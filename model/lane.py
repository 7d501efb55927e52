from dataclasses import dataclass

from .record import Config, Record, bits, model_word
from .store import SampleStore
from .update import RoundingSequence, update_record

LANE_COUNTERS = (
    "labels_accepted", "swaps_done", "late_swaps", "discard_collision",
    "discard_empty", "discard_window", "discard_state", "discard_stale",
    "pair_broken", "bank_overrun", "bound_errors", "samples_taken", "sample_range",
)

CHAIN_CONFIG = 1
CHAIN_RECORD = 2
CHAIN_COMMIT = 3
CHAIN_ABORT = 4
CHAIN_STATUS = 5

RETURN_WELL = 1
RETURN_STATUS = 2

MODEL_LATENCY = 11
COLLISION_CYCLES = 9
RETURN_PERIOD = 16


@dataclass
class ChainBeat:
    kind: int
    lane: int
    last: int
    data: int


@dataclass
class LaneInputs:
    rst_n: int = 1
    smp_tdata: int = 0
    smp_take: int = 0
    smp_bound: int = 0
    ret_hold: int = 0
    lbl_valid: int = 0
    lbl_data: int = 0
    chn_in: ChainBeat = None
    ret_in: ChainBeat = None


@dataclass
class LaneOutputs:
    mdl_valid: int = 0
    mdl_slot: int = 0
    mdl_data: int = 0
    chn_out: ChainBeat = None
    ret_out: ChainBeat = None
    label: str = None
    swap: tuple = None


class Counters:

    def __init__(self, names, wrapping=()):
        self.names = names
        self.wrapping = set(wrapping)
        self.values = dict.fromkeys(names, 0)

    def count(self, name):
        if name in self.wrapping:
            self.values[name] = (self.values[name] + 1) % 65536
        else:
            self.values[name] = min(self.values[name] + 1, 65535)

    def __getitem__(self, name):
        return self.values[name]

    def record(self):
        word = 0
        for i, name in enumerate(self.names):
            word |= self.values[name] << (16 * i)
        return word


def record_beats(kind, lane, record, slot):
    return [ChainBeat(kind, lane, 0, record & ((1 << 256) - 1)),
            ChainBeat(kind, lane, 1, (record >> 256) | (slot << 128))]


@dataclass
class Swap:
    slot: int
    bound_cycle: int
    armed: bool = False


@dataclass
class Buffered:
    slot: int
    record: int


class Lane:

    def __init__(self, lane_id, wells=64):
        if wells % 16 or not 48 <= wells <= 96:
            raise ValueError("resident wells must be a multiple of 16 from 48 to 96")
        self.lane_id = lane_id
        self.wells = wells
        self.reset()

    def reset(self):
        self.cycle = 0
        self.store = SampleStore(self.wells)
        self.records = [0] * self.wells
        self.occupied = [False] * self.wells
        self.between = [False] * self.wells
        self.last_event = [None] * self.wells
        self.counters = Counters(LANE_COUNTERS)
        self.rounding = RoundingSequence()
        self.config = Config()
        self.slice = 0
        self.chain_register = None
        self.receiving = []
        self.first_beat = None
        self.committed = []
        self.swap = None
        self.outgoing = []
        self.status_pending = False
        self.sending = None
        self.return_count = 0
        self.scheduled = {}

    def buffers_used(self):
        return (len(self.receiving) + len(self.committed) + len(self.outgoing)
                + (self.sending is not None and self.sending[0] == RETURN_WELL))

    def record(self, slot):
        return Record.from_int(self.records[slot])

    def step(self, inputs):
        if not inputs.rst_n:
            self.reset()
            return LaneOutputs()

        t = self.cycle
        out = LaneOutputs()
        self._chain(self.chain_register)
        out.chn_out = inputs.chn_in
        self.chain_register = inputs.chn_in

        # a boundary with a swap still pending forces that swap, and the read port it takes costs this cycle's label
        forced = False
        boundary = inputs.smp_take and inputs.smp_bound
        if boundary and self.swap is not None:
            out.swap = self._perform(t)
            forced = True

        if inputs.lbl_valid:
            out.label = self._label(t, inputs.lbl_data, forced)
        elif self.swap is not None and self.swap.armed and self.committed:
            out.swap = self._perform(t)

        if inputs.smp_take:
            self._sample(t, self.slice, boundary)
        self.slice = inputs.smp_tdata

        out.ret_out = self._return(inputs.ret_in, inputs.ret_hold)

        scheduled = self.scheduled.pop(t, None)
        if scheduled is not None:
            out.mdl_valid = 1
            out.mdl_slot, out.mdl_data = scheduled
        self.cycle = t + 1
        return out

    def _chain(self, beat):
        if beat is None:
            return
        if beat.kind == CHAIN_CONFIG:
            if bits(beat.data, 4 + self.lane_id, 4 + self.lane_id):
                self.config = Config.from_header(beat.data)
        elif beat.kind == CHAIN_STATUS:
            if bits(beat.data, 4 + self.lane_id, 4 + self.lane_id):
                self.status_pending = True
        elif beat.kind == CHAIN_RECORD and beat.lane == self.lane_id:
            if not beat.last:
                self.first_beat = beat.data
            elif self.first_beat is not None:
                record = self.first_beat | (bits(beat.data, 127, 0) << 256)
                self.receiving.append(Buffered(bits(beat.data, 134, 128), record))
                self.first_beat = None
        elif beat.kind == CHAIN_COMMIT:
            self.committed.extend(self.receiving)
            self.receiving = []
            self.first_beat = None
        elif beat.kind == CHAIN_ABORT:
            self.receiving = []
            self.first_beat = None

    def _schedule(self, t, slot, record):
        assert t + MODEL_LATENCY not in self.scheduled, "two model words in one cycle"
        self.scheduled[t + MODEL_LATENCY] = (slot, model_word(record))

    def _perform(self, t, late=False):
        """Swaps the pending slot at cycle t; returns (slot, outgoing record, new record) or None."""
        swap = self.swap
        self.swap = None
        slot = swap.slot
        if not self.committed:
            self.counters.count("bound_errors")
            return None
        buffered = self.committed.pop(0)
        if buffered.slot != slot:
            self.counters.count("bound_errors")

        outgoing = self.records[slot] if self.occupied[slot] else 0
        self.records[slot] = buffered.record
        self.occupied[slot] = True
        self.between[slot] = self.store.new_well[slot]
        self.last_event[slot] = t
        self.outgoing.append(Buffered(slot, outgoing))
        self.counters.count("swaps_done")
        if late:
            self.counters.count("late_swaps")
        else:
            self._schedule(t, slot, buffered.record)
        return slot, outgoing, buffered.record

    def _collides(self, t, slot):
        last = self.last_event[slot]
        return last is not None and t - last <= COLLISION_CYCLES

    def _label(self, t, data, forced):
        state = bits(data, 2, 0)
        slot = bits(data, 9, 3)
        frame = bits(data, 15, 10)

        swap = self.swap
        if swap is not None and slot == swap.slot and t > swap.bound_cycle:
            if not swap.armed:
                swap.armed = True
            elif self.committed:
                # the swap shares this label's read, so it does not count as a collision for it
                previous = self.last_event[slot]
                self._perform(t, late=True)
                self.last_event[slot] = previous
                late_record = self.records[slot]
                outcome = self._judge(t, slot, state, frame, forced)
                self.last_event[slot] = t
                if outcome != "accepted":
                    self._schedule(t, slot, late_record)
                return outcome
            else:
                self._perform(t)
        return self._judge(t, slot, state, frame, forced)

    def _judge(self, t, slot, state, frame, forced):
        if slot >= self.wells or not self.occupied[slot]:
            outcome = "discard_empty"
        elif state > 4:
            outcome = "discard_state"
        elif self.between[slot]:
            outcome = "discard_stale"
        else:
            collides = forced or self._collides(t, slot)
            self.last_event[slot] = t
            if collides:
                outcome = "discard_collision"
            else:
                samples = self.store.join(slot, frame)
                outcome = "discard_window" if samples is None else "accepted"
        self.counters.count("labels_accepted" if outcome == "accepted" else outcome)
        if outcome != "accepted":
            return outcome

        value = self.rounding.take()
        record = update_record(Record.from_int(self.records[slot]), state, samples, value, self.config)
        self.records[slot] = record.to_int()
        self._schedule(t, slot, self.records[slot])
        return outcome

    def _sample(self, t, slice_word, boundary):
        slot = bits(slice_word, 30, 24)
        if slot >= self.wells:
            self.counters.count("sample_range")
            return
        self.counters.count("samples_taken")
        if self.store.new_well[slot]:
            self.between[slot] = False
        for _ in range(self.store.take(slot, (bits(slice_word, 11, 0), bits(slice_word, 23, 12)))):
            self.counters.count("pair_broken")
        if boundary:
            self.store.start_well(slot)
            self.swap = Swap(slot, t)

    def _return(self, ret_in, hold):
        count = self.return_count
        self.return_count = (count + 1) % RETURN_PERIOD
        own = None
        if self.sending is not None:
            own = self.sending[1]
            self.sending = None
        elif count == (self.lane_id - 1) % RETURN_PERIOD and not hold:
            if self.outgoing:
                buffered = self.outgoing.pop(0)
                beats = record_beats(RETURN_WELL, self.lane_id, buffered.record, buffered.slot)
            elif self.status_pending:
                self.status_pending = False
                beats = record_beats(RETURN_STATUS, self.lane_id, self.counters.record(), 0)
            else:
                beats = None
            if beats is not None:
                own = beats[0]
                self.sending = (beats[0].kind, beats[1])
        if own is not None:
            assert ret_in is None, f"return chain beats meet at lane {self.lane_id}"
            return own
        return ret_in
