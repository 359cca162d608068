# ============================================================================
# test_model.py   Physics and arithmetic tests of the reference model
# ============================================================================

import cmath
import math
import random

import pytest

import bf_model
from bf_model import adc_word, empty_tables, line_sums, set_table_value, signed

ELEMENTS = 64
SLOTS = ELEMENTS // 2
NO_ZONES = [0xFFFF] * 6
QUARTER = 1 << 15


# ----------------------------------------------------------------------------
# Wrong variants
# ----------------------------------------------------------------------------

def conjugate_rotate(i, q, cosine, sine):
    return i * cosine + q * sine, -i * sine + q * cosine


def wrapping_saturate(value):
    return signed(value, 16)


def asymmetric_saturate(value):
    return max(-32768, min(32767, value))


def round_half_away(total):
    magnitude = (abs(total) + 8) >> 4
    return magnitude if total >= 0 else -magnitude


def round_half_even(total):
    return round(total / 16)


def unwrapped_advance(accumulator, increment):
    return accumulator + signed(increment, 16)


def late_visible(delay, history):
    return delay < history


def unmasked_visible(delay, history):
    return True


def late_zone(period, zone_starts):
    return 1 + sum(1 for start in zone_starts if period > start)


def highest_zone(period, zone_starts):
    passed = [z for z, start in enumerate(zone_starts, 2) if period >= start]
    return max(passed, default=1)


def kept_line_start(self):
    self.acquired = True


original_step = bf_model.Beamformer.step


def reversed_step(self, word):
    return original_step(self, word)[::-1]


def check(monkeypatch, variant, body):
    """Run body on the model, or on a wrong variant, where it must fail."""
    if variant is None:
        body()
        return
    name, wrong = variant
    monkeypatch.setattr(f"bf_model.{name}", wrong)
    with pytest.raises(AssertionError):
        body()


def variants(**wrong):
    return pytest.mark.parametrize(
        "variant", [None] + list(wrong.values()), ids=["model"] + list(wrong))


# ----------------------------------------------------------------------------
# Line building
# ----------------------------------------------------------------------------

def element_place(tile, subarray, index):
    return 2 * tile + index // 8, 8 * subarray + index % 8


def constant_line(periods, samples):
    """Line in which element (lane, slot) sees samples[(lane, slot)] every period."""
    words = []
    for _ in range(periods):
        for slot in range(SLOTS):
            words.append(adc_word([samples.get((lane, slot), (0, 0)) for lane in range(8)]))
    return words


def by_period(sums):
    periods = {}
    for number, (tag, i, q) in enumerate(sums):
        periods.setdefault(number // 16, {})[tag] = (i, q)
    return periods


# ----------------------------------------------------------------------------
# Coherent gain of a sampled carrier
# ----------------------------------------------------------------------------

def carrier_sample(amplitude, arrival):
    # I at t and Q a quarter period later of amplitude x cos(2 pi (t - arrival))
    return (round(amplitude * math.cos(2 * math.pi * arrival)),
            round(amplitude * math.cos(2 * math.pi * (0.25 - arrival))))


@variants(conjugate=("rotate", conjugate_rotate))
def test_two_elements_add(monkeypatch, variant):
    def body():
        tables = empty_tables()
        set_table_value(tables, 0, 0, 0, QUARTER >> 4)
        early = carrier_sample(100, 0.0)
        late = carrier_sample(100, 0.25)
        assert early == (100, 0) and late == (0, 100)

        alone = line_sums(ELEMENTS, tables, NO_ZONES, constant_line(2, {(0, 0): early}))
        both = line_sums(ELEMENTS, tables, NO_ZONES, constant_line(2, {(0, 0): early, (0, 1): late}))
        single = abs(complex(*alone[0][1:]))
        pair = complex(*both[0][1:])
        assert single > 3000
        assert abs(pair) == pytest.approx(2 * single, rel=0.01)
        assert pair.real == 0 and pair.imag > 0

    check(monkeypatch, variant, body)


@variants(conjugate=("rotate", conjugate_rotate))
def test_subarray_coherent_gain(monkeypatch, variant):
    # Each element's delay is reached by its start delay and three periods of
    # its zone-1 increment, then held by zero increments from zone 2 on.
    rng = random.Random(11)
    amplitude = 60
    target = 7.0
    settle = 3
    zones = [settle + 1] + [0xFFFF] * 5
    tables = empty_tables()
    samples = {}
    for lane in range(8):
        for slot in range(SLOTS):
            arrival = rng.uniform(0, 6)
            delay = round((target - arrival) * (1 << 17))
            increment = rng.randint(-8000, 8000)
            start = round((delay - settle * increment) / 16)
            set_table_value(tables, lane, 0, slot, start)
            set_table_value(tables, lane, 1, slot, increment)
            samples[(lane, slot)] = carrier_sample(amplitude, arrival)

    def body():
        periods = 10
        full = by_period(line_sums(ELEMENTS, tables, zones, constant_line(periods, samples)))
        singles = {}
        for index in range(16):
            chosen = {}
            for tile in range(4):
                for subarray in range(4):
                    place = element_place(tile, subarray, index)
                    chosen[place] = samples[place]
            single = by_period(line_sums(ELEMENTS, tables, zones, constant_line(periods, chosen)))
            for tag, value in single[periods - 1].items():
                singles.setdefault(tag, []).append(abs(complex(*value)))

        # From period 7 on every element reads a sample of the line
        direction = cmath.rect(1, 2 * math.pi * target)
        for period in range(7, periods):
            for tag, value in full[period].items():
                one = sum(singles[tag]) / 16
                assert one == pytest.approx(amplitude * 511 / 16, rel=0.02)
                gain = abs(complex(*value)) / one
                assert gain == pytest.approx(16, abs=0.3)
                assert abs(cmath.phase(complex(*value) / direction)) < 0.05

    check(monkeypatch, variant, body)


# ----------------------------------------------------------------------------
# Saturation at full scale
# ----------------------------------------------------------------------------

@variants(wrapping=("saturate", wrapping_saturate), asymmetric=("saturate", asymmetric_saturate))
def test_saturation(monkeypatch, variant):
    def body():
        tables = empty_tables()
        samples = {}
        patterns = [(127, 0), (-128, 0), (0, 127), (0, -128)]
        for subarray, pattern in enumerate(patterns):
            for index in range(16):
                samples[element_place(0, subarray, index)] = pattern
        samples[element_place(1, 0, 0)] = (127, 0)
        sums = line_sums(ELEMENTS, tables, NO_ZONES, constant_line(1, samples))
        values = {tag: (i, q) for tag, i, q in sums}
        assert values[0] == (32767, 0)
        assert values[1] == (-32767, 0)
        assert values[2] == (0, 32767)
        assert values[3] == (0, -32767)
        assert values[4] == (4056, 0)
        assert bf_model.round_half_up(16 * 127 * 511) == 64897

    check(monkeypatch, variant, body)


@variants(wrapping=("saturate", wrapping_saturate))
def test_saturation_after_rotation(monkeypatch, variant):
    # At p = 64 the rotated I is -511 Q, so Q = -128 drives I to the top.
    def body():
        tables = empty_tables()
        samples = {}
        for index in range(16):
            lane, slot = element_place(2, 1, index)
            set_table_value(tables, lane, 0, slot, QUARTER >> 4)
            samples[(lane, slot)] = (127, -128)
        sums = line_sums(ELEMENTS, tables, NO_ZONES, constant_line(1, samples))
        values = {tag: (i, q) for tag, i, q in sums}
        assert values[2 << 2 | 1] == (32767, 32767)

    check(monkeypatch, variant, body)


def split(total):
    # Sixteen sample components of at most 128 in magnitude that add up to total
    parts = []
    for _ in range(16):
        part = max(-128, min(127, total - sum(parts)))
        parts.append(part)
    assert sum(parts) == total
    return parts


# A sum of I of -1026 at p = 0 rounds to -32768, which fits 16 bits but is
# still raised to -32767.
@variants(asymmetric=("saturate", asymmetric_saturate), wrapping=("saturate", wrapping_saturate))
def test_saturation_in_range_minimum(monkeypatch, variant):
    def body():
        assert bf_model.round_half_up(511 * -1026) == -32768
        assert bf_model.round_half_up(511 * -1025) == -32736
        tables = empty_tables()
        samples = {}
        patterns = [(-1026, 0), (0, -1026), (-1026, -1026), (-1025, 1026)]
        for subarray, (total_i, total_q) in enumerate(patterns):
            for index, (part_i, part_q) in enumerate(zip(split(total_i), split(total_q))):
                samples[element_place(3, subarray, index)] = (part_i, part_q)
        sums = line_sums(ELEMENTS, tables, NO_ZONES, constant_line(1, samples))
        values = {tag: (i, q) for tag, i, q in sums}
        assert values[3 << 2 | 0] == (-32767, 0)
        assert values[3 << 2 | 1] == (0, -32767)
        assert values[3 << 2 | 2] == (-32767, -32767)
        assert values[3 << 2 | 3] == (-32736, 32767)
        assert all(-32767 <= value <= 32767 for tag, i, q in sums for value in (i, q))

    check(monkeypatch, variant, body)


# ----------------------------------------------------------------------------
# Round half up
# ----------------------------------------------------------------------------

@variants(away=("round_half_up", round_half_away), even=("round_half_up", round_half_even))
def test_round_half_up(monkeypatch, variant):
    # With p = 0 a sum is 511 times the sum of I, and 511 x 8 = 16 x 255 + 8.
    cases = {8: 256, -8: -255, 24: 767, -24: -766, 7: 224, -7: -224, 40: 1278, -40: -1277}

    def body():
        assert bf_model.round_half_up(8) == 1
        assert bf_model.round_half_up(-8) == 0
        assert bf_model.round_half_up(-24) == -1
        tables = empty_tables()
        samples = {}
        for number, total in enumerate(cases):
            tile, subarray = divmod(number, 4)
            samples[element_place(tile, subarray, 0)] = (total // 2, total - total // 2)
            samples[element_place(tile, subarray, 9)] = (total - total // 2, total // 2)
        sums = line_sums(ELEMENTS, tables, NO_ZONES, constant_line(1, samples))
        values = {tag: (i, q) for tag, i, q in sums}
        for number, rounded in enumerate(cases.values()):
            tile, subarray = divmod(number, 4)
            assert values[tile << 2 | subarray] == (rounded, rounded)

    check(monkeypatch, variant, body)


# ----------------------------------------------------------------------------
# Single-element probes
# ----------------------------------------------------------------------------

def probe(tables, zones, periods, samples_of_period, gates_open=False):
    """Sums of tile 0 subarray 0, where only lane 0 slot 0 is nonzero.

    The buffers start with power-up contents, so a read from before the line
    start shows.
    """
    words = []
    for period in range(periods):
        for slot in range(SLOTS):
            lanes = [(0, 0)] * 8
            if slot == 0:
                lanes[0] = samples_of_period(period)
            words.append(adc_word(lanes))
    block = bf_model.Beamformer(ELEMENTS, tables, zones, power_up=random.Random(3), gates_open=gates_open)
    block.line_start()
    sums = [value for word in words for value in block.step(word)]
    return [(i, q) for tag, i, q in sums if tag == 0]


def expected_probe(accumulators, samples_of_period):
    result = []
    for period, accumulator in enumerate(accumulators):
        delay = accumulator >> 17
        if delay > period:
            result.append((0, 0))
            continue
        i, q = samples_of_period(period - delay)
        cosine, sine = bf_model.cos_sin(accumulator >> 9 & 0xFF)
        result.append((bf_model.scale(i * cosine - q * sine), bf_model.scale(i * sine + q * cosine)))
    return result


# ----------------------------------------------------------------------------
# Accumulator wrap
# ----------------------------------------------------------------------------

@variants(unwrapped=("advance", unwrapped_advance))
@pytest.mark.parametrize("start, increment", [(0xFFFF, 16), (0, -1), (0xF123, 32767), (0x0456, -32768)])
def test_accumulator_wrap(monkeypatch, variant, start, increment):
    periods = 12

    def samples_of_period(period):
        return (20 + 5 * period, -40)

    def body():
        tables = empty_tables()
        set_table_value(tables, 0, 0, 0, start)
        for entry in range(1, 8):
            set_table_value(tables, 0, entry, 0, increment)
        accumulators = [(start * 16 + period * increment) % (1 << 20) for period in range(periods)]
        assert probe(tables, NO_ZONES, periods, samples_of_period) == expected_probe(accumulators, samples_of_period)

    check(monkeypatch, variant, body)


# ----------------------------------------------------------------------------
# Open clock gates
# ----------------------------------------------------------------------------

def own_accumulator_step(self, word):
    self.gates_open = False
    return original_step(self, word)


@variants(own=("Beamformer.step", own_accumulator_step))
def test_open_gates(monkeypatch, variant):
    # Every update is written to all accumulators of the lane, so slot 0
    # continues from the value that slot S-1 left in the period before.
    periods = 10
    rng = random.Random(11)
    starts = [rng.getrandbits(16) for _ in range(SLOTS)]
    increments = [rng.randint(-9000, 9000) for _ in range(SLOTS)]

    def samples_of_period(period):
        return (90 - 7 * period, 35 + 3 * period)

    def body():
        tables = empty_tables()
        for slot in range(SLOTS):
            set_table_value(tables, 0, 0, slot, starts[slot])
            set_table_value(tables, 0, 1, slot, increments[slot])
        accumulators = []
        value = 0
        for period in range(periods):
            for slot in range(SLOTS):
                if period == 0:
                    value = starts[slot] << 4
                else:
                    value = (value + increments[slot]) % (1 << 20)
                if slot == 0:
                    accumulators.append(value)
        assert probe(tables, NO_ZONES, periods, samples_of_period, gates_open=True) == \
            expected_probe(accumulators, samples_of_period)

    check(monkeypatch, variant, body)


# ----------------------------------------------------------------------------
# History mask
# ----------------------------------------------------------------------------

@variants(late=("visible", late_visible), unmasked=("visible", unmasked_visible))
def test_history_mask(monkeypatch, variant):
    # Element k of each subarray has coarse delay k mod 8, and the buffers hold
    # power-up contents, so a read from before the line start shows.
    periods = 10
    tables = empty_tables()
    for lane in range(8):
        for slot in range(SLOTS):
            set_table_value(tables, lane, 0, slot, ((lane + slot) % 8) << 13)

    def sample(lane, slot, period):
        return (1 + period, lane + slot)

    def body():
        block = bf_model.Beamformer(ELEMENTS, tables, NO_ZONES, power_up=random.Random(5))
        block.line_start()
        for period in range(periods):
            for slot in range(SLOTS):
                block.step(adc_word([sample(lane, slot, period) for lane in range(8)]))
                for lane in range(8):
                    delay = (lane + slot) % 8
                    accumulator = block.accumulators[lane][slot]
                    assert accumulator >> 17 == delay
                    cell = block.buffer[lane][slot][(block.write_pointer - delay) % 8]
                    seen = (signed(cell >> 8, 8), signed(cell, 8))
                    if delay <= period:
                        assert seen == sample(lane, slot, period - delay)

        words = [adc_word([sample(lane, slot, period) for lane in range(8)])
                 for period in range(periods) for slot in range(SLOTS)]
        powered = bf_model.Beamformer(ELEMENTS, tables, NO_ZONES, power_up=random.Random(6))
        powered.line_start()
        sums = [value for word in words for value in powered.step(word)]
        expected = []
        for period in range(periods):
            for subarray in range(4):
                for tile in range(4):
                    total = [0, 0]
                    for index in range(16):
                        lane, slot = element_place(tile, subarray, index)
                        delay = (lane + slot) % 8
                        if delay <= period:
                            i, q = sample(lane, slot, period - delay)
                            total[0] += 511 * i
                            total[1] += 511 * q
                    expected.append((tile << 2 | subarray, bf_model.scale(total[0]), bf_model.scale(total[1])))
        assert sums == expected

    check(monkeypatch, variant, body)


# ----------------------------------------------------------------------------
# Zone sequencing
# ----------------------------------------------------------------------------

ZONE_CASES = {
    "increasing": ([2, 4, 5, 7, 9, 11], [0, 1, 2, 2, 3, 4, 4, 5, 5, 6, 6, 7, 7, 7], ["late"]),
    "unordered": ([3, 5, 5, 8, 0xFFFF, 10], [0, 1, 1, 2, 2, 4, 4, 4, 5, 5, 6, 6, 6, 6], ["late", "highest"]),
    "early": ([1, 0, 12, 12, 6, 6], [0, 3, 3, 3, 3, 3, 5, 5, 5, 5, 5, 5, 7, 7], ["late", "highest"]),
}
ZONE_VARIANTS = {"late": ("zone", late_zone), "highest": ("zone", highest_zone)}


# The highest passed zone equals the count only for increasing starts, so
# that variant is run against the other cases alone.
@pytest.mark.parametrize("zones, sequence, variant", [
    pytest.param(zones, sequence, variant and ZONE_VARIANTS[variant], id=f"{case}-{variant or 'model'}")
    for case, (zones, sequence, wrong) in ZONE_CASES.items()
    for variant in [None] + wrong
])
def test_zone_sequence(monkeypatch, variant, zones, sequence):
    # Entry e increments the phase by 3 e steps, so every period shows its entry.
    periods = len(sequence)

    def samples_of_period(period):
        return (127, 0)

    def body():
        tables = empty_tables()
        set_table_value(tables, 0, 0, 0, 0x0100)
        for entry in range(1, 8):
            set_table_value(tables, 0, entry, 0, 3 * entry << 9)
        accumulators = []
        accumulator = 0x0100 << 4
        for period, entry in enumerate(sequence):
            if period:
                accumulator += 3 * entry << 9
            accumulators.append(accumulator)
        assert [bf_model.zone(period, zones) for period in range(1, periods)] == sequence[1:]
        assert probe(tables, zones, periods, samples_of_period) == expected_probe(accumulators, samples_of_period)

    check(monkeypatch, variant, body)


# ----------------------------------------------------------------------------
# Independence of line history
# ----------------------------------------------------------------------------

def random_tables(rng):
    return [[rng.getrandbits(64) for _ in range(256)] for _ in range(2)]


def random_line(rng, length):
    return [rng.getrandbits(128) for _ in range(length)]


@variants(unmasked=("visible", unmasked_visible), kept=("Beamformer.line_start", kept_line_start))
def test_line_history(monkeypatch, variant):
    rng = random.Random(7)
    tables = random_tables(rng)
    zones = [2, 3, 5, 6, 8, 9]
    lines = [random_line(rng, length) for length in (9 * SLOTS + 13, 3 * SLOTS, 5 * SLOTS + 30, 12 * SLOTS + 1)]

    def body():
        alone = [line_sums(ELEMENTS, tables, zones, line) for line in lines]
        block = bf_model.Beamformer(ELEMENTS, tables, zones, power_up=random.Random(8))
        for word in random_line(rng, 50):
            block.step(word)
        for line, expected in zip(lines, alone):
            block.line_start()
            sums = [value for word in line for value in block.step(word)]
            assert sums == expected

    check(monkeypatch, variant, body)


# ----------------------------------------------------------------------------
# Output order and partial subarrays
# ----------------------------------------------------------------------------

@variants(reversed=("Beamformer.step", reversed_step))
@pytest.mark.parametrize("elements", [64, 48])
def test_output_order(monkeypatch, variant, elements):
    # A line that ends inside a subarray gives no sum for that subarray.
    rng = random.Random(9)
    tables = random_tables(rng)
    slots = elements // 2
    subarrays = elements // 16

    def body():
        for extra in (0, 7, 8, 13, slots - 1):
            line = random_line(rng, 2 * slots + extra)
            tags = [tag for tag, i, q in line_sums(elements, tables, NO_ZONES, line)]
            expected = [tile << 2 | subarray
                        for period in range(3) for subarray in range(subarrays) for tile in range(4)
                        if period < 2 or 8 * subarray + 7 < extra]
            assert tags == expected

    check(monkeypatch, variant, body)
