#!/usr/bin/env python3
"""Bit-accurate model of the extrapolator, with its accuracy run and unit test vectors."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import framer  # noqa: E402

AXES = 4
HISTORY_DEPTH = 256
SPAN_LIMIT = 254
LEAD_LIMIT = 16
POSITION_MASK = (1 << 48) - 1
INDEX_MASK = 0xFFFF
TIME_MASK = (1 << 24) - 1
FRACTION_BITS = 8

CORE_PERIOD_NS = framer.CORE_PERIOD_NS
SAMPLE_PERIOD_NS = 4 * 12.4
FULL_DOPPLER = 0.45
TURN = 1 << 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def latency_compensation(period_inc):
    """1.5 core cycles in samples, unsigned 16.8, from sample_period_inc (0.16)."""
    return (3 * period_inc + 256) >> 9


def strobe_time(sample_time_before, period_inc):
    """T_strobe from sample_time in the cycle before the pulse.

    The register in front of the subtraction holds sample_time one cycle old, so it takes
    1.5 cycles off; with the synchronizer's mean of 2.5 cycles this is the pin time.
    """
    return (sample_time_before - latency_compensation(period_inc)) & TIME_MASK


def decide(target, newest, count):
    """Read addresses, multiplier and flags for one axis at target time T (16.8)."""
    index = target >> FRACTION_BITS
    fraction = target & 0xFF
    if count < 2:
        return {"first": newest, "second": newest, "multiplier": 0, "zero": count == 0,
                "ahead": False, "in_range": False}
    span = min(count, SPAN_LIMIT)
    age = (newest - index) & INDEX_MASK
    if age != 0 and age < 0x8000:
        if age <= span - 1:
            return {"first": index, "second": (index + 1) & INDEX_MASK, "multiplier": fraction,
                    "zero": False, "ahead": False, "in_range": True}
        oldest = (newest - span + 1) & INDEX_MASK
        return {"first": oldest, "second": oldest, "multiplier": 0, "zero": False,
                "ahead": False, "in_range": False}
    lead = (index - newest) & INDEX_MASK
    previous = (newest - 1) & INDEX_MASK
    if lead < LEAD_LIMIT:
        multiplier = (1 << FRACTION_BITS) + (lead << FRACTION_BITS) + fraction
        return {"first": previous, "second": newest, "multiplier": multiplier, "zero": False,
                "ahead": True, "in_range": True}
    return {"first": previous, "second": newest, "multiplier": 1 << FRACTION_BITS, "zero": False,
            "ahead": True, "in_range": False}


def interpolate(first_position, second_position, multiplier):
    difference = signed(second_position - first_position, 48)
    step = (difference * multiplier + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS
    return (first_position + step) & POSITION_MASK


def extrapolate(target, newest, count, read):
    """One axis. read(slot) gives the stored (position, index) of a history slot.

    Returns (position, valid, extrapolated).
    """
    choice = decide(target, newest, count)
    first_position, first_index = read(choice["first"] & 0xFF)
    second_position, second_index = read(choice["second"] & 0xFF)
    if choice["zero"]:
        return 0, 0, 0
    difference = signed(second_position - first_position, 48)
    # consecutive entries are one unwrap step apart, any other pair reports its first entry
    one_step = -(1 << 15) <= difference < (1 << 15)
    multiplier = choice["multiplier"] if one_step else 0
    position = interpolate(first_position, second_position, multiplier)
    stored_ok = first_index == choice["first"] and second_index == choice["second"]
    valid = 1 if choice["in_range"] and stored_ok and one_step else 0
    return position, valid, 1 if valid and choice["ahead"] else 0


def report(strobe, offsets, newest, counts, read_axis):
    """All four axes for one strobe. read_axis(axis, slot) reads one history entry.

    Offsets are taken in the pulse cycle. Axis k samples its newest index and count k cycles
    after the pulse, so newest and counts are given per axis.
    """
    positions, valid, extrapolated = [], [], []
    for axis in range(AXES):
        target = (strobe - offsets[axis]) & TIME_MASK
        result = extrapolate(target, newest[axis], counts[axis],
                             lambda slot, a=axis: read_axis(a, slot))
        positions.append(result[0])
        valid.append(result[1])
        extrapolated.append(result[2])
    return positions, valid, extrapolated


# accuracy run

class Stage:
    """Axis position in turns at sample time u, at full Doppler or swinging up to it."""

    def __init__(self, rng, speed=None):
        self.start = rng.uniform(-2000.0, 2000.0)
        self.speed = speed
        self.period = rng.uniform(3000.0, 9000.0)
        self.amplitude = FULL_DOPPLER * self.period / (2 * math.pi)
        self.phase = rng.uniform(0.0, 2 * math.pi)

    def position(self, u):
        if self.speed is not None:
            return self.start + self.speed * u
        return self.start + self.amplitude * math.sin(2 * math.pi * u / self.period + self.phase)


def accuracy_run(strobe_count, rng):
    period_inc = round(CORE_PERIOD_NS / SAMPLE_PERIOD_NS * TURN)
    clock_phase = rng.uniform(0.0, CORE_PERIOD_NS)
    lane_latency_ns = 0.75 * SAMPLE_PERIOD_NS + 40 * CORE_PERIOD_NS
    cycle_motion = FULL_DOPPLER * CORE_PERIOD_NS / SAMPLE_PERIOD_NS
    bound = cycle_motion + 1.0 / 64
    stages = [Stage(rng, FULL_DOPPLER), Stage(rng, -FULL_DOPPLER), Stage(rng), Stage(rng)]

    def sample_time(edge):
        t = framer.edge_time(edge, clock_phase)
        return math.floor(t / SAMPLE_PERIOD_NS * (1 << FRACTION_BITS)) & TIME_MASK

    def newest_at(edge):
        t = framer.edge_time(edge, clock_phase)
        return math.floor((t - lane_latency_ns) / SAMPLE_PERIOD_NS)

    def stored(axis, sample):
        noise = random.Random(axis << 32 | sample).randint(-3, 3)
        position = round(stages[axis].position(sample) * TURN) + noise
        return position & POSITION_MASK, sample & INDEX_MASK

    # start 3 ms in, so the 16-bit sample index wraps during the run
    pins = []
    t = 3_000_000.0
    for _ in range(strobe_count):
        pins.append(t)
        t += framer.MIN_INTERVAL_NS + rng.expovariate(1 / 600.0)
    strobes = framer.pins_to_strobes(pins, clock_phase)

    worst = {"interpolated": 0.0, "extrapolated": 0.0}
    counts = {"interpolated": 0, "extrapolated": 0}
    invalid = 0
    pending = []
    for pulse, pin in strobes:
        base = strobe_time(sample_time(pulse - 1), period_inc)
        newest = [newest_at(pulse + axis) for axis in range(AXES)]
        # entries the lane may still write before both reads of an axis are done
        newest_read = [newest_at(pulse + 3 + axis) for axis in range(AXES)]
        offsets = []
        for axis in range(AXES):
            if rng.random() < 0.15:
                offsets.append(rng.randint(0, 6 << FRACTION_BITS))
            else:
                offsets.append(rng.randint(8 << FRACTION_BITS, 250 << FRACTION_BITS))

        def read_axis(axis, slot):
            sample = newest_read[axis] - ((newest_read[axis] - slot) & 0xFF)
            return stored(axis, sample)

        positions, valid, extrapolated = report(base, offsets, [n & INDEX_MASK for n in newest],
                                                [HISTORY_DEPTH] * AXES, read_axis)
        pending.append((positions, valid, extrapolated))
        for axis in range(AXES):
            if not valid[axis]:
                invalid += 1
                continue
            true_sample = (pin - offsets[axis] / (1 << FRACTION_BITS) * SAMPLE_PERIOD_NS) / SAMPLE_PERIOD_NS
            true_position = stages[axis].position(true_sample)
            error = abs(signed(positions[axis], 48) / TURN - true_position)
            kind = "extrapolated" if extrapolated[axis] else "interpolated"
            worst[kind] = max(worst[kind], error)
            counts[kind] += 1

    run = framer.run_strobes(strobes, clock_phase, 0, lambda: pending.pop(0))
    return {"bound": bound, "cycle_motion": cycle_motion, "worst": worst, "counts": counts,
            "invalid": invalid, "latency": max(run["latencies"]), "frames": len(run["frames"]),
            "overruns": run["overruns"], "strobes": len(strobes)}


# unit test vectors

def history_image(rng, newest_image):
    """Four 256-entry position histories holding samples newest_image-255 to newest_image."""
    image = []
    for axis in range(AXES):
        entries = [None] * HISTORY_DEPTH
        position = rng.randrange(1 << 48)
        speed = rng.uniform(-FULL_DOPPLER, FULL_DOPPLER)
        for age in range(HISTORY_DEPTH - 1, -1, -1):
            sample = (newest_image - age) & INDEX_MASK
            speed = max(-FULL_DOPPLER, min(FULL_DOPPLER, speed + rng.uniform(-0.02, 0.02)))
            position = (position + round(speed * TURN)) & POSITION_MASK
            stored_position = position
            if axis == 3 and 100 <= age < 140:
                stored_position = rng.randrange(1 << 48)
            entries[sample & 0xFF] = [stored_position, sample]
        for slot in rng.sample(range(HISTORY_DEPTH), 3):
            entries[slot][1] ^= 0x0100
        image.append(entries)
    return image


def vector_target(rng, newest, count):
    """A target index near one of the decision boundaries of an axis."""
    span = min(max(count, 2), SPAN_LIMIT)
    pick = rng.random()
    if pick < 0.45:
        index = newest - rng.randint(1, span - 1)
    elif pick < 0.55:
        index = newest - span + rng.choice((0, 1, 2))
    elif pick < 0.75:
        index = newest + rng.randint(0, LEAD_LIMIT - 1)
    elif pick < 0.85:
        index = newest + LEAD_LIMIT + rng.randint(0, 3)
    else:
        index = newest - rng.randint(span, span + 40)
    return (index << FRACTION_BITS | rng.randrange(256)) & TIME_MASK


def vector_cases(rng, image, newest_image, case_count):
    cases = []
    for number in range(case_count):
        period_inc = rng.randint(9000, 9900)
        newest = [(newest_image - rng.choice((0, 0, 0, 1, 2, 5))) & INDEX_MASK for _ in range(AXES)]
        counts = []
        for _ in range(AXES):
            pick = rng.random()
            if pick < 0.08:
                counts.append(rng.randint(0, 2))
            elif pick < 0.3:
                counts.append(rng.randint(3, 255))
            else:
                counts.append(HISTORY_DEPTH)
        strobe = ((newest_image + rng.randint(-20, 21)) << FRACTION_BITS | rng.randrange(256)) & TIME_MASK
        offsets = []
        for axis in range(AXES):
            offset = (strobe - vector_target(rng, newest[axis], counts[axis])) & TIME_MASK
            offsets.append(offset if offset <= 0xFFFF else rng.randrange(1 << 16))
        if number % 16 == 0:
            offsets = [0] * AXES
        sample_time = (strobe + latency_compensation(period_inc)) & TIME_MASK
        result = report(strobe_time(sample_time, period_inc), offsets, newest, counts,
                        lambda axis, slot: tuple(image[axis][slot]))
        cases.append((sample_time, period_inc, offsets, newest, counts, result))
    return cases


def write_vectors(directory, seed=11, case_count=240):
    rng = random.Random(seed)
    newest_image = 0x0040
    image = history_image(rng, newest_image)
    cases = vector_cases(rng, image, newest_image, case_count)
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "history.hex", "w") as out:
        for axis in range(AXES):
            for position, index in image[axis]:
                out.write(f"{position:012x}{index:04x}\n")
    with open(directory / "cases.hex", "w") as out:
        for sample_time, period_inc, offsets, newest, counts, result in cases:
            positions, valid, extrapolated = result
            age_range = 0 if all(valid) else 1
            fields = [f"{sample_time:06x}", f"{period_inc:04x}"]
            fields += [f"{offsets[a]:04x}" for a in reversed(range(AXES))]
            fields += [f"{newest[a]:04x}" for a in reversed(range(AXES))]
            fields += [f"{counts[a]:03x}" for a in reversed(range(AXES))]
            fields.append(f"{age_range:x}")
            fields.append(f"{sum(extrapolated[a] << a for a in range(AXES)):x}")
            fields.append(f"{sum(valid[a] << a for a in range(AXES)):x}")
            fields += [f"{positions[a]:012x}" for a in reversed(range(AXES))]
            out.write("".join(fields) + "\n")
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", metavar="DIR", help="write the unit test vectors to DIR")
    parser.add_argument("--strobes", type=int, default=3000)
    args = parser.parse_args()

    if args.vectors:
        cases = write_vectors(args.vectors)
        kinds = {"valid": 0, "extrapolated": 0, "invalid": 0}
        for case in cases:
            positions, valid, extrapolated = case[5]
            kinds["valid"] += sum(valid)
            kinds["extrapolated"] += sum(extrapolated)
            kinds["invalid"] += AXES - sum(valid)
        print(f"{len(cases)} cases written to {args.vectors}: {kinds['valid']} valid axes "
              f"({kinds['extrapolated']} extrapolated), {kinds['invalid']} invalid")
        return 0

    result = accuracy_run(args.strobes, random.Random(3))
    failures = []
    print(f"strobes: {result['strobes']}, frames: {result['frames']}, overruns: {result['overruns']}")
    print(f"bound: one core cycle of motion {result['cycle_motion']:.4f} + 1/64 = {result['bound']:.4f} turn")
    for kind in ("interpolated", "extrapolated"):
        print(f"{kind}: {result['counts'][kind]} axis reports, worst error {result['worst'][kind]:.4f} turn")
    print(f"invalid axis reports: {result['invalid']}")
    print(f"worst latency, strobe pin to header: {result['latency']:.2f} core cycles "
          f"(limit {framer.LATENCY_LIMIT})")
    for kind in ("interpolated", "extrapolated"):
        if result["worst"][kind] > result["bound"]:
            failures.append(f"{kind} error over the bound")
    if result["counts"]["interpolated"] == 0 or result["invalid"]:
        failures.append("axis reports missing or invalid")
    if math.ceil(result["latency"]) > framer.LATENCY_LIMIT:
        failures.append("latency over the limit")
    if result["frames"] != result["strobes"] or result["overruns"]:
        failures.append("frames lost")
    for line in failures:
        print("FAIL", line)
    print("extrapolator model", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
