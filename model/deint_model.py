# ------------------------------------------------------------------
# deint_model.py
# Bit-true reference model of bluegrass-deint
# ------------------------------------------------------------------
"""Reference model of the lane data path, frame geometry, release order and a test transmitter.

    import deint_model as dm
    geometry = dm.frame_geometry(0x13)
    i, q = dm.transmit_frame(bits, 0x13, dm.seed_for_code(5))
    words = dm.lane_frame(i, q, 0x13, dm.seed_for_code(5), scale=32)
    order = dm.release_order(frames, {0: (0, 0), 1: (0, 120)})
"""

import dataclasses

import numpy as np

# ------------------------------------------------------------------
# DVB-S2 constants
# ------------------------------------------------------------------
NORMAL_CODE_BITS    = 64800
SHORT_CODE_BITS     = 16200
SLOT_SYMBOLS        = 90
PILOT_BLOCK_SYMBOLS = 36
PILOT_PERIOD_SLOTS  = 16
LLR_LIMIT           = 7
WORD_LLRS           = 16
SCALE_SHIFT         = 16
GOLD_PERIOD         = (1 << 18) - 1
STAMP_BITS          = 24
STAMP_MODULUS       = 1 << STAMP_BITS
STAMP_HALF          = 1 << (STAMP_BITS - 1)
START_LATENCY       = 2

QPSK_RATES  = ("1/4", "1/3", "2/5", "1/2", "3/5", "2/3", "3/4", "4/5", "5/6", "8/9", "9/10")
PSK8_RATES  = ("3/5", "2/3", "3/4", "5/6", "8/9", "9/10")
APSK16_RATES = ("2/3", "3/4", "4/5", "5/6", "8/9", "9/10")

MODCODS = {}
for number, rate in enumerate(QPSK_RATES, start=1):
    MODCODS[number] = ("QPSK", rate)
for number, rate in enumerate(PSK8_RATES, start=12):
    MODCODS[number] = ("8PSK", rate)
for number, rate in enumerate(APSK16_RATES, start=18):
    MODCODS[number] = ("16APSK", rate)

BITS_PER_SYMBOL = {"QPSK": 2, "8PSK": 3, "16APSK": 4}
SHORT_UNDEFINED = {11, 17, 23}

# ------------------------------------------------------------------
# Integer constellations, label value v = b0 b1 ... (b0 the MSB)
# ------------------------------------------------------------------
QPSK_POINTS = ((68, 68), (68, -68), (-68, 68), (-68, -68))

PSK8_POINTS = ((68, 68), (96, 0), (-96, 0), (-68, -68),
               (0, 96), (68, -68), (-68, 68), (0, -96))

APSK16_INNER = {"2/3": 22, "3/4": 24, "4/5": 25, "5/6": 25, "8/9": 26, "9/10": 26}

PILOT_POINT = (68, 68)


def apsk16_points(rate):
    inner = APSK16_INNER[rate]
    return ((68, 68), (68, -68), (-68, 68), (-68, -68),
            (93, 25), (93, -25), (-93, 25), (-93, -25),
            (25, 93), (25, -93), (-25, 93), (-25, -93),
            (inner, inner), (inner, -inner), (-inner, inner), (-inner, -inner))


def constellation(modulation, rate):
    if modulation == "QPSK":
        return QPSK_POINTS
    if modulation == "8PSK":
        return PSK8_POINTS
    return apsk16_points(rate)


# ------------------------------------------------------------------
# Frame geometry
# ------------------------------------------------------------------
class UnsupportedFrame(ValueError):
    pass


@dataclasses.dataclass(frozen=True)
class FrameGeometry:
    pls: int
    modcod: int
    modulation: str
    rate: str
    short: bool
    pilots: bool
    code_bits: int
    bits_per_symbol: int
    data_symbols: int
    slots: int
    pilot_blocks: int
    frame_symbols: int
    rows: int
    columns: int
    column_order: tuple
    column_offsets: tuple
    row_stride: int
    words: int

    @property
    def points(self):
        return constellation(self.modulation, self.rate)

    def code_position(self, row, bit):
        return self.column_offsets[bit] + self.row_stride * row


def make_pls(modcod, short, pilots):
    return (modcod << 2) | (int(short) << 1) | int(pilots)


def frame_kind(pls):
    """Return 'supported', 'dummy' or 'unsupported' for a PLS code."""
    if pls & 0x80:
        return "unsupported"
    modcod = (pls >> 2) & 0x1F
    short = bool(pls & 0x2)
    if modcod == 0:
        return "dummy"
    if modcod not in MODCODS:
        return "unsupported"
    if short and modcod in SHORT_UNDEFINED:
        return "unsupported"
    return "supported"


def frame_geometry(pls):
    kind = frame_kind(pls)
    if kind != "supported":
        raise UnsupportedFrame(f"PLS code 0x{pls:02x} is {kind}")

    modcod = (pls >> 2) & 0x1F
    short = bool(pls & 0x2)
    pilots = bool(pls & 0x1)
    modulation, rate = MODCODS[modcod]
    code_bits = SHORT_CODE_BITS if short else NORMAL_CODE_BITS
    bits_per_symbol = BITS_PER_SYMBOL[modulation]
    data_symbols = code_bits // bits_per_symbol
    slots = data_symbols // SLOT_SYMBOLS
    pilot_blocks = (slots - 1) // PILOT_PERIOD_SLOTS if pilots else 0

    # QPSK has no interleaver, so its row j carries positions 2j and 2j+1
    if modulation == "QPSK":
        columns = 0
        column_order = ()
        column_offsets = (0, 1)
        row_stride = 2
    else:
        columns = bits_per_symbol
        column_order = (2, 1, 0) if modcod == 12 else tuple(range(columns))
        column_offsets = tuple(column * data_symbols for column in column_order)
        row_stride = 1

    return FrameGeometry(
        pls=pls,
        modcod=modcod,
        modulation=modulation,
        rate=rate,
        short=short,
        pilots=pilots,
        code_bits=code_bits,
        bits_per_symbol=bits_per_symbol,
        data_symbols=data_symbols,
        slots=slots,
        pilot_blocks=pilot_blocks,
        frame_symbols=data_symbols + PILOT_BLOCK_SYMBOLS * pilot_blocks,
        rows=data_symbols,
        columns=columns,
        column_order=column_order,
        column_offsets=column_offsets,
        row_stride=row_stride,
        words=-(-code_bits // WORD_LLRS),
    )


def pilot_mask(geometry):
    mask = np.zeros(geometry.frame_symbols, dtype=bool)
    block_span = PILOT_PERIOD_SLOTS * SLOT_SYMBOLS
    for block in range(geometry.pilot_blocks):
        first = block_span * (block + 1) + PILOT_BLOCK_SYMBOLS * block
        mask[first:first + PILOT_BLOCK_SYMBOLS] = True
    return mask


# ------------------------------------------------------------------
# PL scrambling sequence
# ------------------------------------------------------------------
X_FEEDBACK_MASK = (1 << 0) | (1 << 7)
Y_FEEDBACK_MASK = (1 << 0) | (1 << 5) | (1 << 7) | (1 << 10)
X_SHIFTED_MASK  = (1 << 4) | (1 << 6) | (1 << 15)
Y_SHIFTED_MASK  = (1 << 5) | (1 << 6) | sum(1 << k for k in range(8, 16))
Y_START         = (1 << 18) - 1


def step_register(state, feedback_mask):
    feedback = (state & feedback_mask).bit_count() & 1
    return (state >> 1) | (feedback << 17)


def seed_for_code(code):
    """x register after `code` steps from x(0)=1, the SEED of scrambling code `code`."""
    if not 0 <= code < GOLD_PERIOD:
        raise ValueError(f"scrambling code {code} out of range")
    state = 1
    for _ in range(code):
        state = step_register(state, X_FEEDBACK_MASK)
    return state


def scrambling_sequence(seed, length):
    if not 0 <= seed < (1 << 18):
        raise ValueError(f"seed 0x{seed:x} is wider than 18 bits")
    x = seed
    y = Y_START
    values = np.empty(length, dtype=np.int64)
    for index in range(length):
        z0 = (x ^ y) & 1
        z1 = ((x & X_SHIFTED_MASK).bit_count() ^ (y & Y_SHIFTED_MASK).bit_count()) & 1
        values[index] = 2 * z1 + z0
        x = step_register(x, X_FEEDBACK_MASK)
        y = step_register(y, Y_FEEDBACK_MASK)
    return values


# ------------------------------------------------------------------
# Quarter-turn rotation with saturated negation
# ------------------------------------------------------------------
def negate(values):
    values = np.asarray(values, dtype=np.int64)
    return np.where(values == -128, 127, -values)


def derotate(i, q, r):
    """Multiply by exp(-j R pi/2), as the descrambler does."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    r = np.asarray(r)
    out_i = np.select([r == 0, r == 1, r == 2, r == 3], [i, q, negate(i), negate(q)])
    out_q = np.select([r == 0, r == 1, r == 2, r == 3], [q, negate(i), negate(q), i])
    return out_i, out_q


def rotate(i, q, r):
    """Multiply by exp(+j R pi/2), as the transmitter does."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    r = np.asarray(r)
    out_i = np.select([r == 0, r == 1, r == 2, r == 3], [i, negate(q), negate(i), q])
    out_q = np.select([r == 0, r == 1, r == 2, r == 3], [q, i, negate(q), negate(i)])
    return out_i, out_q


def descramble_frame(i, q, seed):
    return derotate(i, q, scrambling_sequence(seed, len(i)))


def drop_pilots(i, q, geometry):
    data = ~pilot_mask(geometry)
    return np.asarray(i)[data], np.asarray(q)[data]


# ------------------------------------------------------------------
# Max-log demapper
# ------------------------------------------------------------------
def demap_distances(i, q, points):
    """D_b for every symbol and label bit, shape (symbols, bits)."""
    points = np.asarray(points, dtype=np.int64)
    bits = int(len(points)).bit_length() - 1
    i = np.asarray(i, dtype=np.int64)[:, None]
    q = np.asarray(q, dtype=np.int64)[:, None]
    x = points[:, 0][None, :]
    y = points[:, 1][None, :]
    metrics = 2 * (i * x + q * y) - (x * x + y * y)

    labels = np.arange(len(points))
    distances = np.empty((metrics.shape[0], bits), dtype=np.int64)
    for bit in range(bits):
        ones = ((labels >> (bits - 1 - bit)) & 1).astype(bool)
        distances[:, bit] = metrics[:, ~ones].max(axis=1) - metrics[:, ones].max(axis=1)
    return distances


def scale_llr(distances, scale):
    if not 0 <= scale <= 255:
        raise ValueError(f"scale {scale} is wider than 8 bits")
    scaled = (np.asarray(distances, dtype=np.int64) * scale) >> SCALE_SHIFT
    return np.clip(scaled, -LLR_LIMIT, LLR_LIMIT)


def demap(i, q, points, scale):
    return scale_llr(demap_distances(i, q, points), scale)


# ------------------------------------------------------------------
# Bit deinterleaver and word packing
# ------------------------------------------------------------------
def deinterleave(llrs, geometry):
    """Rows of label-bit LLRs to code order, length code_bits."""
    llrs = np.asarray(llrs, dtype=np.int64)
    if llrs.shape != (geometry.rows, geometry.bits_per_symbol):
        raise ValueError(f"expected {geometry.rows} rows of {geometry.bits_per_symbol} LLRs, got {llrs.shape}")
    code = np.zeros(geometry.code_bits, dtype=np.int64)
    rows = np.arange(geometry.rows)
    for bit in range(geometry.bits_per_symbol):
        code[geometry.code_position(rows, bit)] = llrs[:, bit]
    return code


def pack_words(code_llrs, words):
    """Code-order LLRs to 64-bit words, LLR k of word w in bits 4k+3..4k, pad LLRs 0."""
    padded = np.zeros(words * WORD_LLRS, dtype=np.int64)
    padded[:len(code_llrs)] = code_llrs
    nibbles = (padded.reshape(words, WORD_LLRS) & 0xF).astype(np.uint64)
    shifts = (np.arange(WORD_LLRS, dtype=np.uint64) * np.uint64(4))[None, :]
    packed = np.bitwise_or.reduce(nibbles << shifts, axis=1)
    return [int(value) for value in packed]


def unpack_words(words, code_bits=None):
    """64-bit words back to signed code-order LLRs (pads included unless code_bits is given)."""
    values = np.array(words, dtype=np.uint64)[:, None]
    shifts = (np.arange(WORD_LLRS, dtype=np.uint64) * np.uint64(4))[None, :]
    nibbles = ((values >> shifts) & np.uint64(0xF)).astype(np.int64).reshape(-1)
    llrs = np.where(nibbles >= 8, nibbles - 16, nibbles)
    return llrs if code_bits is None else llrs[:code_bits]


# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------
def lane_frame(i, q, pls, seed, scale):
    """Symbols of one frame after the PLHEADER, pilots included, to its words in index order."""
    geometry = frame_geometry(pls)
    if len(i) != geometry.frame_symbols or len(q) != geometry.frame_symbols:
        raise ValueError(f"frame 0x{pls:02x} has {geometry.frame_symbols} symbols, got {len(i)}")
    data_i, data_q = drop_pilots(*descramble_frame(i, q, seed), geometry)
    llrs = demap(data_i, data_q, geometry.points, scale)
    return pack_words(deinterleave(llrs, geometry), geometry.words)


@dataclasses.dataclass
class LaneEvent:
    kind: str
    pls: int
    first_symbol: int
    words: list = dataclasses.field(default_factory=list)


def lane_stream(symbols, seed, scale):
    """Run a symbol stream of (i, q, pls, sof) through the lane.

    Every sof opens a frame. A supported frame gives a 'frame' event when complete, or an
    'abort' event when the next sof arrives early or the stream ends. Dummy and unsupported
    frames give a 'skip' event. Symbols outside a frame are ignored.
    """
    events = []
    starts = [index for index, symbol in enumerate(symbols) if symbol[3]]
    for position, first in enumerate(starts):
        pls = symbols[first][2]
        following = starts[position + 1] if position + 1 < len(starts) else len(symbols)
        if frame_kind(pls) != "supported":
            events.append(LaneEvent("skip", pls, first))
            continue
        length = frame_geometry(pls).frame_symbols
        if following - first < length:
            events.append(LaneEvent("abort", pls, first))
            continue
        frame = symbols[first:first + length]
        i = [symbol[0] for symbol in frame]
        q = [symbol[1] for symbol in frame]
        events.append(LaneEvent("frame", pls, first, lane_frame(i, q, pls, seed, scale)))
    return events


# ------------------------------------------------------------------
# Transmitter for tests
# ------------------------------------------------------------------
def interleave(bits, geometry):
    """Code-order bits to rows of labels (rows, bits_per_symbol), written by column, read by row."""
    bits = np.asarray(bits, dtype=np.int64)
    if bits.shape != (geometry.code_bits,):
        raise ValueError(f"expected {geometry.code_bits} bits, got {bits.shape}")
    if geometry.columns == 0:
        return bits.reshape(geometry.rows, geometry.bits_per_symbol)
    matrix = bits.reshape(geometry.columns, geometry.rows)
    return matrix[list(geometry.column_order), :].T


def map_labels(labels, points):
    labels = np.asarray(labels, dtype=np.int64)
    bits = labels.shape[1]
    weights = 1 << np.arange(bits - 1, -1, -1)
    values = labels @ weights
    table = np.asarray(points, dtype=np.int64)
    return table[values, 0], table[values, 1]


def transmit_frame(bits, pls, seed, noise=None):
    """Code-order bits to received symbols (i, q) after the PLHEADER.

    noise is None or an integer array (frame_symbols, 2) added before scrambling, then
    clipped to 8 bits.
    """
    geometry = frame_geometry(pls)
    data_i, data_q = map_labels(interleave(bits, geometry), geometry.points)

    mask = pilot_mask(geometry)
    i = np.full(geometry.frame_symbols, PILOT_POINT[0], dtype=np.int64)
    q = np.full(geometry.frame_symbols, PILOT_POINT[1], dtype=np.int64)
    i[~mask] = data_i
    q[~mask] = data_q

    if noise is not None:
        noise = np.asarray(noise, dtype=np.int64)
        i = np.clip(i + noise[:, 0], -128, 127)
        q = np.clip(q + noise[:, 1], -128, 127)

    return rotate(i, q, scrambling_sequence(seed, geometry.frame_symbols))


# ------------------------------------------------------------------
# Stamps and release order
# ------------------------------------------------------------------
def stamp_older(a, b):
    return ((a - b) % STAMP_MODULUS) >= STAMP_HALF


def stamp_difference(a, b):
    return ((a - b + STAMP_HALF) % STAMP_MODULUS) - STAMP_HALF


def key_before(stamp_a, lane_a, stamp_b, lane_b):
    return stamp_older(stamp_a, stamp_b) or (stamp_a == stamp_b and lane_a < lane_b)


@dataclasses.dataclass(frozen=True)
class StoredFrame:
    lane: int
    start: int
    end: int
    aborted: bool = False


@dataclasses.dataclass(frozen=True)
class Release:
    index: int
    lane: int
    stamp: int
    passed: int


def release_order(frames, lanes, counter_start=0, margin=4, visible_delay=3):
    """Order in which stored frames leave the reorderer.

    frames: StoredFrame list. start is the cycle in which the frame's sym_sof was sampled
    at the lane port, end the cycle in which its last word is queued (or it is aborted or
    dropped, with aborted=True). lanes maps every enabled lane to (group, skew). The counter
    reads counter_start in cycle 0. A frame is seen by the reorderer from cycle
    start + visible_delay, and margin is M of the lane frontier C - M - SKEW.
    Returns Release records in queue order. A frame enters the queue in the cycle it passes.
    """
    if margin < visible_delay - 1:
        raise ValueError("margin must cover the cycles before the reorderer sees a frame")

    per_lane = {lane: [] for lane in lanes}
    for index, frame in enumerate(frames):
        if frame.lane not in lanes:
            raise ValueError(f"frame {index} is on disabled lane {frame.lane}")
        if frame.end < frame.start:
            raise ValueError(f"frame {index} ends before it starts")
        per_lane[frame.lane].append(index)
    for lane, indices in per_lane.items():
        indices.sort(key=lambda index: frames[index].start)
        starts = [frames[index].start for index in indices]
        if len(set(starts)) != len(starts):
            raise ValueError(f"two frames start in one cycle on lane {lane}")

    groups = {}
    for lane in sorted(lanes):
        groups.setdefault(lanes[lane][0], []).append(lane)

    def counter(cycle):
        return (counter_start + cycle) % STAMP_MODULUS

    def stamp(index):
        frame = frames[index]
        return (counter(frame.start) - lanes[frame.lane][1]) % STAMP_MODULUS

    def frontier(lane, cycle):
        return (counter(cycle) - margin - lanes[lane][1]) % STAMP_MODULUS

    def finished(index, cycle):
        frame = frames[index]
        return not frame.aborted and frame.end <= cycle

    def representative(lane, cycle):
        """Oldest frame of the lane not yet passed or removed, None while unseen (frontier)."""
        for index in per_lane[lane]:
            frame = frames[index]
            if index in passed or (frame.aborted and frame.end <= cycle):
                continue
            return index if frame.start + visible_delay <= cycle else None
        return None

    passed = set()
    releases = []
    waiting = {index for index, frame in enumerate(frames) if not frame.aborted}
    cycle = min((frame.start + visible_delay for frame in frames), default=0)

    # Event times in ascending order, so that idle stretches are skipped
    event_times = sorted({frame.start + visible_delay for frame in frames}
                         | {frame.end for frame in frames})

    while waiting:
        entered = []
        thresholds = []

        for members in groups.values():
            representatives = {lane: representative(lane, cycle) for lane in members}

            # At most one frame of the group passes
            for lane in members:
                candidate = representatives[lane]
                if candidate is None or not finished(candidate, cycle):
                    continue
                candidate_stamp = stamp(candidate)
                passes = True
                for other in members:
                    if other == lane:
                        continue
                    rival = representatives[other]
                    if rival is not None:
                        passes &= key_before(candidate_stamp, lane, stamp(rival), other)
                        continue
                    edge = frontier(other, cycle)
                    if not key_before(candidate_stamp, lane, edge, other):
                        passes = False
                        wait = stamp_difference(candidate_stamp, edge) + (0 if lane < other else 1)
                        thresholds.append(cycle + wait)
                if passes:
                    entered.append(candidate)
                    break

        # Groups passing in one cycle enter the release queue in lane order
        for index in sorted(entered, key=lambda index: frames[index].lane):
            passed.add(index)
            releases.append(Release(index, frames[index].lane, stamp(index), cycle))
            waiting.discard(index)

        if entered:
            cycle += 1
            continue

        upcoming = [time for time in event_times if time > cycle]
        upcoming += [time for time in thresholds if time > cycle]
        if not upcoming:
            raise RuntimeError(f"frames {sorted(waiting)} never leave")
        cycle = min(upcoming)

    return releases
