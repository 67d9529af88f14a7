#!/usr/bin/env python3

import random
import sys

CHANNELS = 8
AXES = 4
LANES = 4
FIFO_DEPTH = 8
STRETCH_CYCLES = 16
ADC_PERIOD_NS = 12.4
CORE_PERIOD_NS = 7.142


def serialize(words):
    """Pin values of one word on every channel, as four (frame, adc_d) cycles."""
    cycles = []
    for k in range(4):
        pins = 0
        for channel, word in enumerate(words):
            for lane in range(LANES):
                bit = (word >> (15 - 4 * k - lane)) & 1
                pins |= bit << (4 * channel + lane)
        cycles.append((1 if k == 0 else 0, pins))
    return cycles


def gray(value):
    return value ^ (value >> 1)


class Deserializer:
    """Mirror of the adc-domain pipeline, stepped once per adc_clk rising edge."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.fall = (0, 0)
        self.rise = (0, 0)
        self.frame_delay = [0, 0, 0]
        self.shift = [0] * CHANNELS
        self.index = 0
        self.word_tag = 0
        self.sample_gray = 0

    def step(self, frame, pins, rx_clear=False):
        """Return (words, tag) when a word completes on this edge, else None."""
        completed = None
        nibbles = []
        for channel in range(CHANNELS):
            bits = (self.rise[1] >> (4 * channel)) & 0xF
            nibble = 0
            for lane in range(LANES):
                nibble |= ((bits >> lane) & 1) << (3 - lane)
            nibbles.append(nibble)
        if self.frame_delay[2] and not rx_clear:
            words = [((self.shift[c] << 4) | nibbles[c]) & 0xFFFF for c in range(CHANNELS)]
            completed = (words, self.word_tag)
        if rx_clear:
            self.index = 0
            self.word_tag = 0
            self.sample_gray = 0
        elif self.frame_delay[0]:
            self.word_tag = self.index
            self.index = (self.index + 1) & 0xFF
            self.sample_gray = gray(self.index)
        self.shift = [((self.shift[c] << 4) | nibbles[c]) & 0xFFF for c in range(CHANNELS)]
        if rx_clear:
            self.frame_delay = [0, 0, 0]
        else:
            self.frame_delay = [self.rise[0], self.frame_delay[0], self.frame_delay[1]]
        self.rise = self.fall
        self.fall = (frame, pins)
        return completed


class Synchronizer:
    """Two flops; a changing input resolves to the old or the new value at random."""

    def __init__(self, rng):
        self.rng = rng
        self.stages = [0, 0]
        self.previous = 0

    def step(self, value):
        captured = value
        if value != self.previous and self.rng.random() < 0.5:
            captured = self.stages[0]
        self.stages = [captured, self.stages[0]]
        self.previous = value
        return self.stages[1]


class AsyncFifo:
    """Eight entries with Gray pointers crossing through two-flop synchronizers."""

    def __init__(self, rng):
        self.entries = [None] * FIFO_DEPTH
        self.write_pointer = 0
        self.read_pointer = 0
        self.read_at_write = Synchronizer(rng)
        self.write_at_read = Synchronizer(rng)
        self.read_view = 0
        self.write_view = 0
        self.full = False
        self.empty = True

    def write_edge(self, write, entry):
        if write and not self.full:
            self.entries[self.write_pointer % FIFO_DEPTH] = entry
            self.write_pointer = (self.write_pointer + 1) % 16
        self.full = (self.write_pointer - self.read_view) % 16 == FIFO_DEPTH
        self.read_view = self.read_at_write.step(self.read_pointer)

    def head(self):
        return None if self.empty else self.entries[self.read_pointer % FIFO_DEPTH]

    def read_edge(self, pop):
        if pop and not self.empty:
            self.read_pointer = (self.read_pointer + 1) % 16
        self.empty = self.read_pointer == self.write_view
        self.write_view = self.write_at_read.step(self.write_pointer)


class ReceiveModel:
    """Receive unit and FIFO read sides, with the lane popping whole pairs."""

    def __init__(self, seed, paired_writes=True):
        self.rng = random.Random(seed)
        self.paired_writes = paired_writes
        self.deserializer = Deserializer()
        self.fifo_i = [AsyncFifo(self.rng) for _ in range(AXES)]
        self.fifo_q = [AsyncFifo(self.rng) for _ in range(AXES)]
        self.samples = []
        self.completed = 0
        self.pin_cycles = []
        self.hold_adc = Synchronizer(self.rng)
        self.dp_hold = 0
        self.dp_reset = False
        self.dp_clear = False
        self.stretch = 0
        self.popped = [[] for _ in range(AXES)]
        self.errors = []

    def next_pins(self):
        if not self.pin_cycles:
            words = [self.rng.getrandbits(16) for _ in range(CHANNELS)]
            self.samples.append(words)
            self.pin_cycles = serialize(words)
        return self.pin_cycles.pop(0)

    def adc_edge(self):
        frame, pins = self.next_pins()
        completed = self.deserializer.step(frame, pins)
        if completed is not None:
            words, tag = completed
            sample = self.completed
            self.completed += 1
            for axis in range(AXES):
                fifo_i = self.fifo_i[axis]
                fifo_q = self.fifo_q[axis]
                accept = not self.dp_hold
                if self.paired_writes:
                    write_i = write_q = accept and not fifo_i.full and not fifo_q.full
                else:
                    write_i = accept and not fifo_i.full
                    write_q = accept and not fifo_q.full
                fifo_i.write_edge(write_i, (tag, words[2 * axis], sample))
                fifo_q.write_edge(write_q, (words[2 * axis + 1], sample))
        else:
            for axis in range(AXES):
                self.fifo_i[axis].write_edge(False, None)
                self.fifo_q[axis].write_edge(False, None)
        self.dp_hold = self.hold_adc.step(1 if self.dp_reset else 0)

    def core_edge(self, lane_ready):
        for axis in range(AXES):
            fifo_i = self.fifo_i[axis]
            fifo_q = self.fifo_q[axis]
            pop = (lane_ready[axis] or self.dp_clear) and not fifo_i.empty and not fifo_q.empty
            if pop and not self.dp_clear:
                self.check_pair(axis, fifo_i.head(), fifo_q.head())
            fifo_i.read_edge(pop)
            fifo_q.read_edge(pop)
        self.dp_clear = self.dp_reset or self.stretch > 0
        self.stretch = STRETCH_CYCLES if self.dp_reset else max(self.stretch - 1, 0)

    def check_pair(self, axis, head_i, head_q):
        tag, word_i, sample_i = head_i
        word_q, sample_q = head_q
        if sample_i != sample_q:
            self.errors.append(f"axis {axis}: I of sample {sample_i} paired with Q of sample {sample_q}")
        elif tag != sample_i & 0xFF:
            self.errors.append(f"axis {axis}: sample {sample_i} tagged {tag}")
        elif (word_i, word_q) != (self.samples[sample_i][2 * axis], self.samples[sample_i][2 * axis + 1]):
            self.errors.append(f"axis {axis}: sample {sample_i} data differs")
        else:
            self.popped[axis].append(sample_i)


def check_alignment(rng, count=2000):
    """Random words through the serializer and deserializer, with idle cycles first."""
    deserializer = Deserializer()
    sent = []
    received = []
    for _ in range(rng.randrange(0, 9)):
        deserializer.step(0, rng.getrandbits(32))
    cycle = 0
    frame_cycles = []
    for _ in range(count):
        words = [rng.getrandbits(16) for _ in range(CHANNELS)]
        sent.append(words)
        for frame, pins in serialize(words):
            if frame:
                frame_cycles.append(cycle)
            result = deserializer.step(frame, pins)
            if result is not None:
                received.append((cycle, result))
            cycle += 1
    for _ in range(8):
        result = deserializer.step(0, 0)
        if result is not None:
            received.append((cycle, result))
        cycle += 1
    errors = []
    if len(received) != len(sent):
        errors.append(f"{len(sent)} words sent, {len(received)} assembled")
    for n, (edge, (words, tag)) in enumerate(received[:len(sent)]):
        if words != sent[n]:
            errors.append(f"word {n}: {words} differs from {sent[n]}")
        if tag != n & 0xFF:
            errors.append(f"word {n}: tag {tag}")
        # cycle f of the pins ends at edge f+1, so the word's last nibble is registered
        # on edge f+4 and the word is written on edge f+5
        if edge != frame_cycles[n] + 5:
            errors.append(f"word {n}: completed {edge - frame_cycles[n]} cycles after its frame")
    return errors


def run_pairing(seed, paired_writes, holds=40):
    """Traffic with stalls and repeated datapath holds released at random phases."""
    model = ReceiveModel(seed, paired_writes)
    rng = model.rng
    adc_time = rng.uniform(0.0, ADC_PERIOD_NS)
    core_time = 0.0
    hold_until = 0.0
    next_hold = 2000.0
    holds_done = 0
    stall_axis = None
    while holds_done < holds or core_time < hold_until + 4000.0:
        if adc_time <= core_time:
            model.adc_edge()
            adc_time += ADC_PERIOD_NS
            continue
        if core_time >= next_hold and holds_done < holds:
            model.dp_reset = True
            hold_until = core_time + rng.uniform(400.0, 1600.0)
            next_hold = hold_until + rng.uniform(1000.0, 3000.0)
            holds_done += 1
        if model.dp_reset and core_time >= hold_until:
            model.dp_reset = False
        if rng.random() < 0.02:
            stall_axis = rng.randrange(AXES + 1)
        ready = [rng.random() < 0.6 and axis != stall_axis for axis in range(AXES)]
        model.core_edge(ready)
        core_time += CORE_PERIOD_NS
    for axis in range(AXES):
        popped = model.popped[axis]
        if len(popped) < 1000:
            model.errors.append(f"axis {axis}: only {len(popped)} pairs popped")
        if any(later <= earlier for earlier, later in zip(popped, popped[1:])):
            model.errors.append(f"axis {axis}: samples out of order")
    return model.errors


def main():
    rng = random.Random(1)
    failures = 0

    errors = check_alignment(rng)
    print(f"alignment: {'pass' if not errors else 'FAIL'}")
    for line in errors[:5]:
        print(f"  {line}")
    failures += bool(errors)

    for seed in range(1, 4):
        errors = run_pairing(seed, paired_writes=True)
        print(f"pairing, seed {seed}: {'pass' if not errors else 'FAIL'}")
        for line in errors[:5]:
            print(f"  {line}")
        failures += bool(errors)

    # the same traffic with each FIFO written on its own must break the pairing,
    # or the runs above show nothing
    caught = sum(bool(run_pairing(seed, paired_writes=False)) for seed in range(1, 4))
    print(f"unpaired writes caught in {caught} of 3 runs: {'pass' if caught else 'FAIL'}")
    failures += not caught

    print("MODEL PASS" if failures == 0 else "MODEL FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
