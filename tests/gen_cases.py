#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Test cases for the beamformer testbench
# ============================================================================

import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

from bf_model import (Beamformer, adc_word, empty_tables, line_sums, round_half_up,  # noqa: E402
                      saturate, set_table_value)

CASES = ROOT / "tests" / "cases"


def read_elements():
    package = ROOT / "rtl" / "bf_pkg.sv"
    pattern = r"^\s*localparam\s+int\s+ELEMENTS\s*=\s*(\d+)\s*;"
    match = re.search(pattern, package.read_text(), re.MULTILINE)
    if match is None:
        sys.exit(f"gen_cases.py: no ELEMENTS parameter in {package}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_hex(directory, name, case, width, words):
    digits = (width + 3) // 4
    text = [f"// tests/gen_cases.py, case {case}, {name}"]
    for word in words:
        if not 0 <= word < 1 << width:
            raise ValueError(f"{case}/{name}: {word:#x} does not fit {width} bits")
        text.append(f"{word:0{digits}x}")
    (directory / name).write_text("\n".join(text) + "\n")


def sum_word(tag, i, q):
    return tag << 32 | (i & 0xFFFF) << 16 | (q & 0xFFFF)


def write_case(case, elements, tables, zones, lines, gates_open=False):
    sums = [line_sums(elements, tables, zones, line, gates_open) for line in lines]
    require(all(-32768 not in (i, q) for expected in sums for tag, i, q in expected),
            f"{case}: an output word is -32768")
    directory = CASES / case
    directory.mkdir(parents=True, exist_ok=True)

    meta = [elements, len(lines), sum(map(len, lines)), sum(map(len, sums))]
    lengths = [count for line, expected in zip(lines, sums) for count in (len(line), len(expected))]
    write_hex(directory, "meta.hex", case, 32, meta)
    write_hex(directory, "tables.hex", case, 64, tables[0] + tables[1])
    write_hex(directory, "zones.hex", case, 16, zones)
    write_hex(directory, "lines.hex", case, 32, lengths)
    write_hex(directory, "samples.hex", case, 128, [word for line in lines for word in line])
    write_hex(directory, "sums.hex", case, 36, [sum_word(*value) for expected in sums for value in expected])
    return sums


def require(condition, message):
    if not condition:
        sys.exit(f"gen_cases.py: {message}")


def rounded_sums(elements, tables, zones, line):
    # (I, Q) of each sum of the line after rounding, before saturation
    block = Beamformer(elements, tables, zones)
    block.line_start()
    rounded = []
    for word in line:
        if block.step(word):
            rounded.extend((round_half_up(i), round_half_up(q)) for i, q in block.sums)
    return rounded


# ----------------------------------------------------------------------------
# Main tables, shared by the main and short cases
# ----------------------------------------------------------------------------

MAIN_ZONES = [2, 5, 9, 14, 20, 27]


def increment(rng):
    kind = rng.random()
    if kind < 0.3:
        return rng.randint(-600, 600)
    if kind < 0.7:
        return rng.randint(-6000, 6000)
    if kind < 0.95:
        return rng.randint(-32768, 32767)
    return rng.choice((-32768, 32767))


def main_tables(elements):
    # Lane plus slot sets the coarse delay of the start, so every lane sees
    # coarse delays 0 to 7 in period 0.
    rng = random.Random(1001)
    slots = elements // 2
    tables = empty_tables()
    for lane in range(8):
        for slot in range(32):
            start = ((lane + slot) % 8) << 13 | rng.getrandbits(13)
            set_table_value(tables, lane, 0, slot, start)
            for entry in range(1, 8):
                set_table_value(tables, lane, entry, slot, increment(rng))

    # Extremes and accumulator wraps in period 1
    set_table_value(tables, 0, 0, 0, 0x0000)
    set_table_value(tables, 7, 0, slots - 1, 0xFFFF)
    set_table_value(tables, 1, 0, 3, 0xFFFF)
    set_table_value(tables, 1, 1, 3, 32767)
    set_table_value(tables, 2, 0, 5, 0x0000)
    set_table_value(tables, 2, 1, 5, -32768)
    set_table_value(tables, 5, 0, 9, 0xFFF0)
    set_table_value(tables, 5, 1, 9, 256)
    return tables


def random_lines(elements, seed, shapes):
    rng = random.Random(seed)
    slots = elements // 2
    lines = []
    for periods, extra in shapes:
        lines.append([rng.getrandbits(128) for _ in range(periods * slots + extra)])
    return lines


def main_case(elements):
    # Lengths as (periods, extra slots): the first ends on a period, the
    # others inside a period, three of them inside a subarray.
    shapes = [(40, 0), (27, 13), (30, 16), (20, 5), (25, 23), (12, 17)]
    lines = random_lines(elements, 1002, shapes)
    lines[0][0] = adc_word([(127, -128)] * 4 + [(-128, 127)] * 4)
    lines[0][1] = adc_word([(-128, 127)] * 4 + [(127, -128)] * 4)
    write_case("main", elements, main_tables(elements), MAIN_ZONES, lines)


def short_case(elements):
    shapes = [(1, 0), (1, 9), (2, 0), (1, 20), (3, 0), (2, 7), (1, 1), (2, 15)]
    lines = random_lines(elements, 1003, shapes)
    write_case("short", elements, main_tables(elements), MAIN_ZONES, lines)


# ----------------------------------------------------------------------------
# Saturation and rounding halves
# ----------------------------------------------------------------------------

# Rotated sums of I and Q of one subarray, in sample units. A sum S gives
# floor((511 S + 8) / 16), which lies exactly on a half when S = 8 mod 16.
SATURATE_TARGETS = [
    (2032, 0), (-2048, 0), (0, 2032), (0, -2048),
    (2032, 2032), (-2048, -2048), (2032, -2048), (-2048, 2032),
    (8, -8), (-24, 24), (7, 9), (-8, 40),
    (1026, -1026), (1025, -1027), (56, -72), (0, 0),
]


def unrotate(quadrant, x, y):
    i, q = [(x, y), (y, -x), (-x, -y), (-y, x)][quadrant]
    return max(-128, min(127, i)), max(-128, min(127, q))


def spread(total, rng):
    base, rest = divmod(total, 16)
    values = [base + 1] * rest + [base] * (16 - rest)
    rng.shuffle(values)
    return values


def saturate_case(elements):
    # Every phase is a multiple of a quarter period, so each element's rotated
    # sample is 511 times a sample component, and increments are zero.
    rng = random.Random(1004)
    slots = elements // 2
    subarrays = elements // 16
    periods = 10
    tables = empty_tables()
    quadrants = {}
    for lane in range(8):
        for slot in range(32):
            quadrants[lane, slot] = rng.randrange(4)
            set_table_value(tables, lane, 0, slot, rng.randrange(8) << 13 | quadrants[lane, slot] << 11)

    lines = []
    for shift, sign in ((0, 1), (8, -1)):
        samples = {}
        for tile in range(4):
            for subarray in range(subarrays):
                x, y = SATURATE_TARGETS[(tile * subarrays + subarray + shift) % len(SATURATE_TARGETS)]
                for index, (x_part, y_part) in enumerate(zip(spread(sign * x, rng), spread(sign * y, rng))):
                    lane = 2 * tile + index // 8
                    slot = 8 * subarray + index % 8
                    samples[lane, slot] = unrotate(quadrants[lane, slot], x_part, y_part)
        lines.append([adc_word([samples[lane, slot] for lane in range(8)])
                      for _ in range(periods) for slot in range(slots)])

    zones = [1, 2, 3, 4, 5, 6]
    sums = [value for line in write_case("saturate", elements, tables, zones, lines) for value in line]
    for limit in (32767, -32767):
        require(any(i == limit for tag, i, q in sums), f"saturate: no I at {limit}")
        require(any(q == limit for tag, i, q in sums), f"saturate: no Q at {limit}")

    # Both I and Q must reach -32768 exactly after rounding, and below it
    rounded = [value for line in lines for value in rounded_sums(elements, tables, zones, line)]
    require([(saturate(i), saturate(q)) for i, q in rounded] == [(i, q) for tag, i, q in sums],
            "saturate: the rounded sums do not give the case sums")
    for part, name in ((0, "I"), (1, "Q")):
        require(any(value[part] == -32768 for value in rounded), f"saturate: no {name} rounds to -32768")
        require(any(value[part] < -32768 for value in rounded), f"saturate: no {name} below -32768")


# ----------------------------------------------------------------------------
# Sampled carrier
# ----------------------------------------------------------------------------

def carrier_sample(amplitude, arrival):
    return (round(amplitude * math.cos(2 * math.pi * arrival)),
            round(amplitude * math.cos(2 * math.pi * (0.25 - arrival))))


def carrier_case(elements):
    # Each element sees the carrier with its own arrival delay. Its start
    # delay and three periods of its zone-1 increment bring every element to
    # the same total delay, which zero increments then hold.
    rng = random.Random(1005)
    slots = elements // 2
    amplitude = 60
    target = 7.0
    settle = 3
    periods = 10
    zones = [settle + 1] + [0xFFFF] * 5
    tables = empty_tables()
    samples = {}
    for lane in range(8):
        for slot in range(slots):
            arrival = rng.uniform(0, 6)
            delay = round((target - arrival) * (1 << 17))
            step = rng.randint(-8000, 8000)
            set_table_value(tables, lane, 0, slot, round((delay - settle * step) / 16))
            set_table_value(tables, lane, 1, slot, step)
            samples[lane, slot] = carrier_sample(amplitude, arrival)

    def line(active):
        return [adc_word([samples[lane, slot] if active(lane, slot) else (0, 0) for lane in range(8)])
                for _ in range(periods) for slot in range(slots)]

    # The second line keeps only the first element of each subarray, as the
    # reference for the coherent gain.
    lines = [line(lambda lane, slot: True), line(lambda lane, slot: lane % 2 == 0 and slot % 8 == 0)]
    full, single = write_case("carrier", elements, tables, zones, lines)

    group = 4 * (elements // 16)
    for (tag, i, q), (_, i_one, q_one) in zip(full[-group:], single[-group:]):
        gain = abs(complex(i, q)) / abs(complex(i_one, q_one))
        require(15 < gain < 17, f"carrier: gain {gain:.2f} on tag {tag}")


# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

def test_mode_case(elements):
    # Sums with every clock gate open, for lines played without a drop
    shapes = [(10, 0), (8, 21)]
    lines = random_lines(elements, 1006, shapes)
    tables = main_tables(elements)
    sums = write_case("testmode", elements, tables, MAIN_ZONES, lines, gates_open=True)
    for line, expected in zip(lines, sums):
        closed = line_sums(elements, tables, MAIN_ZONES, line)
        differ = {tag for (tag, i, q), other in zip(expected, closed) if (tag, i, q) != other}
        require(len(differ) == 4 * (elements // 16), f"testmode: open gates change the sums of {len(differ)} tags only")


# ----------------------------------------------------------------------------
# Period count beyond 2,048
# ----------------------------------------------------------------------------

# The bench plays a line of LONG_ZONE + LONG_AFTER periods with zone 2 from
# period LONG_ZONE. Samples repeat every period and zone 1 adds nothing, so
# period n of that line gives the sums of period min(n, PERIOD_ZONE - 1) of
# the case line before zone 2, and of period PERIOD_ZONE + n - LONG_ZONE from
# it on. LONG_ZONE and LONG_AFTER are repeated in the bench, which reads
# PERIOD_ZONE from the case.
PERIOD_ZONE = 8
LONG_ZONE = 2048
LONG_AFTER = 6


def long_period(period):
    if period >= LONG_ZONE:
        return PERIOD_ZONE + period - LONG_ZONE
    return min(period, PERIOD_ZONE - 1)


def period_case(elements):
    rng = random.Random(1007)
    slots = elements // 2
    tables = empty_tables()
    for lane in range(8):
        for slot in range(32):
            set_table_value(tables, lane, 0, slot, rng.getrandbits(16))
            set_table_value(tables, lane, 2, slot, rng.choice((-1, 1)) * rng.randint(2000, 30000))
            for entry in range(3, 8):
                set_table_value(tables, lane, entry, slot, rng.getrandbits(16))
    zones = [PERIOD_ZONE] + [0xFFFF] * 5
    period = [rng.getrandbits(128) for _ in range(slots)]
    line = period * (PERIOD_ZONE + LONG_AFTER)
    sums = write_case("period", elements, tables, zones, [line])[0]

    group = 4 * (elements // 16)
    require(sums[(PERIOD_ZONE - 1) * group:PERIOD_ZONE * group] != sums[PERIOD_ZONE * group:(PERIOD_ZONE + 1) * group],
            "period: zone 2 does not change the sums")
    long_line = line_sums(elements, tables, [LONG_ZONE] + [0xFFFF] * 5, period * (LONG_ZONE + LONG_AFTER))
    mapped = [sums[long_period(number // group) * group + number % group] for number in range(len(long_line))]
    require(long_line == mapped, "period: the long line does not repeat the case line")


def main():
    elements = read_elements()
    main_case(elements)
    short_case(elements)
    saturate_case(elements)
    carrier_case(elements)
    test_mode_case(elements)
    period_case(elements)


if __name__ == "__main__":
    main()
