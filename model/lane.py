#!/usr/bin/env python3
"""Bit-accurate model of the correction lane: arbiter, correction, CORDIC, unwrap, history words."""

import argparse
import math
import os
import random
import sys

AXES = 4
IDENTITY = (0x0000, 0x0000, 0x4000, 0x0000, 0x4000)
DOPPLER_LIMIT_RESET = 0x7333
CORDIC_ITERATIONS = 15
CORDIC_WIDTH = 22
CORDIC_GUARD = 2
CORDIC_FROZEN_X = 8
ANGLE_BITS = 20
ANGLE_TABLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS))
               for i in range(CORDIC_ITERATIONS)]
PIPELINE_DEPTH = 24
WRITER_LATENCY = 20


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def correction(sample_i, sample_q, parameters):
    """x = I - p and y = ((Q - q) g - x s) c, both signed Q3.15 in 18 bits."""
    p, q, g, s, c = parameters
    x = signed(sample_i, 16) - signed(p, 16)
    difference = signed(sample_q, 16) - signed(q, 16)
    gain_product = difference * g
    skew_product = x * signed(s, 16)
    combined = 2 * gain_product - skew_product
    assert fits(combined, 35)
    u = saturate((combined + (1 << 14)) >> 15, 18)
    scaled = u * c
    assert fits(scaled, 35)
    y = saturate((scaled + (1 << 13)) >> 14, 18)
    return x, y


def cordic(x, y):
    """Vectoring CORDIC, phase of (x, y) as an unsigned 16-bit fraction of a turn."""
    x <<= CORDIC_GUARD
    y <<= CORDIC_GUARD

    # quarter-turn pre-rotation with one's complement negation, so no adder is needed
    if x >= 0:
        z = 0
    elif y >= 0:
        x, y, z = y, ~x, 1 << (ANGLE_BITS - 2)
    else:
        x, y, z = ~y, x, 3 << (ANGLE_BITS - 2)

    # half an output LSB, so that the final truncation rounds
    z += 1 << (ANGLE_BITS - 17)

    for i in range(CORDIC_ITERATIONS):
        step_x = 0 if i >= CORDIC_FROZEN_X else y >> i
        if y >= 0:
            x, y, z = x + step_x, y - (x >> i), z + ANGLE_TABLE[i]
        else:
            x, y, z = x - step_x, y + (x >> i), z - ANGLE_TABLE[i]
        # the RTL keeps 22 - i bits of y after iteration i
        assert fits(x, CORDIC_WIDTH) and fits(y, CORDIC_WIDTH - i)
    z &= (1 << ANGLE_BITS) - 1
    return z >> (ANGLE_BITS - 16)


class Unwrap:
    """Per-axis position state: pos[15:0] is always the last phase."""

    def __init__(self):
        self.position = [0] * AXES
        self.first = [1] * AXES

    def clear(self):
        self.position = [0] * AXES
        self.first = [1] * AXES

    def step(self, axis, phase):
        """Return (position, delta, first) for one sample."""
        if self.first[axis]:
            self.first[axis] = 0
            self.position[axis] = phase
            return phase, 0, 1
        last = self.position[axis] & 0xFFFF
        delta = signed(phase - last, 16)
        self.position[axis] = (self.position[axis] + delta) & ((1 << 48) - 1)
        assert self.position[axis] & 0xFFFF == phase
        return self.position[axis], delta, 0


def doppler_over(delta, first, limit):
    return int(not first and abs(delta) > limit)


def sample_word(sample_i, sample_q):
    return ((sample_i & 0xFFFF) << 16) | (sample_q & 0xFFFF)


def position_word(position, index):
    return ((position & ((1 << 48) - 1)) << 16) | (index & 0xFFFF)


def extend_index(tag, index_next):
    """16-bit index of an 8-bit tag near the tracker's count."""
    return (index_next + signed(tag - index_next, 8)) & 0xFFFF


class LaneModel:
    """Cycle model of the arbiter and the parameter registers, with the datapath in pop order."""

    def __init__(self):
        self.queues = [[] for _ in range(AXES)]
        self.last_axis = AXES - 1
        self.active = [IDENTITY] * AXES
        self.fitted = [0] * AXES
        self.shadow = None
        self.unwrap = Unwrap()
        self.hist_count = [0] * AXES
        self.sample_count = [0] * AXES
        self.newest_phase = [0] * AXES
        self.sample_writes = []
        self.position_writes = []
        self.pops = []
        self.consecutive = 0
        self.limits = {0: DOPPLER_LIMIT_RESET}
        self.counts = {0: 0}

    def arbitrate(self):
        for offset in range(1, AXES + 1):
            axis = (self.last_axis + offset) % AXES
            if self.queues[axis]:
                return axis
        return None

    def cycle(self, cycle, inputs):
        """One core cycle: inputs holds the levels and pulses seen in this cycle."""
        clear = inputs["dp_clear"] or inputs["rx_clear"]
        popped = None
        if clear:
            self.queues = [[] for _ in range(AXES)]
        else:
            for axis, sample in inputs["pushes"]:
                self.queues[axis].append(sample)
            axis = self.arbitrate()
            if axis is not None:
                popped = (axis, self.queues[axis].pop(0))

        # parameter registers at the edge that ends this cycle
        if inputs["dp_clear"]:
            self.active = [IDENTITY] * AXES
            self.fitted = [0] * AXES
            self.shadow = None
        else:
            for axis in range(AXES):
                if inputs["fixed_params"]:
                    self.active[axis] = inputs["fixed"][axis]
                    self.fitted[axis] = 0
                elif self.shadow is not None and self.shadow[0] == axis:
                    self.active[axis] = self.shadow[1]
                    self.fitted[axis] = 1
            self.shadow = inputs["update"]
        if clear:
            self.last_axis = AXES - 1
        elif popped is not None:
            if popped[0] == self.last_axis and self.pops and self.pops[-1][0] == cycle - 1:
                self.consecutive += 1
            self.last_axis = popped[0]

        if popped is not None:
            axis, (sample_i, sample_q, index) = popped
            self.pops.append((cycle, axis))
            self.process(cycle, axis, sample_i, sample_q, index, self.active[axis])

    @staticmethod
    def level_at(timeline, cycle):
        return timeline[max(c for c in timeline if c <= cycle)]

    def process(self, cycle, axis, sample_i, sample_q, true_index, parameters):
        tag = true_index & 0xFF
        index = extend_index(tag, self.level_at(self.counts, cycle + WRITER_LATENCY))
        assert index == true_index, "tag too far from the tracker's count"
        self.sample_writes.append((axis, tag, sample_word(sample_i, sample_q)))
        x, y = correction(sample_i, sample_q, parameters)
        phase = cordic(x, y)
        position, delta, first = self.unwrap.step(axis, phase)
        self.hist_count[axis] = min(self.hist_count[axis] + 1, 256)
        self.sample_count[axis] = (self.sample_count[axis] + 1) & 0xFFFF
        # the limit is compared when the sample reaches the history writer
        flag = doppler_over(delta, first, self.level_at(self.limits, cycle + WRITER_LATENCY))
        self.position_writes.append({
            "axis": axis, "tag": tag, "word": position_word(position, index), "doppler": flag,
            "hist_count": self.hist_count[axis], "sample_count": self.sample_count[axis],
            "phase": phase, "index": index, "first": first, "parameters": parameters})

    def clear_counts(self, dp_clear, rx_clear):
        if dp_clear or rx_clear:
            self.unwrap.clear()
            self.hist_count = [0] * AXES
        if dp_clear:
            self.sample_count = [0] * AXES


def true_parameters(offset_i, offset_q, gain_i, gain_q, skew):
    """Correction set that maps I = gi cos + pi, Q = gq sin(phi + skew) + pq to a circle."""
    p = round(offset_i * 32768)
    q = round(offset_q * 32768)
    g = round(gain_i / gain_q * 16384)
    s = round(math.sin(skew) * 32768)
    c = round(1.0 / math.cos(skew) * 16384)
    return (p & 0xFFFF, q & 0xFFFF, g, s & 0xFFFF, c)


class Scenario:
    """Arrival schedule, parameter updates, clears and the true fringe of every axis."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.events = {}
        self.ellipses = [
            (0.05, -0.03, 0.70, 0.62, math.radians(6.0)),
            (-0.08, 0.06, 0.55, 0.66, math.radians(-9.0)),
            (0.02, 0.10, 0.80, 0.74, math.radians(3.0)),
            (-0.04, -0.07, 0.60, 0.60, math.radians(-12.0)),
        ]
        self.truth = [true_parameters(*ellipse) for ellipse in self.ellipses]
        self.phase = [self.rng.random() for _ in range(AXES)]
        self.index = [0] * AXES
        self.pushed_phase = [[] for _ in range(AXES)]

    def add(self, cycle, kind, value):
        self.events.setdefault(cycle, []).append((kind, value))

    def velocity(self, axis, index):
        if axis == 0:
            return 0.11
        if axis == 1:
            return -0.30 + 0.74 * min(index, 1000) / 1000.0
        if axis == 2:
            return 0.30 * math.sin(2 * math.pi * index / 400.0)
        # axis 3 passes the Doppler limit of 0.45 turn per sample for a while
        return 0.47 * math.sin(math.pi * min(index, 1400) / 1400.0)

    def sample(self, axis):
        offset_i, offset_q, gain_i, gain_q, skew = self.ellipses[axis]
        angle = 2 * math.pi * self.phase[axis]
        value_i = gain_i * math.cos(angle) + offset_i + self.rng.gauss(0, 1.0 / 32768)
        value_q = gain_q * math.sin(angle + skew) + offset_q + self.rng.gauss(0, 1.0 / 32768)
        sample_i = saturate(round(value_i * 32768), 16) & 0xFFFF
        sample_q = saturate(round(value_q * 32768), 16) & 0xFFFF
        index = self.index[axis] & 0xFFFF
        phase = self.phase[axis]
        self.phase[axis] += self.velocity(axis, self.index[axis])
        self.index[axis] += 1
        return sample_i, sample_q, index, phase

    def build(self):
        """Fill self.events; returns the last cycle."""
        period = 49.6 / 7.142
        starts = [0.5, 2.3, 4.1, 5.9]
        holds = []
        cycle_end = 12000

        # stalls: arrivals held, then released per axis in a staggered burst
        for stall_start in (1500, 4200, 9000):
            holds.append((stall_start, stall_start + 42, [0, 7, 14, 21]))
        holds.append((6500, 6530, [0, 0, 0, 0]))

        # quiet windows around the clears
        clears = [("dp_clear", 7300, 7360), ("rx_clear", 10300, 10350)]

        arrivals = []
        for axis in range(AXES):
            count = 0
            while True:
                cycle = int(starts[axis] + count * period)
                if cycle >= cycle_end:
                    break
                arrivals.append((cycle, axis))
                count += 1
        arrivals.sort()

        restart = set()
        for cycle, axis in arrivals:
            quiet = False
            for name, begin, end in clears:
                if begin - 40 <= cycle < begin:
                    quiet = True
                if begin <= cycle < end:
                    # the receive unit drops words while the clear is held
                    quiet = True
                if cycle >= end and (name, axis) not in restart:
                    restart.add((name, axis))
                    if name == "rx_clear":
                        self.index[axis] = 0
            if quiet:
                self.sample(axis)
                continue
            push_cycle = cycle
            for begin, end, stagger in holds:
                if begin <= cycle < end + stagger[axis]:
                    push_cycle = end + stagger[axis]
            sample_i, sample_q, index, phase = self.sample(axis)
            self.pushed_phase[axis].append(phase)
            self.add(push_cycle, "push", (axis, sample_i, sample_q, index))

        # parameter updates from the fit engine, including ones next to the axis's own pops
        for axis in range(AXES):
            self.add(400 + 37 * axis, "update", (axis, self.truth[axis]))
            self.add(1560 + axis, "update", (axis, self.truth[axis]))
        self.add(2000, "update", (2, (0x0100, 0xFF00, 0x4400, 0x0200, 0x4010)))
        self.add(2001, "update", (3, (0x0000, 0x0000, 0x4000, 0x0000, 0x4000)))
        self.add(2600, "update", (2, self.truth[2]))
        self.add(2601, "update", (3, self.truth[3]))
        self.add(4230, "update", (1, self.truth[1]))

        # fixed set in use, then back to the fit engine's sets
        fixed = [self.truth[axis] for axis in range(AXES)]
        fixed[0] = (0x0200, 0x0000, 0x3C00, 0x0400, 0x4020)
        for axis in range(AXES):
            self.add(5000, "fixed", (axis, fixed[axis]))
        self.add(5100, "fixed_params", 1)
        self.add(5600, "fixed_params", 0)
        self.add(5900, "update", (0, self.truth[0]))

        # Doppler limit lowered for a while, then alternated every cycle to pin down its timing
        self.add(2800, "doppler_limit", 0x3000)
        for cycle in range(3000, 3200):
            self.add(cycle, "doppler_limit", 0x0800 if cycle % 2 else 0x7FFF)
        self.add(3200, "doppler_limit", DOPPLER_LIMIT_RESET)

        for name, begin, end in clears:
            self.add(begin, name, 1)
            self.add(end, name, 0)
        for axis in range(AXES):
            self.add(7400 + 40 * axis, "update", (axis, self.truth[axis]))

        # parameter readback checks
        for check in (1000, 2300, 5300, 5800, 7330, 7700, 11900):
            self.add(check, "check", None)
        return cycle_end


def simulate(seed):
    scenario = Scenario(seed)
    cycle_end = scenario.build()
    model = LaneModel()

    # levels that the history writer samples about WRITER_LATENCY cycles after the pop
    index_next = 0
    for cycle in sorted(scenario.events):
        for kind, value in scenario.events[cycle]:
            if kind == "doppler_limit":
                model.limits[cycle] = value
            elif kind == "rx_clear" and value:
                index_next = 0
                model.counts[cycle] = index_next
            elif kind == "push":
                index_next = max(index_next, value[3] + 1)
                model.counts[cycle] = index_next

    levels = {"dp_clear": 0, "rx_clear": 0, "fixed_params": 0}
    fixed = [IDENTITY] * AXES
    stimulus = []
    checks = []
    clear_starts = []
    for cycle in range(cycle_end + PIPELINE_DEPTH):
        pushes = []
        update = None
        for kind, value in scenario.events.get(cycle, []):
            if kind == "push":
                pushes.append((value[0], value[1:]))
                stimulus.append((1, cycle, value[0], value[1], value[2], value[3]))
            elif kind == "update":
                update = (value[0], value[1])
                stimulus.append((2, cycle, value[0]) + tuple(value[1]))
            elif kind == "fixed":
                fixed[value[0]] = value[1]
                stimulus.append((3, cycle, value[0]) + tuple(value[1]))
            elif kind == "doppler_limit":
                stimulus.append((7, cycle, value))
            elif kind == "check":
                checks.append(cycle)
            else:
                if kind in ("dp_clear", "rx_clear") and value:
                    clear_starts.append(cycle)
                levels[kind] = value
                code = {"fixed_params": 4, "dp_clear": 5, "rx_clear": 6}[kind]
                stimulus.append((code, cycle, value))
        if cycle in model.counts:
            stimulus.append((9, cycle, model.counts[cycle]))
        model.clear_counts(levels["dp_clear"], levels["rx_clear"])
        model.cycle(cycle, {
            "pushes": pushes, "update": update, "fixed": list(fixed),
            "fixed_params": levels["fixed_params"], "dp_clear": levels["dp_clear"],
            "rx_clear": levels["rx_clear"]})
        if cycle in checks:
            # registers after this cycle's edge are seen in the next cycle
            for axis in range(AXES):
                stimulus.append((8, cycle + 1, axis) + tuple(model.active[axis]) + (model.fitted[axis],))
    stimulus.append((0, cycle_end + PIPELINE_DEPTH))

    for start in clear_starts:
        late = [c for c, a in model.pops if start - PIPELINE_DEPTH <= c < start]
        assert not late, f"sample popped within the pipeline depth before the clear at {start}"
    return scenario, model, stimulus


def phase_error(phase, true_phase):
    error = phase / 65536.0 - true_phase
    return (error + 0.5) % 1.0 - 0.5


def write_vectors(directory, model, stimulus):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.txt"), "w") as handle:
        for event in stimulus:
            fields = list(event) + [0] * (9 - len(event))
            handle.write(" ".join(f"{field:x}" for field in fields) + "\n")
    with open(os.path.join(directory, "sample_writes.txt"), "w") as handle:
        for axis, tag, word in model.sample_writes:
            handle.write(f"{axis:x} {tag:02x} {word:08x}\n")
    with open(os.path.join(directory, "position_writes.txt"), "w") as handle:
        for write in model.position_writes:
            handle.write(f"{write['axis']:x} {write['tag']:02x} {write['word']:016x} {write['doppler']:x} "
                         f"{write['hist_count']:03x} {write['sample_count']:04x} {write['phase']:04x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", help="write bench vectors to this directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    failures = []

    # CORDIC against atan2 of the same integers
    rng = random.Random(7)
    worst_by_radius = {}
    for radius in (0.05, 0.25, 1.0, 1.9):
        worst = 0.0
        for _ in range(5000):
            angle = rng.random()
            x = round(radius * math.cos(2 * math.pi * angle) * 32768)
            y = round(radius * math.sin(2 * math.pi * angle) * 32768)
            exact = math.atan2(y, x) / (2 * math.pi)
            worst = max(worst, abs(phase_error(cordic(x, y), exact)) * 65536)
        worst_by_radius[radius] = worst
    print("cordic: worst error in LSB of 2^-16 turn by radius: " +
          ", ".join(f"{radius} {worst:.2f}" for radius, worst in worst_by_radius.items()))
    if max(worst for radius, worst in worst_by_radius.items() if radius >= 0.25) > 2.0:
        failures.append("cordic accuracy")

    scenario, model, stimulus = simulate(arguments.seed)

    # phase accuracy with the true parameters in use
    worst_phase = 0.0
    slips = 0
    offsets = {}
    pushed = [list(phases) for phases in scenario.pushed_phase]
    for write in model.position_writes:
        axis = write["axis"]
        true_phase = pushed[axis].pop(0)
        if write["parameters"] == scenario.truth[axis]:
            worst_phase = max(worst_phase, abs(phase_error(write["phase"], true_phase)) * 65536)
        position = signed(write["word"] >> 16, 48) / 65536.0
        offset = round(position - true_phase)
        if write["first"]:
            offsets[axis] = offset
        elif offsets.get(axis) != offset:
            slips += 1
            offsets[axis] = offset
    flags = [sum(w["doppler"] for w in model.position_writes if w["axis"] == axis) for axis in range(AXES)]
    print(f"lane: {len(model.position_writes)} samples, {model.consecutive} pops of one axis on "
          f"consecutive cycles, worst phase error {worst_phase:.1f} LSB with true parameters, "
          f"{slips} whole-turn slips, Doppler flags per axis {flags}")
    if worst_phase > 16.0:
        failures.append("phase accuracy")
    if slips:
        failures.append("whole-turn slips")
    if model.consecutive < 10:
        failures.append("too few consecutive pops of one axis")
    if flags[3] == 0:
        failures.append("no Doppler flag on axis 3")

    if arguments.vectors:
        write_vectors(arguments.vectors, model, stimulus)
        print(f"vectors written to {arguments.vectors}")

    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
