#!/usr/bin/env python3
"""Bit-accurate model of the sample-time tracker (ifr_sample_time)."""

import argparse
import math
import os
import random
import sys

ADC_LATENCY = 192
FRACTION_BITS = 24
TIME_BITS = 40
INC_BITS = 24
LATENCY_BITS = 26
CORE_PERIOD_NS = 7.142
NOMINAL_SAMPLE_NS = 50.0
INC_RESET = round(CORE_PERIOD_NS / NOMINAL_SAMPLE_NS * (1 << FRACTION_BITS))
JUMP_LIMIT = 2 << FRACTION_BITS

# (corrections before the next gear, phase gain shift, frequency gain shift)
GEARS = [(64, 2, 6), (576, 4, 11), (None, 6, 15)]

TIME_MASK = (1 << TIME_BITS) - 1
INC_MASK = (1 << INC_BITS) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def gray(value):
    return value ^ (value >> 1)


def gray_to_binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


class Tracker:
    """Register-level mirror of the RTL, stepped once per core clock edge."""

    def __init__(self):
        self.stage1 = 0
        self.stage2 = 0
        self.latency = 0
        self.clear()

    def clear(self, count=0):
        self.count = count
        self.step_one = 0
        self.armed = 0
        self.acquired = 0
        self.error = 0
        self.error_valid = 0
        self.jump = 0
        self.gear = 0
        self.corrections = 0
        self.time = 0
        self.inc = INC_RESET

    @property
    def sample_time(self):
        return self.time >> 16

    @property
    def sample_period_inc(self):
        return self.inc >> 8

    def edge(self, gray_adc, rx_clear=False):
        binary = gray_to_binary(self.stage2)
        step = (binary - self.count) & 0xFF

        # error against the measured step time
        measured = (self.count << FRACTION_BITS) + self.latency
        error = signed(measured - self.time, TIME_BITS)
        far = not (-JUMP_LIMIT <= error < JUMP_LIMIT)

        # loop update
        limit, phase_shift, frequency_shift = GEARS[self.gear]
        correction = 0
        inc_next = self.inc
        gear_next = self.gear
        corrections_next = self.corrections
        if self.error_valid:
            if self.jump:
                correction = self.error
                gear_next = 0
                corrections_next = 0
            else:
                correction = self.error >> phase_shift
                inc_next = (self.inc + (self.error >> frequency_shift)) & INC_MASK
                if limit is not None:
                    corrections_next = self.corrections + 1
                    if corrections_next == limit:
                        gear_next = self.gear + 1
        time_next = (self.time + self.inc + correction) & TIME_MASK
        latency_next = signed((ADC_LATENCY << 16) - (1 << FRACTION_BITS) + 2 * self.inc + (self.inc >> 1),
                              LATENCY_BITS)

        self.stage1, self.stage2 = gray_adc, self.stage1
        self.latency = latency_next
        if rx_clear:
            self.clear(count=binary)
            return
        self.error_valid = self.step_one and self.armed
        self.jump = self.step_one and (not self.acquired or far)
        if self.step_one:
            self.error = error
            self.armed = 1
        if self.error_valid:
            self.acquired = 1
        self.count = (self.count + step) & 0xFFFF
        self.step_one = int(step == 1)
        self.time = time_next
        self.inc = inc_next
        self.gear = gear_next
        self.corrections = corrections_next


def run(adc_period_ns, seed, duration_us=100.0, start_count=0, preset=None, clear_at_ns=None, record=None):
    """Simulate both clocks with random phases and return (time_ns, error) at every core edge.

    With clear_at_ns, the receive unit's counter is held at 0 for 100 ns from then and the
    core's rx_clear stays high 16 cycles longer, as after an rx_reset.
    """
    rng = random.Random(seed)
    sample_ns = 4 * adc_period_ns
    adc_phase = rng.uniform(0, adc_period_ns)
    core_phase = rng.uniform(0, CORE_PERIOD_NS)
    first_word = adc_phase + rng.randrange(4) * adc_period_ns
    release_ns = None
    clear_end_ns = None
    if clear_at_ns is not None:
        release_ns = clear_at_ns + 100.0
        clear_end_ns = release_ns + 16 * CORE_PERIOD_NS
    tracker = Tracker()
    if preset is not None:
        preset(tracker)
    trace = []
    edge = 0
    restarted = False
    while True:
        now = core_phase + edge * CORE_PERIOD_NS
        if now > duration_us * 1000.0:
            break
        if release_ns is not None and now >= clear_at_ns and not restarted:
            # words restart on the first adc_clk edge after the release
            first_word = adc_phase + math.ceil((release_ns - adc_phase) / adc_period_ns) * adc_period_ns
            start_count = 0
            restarted = True
        held = release_ns is not None and clear_at_ns <= now < release_ns
        rx_clear = clear_end_ns is not None and clear_at_ns <= now < clear_end_ns

        # the adc counter steps to n+1 three adc_clk cycles after word n begins
        words_stepped = int((now - first_word - 3 * adc_period_ns) // sample_ns) + 1
        window = (now - first_word - 3 * adc_period_ns) % sample_ns
        if window < 0.02 and rng.random() < 0.5:
            words_stepped -= 1
        count = 0 if held else max(words_stepped, 0) + start_count
        gray_adc = gray(count & 0xFF)
        tracker.edge(gray_adc, rx_clear=rx_clear)
        true_time = (now - first_word) / sample_ns + start_count
        estimate = tracker.sample_time / 256.0
        error = (estimate - true_time + 32768.0) % 65536.0 - 32768.0
        trace.append((now, error))
        if record is not None:
            record.append((gray_adc, int(rx_clear), tracker.sample_time, tracker.sample_period_inc,
                           tracker.count))
        edge += 1
    return trace


def lock_time_ns(trace, limit):
    """Time after which the error stays within the limit."""
    last_bad = 0.0
    for now, error in trace:
        if abs(error) > limit:
            last_bad = now
    return last_bad


def write_vectors(directory):
    """Per-edge input and expected outputs for the RTL bench, with an rx_clear in the middle."""
    record = []
    trace = run(12.4, 3, duration_us=30.0, clear_at_ns=15000.0, record=record)
    relock = lock_time_ns([(now, error) for now, error in trace if now > 15000.0], 0.1) - 15000.0
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "tracker_vectors.txt"), "w") as handle:
        for gray_adc, rx_clear, sample_time, inc, count in record:
            handle.write(f"{gray_adc:02x} {rx_clear:x} {sample_time:06x} {inc:04x} {count:04x}\n")
    print(f"vectors written to {directory}, {len(record)} edges, lock after the rx_clear in "
          f"{relock / 1000.0:.2f} us")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", help="write bench vectors to this directory")
    arguments = parser.parse_args()
    if arguments.vectors:
        write_vectors(arguments.vectors)

    limit = 0.1
    settle_ns = 40000.0
    seeds = range(6)
    failures = []
    print("adc_clk   lock (worst)   error after 40 us (worst)")
    for period in [12.4, 12.45, 12.5, 12.55, 12.6]:
        worst_lock = 0.0
        worst_error = 0.0
        for seed in seeds:
            trace = run(period, seed, duration_us=120.0)
            worst_lock = max(worst_lock, lock_time_ns(trace, limit))
            worst_error = max(worst_error, max(abs(error) for now, error in trace if now > settle_ns))
        print(f"{period:.2f} ns  {worst_lock / 1000.0:6.2f} us      {worst_error:.4f} sample")
        lock_limit = 10000.0 if period == 12.4 else settle_ns
        if worst_lock > lock_limit or worst_error > limit:
            failures.append(period)

    # 16-bit wrap of the sample index
    def near_wrap(tracker):
        tracker.count = 0xFFF0
        tracker.stage1 = tracker.stage2 = gray(0xF0)

    trace = run(12.4, 99, duration_us=60.0, start_count=0xFFF0, preset=near_wrap)
    wrap_error = max(abs(error) for now, error in trace if now > 20000.0)
    print(f"index wrap at 65536: error after 20 us {wrap_error:.4f} sample")
    if wrap_error > limit:
        failures.append("wrap")

    print(f"gears {GEARS}, INC_RESET {INC_RESET}")
    if failures:
        print(f"FAIL: {failures}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
