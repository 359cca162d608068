# ============================================================================
# bf_model.py   Bit-exact sample-time model of the beamformer
# ============================================================================

import math

LANES = 8
TILES = 4
HISTORY = 8
PERIOD_LIMIT = 65535
ACCUMULATOR_MASK = (1 << 20) - 1
SUM_MIN = -32767
SUM_MAX = 32767

QUARTER_WAVE = [math.floor(511 * math.sin(math.pi * i / 128) + 0.5) for i in range(65)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Words at the ports and in the tables
# ----------------------------------------------------------------------------

def adc_word(samples):
    word = 0
    for lane, (i, q) in enumerate(samples):
        word |= ((i & 0xFF) << 8 | (q & 0xFF)) << (16 * lane)
    return word


def table_value(tables, lane, entry, slot):
    word = tables[lane // 4][entry << 5 | slot]
    return word >> (16 * (lane % 4)) & 0xFFFF


def set_table_value(tables, lane, entry, slot, value):
    index = entry << 5 | slot
    shift = 16 * (lane % 4)
    word = tables[lane // 4][index] & ~(0xFFFF << shift)
    tables[lane // 4][index] = word | (value & 0xFFFF) << shift


def empty_tables():
    return [[0] * 256, [0] * 256]


# ----------------------------------------------------------------------------
# Delay and arithmetic steps
# ----------------------------------------------------------------------------

def zone(period, zone_starts):
    return 1 + sum(1 for start in zone_starts if period >= start)


def load(start_delay):
    return start_delay << 4


def advance(accumulator, increment):
    return (accumulator + signed(increment, 16)) & ACCUMULATOR_MASK


def visible(delay, history):
    return delay <= history


def cos_sin(phase):
    quadrant = phase >> 6
    rest = phase & 63
    near = QUARTER_WAVE[rest]
    far = QUARTER_WAVE[64 - rest]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def rotate(i, q, cosine, sine):
    return i * cosine - q * sine, i * sine + q * cosine


def round_half_up(total):
    return (total + 8) >> 4


def saturate(value):
    return max(SUM_MIN, min(SUM_MAX, value))


def scale(total):
    return saturate(round_half_up(total))


# ----------------------------------------------------------------------------
# Block in sample time
# ----------------------------------------------------------------------------

class Beamformer:
    """State of the block at step granularity, for acquired lines.

    Buffers and accumulators keep their contents across lines, as the SRAMs
    and tile registers do. A power-up generator (random.Random) fills them with
    arbitrary values, which no sum may depend on.
    """

    def __init__(self, elements, tables, zone_starts, power_up=None, gates_open=False):
        if elements not in (48, 64):
            raise ValueError(f"ELEMENTS must be 48 or 64, not {elements}")
        if len(tables) != 2 or any(len(table) != 256 for table in tables) or len(zone_starts) != 6:
            raise ValueError("two tables of 256 words and six zone starts are needed")
        self.slots = elements // 2
        self.tables = tables
        self.zone_starts = list(zone_starts)
        fill = power_up.getrandbits if power_up else (lambda bits: 0)
        self.buffer = [[[fill(16) for _ in range(HISTORY)] for _ in range(32)] for _ in range(LANES)]
        self.accumulators = [[fill(20) for _ in range(32)] for _ in range(LANES)]
        self.sums = [[0, 0] for _ in range(TILES)]
        self.slot = self.slots - 1
        self.period = 0
        self.write_pointer = fill(3)
        self.pending = False
        self.acquired = False

        # With test_mode high every clock gate is open, so each update is
        # written to all accumulators of the lane, and the next element reads
        # the value of the step before. This holds for steps in consecutive
        # cycles only.
        self.gates_open = gates_open
        self.last_update = [0] * LANES

    def line_start(self):
        self.pending = True

    def next_frame(self):
        if self.pending:
            self.pending = False
            self.acquired = True
            self.slot = 0
            self.period = 0
            self.write_pointer = (self.write_pointer + 1) % HISTORY
        elif self.slot == self.slots - 1:
            self.slot = 0
            self.period = min(self.period + 1, PERIOD_LIMIT)
            self.write_pointer = (self.write_pointer + 1) % HISTORY
        else:
            self.slot += 1

    def step(self, word):
        self.next_frame()
        slot = self.slot
        period = self.period
        pointer = self.write_pointer

        for lane in range(LANES):
            self.buffer[lane][slot][pointer] = word >> (16 * lane) & 0xFFFF
        if not self.acquired:
            return []

        entry = 0 if period == 0 else zone(period, self.zone_starts)
        history = min(period, HISTORY - 1)
        if slot % 8 == 0:
            self.sums = [[0, 0] for _ in range(TILES)]

        for lane in range(LANES):
            value = table_value(self.tables, lane, entry, slot)
            if period == 0:
                accumulator = load(value)
            elif self.gates_open:
                accumulator = advance(self.last_update[lane], value)
            else:
                accumulator = advance(self.accumulators[lane][slot], value)
            self.accumulators[lane][slot] = accumulator
            self.last_update[lane] = accumulator

            delay = accumulator >> 17
            phase = accumulator >> 9 & 0xFF
            if visible(delay, history):
                sample = self.buffer[lane][slot][(pointer - delay) % HISTORY]
            else:
                sample = 0
            cosine, sine = cos_sin(phase)
            rotated_i, rotated_q = rotate(signed(sample >> 8, 8), signed(sample, 8), cosine, sine)
            self.sums[lane // 2][0] += rotated_i
            self.sums[lane // 2][1] += rotated_q

        if slot % 8 != 7:
            return []
        subarray = slot // 8
        return [(tile << 2 | subarray, scale(total_i), scale(total_q))
                for tile, (total_i, total_q) in enumerate(self.sums)]


def line_sums(elements, tables, zone_starts, samples, gates_open=False):
    """Sums of one acquired line, in output order, as (tag, I, Q)."""
    block = Beamformer(elements, tables, zone_starts, gates_open=gates_open)
    block.line_start()
    sums = []
    for word in samples:
        sums.extend(block.step(word))
    return sums
