#!/usr/bin/env python3
"""Bit-accurate model of the fit engine and its microprogram."""

import argparse
import math
import os
import sys

import numpy as np

WORD_BITS = 48
MAC_LATENCY = 6
READ_LATENCY = 3
SFU_LATENCY = 3
SLOTS = 4
REGISTERS = 16
FORGET_SHIFT = 8
DELTA_LOG2 = 14
FORGET_LIMIT = 1 << (DELTA_LOG2 + 32)
SKIP_PHASE = 2048
PHASE_BINS = 8
COVERAGE_WINDOW = 24
FORCED_LOOK = 4
OFFSET_SPAN = 127
EXCITED_LIMIT = FORGET_LIMIT >> 3

# word layout of one axis (64 words, 21 used)
P_WORDS = {}
_next = 0
for _i in range(5):
    for _j in range(_i, 5):
        P_WORDS[(_i, _j)] = _next
        _next += 1
THETA_WORD = 16


def p_word(i, j):
    return P_WORDS[(min(i, j), max(i, j))]


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def from_word(word, integer_bits):
    return word / 2.0 ** (WORD_BITS - integer_bits)


def operand(word):
    return word >> 16


# constants seen by the datapath as sources
CONSTANTS = {
    "ZERO": 0,
    "ONE2": 1 << 46,
    "ONE8": 1 << 40,
    "HALF3": 3 << 45,
    "LAMBDA": (1 << 28) * 256 // 257,
}

START_STATE = {}
for (_i, _j), _w in P_WORDS.items():
    START_STATE[_w] = (1 << (DELTA_LOG2 + 32)) if _i == _j else 0
START_STATE[THETA_WORD + 0] = 1 << 39
START_STATE[THETA_WORD + 1] = 0
START_STATE[THETA_WORD + 2] = 0
START_STATE[THETA_WORD + 3] = 0
START_STATE[THETA_WORD + 4] = -(1 << 39)


def seed_value(index):
    """1/sqrt of the bin centre, 10 fraction bits, rounded by integer search."""
    if index < 32:
        numerator = 1 << 28
    else:
        numerator = 1 << 27
    denominator = 65 + 2 * (index & 31)
    root = 0
    for bit in range(10, -1, -1):
        trial = root | (1 << bit)
        if (2 * trial - 1) ** 2 * denominator <= numerator:
            root = trial
    return root


def seed_low_value(index):
    """1/sqrt of the bin's upper edge, rounded down: never above the true value."""
    if index < 32:
        numerator = 1 << 25
    else:
        numerator = 1 << 24
    denominator = 33 + (index & 31)
    root = 0
    for bit in range(10, -1, -1):
        trial = root | (1 << bit)
        if trial * trial * denominator <= numerator:
            root = trial
    return root


SEED_TABLE = [seed_value(i) for i in range(64)]
SEED_LOW_TABLE = [seed_low_value(i) for i in range(64)]


def sfu_norm(x):
    """x in Q20.28 -> (m in Q4.44, k, bad) with x = m * 4^k."""
    if x <= 0:
        return CONSTANTS["ONE8"] << 4, 0, True
    msb = x.bit_length() - 1
    k = (msb - 28) >> 1
    shift = 16 - 2 * k
    m = x << shift if shift >= 0 else x >> (-shift)
    return m, k, False


def sfu_seed(m, low=False):
    if m >= (1 << 45):
        index = 32 + ((m >> 40) & 31)
    else:
        index = (m >> 39) & 31
    table = SEED_LOW_TABLE if low else SEED_TABLE
    return table[index] << 36


def sfu_denorm(y, k):
    """y in Q2.46 -> y * 2^-k in Q8.40."""
    shift = -6 - k
    value = y << shift if shift >= 0 else y >> (-shift)
    return sat(value, WORD_BITS)


# ---------------------------------------------------------------------------
# microprogram assembler
# ---------------------------------------------------------------------------

class Op:
    def __init__(self, kind, dst=None, sources=(), **fields):
        self.kind = kind
        self.dst = dst
        self.sources = list(sources)
        self.fields = fields
        self.row = None


class Chain:
    def __init__(self, dst, terms, c, shift, forget, store):
        self.dst = dst
        self.terms = terms
        self.c = c
        self.shift = shift
        self.forget = forget
        self.store = store
        self.rows = []
        self.slot = None

    def pops(self, index):
        sign, a, b = self.terms[index]
        count = (a == "MEM") + (b == "MEM")
        if index == 0 and self.c == "MEM":
            count += 1
        return count


class Program:
    """Dataflow list of operations, packed into rows by a list scheduler.

    A state read pushes its word into the read queue; "MEM" as an operand or
    as the addend takes the oldest word from it.  A chain with a store sends
    its result to the write queue for that word of the stepping axis.
    """

    def __init__(self):
        self.items = []

    def chain(self, dst, terms, shift, c="ZERO", forget=False, store=None):
        self.items.append(Chain(dst, terms, c, shift, forget, store))

    def read(self, word, after=()):
        self.items.append(Op("rd", None, (), word=word, after=tuple(after)))

    def sfu(self, kind, dst, src, tag=0):
        self.items.append(Op(kind, dst, (src,), tag=tag))


SPECIALS = ("SI", "SQ", "SQ8", "MEM")


def is_register(name):
    return name not in CONSTANTS and name not in SPECIALS


def build_program():
    prog = Program()
    phi = ["PHI0", "PHI1", "SI", "SQ", "ONE2"]
    order = [2, 3, 4, 0, 1]

    # regressors
    prog.chain("PHI0", [(+1, "SI", "SI"), (-1, "SQ", "SQ")], 14)
    prog.chain("PHI1", [(+1, "SI", "SQ")], 13)

    # pass A: kn = P phi, error, denominator
    for i in range(5):
        terms = []
        for j in order:
            prog.read(p_word(i, j))
            terms.append((+1, "MEM", phi[j]))
        prog.chain("KN%d" % i, terms, 16)
    for j in order:
        prog.read(THETA_WORD + j)
    # y = -Q^2 enters as the product Q * Q8, at the scale of theta * phi
    prog.chain("ERR", [(-1, "SQ", "SQ8")] + [(-1, "MEM", phi[j]) for j in order], 12)
    prog.chain("DEN", [(+1, phi[i], "KN%d" % i) for i in order], 16, c="LAMBDA")

    # The gain path takes the low seed without a Newton step: it is never above
    # 1/sqrt(den), so the covariance update can only fall short, never overshoot.
    prog.sfu("norm", "YD_M", "DEN", 0)
    prog.sfu("seedlow", "YD_Y0", "YD_M")
    prog.sfu("denorm", "YD", "YD_Y0", 0)

    # gain and scaled error
    for i in range(5):
        prog.chain("G%d" % i, [(+1, "KN%d" % i, "YD")], 0)
    prog.chain("EY", [(+1, "ERR", "YD")], 8)

    # pass B: theta += g * ey, P = P + P/256 - g g'
    for j in order:
        prog.read(THETA_WORD + j, after=("G%d" % j, "EY"))
        prog.chain("TN%d" % j if j < 4 else None, [(+1, "G%d" % j, "EY")], 8, c="MEM", store=THETA_WORD + j)
    for i in range(5):
        for j in range(i, 5):
            prog.read(p_word(i, j), after=("G%d" % i, "G%d" % j))
            prog.chain(None, [(-1, "G%d" % i, "G%d" % j)], 12, c="MEM", forget=True, store=p_word(i, j))

    def rsqrt(name, src, tag):
        prog.sfu("norm", name + "_M", src, tag)
        prog.sfu("seed", name + "_Y0", name + "_M")
        prog.chain(name + "_T1", [(+1, name + "_Y0", name + "_Y0")], 14)
        prog.chain(name + "_T2", [(+1, name + "_M", name + "_T1")], 13)
        prog.chain(name + "_Y1", [(+1, name + "_Y0", "HALF3"), (-1, name + "_Y0", name + "_T2")], 14)
        prog.sfu("denorm", name, name + "_Y1", tag)

    # conversion to p, q, g, s, c
    prog.chain("C", [(-1, "TN0", "ONE2")], 14, c="ONE8")
    prog.chain("AC", [(+1, "TN0", "C")], 20)
    prog.chain("D4", [(+1, "TN0", "C"), (-1, "TN1", "TN1")], 20)
    prog.chain("AC8", [(+1, "TN0", "C")], 8)
    prog.chain("NP", [(+1, "TN1", "TN3"), (-1, "C", "TN2")], 8)
    prog.chain("NQ", [(+1, "TN1", "TN2"), (-1, "TN0", "TN3")], 8)
    rsqrt("U", "AC", 1)
    rsqrt("V", "D4", 2)
    prog.chain("OUT_G", [(+1, "C", "U")], 4)
    prog.chain("OUT_S", [(-1, "TN1", "U")], 4)
    prog.chain("T", [(+1, "AC8", "U")], 4)
    prog.chain("W", [(+1, "V", "V")], 5)
    prog.chain("OUT_C", [(+1, "T", "V")], 8)
    prog.chain("OUT_P", [(+1, "NP", "W")], 8)
    prog.chain("OUT_Q", [(+1, "NQ", "W")], 8)
    return prog


OUTPUTS = ["OUT_P", "OUT_Q", "OUT_G", "OUT_S", "OUT_C"]


def schedule(prog):
    """Pack the items into rows, assuming one row per cycle."""
    ready = {}
    rows = []
    slot_busy_until = [0] * SLOTS
    pending_reads = []
    last_read_row = -1
    last_pop_row = -1

    def ensure(n):
        while len(rows) <= n:
            rows.append({"mem": None, "sfu": None, "slots": {}})

    def source_ready(name):
        if not is_register(name):
            return 0
        return ready[name]

    for item in prog.items:
        if isinstance(item, Chain):
            pops = [item.pops(k) for k in range(len(item.terms))]
            best = None
            for slot in range(SLOTS):
                reads = list(pending_reads)
                placed = []
                row = slot_busy_until[slot]
                pop_row = last_pop_row
                for index, (sign, a, b) in enumerate(item.terms):
                    earliest = max(source_ready(a), source_ready(b))
                    if index == 0:
                        earliest = max(earliest, source_ready(item.c))
                    if pops[index]:
                        earliest = max(earliest, reads[0], pop_row + 1)
                    row = max(row, earliest)
                    while True:
                        ensure(row)
                        if slot not in rows[row]["slots"]:
                            break
                        row += 1
                    placed.append(row)
                    if pops[index]:
                        reads.pop(0)
                        pop_row = row
                    row += 1
                if best is None or placed[-1] < best[0]:
                    best = (placed[-1], slot, placed, reads, pop_row)
            last, slot, placed, pending_reads, last_pop_row = best
            item.slot = slot
            item.rows = placed
            for index, r in enumerate(placed):
                rows[r]["slots"][slot] = (item, index)
            slot_busy_until[slot] = last + 1
            if item.dst is not None:
                ready[item.dst] = last + MAC_LATENCY
            if item.store is not None:
                # keep a port cycle free for the write, so that reads placed
                # later do not have to wait behind it
                row = last + MAC_LATENCY + 1
                while True:
                    ensure(row)
                    if rows[row]["mem"] is None:
                        break
                    row += 1
                rows[row]["mem"] = "write"
        elif item.kind == "rd":
            earliest = last_read_row + 1
            for name in item.fields.get("after", ()):
                earliest = max(earliest, ready[name] - READ_LATENCY)
            row = earliest
            while True:
                ensure(row)
                if rows[row]["mem"] is None:
                    break
                row += 1
            rows[row]["mem"] = item
            item.row = row
            last_read_row = row
            pending_reads.append(row + READ_LATENCY)
        else:
            earliest = max([source_ready(s) for s in item.sources] + [0])
            row = earliest
            while True:
                ensure(row)
                if rows[row]["sfu"] is None:
                    break
                row += 1
            rows[row]["sfu"] = item
            item.row = row
            ready[item.dst] = row + SFU_LATENCY
    return rows


def allocate(prog, rows):
    """Give every register value an index; outputs stay live to the end."""
    define = {}
    last_use = {}
    end_row = len(rows)
    for item in prog.items:
        if isinstance(item, Chain):
            if item.dst is not None:
                define[item.dst] = item.rows[-1]
            for index, (sign, a, b) in enumerate(item.terms):
                for name in (a, b):
                    if is_register(name):
                        last_use[name] = max(last_use.get(name, 0), item.rows[index])
        elif item.kind != "rd":
            define[item.dst] = item.row
            for name in item.sources:
                if is_register(name):
                    last_use[name] = max(last_use.get(name, 0), item.row)
    for name in OUTPUTS:
        last_use[name] = end_row
    intervals = []
    for name, start in define.items():
        stop = max(last_use.get(name, start), start + MAC_LATENCY)
        intervals.append((start, stop, name))
    intervals.sort()
    free_after = [-1] * REGISTERS
    assignment = {}
    pinned = {name: index for index, name in enumerate(OUTPUTS)}
    pinned_start = [define[name] for name in OUTPUTS]
    for start, stop, name in intervals:
        if name in pinned:
            index = pinned[name]
            if free_after[index] >= start:
                raise RuntimeError("pinned register %s busy" % name)
        else:
            index = None
            for candidate in range(REGISTERS):
                if free_after[candidate] >= start:
                    continue
                if candidate < len(OUTPUTS) and stop >= pinned_start[candidate]:
                    continue
                index = candidate
                break
            if index is None:
                raise RuntimeError("out of registers at row %d" % start)
        free_after[index] = stop
        assignment[name] = index
    return assignment


SOURCE_CODES = {"SQ8": 20, "ZERO": 24, "SI": 25, "SQ": 26, "ONE2": 27, "ONE8": 28, "HALF3": 29, "LAMBDA": 30, "MEM": 31}
NO_REGISTER = 31


def encode_source(name, assignment):
    if name in SOURCE_CODES:
        return SOURCE_CODES[name]
    return assignment[name]


class Microcode:
    """Rows in encoded form, the same fields as the ROM."""

    def __init__(self):
        prog = build_program()
        rows = schedule(prog)
        assignment = allocate(prog, rows)
        self.assignment = assignment
        self.rows = []
        for row in rows:
            word = {"mem": None, "sfu": None, "slots": {}, "end": False}
            if row["mem"] is not None and row["mem"] != "write":
                word["mem"] = row["mem"].fields["word"]
            if row["sfu"] is not None:
                op = row["sfu"]
                word["sfu"] = (op.kind, op.fields["tag"], assignment[op.sources[0]], assignment[op.dst])
            for slot, (chain, index) in row["slots"].items():
                sign, a, b = chain.terms[index]
                last = index == len(chain.terms) - 1
                word["slots"][slot] = {
                    "first": index == 0,
                    "last": last,
                    "neg": sign < 0,
                    "a": encode_source(a, assignment),
                    "b": encode_source(b, assignment),
                    "c": encode_source(chain.c, assignment),
                    "shift": chain.shift,
                    "forget": chain.forget,
                    "dst": assignment[chain.dst] if (last and chain.dst is not None) else NO_REGISTER,
                    "store": last and chain.store is not None,
                    "word": chain.store if (last and chain.store is not None) else 0,
                }
            self.rows.append(word)
        self.rows.append({"mem": None, "sfu": None, "slots": {}, "end": True})


# ---------------------------------------------------------------------------
# execution
# ---------------------------------------------------------------------------

def read_source(code, registers, sample, queue):
    if code < REGISTERS:
        return registers[code]
    if code == SOURCE_CODES["MEM"]:
        return queue.pop(0)
    if code == SOURCE_CODES["SI"]:
        return sample[0] << 31
    if code == SOURCE_CODES["SQ"]:
        return sample[1] << 31
    if code == SOURCE_CODES["SQ8"]:
        return sample[1] << 25
    for name, value in SOURCE_CODES.items():
        if value == code:
            return CONSTANTS[name]
    raise ValueError(code)


def execute_step(microcode, words, sample):
    """One RLS step and conversion.  words: dict word -> value for one axis."""
    registers = [0] * REGISTERS
    acc = [0] * SLOTS
    exponent = [0, 0, 0]
    bad = [False, False, False]
    writes = {}
    queue = []
    # No forgetting while a diagonal of P is at or above its start value: the
    # covariance of a direction the samples do not excite would otherwise grow
    # until it saturates and the step goes bad.
    forget = all(words[p_word(i, i)] < FORGET_LIMIT for i in range(5))
    for row in microcode.rows:
        updates = []
        if row["mem"] is not None:
            queue.append(words[row["mem"]])
        if row["sfu"] is not None:
            kind, tag, src, dst = row["sfu"]
            x = registers[src]
            if kind == "norm":
                m, k, flag = sfu_norm(x)
                exponent[tag] = k
                bad[tag] = bad[tag] or flag
                updates.append((dst, m))
            elif kind == "seed":
                updates.append((dst, sfu_seed(x)))
            elif kind == "seedlow":
                updates.append((dst, sfu_seed(x, low=True)))
            else:
                updates.append((dst, sfu_denorm(x, exponent[tag])))
        for slot, op in sorted(row["slots"].items()):
            a = operand(read_source(op["a"], registers, sample, queue))
            b = operand(read_source(op["b"], registers, sample, queue))
            product = a * b
            if op["neg"]:
                product = -product
            if op["first"]:
                c = read_source(op["c"], registers, sample, queue)
                if op["forget"] and forget:
                    c = c + (c >> FORGET_SHIFT)
                acc[slot] = (c << op["shift"]) + product
            else:
                acc[slot] = acc[slot] + product
            if op["last"]:
                result = sat(acc[slot] >> op["shift"], WORD_BITS)
                if op["dst"] != NO_REGISTER:
                    updates.append((op["dst"], result))
                if op["store"]:
                    writes[op["word"]] = result
        for reg, value in updates:
            registers[reg] = value
    new_words = dict(words)
    if not bad[0]:
        new_words.update(writes)
    params = [registers[i] for i in range(len(OUTPUTS))]
    return new_words, params, bad


def convert_params(params, bad):
    """Q4.44 results to the lane's 16-bit words, and the limit check."""
    p, q, g, s, c = params
    half = 1 << 43
    ok = not any(bad)
    ok = ok and -half <= p <= half and -half <= q <= half and -half <= s <= half
    ok = ok and (1 << 43) <= g < (1 << 45)
    words16 = [
        (p >> 29) & 0xFFFF,
        (q >> 29) & 0xFFFF,
        (g >> 30) & 0xFFFF,
        (s >> 29) & 0xFFFF,
        (c >> 30) & 0xFFFF,
    ]
    return ok, words16


READ_QUEUE_DEPTH = 5
WRITE_QUEUE_DEPTH = 2


def issue_cycles(microcode, macs, sample_delay=4, report=None):
    """Cycle-by-cycle issue of one step, with the RTL's rules.

    Returns the cycles from program start until the engine has drained.  The
    state port gives a queued write priority over a row's read.
    """
    register_ready = [0] * 32
    sample_ready = sample_delay
    read_arrivals = []        # arrival cycles of reads not yet taken
    write_queue = []          # cycles at which queued results may be written
    deepest_read = 0
    deepest_write = 0
    cycle = 0
    index = 0
    group = 0
    last_busy = 0
    while True:
        row = microcode.rows[index]
        port_write = bool(write_queue) and write_queue[0] <= cycle
        issued = False
        if row["end"]:
            done = max([cycle, last_busy] + register_ready)
            if not read_arrivals and not write_queue:
                if report is not None:
                    report["read_queue"] = deepest_read
                    report["write_queue"] = deepest_write
                return done
        else:
            slots = sorted(row["slots"])
            last_group = (max(slots) // macs) if slots else 0
            ok = True
            if group == 0:
                codes = []
                pops = 0
                if row["sfu"] is not None:
                    codes += [row["sfu"][2], row["sfu"][3]]
                for slot in slots:
                    op = row["slots"][slot]
                    codes += [op["a"], op["b"]]
                    pops += (op["a"] == 31) + (op["b"] == 31)
                    if op["first"]:
                        codes.append(op["c"])
                        pops += op["c"] == 31
                    if op["last"] and op["dst"] != NO_REGISTER:
                        codes.append(op["dst"])
                for code in codes:
                    if code < REGISTERS and register_ready[code] > cycle:
                        ok = False
                    if code in (25, 26, 20) and sample_ready > cycle:
                        ok = False
                if pops and (not read_arrivals or read_arrivals[0] > cycle):
                    ok = False
                if row["mem"] is not None:
                    if port_write or len(read_arrivals) >= READ_QUEUE_DEPTH:
                        ok = False
            if ok:
                issued = True
                if group == 0:
                    if row["mem"] is not None:
                        read_arrivals.append(cycle + READ_LATENCY)
                    if row["sfu"] is not None:
                        register_ready[row["sfu"][3]] = cycle + SFU_LATENCY
                for slot in slots:
                    if slot // macs != group:
                        continue
                    op = row["slots"][slot]
                    taken = (op["a"] == 31) + (op["b"] == 31) + (op["first"] and op["c"] == 31)
                    for _ in range(taken):
                        read_arrivals.pop(0)
                    if op["last"]:
                        if op["dst"] != NO_REGISTER:
                            register_ready[op["dst"]] = cycle + MAC_LATENCY
                        if op["store"]:
                            write_queue.append(cycle + MAC_LATENCY + 1)
                        last_busy = max(last_busy, cycle + MAC_LATENCY)
                if group == last_group:
                    index += 1
                    group = 0
                else:
                    group += 1
        if port_write:
            write_queue.pop(0)
        deepest_read = max(deepest_read, len(read_arrivals))
        deepest_write = max(deepest_write, len([t for t in write_queue if t <= cycle]))
        cycle += 1
        if cycle > 10000:
            raise RuntimeError("issue simulation does not finish")


# ---------------------------------------------------------------------------
# axis control: start-up guard, coverage and hand-off
# ---------------------------------------------------------------------------

class AxisFit:
    def __init__(self, microcode):
        self.microcode = microcode
        self.restart()

    def restart(self):
        self.words = dict(START_STATE)
        self.primed = False
        self.last_phase = 0
        self.coverage = 0
        self.previous = 0
        self.window_steps = 0
        self.settled = False
        self.sparse = False
        self.fitted = False
        self.params16 = None
        self.sparse_look = None
        self.skipped = 0

    @property
    def covered(self):
        return self.settled and coverage_met(self.coverage | self.previous)

    def excited(self):
        """Every covariance diagonal below an eighth of its start value.

        Four or fewer fringe phases leave one direction of the conic unseen,
        and forgetting then holds a diagonal of that direction near its start
        value, whatever the octants show.
        """
        return all(self.words[p_word(k, k)] < EXCITED_LIMIT for k in range(5))

    def wants_step(self, phase, changed=False, held=False):
        """"step", "forced" or None (skipped) for a look at the axis.

        A look is skipped while the newest phase is within 1/32 turn of the
        newest phase at the axis's last step and has not moved that far from
        the newest phase at its previous look. Until a set is passed, every
        fourth look in a row that would be skipped steps anyway, and such a
        step does not count in the window. Before the first set the lane
        corrects nothing, and the uncorrected phase of an ellipse whose offset
        is near its radius swings over a narrow range, so the rule alone
        steps near a few fringe phases only. held: the newest sample stays
        until the axis steps, as in the unit testbench.
        """
        if not self.primed or changed or moved_far(phase, self.last_phase):
            self.skipped = 0
            return "step"
        if not self.fitted and (held or self.skipped == FORCED_LOOK - 1):
            self.skipped = 0
            return "forced"
        self.skipped = (self.skipped + 1) % FORCED_LOOK
        return None

    def step(self, sample, phase, forced=False):
        """Returns ("update", words16), ("reject", None) or ("none", None)."""
        excited = self.excited()
        new_words, params, bad = execute_step(self.microcode, self.words, sample)
        self.words = new_words
        if not bad[0]:
            self.primed = True
            if not forced:
                self.last_phase = phase
            self.coverage |= 1 << octant(sample, params)
        covered = self.covered and excited
        if not bad[0] and not forced:
            self.window_steps += 1
            if self.window_steps == COVERAGE_WINDOW:
                # the first window after a clear is dropped, since the centre
                # still moves by much of the radius from one step to the next
                if self.settled:
                    self.sparse = not covered
                    self.previous = self.coverage
                self.settled = True
                self.coverage = 0
                self.window_steps = 0
        ok, words16 = convert_params(params, bad)
        self.last_params = params
        self.last_bad = bad
        if covered:
            if ok:
                self.fitted = True
                self.params16 = words16
                return "update", words16
            return "reject", None
        return "none", None


def moved_far(phase, reference):
    moved = ((phase - reference + 0x8000) & 0xFFFF) - 0x8000
    return abs(moved) >= SKIP_PHASE


def coverage_met(mask):
    """No three neighbouring octants empty.

    Five or more evenly spread fringe phases meet it on every ellipse that
    passes the limits, and an arc must span more than half a turn about the
    centre to meet it.
    """
    empty = ~mask & 0xFF
    rotated1 = ((empty >> 1) | (empty << 7)) & 0xFF
    rotated2 = ((empty >> 2) | (empty << 6)) & 0xFF
    return (empty & rotated1 & rotated2) == 0


class OffsetRandom:
    """16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1), eight shifts a step."""

    def __init__(self):
        self.state = 1

    def take(self):
        value = self.state & 0xFF
        for _ in range(8):
            bit = ((self.state >> 15) ^ (self.state >> 13) ^ (self.state >> 12) ^ (self.state >> 10)) & 1
            self.state = ((self.state << 1) | bit) & 0xFFFF
        return value


def look_offset(random, primed, newest, start):
    """Every step takes a draw; the first step after a clear fits the newest."""
    value = random.take()
    return sample_offset(value, (newest - start) & 0xFF) if primed else 0


def sample_offset(random8, span):
    """Offset from the newest sample, over the span since the axis's previous look.

    The span starts after the newest sample at the previous look, or at the
    first sample since then whose phase moved 1/32 turn from it, and ends at
    the newest. Every offset below it can be drawn, none more than twice as
    often as another.
    """
    span = min(span, OFFSET_SPAN)
    if span <= 1:
        return 0
    top = span.bit_length() - 1
    value = random8 & ((2 << top) - 1)
    if value >= span:
        value -= 1 << top
    return value


def octant(sample, params):
    """Eighth of a turn of the sample about the centre that this step found.

    The lane's phase cannot be used here: until parameters are passed, the
    lane corrects nothing, and an ellipse whose offset exceeds its radius then
    keeps its phase inside one or two bins for ever.
    """
    x = sample[0] - (params[0] >> 29)
    y = sample[1] - (params[1] >> 29)
    steep = abs(y) > abs(x)
    if y >= 0:
        if x >= 0:
            return 1 if steep else 0
        return 2 if steep else 3
    if x < 0:
        return 5 if steep else 4
    return 6 if steep else 7


# ---------------------------------------------------------------------------
# synthetic signals
# ---------------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def lane_phase(i, q, params16):
    """Phase the lane would report, from the parameters it holds (float)."""
    if params16 is None:
        p, qo, g, s, c = 0.0, 0.0, 1.0, 0.0, 1.0
    else:
        p = signed16(params16[0]) / 32768.0
        qo = signed16(params16[1]) / 32768.0
        g = params16[2] / 16384.0
        s = signed16(params16[3]) / 32768.0
        c = params16[4] / 16384.0
    x = i / 32768.0 - p
    y = ((q / 32768.0 - qo) * g - x * s) * c
    turn = math.atan2(y, x) / (2 * math.pi)
    return int(math.floor(turn * 65536.0)) & 0xFFFF


class Fringe:
    def __init__(self, amplitude, p, q, gain, alpha_deg, turns_per_sample, start_phase=0.0, noise=0.0, seed=1):
        self.amplitude = amplitude
        self.p = p
        self.q = q
        self.gain = gain
        self.alpha = math.radians(alpha_deg)
        self.rate = turns_per_sample
        self.start = start_phase
        self.noise = noise
        self.rng = np.random.default_rng(seed)

    def sample(self, index):
        phase = 2 * math.pi * (self.start + self.rate * index)
        i = self.p + self.amplitude * math.cos(phase)
        q = self.q + self.amplitude / self.gain * math.sin(phase + self.alpha)
        if self.noise:
            i += self.rng.normal(0, self.noise)
            q += self.rng.normal(0, self.noise)
        i = max(-32768, min(32767, int(round(i * 32768))))
        q = max(-32768, min(32767, int(round(q * 32768))))
        return i, q

    def truth(self):
        return self.p, self.q, self.gain, math.sin(self.alpha), 1.0 / math.cos(self.alpha)


CORE_MHZ = 140.0
ADC_MSPS = 20.16
# look, select, drain, centre, octant and hand-off cycles, from the top-level bench at one unit
STEP_OVERHEAD = 8


def step_period(microcode, macs, axes=4):
    return axes * (issue_cycles(microcode, macs) + STEP_OVERHEAD)


def run_axis(fringe, microcode, steps, macs=2, axes=4, seed=1):
    """Looks of one axis while the other axes step, each step exactly as long.

    The fixed step length is the worst case for a constant fringe rate. A
    skipped look takes two cycles in place of a step.
    """
    rng = np.random.default_rng(seed)
    random = OffsetRandom()
    fit = AxisFit(microcode)
    cycles = issue_cycles(microcode, macs) + STEP_OVERHEAD
    time = float(rng.integers(0, 1000))
    newest = int(time * ADC_MSPS / CORE_MHZ)
    reference = lane_phase(*fringe.sample(newest), fit.params16)
    first_update = None
    history = []
    for n in range(steps):
        time += (axes - 1) * cycles
        for _ in range(axes - 1):
            random.take()
        previous = newest
        newest = int(time * ADC_MSPS / CORE_MHZ)
        first = None
        for index in range(previous + 1, newest + 1):
            if moved_far(lane_phase(*fringe.sample(index), fit.params16), reference):
                first = index
                break
        phase = lane_phase(*fringe.sample(newest), fit.params16)
        reference = phase
        wanted = fit.wants_step(phase, first is not None)
        if not wanted:
            time += 2
            continue
        offset = look_offset(random, fit.primed, newest, previous if first is None else first - 1)
        index = newest - offset
        i, q = fringe.sample(index)
        kind, words16 = fit.step((i, q), phase, wanted == "forced")
        time += cycles
        if fit.sparse and fit.sparse_look is None:
            fit.sparse_look = n
        if kind == "update" and first_update is None:
            first_update = n
        history.append((n, index, i, q, phase, kind, words16))
    return fit, first_update, history


def decode16(words16):
    return (
        signed16(words16[0]) / 32768.0,
        signed16(words16[1]) / 32768.0,
        words16[2] / 16384.0,
        signed16(words16[3]) / 32768.0,
        words16[4] / 16384.0,
    )


CASES = [
    # I amplitude, p, q, gain ratio I/Q, quadrature error (degrees)
    (0.9, 0.0, 0.0, 1.0, 0.0),
    (0.5, 0.1, -0.2, 1.2, 10.0),
    (0.1, 0.3, -0.3, 0.7, 20.0),
    (0.14, -0.3, 0.3, 1.4, -20.0),
    (0.3, 0.3, 0.3, 1.4, 20.0),
    (0.63, -0.05, 0.05, 0.7, -20.0),
    (0.9, 0.0, 0.1, 1.4, 20.0),
    (0.1, 0.0, 0.0, 1.4, 20.0),
]

PHASE_LIMIT = 1.0 / 512


def phase_error(words16, fringe):
    """Largest phase error over one turn, in turns, with the passed parameters."""
    p, q, g, s, c = decode16(words16)
    worst = 0.0
    for k in range(64):
        turn = k / 64.0
        phase = 2 * math.pi * turn
        i = fringe.p + fringe.amplitude * math.cos(phase)
        qv = fringe.q + fringe.amplitude / fringe.gain * math.sin(phase + fringe.alpha)
        x = i - p
        y = ((qv - q) * g - x * s) * c
        error = (math.atan2(y, x) / (2 * math.pi) - turn + 0.5) % 1.0 - 0.5
        worst = max(worst, abs(error))
    return worst


def main_convergence(macs, steps):
    microcode = Microcode()
    print("microprogram: %d rows, %d registers" % (len(microcode.rows), 1 + max(microcode.assignment.values())))
    print("cycles per axis step, program only, and the refresh of each axis with four axes:")
    for m in (1, 2, 3, 4):
        c = issue_cycles(microcode, m)
        print("  FIT_MACS=%d  %3d cycles  %.2f us" % (m, c, step_period(microcode, m) / CORE_MHZ))
    print()
    print("full Doppler, 0.45 turn per sample at %.2f MS/s, %d steps per case" % (ADC_MSPS, steps))
    header = "%-30s %6s %6s %6s %8s %8s %8s %8s %8s %9s  %s" % (
        "A_I, p, q, g, alpha", "first", "settle", "us", "p err", "q err", "g err", "s err", "c err", "phase err", "result")
    print(header)
    failures = 0
    for number, (amplitude, p, q, gain, alpha) in enumerate(CASES):
        fringe = Fringe(amplitude, p, q, gain, alpha, 0.45, start_phase=0.1 * number, seed=number + 1)
        fit, first, history = run_axis(fringe, microcode, steps, macs, seed=number + 7)
        name = "%.2f, %+.2f, %+.2f, %.1f, %+3.0f" % (amplitude, p, q, gain, alpha)
        if fit.params16 is None:
            print("%-30s %6s %s" % (name, "-", "no parameters passed"))
            failures += 1
            continue
        got = decode16(fit.params16)
        want = fringe.truth()
        errors = [abs(g - w) for g, w in zip(got, want)]
        worst = phase_error(fit.params16, fringe)
        good = worst <= PHASE_LIMIT
        failures += 0 if good else 1
        settle = first
        for n, index, i, q, phase, kind, words16 in history:
            if kind == "update" and phase_error(words16, fringe) > PHASE_LIMIT:
                settle = n + 1
        step_us = step_period(microcode, macs) / CORE_MHZ
        print("%-30s %6d %6d %6.0f %8.5f %8.5f %8.5f %8.5f %8.5f %9.6f  %s" % (
            name, first, settle, settle * step_us, *errors, worst, "converged" if good else "FAILED"))
    print("first: step of the first set passed; settle: step from which every set passed is within the limit")
    print("phase error: largest over one turn, in turns, with the last set (limit %.6f)" % PHASE_LIMIT)
    return failures


def main_small_fringe(steps):
    """Radius 0.3 circle at rest on its first sample, then moving slowly."""
    microcode = Microcode()
    fit = AxisFit(microcode)
    i, q = 9830, 0
    updates = 0
    steps_taken = 0
    for n in range(steps // 2):
        phase = lane_phase(i, q, fit.params16)
        wanted = fit.wants_step(phase)
        if wanted:
            kind, words16 = fit.step((i, q), phase, wanted == "forced")
            steps_taken += 1
            updates += kind == "update"
    held = (steps_taken == 1 + (steps // 2 - 1) // FORCED_LOOK and updates == 0 and fit.params16 is None
            and fit.window_steps == 1 and not fit.sparse)
    print()
    print("small fringe, radius 0.3, at rest on (0.3, 0) for %d looks: %d steps taken, %d counted, %d update(s), coverage %s"
          % (steps // 2, steps_taken, fit.window_steps, updates, format(fit.coverage, "08b")))
    # now a slow sweep over half a turn: coverage stays incomplete, nothing is passed
    fringe = Fringe(0.3, 0.0, 0.0, 1.0, 0.0, 0.5 / steps)
    for n in range(steps):
        i, q = fringe.sample(n)
        phase = lane_phase(i, q, fit.params16)
        wanted = fit.wants_step(phase)
        if wanted:
            kind, words16 = fit.step((i, q), phase, wanted == "forced")
            updates += kind == "update"
    half_turn_held = fit.params16 is None
    print("after a half-turn sweep: coverage %s, %d update(s)" % (format(fit.coverage, "08b"), updates))
    # and a full turn passes parameters
    fringe = Fringe(0.3, 0.0, 0.0, 1.0, 0.0, 1.5 / steps, start_phase=0.5)
    for n in range(steps):
        i, q = fringe.sample(n)
        phase = lane_phase(i, q, fit.params16)
        wanted = fit.wants_step(phase)
        if wanted:
            kind, words16 = fit.step((i, q), phase, wanted == "forced")
            updates += kind == "update"
    passed = fit.params16 is not None
    if passed:
        print("after one and a half turns more: coverage %s, parameters %s"
              % (format(fit.coverage, "08b"), " ".join("%.4f" % v for v in decode16(fit.params16))))
    else:
        print("after one and a half turns more: coverage %s, no parameters" % format(fit.coverage, "08b"))
    return 0 if (held and half_turn_held and passed) else 1



def aliasing_rates(microcode, macs):
    """Rates at which the newest sample advances by a half, a third, two fifths
    or three fifths of a turn from one step of an axis to its next."""
    samples = step_period(microcode, macs) * ADC_MSPS / CORE_MHZ
    rates = []
    for turns in (0.5, 1.0 / 3.0, 0.4, 0.6):
        whole = int(0.45 * samples - turns)
        for count in (whole // 4, whole // 2, whole):
            rates.append((count + turns) / samples)
    return samples, rates


def rate_run(case, rate, start, noise, microcode, macs, steps, seed):
    """First set, last error, worst error of any set passed, and sparse, with
    the first set and the first sparse in microseconds."""
    fringe = Fringe(*case, rate, start_phase=start, noise=noise, seed=seed)
    fit, first, history = run_axis(fringe, microcode, steps, macs, seed=seed)
    step_us = step_period(microcode, macs) / CORE_MHZ
    passed = [phase_error(words16, fringe) for n, index, i, q, phase, kind, words16 in history if kind == "update"]
    return {
        "first": None if first is None else (first + 1) * step_us,
        "last": phase_error(fit.params16, fringe) if fit.params16 else None,
        "worst": max(passed, default=0.0),
        "sparse": fit.sparse,
        "sparse_at": None if fit.sparse_look is None else (fit.sparse_look + 1) * step_us,
    }


def main_constant_rates(macs, steps):
    """Every axis stepping at a fixed period, one axis at a constant rate.

    A rate with five or more phases must be passed a set within FIT_LIMIT_US,
    every set within EARLY_LIMIT and the last within PHASE_LIMIT. 1/2, 1/3 and
    1/4 turn per sample must keep the identity set and set sparse within
    SPARSE_LIMIT_US, with noise and with phases on octant edges too. Slow rates
    and the edges of the bands around 1/4 and 1/3 have their own limits.
    """
    microcode = Microcode()
    samples, aliased = aliasing_rates(microcode, macs)
    even = [k * 0.01 for k in range(1, 46)]
    fractions = [1 / 5, 2 / 5, 1 / 6, 1 / 7, 2 / 7, 3 / 7, 1 / 8, 3 / 8]
    few = [0.25, 1 / 3, 0.5]
    rates = sorted(set(round(sign * r, 9) for r in even + fractions + aliased for sign in (1, -1))
                   - set(round(sign * r, 9) for r in few for sign in (1, -1)))
    cases = CASES + ECCENTRIC_CASES
    runs = []
    for number, rate in enumerate(rates):
        runs.append(("rate", cases[number % len(cases)], rate, (number * 0.618) % 1.0, 0.0, FIT_LIMIT_US))
    for number, case in enumerate(cases):
        for rate in fractions[:6]:
            for start in (0.0, 1 / 16):
                runs.append(("phases", case, rate * (1 - 2 * (number % 2)), start, NOISE, FIT_LIMIT_US))
    for number, case in enumerate(CASES):
        for rate in few[:2]:
            for sign in (1, -1):
                for start in FEW_STARTS:
                    for noise in (0.0, NOISE):
                        runs.append(("hold", case, sign * rate, start, noise, SPARSE_LIMIT_US))
        for start in HALF_STARTS:
            runs.append(("half", case, 0.5, start, 0.0, None))
    for number, case in enumerate(cases):
        outside = math.hypot(case[1], case[2]) > semi_axes(case)[1]
        for k, rate in enumerate(SLOW_RATES):
            for sign in ((1, -1) if outside else (1 - 2 * ((k + number) % 2),)):
                for start in (SLOW_STARTS if outside else (0.3,)):
                    runs.append(("slow" if outside else "rate", case, sign * rate, start, 0.0,
                                 SLOW_LIMIT_US if outside else FIT_LIMIT_US))
    for number, case in enumerate(CASES):
        for base, band in ((0.25, QUARTER_BAND), (1 / 3, THIRD_BAND)):
            for sign in (1, -1):
                for start in (0.0, 1 / 16):
                    runs.append(("band", case, base + sign * band, start, 0.0, FIT_LIMIT_US))
                    runs.append(("inside", case, base + sign * band / 4, start, 0.0, None))
    for case in FAR_CASES:
        for rate in FAR_RATES:
            for sign in (1, -1):
                for start in (0.0, 0.3):
                    few_phases = any(abs(rate - r) < 1e-9 for r in few)
                    runs.append(("far", case, sign * rate, start, 0.0, SPARSE_LIMIT_US if few_phases else SLOW_LIMIT_US))
    print()
    print("constant rates: %.2f samples from one step of an axis to its next, %d steps each, %d runs"
          % (samples, steps, len(runs)))
    failures = 0
    misses = []
    summary = {}
    for number, (group, case, rate, start, noise, limit) in enumerate(runs):
        result = rate_run(case, rate, start, noise, microcode, macs, steps, number + 3)
        few_phases = abs(abs(rate) - round(abs(rate) * 12) / 12) < 1e-9 and round(abs(rate) * 12) in (3, 4, 6)
        if group == "hold" or (group == "far" and few_phases):
            good = result["first"] is None and result["sparse_at"] is not None and result["sparse_at"] <= limit
            key = result["sparse_at"]
        elif group == "half":
            good = result["first"] is None
            key = result["sparse_at"]
        elif group == "inside":
            good = result["worst"] <= BAND_SET_LIMIT
            key = result["first"]
        else:
            good = (result["first"] is not None and result["first"] <= limit and result["worst"] <= EARLY_LIMIT
                    and result["last"] <= PHASE_LIMIT and not result["sparse"])
            key = result["first"]
        # known faults of the frozen design, each reported with its figure
        if not good and group == "far":
            misses.append(("far", case, rate, start, noise, "no set and no sparse in %.0f us"
                           % (steps * step_period(microcode, macs) / CORE_MHZ)
                           if result["first"] is None and result["sparse_at"] is None else
                           "first set %s us, sparse at %s us" % (result["first"], result["sparse_at"])))
            continue
        if not good and group == "slow":
            misses.append(("slow", case, rate, start, noise, "set passed %.4f turn off" % result["worst"]
                           if result["first"] is not None else "no set, sparse at %s us" % result["sparse_at"]))
            continue
        entry = summary.setdefault(group, {"key": 0.0, "rate": rate, "case": case, "worst": 0.0})
        value = float("inf") if key is None else key
        if value >= entry["key"]:
            entry.update(key=value, rate=rate, case=case)
        entry["worst"] = max(entry["worst"], result["worst"])
        if not good:
            failures += 1
            print("  %-6s case %s rate %+.7f start %.4f noise %g: first %s, worst %.5f, last %s, sparse %d at %s  FAILED"
                  % (group, case, rate, start, noise, result["first"], result["worst"], result["last"],
                     result["sparse"], result["sparse_at"]))
    names = {
        "rate": "rates of five or more phases, first set",
        "phases": "5 to 7 phases on every ellipse, first set",
        "hold": "1/4 and 1/3, sparse set",
        "half": "1/2, sparse set",
        "slow": "slow rates, offset beyond the semi-axis, first set",
        "band": "band edges near 1/4 and 1/3, first set",
        "inside": "inside the bands, first set",
    }
    for group, name in names.items():
        entry = summary[group]
        case = entry["case"]
        print("  %-48s latest %8s us at %+.7f (A %.2f, g %.2f, %+.0f deg), worst set error %.5f turn"
              % (name, "never" if entry["key"] == float("inf") else "%.0f" % entry["key"], entry["rate"], case[0],
                 case[3], case[4], entry["worst"]))
    far_runs = sum(1 for run in runs if run[0] == "far")
    slow_runs = sum(1 for run in runs if run[0] == "slow")
    print("listed misses, faults of the design that need an RTL change: %d" % len(misses))
    for group, case, rate, start, noise, figure in misses:
        print("  listed miss  %-4s case %s rate %+.7f start %.4f noise %g: %s" % (group, case, rate, start, noise, figure))
    slow_misses = [m for m in misses if m[0] == "slow"]
    if slow_misses:
        off = [m for m in slow_misses if m[5].startswith("set")]
        print("  slow rates: %d of %d runs miss, rates %.5f to %.5f, %d with no set, worst %s"
              % (len(slow_misses), slow_runs, min(abs(m[2]) for m in slow_misses), max(abs(m[2]) for m in slow_misses),
                 len(slow_misses) - len(off), max((m[5] for m in off), key=lambda figure: float(figure.split()[2]),
                                                  default="none")))
    far_misses = [m for m in misses if m[0] == "far"]
    if far_misses:
        print("  small fringe far from the origin: %d of %d runs without a set or sparse in time" % (len(far_misses), far_runs))
    return failures + len(misses)


def semi_axes(case):
    """Larger and smaller semi-axis of the ellipse of a case."""
    amplitude, p, q, gain, alpha = case
    alpha = math.radians(alpha)
    shape = np.array([[amplitude, 0.0], [amplitude / gain * math.sin(alpha), amplitude / gain * math.cos(alpha)]])
    larger, smaller = np.linalg.svd(shape, compute_uv=False)
    return larger, smaller


ECCENTRIC_CASES = [
    (0.4, 0.1, -0.1, 1.95, 29.0),
    (0.4, -0.1, 0.1, 0.52, -29.0),
]
NOISE = 3e-4
SLOW_RATES = [0.0005, 0.001, 0.00125, 0.0015, 0.002, 0.0025, 0.003, 0.00375, 0.005]
SLOW_STARTS = (0.0, 0.15, 0.3, 0.6)
FEW_STARTS = (0.0, 1 / 32, 1 / 16, 0.2, 0.45)
HALF_STARTS = (0.0, 0.313, 0.363)
# small fringes far from the origin, 0.0225 and 0.0307 turn wide as seen from it
FAR_CASES = [
    (0.05, -0.5, 0.5, 1.0, 0.0),
    (0.1, 0.5, 0.5, 1.9, 20.0),
]
FAR_RATES = [0.003, 0.11, 0.25, 1 / 3]
QUARTER_BAND = 1e-4
THIRD_BAND = 1e-4
EARLY_LIMIT = 1.0 / 64
BAND_SET_LIMIT = 1.0 / 16
SPARSE_LIMIT_US = 500.0
SLOW_LIMIT_US = 1500.0
FIT_LIMIT_US = 250.0


WINDUP_STEPS = 4000


def windup_sequence(fit, steps):
    """A stage vibrating over a small arc for a long time after a full turn.

    Returns the entries as the lane would present them, the largest covariance
    diagonal written and the count of steps that wrote nothing back.
    """
    fringe = Fringe(0.5, 0.1, -0.1, 1.1, 10.0, 0.371)
    ends = [Fringe(0.5, 0.1, -0.1, 1.1, 10.0, 0.0, start_phase=0.25 + 0.04 * k) for k in range(2)]
    entries = []
    bad_steps = 0
    largest = 0
    reference = None
    for n in range(steps):
        if n < 300:
            i, q = fringe.sample(n)
        else:
            i, q = ends[n % 2].sample(0)
        phase = lane_phase(i, q, fit.params16)
        changed = reference is not None and moved_far(phase, reference)
        reference = phase
        wanted = fit.wants_step(phase, changed, held=True)
        if not wanted:
            entries.append((KIND_SKIP, i, q, phase, [0] * 5))
            continue
        kind, words16 = fit.step((i, q), phase, wanted == "forced")
        bad_steps += fit.last_bad[0]
        largest = max(largest, max(fit.words[p_word(k, k)] for k in range(5)))
        code = {"none": KIND_NONE, "update": KIND_UPDATE, "reject": KIND_REJECT}[kind]
        entries.append((code, i, q, phase, words16 if words16 else [0] * 5))
    return entries, largest, bad_steps


def main_windup(steps):
    fit = AxisFit(Microcode())
    entries, largest, bad_steps = windup_sequence(fit, steps)
    bound = FORGET_LIMIT + (FORGET_LIMIT >> FORGET_SHIFT)
    print()
    print("vibration over 0.04 turn for %d steps after a full turn: largest covariance diagonal %.1f (bound %.1f), "
          "%d bad step(s), sparse %d" % (steps - 300, largest / 2.0 ** 32, bound / 2.0 ** 32, bad_steps, fit.sparse))
    return 0 if (largest <= bound and bad_steps == 0 and fit.sparse) else 1


# ---------------------------------------------------------------------------
# unit test vectors
# ---------------------------------------------------------------------------

VECTOR_PHASES = 3
VECTOR_ENTRIES = 256
# a small fringe whose largest diagonal is still between 1/8 and 1/4 of its start after the first window
SLOW_SETTLING = (0.08, 0.1, 0.0, 1.2, 10.0)
KIND_NONE = 0
KIND_UPDATE = 1
KIND_REJECT = 2
KIND_SKIP = 3
KIND_PASS = 4
# a forced step comes at the fourth resting look since the axis's previous step
KIND_FORCED = 8


def axis_sequence(fit, fringe, count, rng, skip_every=17):
    """Entries (kind, i, q, phase, words16) as the lane would present them."""
    entries = []
    index = int(rng.integers(0, 1000))
    previous = None
    reference = None
    for n in range(count):
        if previous is not None and n % skip_every == skip_every - 1:
            i, q, phase = previous
            phase = (phase + int(rng.integers(-SKIP_PHASE + 1, SKIP_PHASE))) & 0xFFFF
        else:
            index += int(rng.integers(60, 80))
            i, q = fringe.sample(index)
            phase = lane_phase(i, q, fit.params16)
        changed = reference is not None and moved_far(phase, reference)
        reference = phase
        wanted = fit.wants_step(phase, changed, held=True)
        if not wanted:
            entries.append((KIND_SKIP, i, q, phase, [0] * 5))
            continue
        kind, words16 = fit.step((i, q), phase, wanted == "forced")
        code = {"none": KIND_NONE, "update": KIND_UPDATE, "reject": KIND_REJECT}[kind]
        code |= KIND_FORCED if wanted == "forced" else 0
        entries.append((code, i, q, phase, words16 if words16 else [0] * 5))
        previous = (i, q, phase)
    return entries


def small_fringe_sequence(fit, count, rng):
    """Radius 0.3 at rest on (0.3, 0), a slow sweep over two turns, then a
    vibration over 0.05 turn that ends with sparse set."""
    entries = []
    reference = None
    for n in range(count):
        if n < 12:
            turn = 0.0
        elif n < 132:
            turn = (n - 12) * 2.0 / 120
        else:
            turn = 0.3 + 0.05 * (n % 2)
        i = int(round(0.3 * 32768 * math.cos(2 * math.pi * turn)))
        q = int(round(0.3 * 32768 * math.sin(2 * math.pi * turn)))
        phase = lane_phase(i, q, fit.params16)
        changed = reference is not None and moved_far(phase, reference)
        reference = phase
        wanted = fit.wants_step(phase, changed, held=True)
        if not wanted:
            entries.append((KIND_SKIP, i, q, phase, [0] * 5))
            continue
        kind, words16 = fit.step((i, q), phase, wanted == "forced")
        code = {"none": KIND_NONE, "update": KIND_UPDATE, "reject": KIND_REJECT}[kind]
        code |= KIND_FORCED if wanted == "forced" else 0
        entries.append((code, i, q, phase, words16 if words16 else [0] * 5))
    return entries


def offset_sequence(fit, rng, count):
    """One axis alone, from a reset, with several new samples at most looks.

    Samples that arrive between two looks are entries of kind pass; the look
    entry carries the offset of the sample that its step fits. A skip is
    followed by one new sample, or by several none of which moved 1/32 turn,
    since the engine looks again while the testbench moves on and the order
    of its scan and its next look is then not fixed.
    """
    amplitude, p, q, gain, alpha = CASES[1]
    random = OffsetRandom()
    segments = [(0.45, 1, 1), (0.011, 4, 12), (0.0015, 8, 16), (0.2, 1, 3), (0.45, 1, 1)]
    turn = 0.1
    samples = []
    entries = []
    previous = None
    reference = None

    def new_samples(jump):
        result = []
        for k in range(1, jump + 1):
            angle = 2 * math.pi * (turn + k * rate)
            i = int(round((p + amplitude * math.cos(angle)) * 32768))
            q_value = int(round((q + amplitude / gain * math.sin(angle + math.radians(alpha))) * 32768))
            result.append((i, q_value, lane_phase(i, q_value, fit.params16)))
        return result

    while len(samples) < count:
        rate, shortest, longest = segments[len(samples) * len(segments) // count]
        jump = 1 if previous is None else int(rng.integers(shortest, longest + 1))
        jump = min(jump, count - len(samples))
        arrived = new_samples(jump)
        if previous is not None and entries[-1][0] == KIND_SKIP and any(moved_far(x[2], reference) for x in arrived):
            jump = 1
            arrived = arrived[:1]
        turn += jump * rate
        first = None
        for i, q_value, phase in arrived:
            samples.append((i, q_value, phase))
            entries.append([KIND_PASS, i, q_value, phase, [0] * 5, 0])
            if first is None and reference is not None and moved_far(phase, reference):
                first = len(samples) - 1
        newest = len(samples) - 1
        i, q_value, phase = samples[newest]
        reference = phase
        wanted = fit.wants_step(phase, first is not None, held=True)
        if not wanted:
            entries[-1][0] = KIND_SKIP
            previous = newest
            continue
        # a forced step comes at a later look at the same newest sample
        start = newest if wanted == "forced" else previous if first is None else first - 1
        offset = look_offset(random, fit.primed, newest, -1 if start is None else start)
        kind, words16 = fit.step(samples[newest - offset][:2], phase, wanted == "forced")
        code = {"none": KIND_NONE, "update": KIND_UPDATE, "reject": KIND_REJECT}[kind]
        code |= KIND_FORCED if wanted == "forced" else 0
        entries[-1] = [code, i, q_value, phase, words16 if words16 else [0] * 5, offset]
        previous = newest
    return [tuple(entry) for entry in entries]


def write_vectors(folder):
    microcode = Microcode()
    rng = np.random.default_rng(2024)
    plan = [
        [CASES[0], CASES[2], CASES[4], CASES[6]],
        [CASES[1], CASES[3], CASES[5], CASES[7]],
        [None, CASES[2], SLOW_SETTLING, (0.5, 0.0, 0.0, 2.5, 0.0)],
        ["offsets"],
    ]
    lines = []
    counts = []
    summary = []
    for phase_number, cases in enumerate(plan):
        for axis in range(4):
            fit = AxisFit(microcode)
            case = cases[axis] if len(cases) == 4 else None
            if len(cases) == 1:
                entries = offset_sequence(fit, rng, VECTOR_ENTRIES) if axis == 2 else []
            elif case is None:
                entries = small_fringe_sequence(fit, 240, rng)
            else:
                amplitude, p, q, gain, alpha = case
                fringe = Fringe(amplitude, p, q, gain, alpha, 0.45, start_phase=0.1 * axis, seed=phase_number * 4 + axis + 1)
                entries = axis_sequence(fit, fringe, 120, rng)
            counts.append(len(entries))
            kinds = [e[0] & ~KIND_FORCED for e in entries]
            offsets = sum(1 for entry in entries if len(entry) > 5 and entry[5])
            summary.append((phase_number, axis, len(entries), kinds.count(KIND_UPDATE), kinds.count(KIND_REJECT),
                            kinds.count(KIND_SKIP), offsets, fit.covered, fit.fitted, fit.sparse))
            for entry in entries:
                kind, i, q, phase, words16 = entry[:5]
                value = ((entry[5] if len(entry) > 5 else 0) << 4) | kind
                for field in (i & 0xFFFF, q & 0xFFFF, phase):
                    value = (value << 16) | field
                for word in words16:
                    value = (value << 16) | word
                lines.append("%035x" % value)
            for _ in range(VECTOR_ENTRIES - len(entries)):
                lines.append("0" * 35)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "entries.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        for (phase_number, axis, count, updates, rejects, skips, offsets, covered, fitted, sparse) in summary:
            handle.write("%04x\n" % ((int(sparse) << 13) | (count << 2) | (int(covered) << 1) | int(fitted)))
    fit = AxisFit(microcode)
    entries, largest, bad_steps = windup_sequence(fit, WINDUP_STEPS)
    with open(os.path.join(folder, "windup.hex"), "w") as handle:
        for kind, i, q, phase, words16 in entries:
            value = kind
            for field in (i & 0xFFFF, q & 0xFFFF, phase):
                value = (value << 16) | field
            for word in words16:
                value = (value << 16) | word
            handle.write("%033x\n" % value)
    # count, largest diagonal, bad steps, then the final diagonals
    with open(os.path.join(folder, "windup_result.hex"), "w") as handle:
        handle.write("%012x\n%012x\n%012x\n" % (len(entries), largest, bad_steps))
        for k in range(5):
            handle.write("%012x\n" % (fit.words[p_word(k, k)] & ((1 << WORD_BITS) - 1)))
    print("windup: %d entries, largest diagonal %.1f, %d bad step(s), sparse %d"
          % (len(entries), largest / 2.0 ** 32, bad_steps, fit.sparse))
    print("phase axis entries updates rejects skips offsets covered fitted sparse")
    for row in summary:
        print("%5d %4d %7d %7d %7d %5d %7d %7d %6d %6d" % row)
    return 0


def main():
    parser = argparse.ArgumentParser(description="fit engine model")
    parser.add_argument("--steps", type=int, default=400, help="axis steps per case")
    parser.add_argument("--macs", type=int, default=1)
    parser.add_argument("--vectors", help="write unit test vectors to this folder")
    parser.add_argument("--listing", action="store_true", help="print the microprogram")
    args = parser.parse_args()
    if args.listing:
        print_listing(Microcode())
        return 0
    if args.vectors:
        return write_vectors(args.vectors)
    failures = main_convergence(args.macs, args.steps)
    failures += main_small_fringe(args.steps)
    failures += main_windup(WINDUP_STEPS)
    failures += main_constant_rates(args.macs, 400)
    print()
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def print_listing(microcode):
    names = {v: k for k, v in SOURCE_CODES.items()}
    for n, row in enumerate(microcode.rows):
        parts = []
        if row["mem"] is not None:
            parts.append("rd w%d" % row["mem"])
        if row["sfu"]:
            parts.append("%s t%d r%d->r%d" % row["sfu"])
        for slot, op in sorted(row["slots"].items()):
            a = names.get(op["a"], "r%d" % op["a"])
            b = names.get(op["b"], "r%d" % op["b"])
            text = "s%d %s%s%s*%s" % (slot, "F" if op["first"] else "", "-" if op["neg"] else "+", a, b)
            if op["first"]:
                text += " c=%s sh=%d%s" % (names.get(op["c"], "r%d" % op["c"]), op["shift"], " fgt" if op["forget"] else "")
            if op["last"]:
                if op["dst"] != NO_REGISTER:
                    text += " ->r%d" % op["dst"]
                if op["store"]:
                    text += " ->w%d" % op["word"]
            parts.append(text)
        if row["end"]:
            parts.append("end")
        print("%3d  %s" % (n, " | ".join(parts)))


if __name__ == "__main__":
    sys.exit(main())
