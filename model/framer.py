#!/usr/bin/env python3
"""Cycle model of strobe acceptance, the two position sets and the output framer."""

import math
import random
import sys

CORE_PERIOD_NS = 7.142
WORDS = 13
SYNC_EDGES = 2
READY_STEP = 9
LAST_STEP = 11
LATENCY_LIMIT = 16
MIN_INTERVAL_NS = 200.0


def header_word(frame_count, extrapolated, valid):
    flags = 0
    for axis in range(4):
        flags |= (extrapolated[axis] & 1) << (4 + axis)
        flags |= (valid[axis] & 1) << axis
    return (0xA << 12) | ((frame_count & 0xF) << 8) | flags


def frame_words(frame_count, result):
    """The 13 words of one frame from (positions, valid, extrapolated)."""
    positions, valid, extrapolated = result
    words = [header_word(frame_count, extrapolated, valid)]
    for axis in range(4):
        position = positions[axis] & ((1 << 48) - 1)
        words += [(position >> 32) & 0xFFFF, (position >> 16) & 0xFFFF, position & 0xFFFF]
    return words


def pulse_edge(pin_ns, phase_ns):
    """Index of the clk edge at which strobe_pulse rises for a pin edge at pin_ns."""
    first = math.floor((pin_ns - phase_ns) / CORE_PERIOD_NS) + 1
    return first + SYNC_EDGES


def edge_time(edge, phase_ns):
    return edge * CORE_PERIOD_NS + phase_ns


class Report:
    """Mirror of ifr_extrapolator control and ifr_framer, stepped once per clk edge.

    Inputs are the values during the cycle before the edge. out_clk_level starts at 0
    after reset and toggles on every edge.
    """

    def __init__(self, compute, level=0):
        self.compute = compute
        self.level = level
        self.clear()
        self.out_d = 0
        self.out_frame = 0

    def clear(self):
        self.active = False
        self.settle = False
        self.step_count = 0
        self.compute_set = 0
        self.write_set = 0
        self.busy = [False, False]
        self.ready = [False, False]
        self.results = [None, None]
        self.pending = [None, None]
        self.sending = False
        self.send_set = 0
        self.next_set = 0
        self.word_index = 0
        self.frame_count = 0
        self.sending_count = 0
        self.release = [False, False]

    def step(self, pulse, dp_clear=False):
        """Take one clk edge, with inputs as they were in the cycle before it."""
        events = {"overrun": False, "accepted": False, "header": False}
        launch = self.level == 0
        release = list(self.release)
        new_release = [False, False]

        # extrapolator control
        accept = (pulse and not dp_clear and not self.active and not self.settle
                  and not self.busy[self.write_set])
        events["overrun"] = pulse and not dp_clear and not accept
        events["accepted"] = accept
        ready_now = list(self.ready)
        if dp_clear:
            self.active = False
            self.settle = False
            self.step_count = 0
            self.write_set = 0
            self.busy = [False, False]
            self.ready = [False, False]
        else:
            self.settle = self.active
            if accept:
                self.active = True
                self.step_count = 1
                self.compute_set = self.write_set
                self.busy[self.write_set] = True
                self.pending[self.write_set] = self.compute()
                self.write_set ^= 1
            elif self.active:
                if self.step_count == READY_STEP:
                    self.ready[self.compute_set] = True
                    self.results[self.compute_set] = self.pending[self.compute_set]
                if self.step_count == LAST_STEP:
                    self.active = False
                    self.step_count = 0
                else:
                    self.step_count += 1
            for s in range(2):
                if release[s]:
                    self.busy[s] = False
                    self.ready[s] = False

        # framer
        if dp_clear:
            self.sending = False
            self.next_set = 0
            self.frame_count = 0
            self.word_index = 0
            if launch:
                self.out_d = 0
                self.out_frame = 0
        elif launch:
            if self.sending and self.word_index != WORDS - 1:
                self.word_index += 1
                words = frame_words(self.sending_count, self.results[self.send_set])
                self.out_d = words[self.word_index]
                self.out_frame = 0
                if self.word_index == WORDS - 1:
                    new_release[self.send_set] = True
            elif ready_now[self.next_set]:
                self.sending = True
                self.send_set = self.next_set
                self.next_set ^= 1
                self.word_index = 0
                self.sending_count = self.frame_count
                self.out_d = frame_words(self.frame_count, self.results[self.send_set])[0]
                self.out_frame = 1
                self.frame_count = (self.frame_count + 1) & 0xF
                events["header"] = True
            else:
                self.sending = False
                self.out_d = 0
                self.out_frame = 0
        self.release = new_release
        self.level ^= 1
        return events


def run_strobes(strobes, phase_ns, level, compute):
    """Run (pulse edge, pin time) pairs through the cycle model."""
    report = Report(compute, level)
    pulses = dict(strobes)
    last_edge = max(pulses) + 80
    run = {"frames": [], "overruns": 0, "latencies": [], "sync_to_header": set(), "launch_ok": True}
    accepted = []
    previous = (0, 0)
    current = None
    for edge in range(1, last_edge):
        launch_edge = report.level == 0
        events = report.step(edge - 1 in pulses)
        if events["accepted"]:
            accepted.append(edge - 1)
        if events["overrun"]:
            run["overruns"] += 1
        output = (report.out_d, report.out_frame)
        if output != previous and not launch_edge:
            run["launch_ok"] = False
        previous = output
        if events["header"]:
            pulse = accepted[len(run["frames"])]
            run["latencies"].append((edge_time(edge, phase_ns) - pulses[pulse]) / CORE_PERIOD_NS)
            run["sync_to_header"].add(edge - pulse)
            current = [report.out_d]
            run["frames"].append((edge, current))
        elif current is not None and launch_edge and report.sending and len(current) < WORDS:
            current.append(report.out_d)
    return run


def pins_to_strobes(pins_ns, phase_ns):
    return [(pulse_edge(pin, phase_ns), pin) for pin in pins_ns]


def main():
    rng = random.Random(7)
    failures = []
    results = {}

    def compute():
        tag = len(results) + 1
        positions = [(tag << 32) | (axis << 16) | tag for axis in range(4)]
        results[tag] = (positions, [1, 0, 1, 1], [0, 1, 0, 0])
        return results[tag]

    def check_frames(name, run):
        tags = []
        for number, (edge, words) in enumerate(run["frames"]):
            tag = words[1] if len(words) == WORDS else 0
            if tag not in results or words != frame_words(number, results[tag]):
                failures.append(f"{name}: frame {number} is short or mixed")
                return tags
            tags.append(tag)
        if tags != sorted(set(tags)):
            failures.append(f"{name}: frames out of order")
        if not run["launch_ok"]:
            failures.append(f"{name}: output changed off an out_clk rising edge")
        return tags

    # strobes at the minimum interval, both out_clk phases, many pin phases
    worst = 0.0
    back_to_back = 0
    sync_to_header = set()
    strobes = 0
    for trial in range(40):
        results.clear()
        phase = rng.uniform(0.0, CORE_PERIOD_NS)
        start = rng.uniform(50.0, 60.0)
        pins = [start + k * MIN_INTERVAL_NS for k in range(40)]
        strobes += len(pins)
        strobes_in = pins_to_strobes(pins, phase)
        if trial >= 20:
            # synchronized intervals of 27 to 29 cycles, 27 being a first stage that resolves late
            edge = strobes_in[0][0]
            strobes_in = []
            for k in range(len(pins)):
                strobes_in.append((edge, edge_time(edge, phase) - rng.uniform(2.0, 3.0) * CORE_PERIOD_NS))
                edge += rng.choice((27, 28, 29))
        run = run_strobes(strobes_in, phase, trial & 1, compute)
        tags = check_frames(f"minimum interval, trial {trial}", run)
        if run["overruns"] or len(tags) != len(pins):
            failures.append(f"minimum interval, trial {trial}: {len(tags)} frames, "
                            f"{run['overruns']} overruns for {len(pins)} strobes")
        for first, second in zip(run["frames"], run["frames"][1:]):
            if second[0] - first[0] == 2 * WORDS:
                back_to_back += 1
        worst = max([worst] + run["latencies"])
        sync_to_header |= run["sync_to_header"]
    if math.ceil(worst) > LATENCY_LIMIT:
        failures.append(f"latency {worst:.2f} cycles is over {LATENCY_LIMIT}")
    if len(sync_to_header) != 2:
        failures.append(f"synchronized edge to header took {sorted(sync_to_header)} cycles")
    print(f"minimum interval: {strobes} strobes, all framed in order, worst latency {worst:.2f} cycles "
          f"({math.ceil(worst)} rounded up, limit {LATENCY_LIMIT})")
    print(f"  synchronized edge to header: {sorted(sync_to_header)} cycles, "
          f"{back_to_back} frame pairs back to back")

    # strobes every 100 ns, twice the allowed rate, so both sets are often busy
    results.clear()
    pins = [55.0 + k * 100.0 for k in range(30)]
    run = run_strobes(pins_to_strobes(pins, 1.3), 1.3, 0, compute)
    tags = check_frames("strobes every 100 ns", run)
    if run["overruns"] == 0 or len(tags) + run["overruns"] != len(pins):
        failures.append(f"strobes every 100 ns: {len(tags)} frames and {run['overruns']} overruns "
                        f"for {len(pins)} strobes")
    print(f"strobes every 100 ns: {len(pins)} strobes, {len(tags)} frames in order, "
          f"{run['overruns']} dropped as overrun")

    for line in failures:
        print("FAIL", line)
    print("framer model", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
