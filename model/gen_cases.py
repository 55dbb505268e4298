#!/usr/bin/env python3
"""Coastline-CTU test vector generator"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ctu_model as model  # noqa: E402

COMMAND = "python3 model/gen_cases.py"

# Each file holds 160-bit entries in hex, one a line. A program step is
# {operation[7:0], flags[7:0], argument[15:0], data[127:0]}, an expected update
# word {epoch[15:0], flags[7:0], 8'b0, word[127:0]}, and an expected response
# {epoch[15:0], 8'h01, address, tag, 24'b0, mask, low, high}, whose register value
# under mask lies in [low, high]. The epoch counts the resets before the entry.
# A macro name step carries up to 16 characters of an instance path suffix in its
# data, the first in the low byte, and its slot in the argument.

# program operations
OP_LIMIT = 0x00
OP_SEND = 0x01
OP_STROBE = 0x02
OP_WAIT = 0x03
OP_SYNC = 0x04
OP_RESET = 0x05
OP_OUT_MODE = 0x06
OP_OUT_HOLD = 0x07
OP_IN_MODE = 0x08
OP_WAIT_OUT_WORDS = 0x09
OP_POLL = 0x0A
OP_MARK = 0x0B
OP_CHECK_SINCE = 0x0C
OP_FIG_MBIST = 0x0D
OP_REPORT = 0x0E
OP_TEST_MODE = 0x0F
OP_RAM_NAME = 0x10
OP_RAM_FAULT = 0x11
OP_END = 0xFF

# SEND flags
SEND_FIRST = 0x01
SEND_LAST = 0x02
SEND_LATENCY = 0x04
SEND_SWEEP = 0x08

# RESET flags: bit 0 background, bits 2:1 the phase of both edges of rst_n
RESET_BACKGROUND = 0x01
PHASE_MID = 0
PHASE_BEFORE_EDGE = 1
PHASE_AFTER_EDGE = 2

# out_ready modes
OUT_HIGH = 0
OUT_RANDOM = 1
OUT_ALTERNATE = 2
OUT_LOW = 3

# expected update word flags
WORD_VALID = 0x01
WORD_FIRST = 0x02
WORD_LAST = 0x04
WORD_SWEEP_END = 0x08
WORD_BURST = 0x10

POLL_TAG = 0xFE

# path suffix of each macro instance, in the bench's slot order
MACRO_PATHS = {
    **{f"I{bank}": f"u_inv_store.g_bank[{bank}].u_collar.g_wide.u_sram.u_macro" for bank in range(13)},
    **{f"D{bank}": f"u_delta_store.g_bank[{bank}].u_collar.g_wide.u_sram.u_macro" for bank in range(6)},
    "W": "u_delta_store.u_weight_collar.g_narrow.u_sram.u_macro",
}


class Scenario:
    """A run of the bench: a program for its driver and the model's answers."""

    def __init__(self, name, seed, reset_cycles=8):
        self.name = name
        self.rng = random.Random(seed)
        self.model = model.Ctu()
        self.ops = []
        self.update_flags = {}
        self.next_tag = 0
        self.cycles = 0
        self.reset_cycles = reset_cycles
        self.plusargs = None

    # program entries

    def op(self, code, flags=0, arg=0, data=0, cycles=1):
        assert 0 <= arg < 1 << 16 and 0 <= data < 1 << 128
        self.ops.append((code << 152) | (flags << 144) | (arg << 128) | data)
        self.cycles += cycles

    def send(self, words, first=True, last=True, sweep_start=False):
        """Send words as one packet; `first` and `last` may be cleared to make it malformed."""
        before = len(self.model.updates)
        for index, word in enumerate(words):
            is_first = first and index == 0
            is_last = last and index == len(words) - 1
            self.model.word(word, is_first, is_last)
            flags = (SEND_FIRST if is_first else 0) | (SEND_LAST if is_last else 0)
            if sweep_start and index == 0:
                flags |= SEND_SWEEP
            if index == len(words) - 1 and len(self.model.updates) > before:
                flags |= SEND_LATENCY
            self.op(OP_SEND, flags, 0, word)
        return len(self.model.updates) > before

    def send_word(self, word, first=False, last=False):
        self.model.word(word, first, last)
        self.op(OP_SEND, (SEND_FIRST if first else 0) | (SEND_LAST if last else 0), 0, word)

    # packets

    def anchor(self, subband, tiles=None):
        if tiles is None:
            tiles = model.random_inverse(self.rng)
        self.send(model.anchor_packet(subband, tiles))
        return tiles

    def delta(self, subband, u=None, weights=None, sweep_start=False, sweep_end=False, burst=False,
              header_noise=0):
        if u is None:
            u = model.random_factor(self.rng)
        if weights is None:
            weights = model.random_weights(self.rng)
        words = model.delta_packet(subband, u, *weights)
        words[0] |= header_noise
        produced = self.send(words, sweep_start=sweep_start)
        self.cycles += 260 if produced else 0
        if produced:
            flags = (WORD_SWEEP_END if sweep_end else 0) | (WORD_BURST if burst else 0)
            self.update_flags[len(self.model.updates) - 1] = flags
        return produced

    def write(self, addr, value):
        self.send(model.write_packet(addr, value))

    def read(self, addr, tag=None):
        if tag is None:
            tag = self.next_tag
            self.next_tag = (self.next_tag + 1) % POLL_TAG
        self.send(model.read_packet(addr, tag))

    def read_all(self, addresses=range(8)):
        for addr in addresses:
            self.read(addr)

    def counters(self):
        """Read the counters once every earlier packet has surely been seen."""
        self.write(model.REG_ID, 0)
        self.wait(12)
        for addr in (model.REG_STATUS, model.REG_BAD_PACKETS, model.REG_DROPPED_DELTAS, model.REG_SYMBOLS):
            self.read(addr)

    # bench controls

    def strobe(self, pending=None, settle=False, delay=0, background=False):
        if settle:
            self.wait(8)
        self.model.strobe(pending)
        self.op(OP_STROBE, 1 if background else 0, delay, cycles=1 + delay * (not background))
        if settle:
            self.wait(8)

    def wait(self, cycles):
        self.op(OP_WAIT, 0, cycles, cycles=cycles)

    def sync(self, idle=16, responses_only=False):
        """Wait for every output so far, or for the read responses alone."""
        counts = len(self.model.updates) | (len(self.model.responses) << 32)
        self.op(OP_SYNC, 1 if responses_only else 0, idle, counts, cycles=idle + 400)
        if not responses_only:
            self.model.settle()

    def reset(self, cycles=4, phase=PHASE_MID, background=False, delay=0):
        # check the responses to every earlier read before a reset can take them
        if not background:
            self.sync(0, responses_only=True)
        self.model.reset()
        flags = (RESET_BACKGROUND if background else 0) | (phase << 1)
        self.op(OP_RESET, flags, cycles, delay, cycles=cycles + delay + 8)

    def out_mode(self, mode, percent=50):
        self.op(OP_OUT_MODE, mode, percent * 256 // 100)

    def out_hold(self, cycles):
        self.op(OP_OUT_HOLD, 0, cycles)

    def in_mode(self, gap_percent=0):
        self.op(OP_IN_MODE, 1 if gap_percent else 0, gap_percent * 256 // 100)

    def wait_out_words(self, count):
        self.op(OP_WAIT_OUT_WORDS, 0, count, cycles=2 * count + 300)

    def poll(self, addr, mask, value, timeout=12000):
        data = addr | (mask << 32) | (value << 64)
        self.op(OP_POLL, 0, (timeout + 63) // 64, data, cycles=timeout // 2)

    def poll_mbist(self):
        self.poll(model.REG_STATUS, 0x4, 0x4)
        self.model.mbist_finished()

    def mark(self, index):
        self.op(OP_MARK, index)

    def check_since(self, index, low, high=0):
        self.op(OP_CHECK_SINCE, index, 0, low | (high << 32))

    def fig_mbist(self, index):
        self.op(OP_FIG_MBIST, index)

    def report(self):
        self.op(OP_REPORT)

    def test_mode(self, on):
        self.op(OP_TEST_MODE, 1 if on else 0)

    def ram_names(self):
        for slot, path in enumerate(MACRO_PATHS.values()):
            for start in range(0, len(path), 16):
                text = int.from_bytes(path[start:start + 16].encode(), "little")
                self.op(OP_RAM_NAME, 1 if start == 0 else 0, slot, text)

    def ram_faults(self, names):
        """Fault exactly the named macros from now on; the names must have been sent."""
        slots = sum(1 << list(MACRO_PATHS).index(name) for name in names)
        self.op(OP_RAM_FAULT, 0, 0, slots)
        self.model.faulty_macros = set(names)

    # output files

    def files(self, directory):
        limit = self.cycles * 2 + 20000
        counts = len(self.model.updates) | (len(self.model.responses) << 32)
        program = [(OP_LIMIT << 152) | (self.reset_cycles << 128) | limit] + self.ops + [(OP_END << 152) | counts]

        updates = []
        for index, (epoch, words) in enumerate(self.model.updates):
            extra = self.update_flags.get(index, 0)
            for position, word in enumerate(words):
                flags = WORD_VALID | extra
                flags |= WORD_FIRST if position == 0 else 0
                flags |= WORD_LAST if position == len(words) - 1 else 0
                updates.append((epoch << 144) | (flags << 136) | word)

        responses = []
        for epoch, response in self.model.responses:
            responses.append((epoch << 144) | (1 << 136) | (response.addr << 128) | (response.tag << 120)
                             | (response.mask << 64) | (response.low << 32) | response.high)

        header = f"// generated by {COMMAND}, do not edit\n"
        for suffix, entries in (("steps", program), ("updates", updates), ("responses", responses)):
            path = os.path.join(directory, f"{self.name}.{suffix}")
            with open(path, "w") as out:
                out.write(header)
                out.write(f"// {self.name}: {len(entries)} entries\n")
                if self.plusargs:
                    out.write(f"// run with {self.plusargs}\n")
                for entry in entries:
                    out.write(f"{entry:040x}\n")
        return len(program), len(self.model.updates), len(responses), self.cycles


# scenarios

def workload(symbols):
    scenario = Scenario("workload", 101)
    for s in range(model.SUBBANDS):
        scenario.anchor(s)
    scenario.sync()
    for symbol in range(symbols):
        scenario.strobe(pending=False, settle=True)
        for s in range(model.SUBBANDS):
            scenario.delta(s, sweep_start=s == 0, sweep_end=s == model.SUBBANDS - 1, burst=s > 0)
        scenario.sync()
    scenario.counters()
    scenario.read(model.REG_ID)
    scenario.sync()
    scenario.report()
    return scenario


def registers():
    scenario = Scenario("registers", 102)

    # read every register, and a few unused addresses
    scenario.read_all()
    for addr in (0x08, 0x10, 0x7F, 0x80, 0xFF):
        scenario.read(addr)

    # write read-only and unused addresses
    for addr in (model.REG_ID, model.REG_STATUS, model.REG_BAD_PACKETS, model.REG_DROPPED_DELTAS, model.REG_MBIST_FAIL,
                 model.REG_SYMBOLS, model.REG_MBIST_CYCLES, 0x09, 0xFF):
        scenario.write(addr, 0xFFFFFFFF)
    scenario.read_all()

    # tags and reserved bits
    for tag in (0x00, 0x5A, 0xA5, 0xFD):
        word = model.read_packet(model.REG_ID, tag)[0] | (0xABCD << 64) | (0x3F << 8) | (0xFFFF << 32)
        scenario.model.word(word, True, True)
        scenario.op(OP_SEND, SEND_FIRST | SEND_LAST, 0, word)

    # counters and their clear
    scenario.send([0x66])
    scenario.send(model.anchor_packet(120, [0] * 36))
    scenario.delta(4)
    scenario.counters()
    scenario.write(model.REG_CONTROL, 0x2)
    scenario.counters()

    # symbols, the half bit and an overrun
    for _ in range(3):
        scenario.strobe(pending=False, settle=True)
        scenario.read(model.REG_STATUS)
        scenario.read(model.REG_SYMBOLS)
    scenario.anchor(9)
    scenario.delta(9)
    scenario.wait(3)
    scenario.strobe(pending=True)
    scenario.wait(8)
    scenario.model.engine_running()
    scenario.read(model.REG_STATUS)
    scenario.sync()
    scenario.counters()
    scenario.write(model.REG_CONTROL, 0x2)
    scenario.counters()

    # back-to-back reads against a slow detector
    scenario.out_mode(OUT_RANDOM, 25)
    for _ in range(4):
        scenario.read_all()
    scenario.out_mode(OUT_HIGH)
    scenario.sync()
    scenario.counters()
    return scenario


def mbist():
    scenario = Scenario("mbist", 103)
    scenario.read_all()
    for s in range(model.SUBBANDS):
        scenario.anchor(s)

    # measure from an idle engine
    scenario.delta(0)
    scenario.delta(1)
    scenario.delta(2)
    scenario.sync()
    scenario.write(model.REG_CONTROL, 0x1)
    scenario.mark(0)
    scenario.poll_mbist()
    scenario.fig_mbist(0)
    scenario.sync()
    scenario.read_all()

    # every anchored bit is clear now
    for s in range(model.SUBBANDS):
        scenario.delta(s)
    scenario.counters()
    scenario.anchor(7)
    scenario.delta(7)

    # start behind a queued update; an anchor and a delta wait while MBIST runs, configuration is still taken
    scenario.write(model.REG_CONTROL, 0x3)
    scenario.mark(1)
    scenario.wait(700)
    scenario.model.mbist_running()
    scenario.read(model.REG_MBIST_CYCLES)
    scenario.read(model.REG_STATUS)
    scenario.anchor(11)
    scenario.delta(11)
    scenario.check_since(1, 5120)
    scenario.model.mbist_finished()
    scenario.delta(7)
    scenario.sync()
    scenario.counters()
    scenario.read_all()
    return scenario


def mbist_fault():
    scenario = Scenario("mbist_fault", 104)
    scenario.model.faulty_macros = {"W"}
    scenario.read(model.REG_MBIST_FAIL)
    scenario.write(model.REG_CONTROL, 0x1)
    scenario.mark(0)
    scenario.poll_mbist()
    scenario.fig_mbist(0)
    scenario.read_all()
    return scenario


# macros that the plusarg of mbist_fault_one faults by their path suffixes
PLUSARG_FAULTS = ("I7", "D2")


def mbist_fault_one():
    scenario = Scenario("mbist_fault_one", 113)
    scenario.plusargs = "+test=mbist_fault_one +ram_fault=" + ",".join(MACRO_PATHS[name] for name in PLUSARG_FAULTS)
    scenario.model.faulty_macros = set(PLUSARG_FAULTS)
    scenario.read(model.REG_MBIST_FAIL)
    scenario.write(model.REG_CONTROL, 0x1)
    scenario.mark(0)
    scenario.poll_mbist()
    scenario.fig_mbist(0)
    scenario.read(model.REG_MBIST_FAIL)
    scenario.read(model.REG_STATUS)

    # Fault the macros whose MBIST_FAIL bit number has bit b set, then the others, for b = 0 to 4.
    # Each macro then fails in its own set of five of the ten runs, so a swapped, shared or stuck
    # bit shows in at least one of them.
    scenario.ram_names()
    for b in range(5):
        for value in (1, 0):
            scenario.ram_faults([name for name in MACRO_PATHS if (model.MBIST_MACROS.index(name) >> b) & 1 == value])
            mbist_check(scenario)

    # a clean run clears every bit
    scenario.ram_faults([])
    mbist_check(scenario)
    scenario.read_all()
    return scenario


def mbist_check(scenario):
    """Run MBIST once and read its result; the first poll must not see the last run's done."""
    scenario.write(model.REG_CONTROL, 0x1)
    scenario.mark(1)
    scenario.wait(100)
    scenario.poll_mbist()
    scenario.check_since(1, 5120)
    scenario.read(model.REG_MBIST_FAIL)
    scenario.read(model.REG_STATUS)


def mbist_fault_all():
    scenario = Scenario("mbist_fault_all", 112)
    scenario.model.faulty_macros = {name for name in MACRO_PATHS if name != "W"}
    scenario.write(model.REG_CONTROL, 0x1)
    scenario.mark(0)
    scenario.poll_mbist()
    scenario.fig_mbist(0)
    scenario.read(model.REG_MBIST_FAIL)
    scenario.read(model.REG_STATUS)

    # the fail bits clear at the start of the next run and come back at its end
    scenario.write(model.REG_CONTROL, 0x1)
    scenario.wait(300)
    scenario.model.mbist_running()
    scenario.read(model.REG_STATUS)
    scenario.poll_mbist()
    scenario.read_all()
    return scenario


def reset():
    scenario = Scenario("reset", 105)
    tiles = {s: scenario.anchor(s) for s in (1, 2)}
    scenario.delta(1)
    scenario.sync()

    # reset in mid-anchor with in_valid high, falling just before an edge
    words = model.anchor_packet(3, model.random_inverse(scenario.rng))
    scenario.send(words[:10], last=False)
    scenario.reset(4, PHASE_BEFORE_EDGE, background=True)
    for word in words[10:-1]:
        scenario.send_word(word)
    scenario.send_word(words[-1], last=True)
    scenario.read(model.REG_BAD_PACKETS)
    scenario.delta(2)
    scenario.counters()

    # reset with both links in mid-packet
    scenario.sync()
    tiles[4] = scenario.anchor(4)
    scenario.delta(4)
    scenario.wait_out_words(6)
    words = model.anchor_packet(5, model.random_inverse(scenario.rng))
    scenario.send(words[:3], last=False)
    scenario.reset(5, PHASE_AFTER_EDGE, background=True, delay=4)
    for word in words[3:]:
        scenario.send_word(word)
    scenario.anchor(4, tiles[4])
    scenario.delta(4)
    scenario.sync()
    scenario.counters()

    # reset alone while idle, at the minimum length, then an access at once
    for phase in (PHASE_MID, PHASE_BEFORE_EDGE, PHASE_AFTER_EDGE):
        scenario.strobe(pending=False, settle=True)
        scenario.read(model.REG_STATUS)
        scenario.read(model.REG_SYMBOLS)
        scenario.reset(4, phase)
        scenario.read(model.REG_ID)
        scenario.read(model.REG_SYMBOLS)
        scenario.read(model.REG_STATUS)
    scenario.reset(4)
    scenario.anchor(6)
    scenario.delta(6)

    # reset in mid-delta with in_valid high
    scenario.anchor(8)
    scenario.sync()
    words = model.delta_packet(8, model.random_factor(scenario.rng), *model.random_weights(scenario.rng))
    scenario.send(words[:4], last=False)
    scenario.reset(4, PHASE_BEFORE_EDGE, background=True)
    for word in words[4:-1]:
        scenario.send_word(word)
    scenario.send_word(words[-1], last=True)
    scenario.send([0x0])
    scenario.anchor(8)
    scenario.delta(8)
    scenario.sync()
    scenario.counters()

    # reset in the engine
    for s in range(4):
        scenario.anchor(s)

    # reset in phase E
    scenario.delta(0)
    scenario.wait_out_words(12)
    scenario.reset(4)
    scenario.delta(0)
    scenario.counters()
    scenario.anchor(0)
    scenario.delta(0)
    scenario.sync()
    scenario.counters()

    # reset in phase A, and with an update queued behind it
    scenario.anchor(1)
    scenario.delta(1)
    scenario.wait(40)
    scenario.reset(5, PHASE_BEFORE_EDGE)
    scenario.anchor(1)
    scenario.anchor(2)
    scenario.delta(1)
    scenario.delta(2)
    scenario.wait(150)
    scenario.reset(4, PHASE_AFTER_EDGE)
    scenario.delta(2)
    scenario.anchor(2)
    scenario.anchor(3)
    scenario.delta(2)
    scenario.delta(3)
    scenario.sync()

    # reset at the minimum length in mid-traffic, deltas streaming
    for s in range(4, 8):
        scenario.anchor(s)
    for s in range(4, 8):
        scenario.delta(s)
    scenario.reset(4, PHASE_MID)
    for s in range(4, 8):
        scenario.anchor(s)
        scenario.delta(s)
    scenario.sync()
    scenario.counters()

    # reset in test mode, which bypasses the synchronizer, with a response held at the port
    scenario.test_mode(True)
    scenario.wait(4)
    scenario.out_hold(40)
    scenario.read(model.REG_ID)
    scenario.reset(4, PHASE_MID, background=True, delay=10)
    scenario.wait(24)
    scenario.read(model.REG_ID)
    scenario.read(model.REG_SYMBOLS)
    scenario.sync(responses_only=True)
    scenario.wait(10)
    scenario.test_mode(False)
    scenario.wait(4)
    scenario.anchor(9)
    scenario.delta(9)
    scenario.sync()
    scenario.counters()
    return scenario


def reset_random():
    scenario = Scenario("reset_random", 107, reset_cycles=4)
    scenario.read(model.REG_ID)
    scenario.counters()
    scenario.anchor(20)
    scenario.delta(20)
    scenario.sync()

    # reset at the minimum length in mid-anchor and in mid-update
    words = model.anchor_packet(21, model.random_inverse(scenario.rng))
    scenario.send(words[:20], last=False)
    scenario.reset(4, PHASE_MID, background=True)
    for word in words[20:-1]:
        scenario.send_word(word)
    scenario.send_word(words[-1], last=True)
    scenario.anchor(21)
    scenario.delta(21)
    scenario.wait(100)
    scenario.reset(4, PHASE_BEFORE_EDGE)
    scenario.anchor(21)
    scenario.delta(21)
    scenario.sync()
    scenario.counters()
    return scenario


def strobes():
    scenario = Scenario("strobes", 108)
    for s in range(6):
        scenario.anchor(s)
    scenario.sync()

    # a long hold across two strobes, with a doubled strobe and a missing one
    scenario.out_hold(2500)
    scenario.strobe(background=True, delay=300)
    scenario.strobe(background=True, delay=900)
    scenario.strobe(background=True, delay=903)
    for s in range(4):
        scenario.delta(s)
    for s in range(4):
        scenario.delta(s)
    for s in (1, 2):
        scenario.delta(s)
    scenario.sync()
    scenario.read(model.REG_SYMBOLS)

    # long holds within one update packet
    scenario.delta(5)
    scenario.wait_out_words(3)
    scenario.out_hold(1500)
    scenario.wait(1000)
    scenario.delta(4)
    scenario.strobe(settle=True)
    scenario.delta(4)
    scenario.sync()

    # a held packet with the next two deltas queued
    scenario.out_hold(800)
    scenario.delta(0)
    scenario.delta(1)
    scenario.delta(2)
    scenario.sync()
    scenario.counters()
    return scenario


def backpressure():
    scenario = Scenario("backpressure", 109)
    for s in range(8):
        scenario.anchor(s)
    scenario.in_mode(30)
    scenario.out_mode(OUT_RANDOM, 50)
    for s in range(8):
        scenario.delta(s)
        if s % 3 == 0:
            scenario.read(model.REG_ID)
    scenario.out_mode(OUT_ALTERNATE)
    for s in range(8):
        scenario.delta(s)
        scenario.read(model.REG_SYMBOLS)
    scenario.in_mode(0)
    scenario.out_mode(OUT_RANDOM, 10)
    for s in (3, 16, 29, 5):
        if s > 7:
            scenario.anchor(s)
        scenario.delta(s)
    scenario.out_mode(OUT_RANDOM, 90)
    for s in range(4):
        scenario.delta(s)
    scenario.out_mode(OUT_HIGH)
    scenario.sync()
    scenario.counters()
    return scenario


def long_track(symbols=20):
    scenario = Scenario("long_track", 110)
    bands = (30, 44, 57)
    for s in bands:
        scenario.anchor(s)
    for _ in range(symbols):
        scenario.strobe()
        for s in bands:
            scenario.delta(s, u=model.random_factor(scenario.rng, 0.1))
    scenario.sync()
    scenario.counters()
    return scenario


def banks():
    scenario = Scenario("banks", 111)
    for s in (0, 13, 26, 39, 52, 90):
        scenario.anchor(s)

    # one bank, in order and back to back
    scenario.delta(0)
    scenario.delta(13)
    scenario.delta(26)
    scenario.delta(26)
    scenario.delta(0)

    # an anchor behind a delta of its sub-band, and for the bank in phase E
    scenario.delta(39)
    scenario.anchor(39)
    scenario.delta(39)
    scenario.delta(52)
    scenario.anchor(13)
    scenario.delta(13)
    scenario.delta(90, header_noise=(0x1234 << 64) | (0xFF << 16) | (0xFF << 24))
    scenario.sync()
    scenario.counters()

    # malformed packets, each counted once
    u = model.random_factor(scenario.rng)
    scenario.send(model.delta_packet(91, u, 1024, 1024))
    scenario.send(model.anchor_packet(255, [0] * 36))
    for kind in (0x00, 0x05, 0x82, 0x84, 0xFF):
        scenario.send([kind | (3 << 8)] + [0] * 8)
    scenario.send([0x07], last=False)
    delta = model.delta_packet(0, u, 1024, 1024)
    scenario.send(delta[:6])
    scenario.send(delta + [0x99])
    scenario.send(delta, last=False)
    scenario.send(model.write_packet(model.REG_CONTROL, 0x2), last=False)
    scenario.send(model.read_packet(model.REG_ID, 0x33) + [0])
    scenario.send(delta[:4], last=False)
    scenario.write(model.REG_ID, 0)
    scenario.send_word(0xDEAD)
    scenario.send_word(0xBEEF, last=True)
    scenario.counters()

    # anchors cut short leave their sub-band unanchored
    tiles = model.random_inverse(scenario.rng)
    scenario.send(model.anchor_packet(13, tiles)[:21])
    scenario.delta(13)
    scenario.send(model.anchor_packet(26, tiles)[:30], last=False)
    scenario.delta(26)
    scenario.send(model.anchor_packet(0, tiles)[:1])
    scenario.delta(0)
    scenario.send(model.anchor_packet(52, tiles), last=False)
    scenario.delta(52)

    # a malformed delta for an unanchored sub-band is a bad packet, not a dropped delta
    delta = model.delta_packet(13, u, 1024, 1024)
    scenario.send(delta[:6])
    scenario.send(delta, last=False)
    scenario.counters()
    for s in (13, 26, 0, 52):
        scenario.anchor(s)
        scenario.delta(s)
    scenario.sync()

    # saturation and degenerate determinants
    scenario.anchor(60, model.tiles_from_matrix([[complex(1.99 if i == j else 0.9, 0) for j in range(16)]
                                       for i in range(16)]))
    big = [[(32767 if (j + k) % 2 else -32768, -32768 if j % 3 else 32767) for k in range(2)] for j in range(16)]
    scenario.delta(60, u=big, weights=(32767, -32768))
    for s in (61, 62, 63, 64, 65):
        scenario.anchor(s)
    zero = [[(0, 0), (0, 0)] for _ in range(16)]
    scenario.delta(61, u=zero, weights=(0, 0))
    scenario.delta(62, u=zero, weights=(1, 1))
    scenario.delta(63, u=model.random_factor(scenario.rng), weights=(-1024, 2048))
    scenario.delta(64, u=model.random_factor(scenario.rng, 0.5), weights=(-32768, -32768))
    tiny = model.random_factor(scenario.rng, 0.02)
    scenario.delta(65, u=tiny, weights=(1, -1))

    # weights that cancel U^H P U, so T and then Z saturate
    scenario.anchor(66)
    u = [[column[0], (0, 0)] for column in model.random_factor(scenario.rng, 0.4)]
    trace = {}
    model.update(scenario.model.inverse[66], u, 0, 0, trace)
    scenario.delta(66, u=u, weights=(-round(trace["s00"] / 4) + 1, 1))
    scenario.sync()
    scenario.counters()
    return scenario


SCENARIOS = {
    "workload": lambda: workload(3),
    "registers": registers,
    "mbist": mbist,
    "mbist_fault": mbist_fault,
    "mbist_fault_all": mbist_fault_all,
    "mbist_fault_one": mbist_fault_one,
    "reset": reset,
    "reset_random": reset_random,
    "strobes": strobes,
    "backpressure": backpressure,
    "long_track": long_track,
    "banks": banks,
}


def main():
    parser = argparse.ArgumentParser(description="write the bench's test vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("names", nargs="*", help="scenarios to write (default: all)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or SCENARIOS:
        scenario = SCENARIOS[name]()
        ops, updates, responses, cycles = scenario.files(args.out)
        print(f"{name:14s} {ops:6d} operations, {updates:4d} updates, {responses:4d} responses, "
              f"about {cycles} cycles")


if __name__ == "__main__":
    main()
