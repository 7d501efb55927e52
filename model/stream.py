from .record import RECORD_BITS, bits, place

BEAT_BITS = 256
BEAT_MASK = (1 << BEAT_BITS) - 1

KIND_CONFIG = 1
KIND_SWAP = 2
KIND_STATUS = 3
KIND_RECORDS = 4
KIND_ABORTED = 15

TAG_WELL = 1
TAG_LANE_STATUS = 2
TAG_TOP_STATUS = 3


def header(kind, lane_mask):
    return place(kind, 3, 0) | place(lane_mask, 11, 4)


def header_kind(beat):
    return bits(beat, 3, 0)


def header_mask(beat):
    return bits(beat, 11, 4)


def config_header(config, lane_mask=0xFF):
    return header(KIND_CONFIG, lane_mask) | config.header_fields()


def status_request(lane_mask, top=False, clear_core_reset=False):
    return header(KIND_STATUS, lane_mask) | (int(top) << 12) | (int(clear_core_reset) << 13)


def pack_records(records):
    """Packs 384-bit records end to end into 256-bit beats, the last one zero padded."""
    payload = 0
    for j, record in enumerate(records):
        payload |= record << (RECORD_BITS * j)
    count = -(-RECORD_BITS * len(records) // BEAT_BITS)
    return [(payload >> (BEAT_BITS * i)) & BEAT_MASK for i in range(count)]


def unpack_records(beats, count):
    payload = 0
    for i, beat in enumerate(beats):
        payload |= beat << (BEAT_BITS * i)
    return [(payload >> (RECORD_BITS * j)) & ((1 << RECORD_BITS) - 1) for j in range(count)]


def swap_round(slot, records):
    """Beats of a swap round packet; records maps lane to 384-bit record."""
    mask = 0
    for lane in records:
        mask |= 1 << lane
    head = header(KIND_SWAP, mask) | place(slot, 22, 16)
    return [head] + pack_records([records[lane] for lane in sorted(records)])


def swap_round_length(lane_mask):
    return 1 + -(-RECORD_BITS * bin(lane_mask).count("1") // BEAT_BITS)


def expected_length(beat):
    kind = header_kind(beat)
    if kind in (KIND_CONFIG, KIND_STATUS):
        return 1
    if kind == KIND_SWAP and header_mask(beat):
        return swap_round_length(header_mask(beat))
    return None


def tag(lane, slot, kind):
    return place(lane, 2, 0) | place(slot, 9, 3) | place(kind, 11, 10)


def split_tag(value):
    return bits(value, 2, 0), bits(value, 9, 3), bits(value, 11, 10)


def record_packet(entries):
    """Beats of a record packet; entries are (tag, record) pairs, 1 to 8."""
    if not 1 <= len(entries) <= 8:
        raise ValueError("a record packet carries 1 to 8 records")
    trailer = place(KIND_RECORDS, 3, 0) | place(len(entries), 7, 4)
    for j, (value, _) in enumerate(entries):
        trailer |= place(value, 16 * j + 23, 16 * j + 8)
    return pack_records([record for _, record in entries]) + [trailer]


def aborted_beat():
    return KIND_ABORTED


def parse_record_packet(beats):
    """Returns [(lane, slot, type, record)] for a record packet, None for an aborted one."""
    trailer = beats[-1]
    kind = bits(trailer, 3, 0)
    if kind == KIND_ABORTED:
        return None
    if kind != KIND_RECORDS:
        raise ValueError(f"trailer kind {kind}")
    count = bits(trailer, 7, 4)
    if len(beats) - 1 != -(-RECORD_BITS * count // BEAT_BITS):
        raise ValueError("record packet length does not match its count")
    records = unpack_records(beats[:-1], count)
    return [split_tag(bits(trailer, 16 * j + 23, 16 * j + 8)) + (records[j],) for j in range(count)]
