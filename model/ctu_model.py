#!/usr/bin/env python3
"""Coastline-CTU reference model"""

import argparse
import random
import sys

SUBBANDS = 91
TILES = 36
N = 16

TYPE_ANCHOR = 0x01
TYPE_DELTA = 0x02
TYPE_WRITE = 0x03
TYPE_READ = 0x04
TYPE_UPDATE = 0x82

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_BAD_PACKETS = 0x03
REG_DROPPED_DELTAS = 0x04
REG_MBIST_FAIL = 0x05
REG_SYMBOLS = 0x06
REG_MBIST_CYCLES = 0x07

ID_VALUE = 0x43540001
MASK32 = 0xFFFFFFFF

# macros in the order of their MBIST_FAIL bits: I0 to I12, D0 to D5, W
MBIST_MACROS = [f"I{bank}" for bank in range(13)] + [f"D{bank}" for bank in range(6)] + ["W"]


def mbist_fail_word(macros):
    """MBIST_FAIL after a run in which exactly the named macros fail."""
    return sum(1 << MBIST_MACROS.index(name) for name in set(macros))


# fixed-point arithmetic

def round_shift(x, s):
    return (x + (1 << (s - 1))) >> s


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cround_sat(a, s, bits):
    return (sat(round_shift(a[0], s), bits), sat(round_shift(a[1], s), bits))


# word layout

def tile_index(a, b):
    return 8 * a - a * (a - 1) // 2 + (b - a)


TILE_POSITIONS = [(a, b) for a in range(8) for b in range(a, 8)]


def unpack_entries(word):
    entries = []
    for e in range(4):
        field = (word >> (32 * e)) & MASK32
        entries.append((signed(field, 16), signed(field >> 16, 16)))
    return entries


def pack_entries(entries):
    word = 0
    for e, (re, im) in enumerate(entries):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * e)
    return word


def full_matrix(tiles):
    """Expand 36 stored tile words into the 16x16 matrix used by the arithmetic."""
    matrix = [[None] * N for _ in range(N)]
    for t, (a, b) in enumerate(TILE_POSITIONS):
        entries = unpack_entries(tiles[t])
        for i in range(2):
            for j in range(2):
                value = entries[2 * i + j]
                matrix[2 * a + i][2 * b + j] = value
                if a != b:
                    matrix[2 * b + j][2 * a + i] = conj(value)
    return matrix


def factor_words(u):
    """Pack a 16x2 factor into the eight factor words of a delta."""
    words = []
    for w in range(8):
        words.append(pack_entries([u[2 * w + i][k] for i in range(2) for k in range(2)]))
    return words


def unpack_factor(words):
    u = [[None, None] for _ in range(N)]
    for w, word in enumerate(words):
        entries = unpack_entries(word)
        for i in range(2):
            for k in range(2):
                u[2 * w + i][k] = entries[2 * i + k]
    return u


# the update, phases A to E

def solver(s00, s11, s01):
    d = s00 * s11 - s01[0] * s01[0] - s01[1] * s01[1]
    negative = d < 0
    a = abs(d) or 1
    n = a.bit_length() - 1
    m = a << (15 - n) if n <= 15 else a >> (n - 15)
    q = ((1 << 31) - 1) // m
    h = n - 10

    def f(x):
        if h >= 1:
            return sat(round_shift(x, h), 16)
        return sat(x << -h, 16)

    def s(x):
        return -x if negative else x

    t00 = f(s(s11) * q)
    t11 = f(s(s00) * q)
    t01 = (f(s(-s01[0]) * q), f(s(-s01[1]) * q))
    return {"d": d, "n": n, "m": m, "q": q, "h": h,
            "t": [[(t00, 0), t01], [conj(t01), (t11, 0)]]}


def update(tiles, u, inv_w0, inv_w1, trace=None):
    """One Woodbury update of a sub-band; returns the 36 tile words of P'."""
    p = full_matrix(tiles)

    # phase A
    v = [[None, None] for _ in range(N)]
    for r in range(N):
        for k in range(2):
            acc = (0, 0)
            for j in range(N):
                acc = cadd(acc, cmul(p[r][j], u[j][k]))
            v[r][k] = cround_sat(acc, 14, 16)

    # phase B
    acc_s = {}
    for k, l in ((0, 0), (1, 1), (0, 1)):
        acc = (0, 0)
        for j in range(N):
            acc = cadd(acc, cmul(conj(u[j][k]), v[j][l]))
        acc_s[(k, l)] = acc
    s00 = sat(round_shift(acc_s[(0, 0)][0] + inv_w0 * (1 << 18), 16), 18)
    s11 = sat(round_shift(acc_s[(1, 1)][0] + inv_w1 * (1 << 18), 16), 18)
    s01 = cround_sat(acc_s[(0, 1)], 16, 18)

    # phase C
    sol = solver(s00, s11, s01)
    t = sol["t"]

    # phase D
    z = [[None, None] for _ in range(N)]
    for r in range(N):
        for k in range(2):
            acc = cadd(cmul(v[r][0], t[0][k]), cmul(v[r][1], t[1][k]))
            z[r][k] = cround_sat(acc, 14, 16)

    # phase E
    out = []
    for a, b in TILE_POSITIONS:
        stored = unpack_entries(tiles[tile_index(a, b)])
        entries = []
        for i in range(2):
            for j in range(2):
                r, c = 2 * a + i, 2 * b + j
                acc = (stored[2 * i + j][0] << 14, stored[2 * i + j][1] << 14)
                acc = csub(acc, cmul(z[r][0], conj(v[c][0])))
                acc = csub(acc, cmul(z[r][1], conj(v[c][1])))
                entries.append(cround_sat(acc, 14, 16))
        if a == b:
            entries[2] = conj(entries[1])
            entries[0] = (entries[0][0], 0)
            entries[3] = (entries[3][0], 0)
        out.append(pack_entries(entries))

    if trace is not None:
        trace.update({"v": v, "s00": s00, "s11": s11, "s01": s01, "z": z, **sol})
    return out


# packet-level model of the block

class Response:
    """A read response: the register value is only checked under mask."""

    def __init__(self, addr, tag, value, mask=MASK32, high=None):
        self.addr = addr
        self.tag = tag
        self.low = value & mask
        self.high = self.low if high is None else high
        self.mask = mask


class Ctu:
    """The block as seen at its ports, packet by packet in link order.

    Update packets and read responses are appended to `updates` and
    `responses`, each tagged with the number of resets before it (the epoch).
    Register bits that depend on timing carry a mask that leaves them out.
    """

    def __init__(self):
        # macro contents survive reset, so start from zeros once
        self.inverse = [[0] * TILES for _ in range(SUBBANDS)]
        self.factors = [[[0] * 8 for _ in range(SUBBANDS)] for _ in range(2)]
        self.weights = [[(0, 0)] * SUBBANDS for _ in range(2)]
        self.updates = []
        self.responses = []
        self.epoch = 0
        self.faulty_macros = set()
        self.clear_state()

    def clear_state(self):
        self.anchored = [False] * SUBBANDS
        self.half = 0
        self.bad_packets = 0
        self.dropped_deltas = 0
        self.symbols = 0
        self.overrun = 0
        self.overrun_known = True
        self.engine = "idle"
        self.mbist_state = "idle"
        self.mbist_done = 0
        self.mbist_fail = 0
        self.mbist_cycles = (0, 0)
        self.state = "outside"
        self.packet = None

    # link events

    def reset(self):
        self.clear_state()
        self.epoch += 1

    def strobe(self, pending=None):
        """A symbol strobe; `pending` says whether a factor slot is surely
        pending (True), surely free (False) or either (None)."""
        self.half ^= 1
        self.symbols = (self.symbols + 1) & 0xFFFF
        if pending is True:
            self.overrun = 1
        elif pending is None and not self.overrun:
            self.overrun_known = False

    def settle(self):
        """Every queued update has been sent and the engine is idle."""
        self.engine = "idle"

    def engine_running(self):
        """An update is surely queued or in flight."""
        self.engine = "busy"

    def mbist_running(self):
        """MBIST has surely started and not yet finished."""
        self.mbist_state = "running"

    def mbist_finished(self):
        self.mbist_state = "idle"
        self.mbist_done = 1
        self.mbist_fail = mbist_fail_word(self.faulty_macros)
        self.mbist_cycles = (5120, 10000)

    def word(self, data, first, last):
        if first:
            if self.state == "packet":
                self.malformed()
            self.header(data, last)
            return
        if self.state != "packet":
            return
        self.body(data, last)

    def header(self, data, last):
        kind = data & 0xFF
        subband = (data >> 8) & 0xFF
        if kind in (TYPE_ANCHOR, TYPE_DELTA) and subband >= SUBBANDS:
            self.malformed()
            return
        if kind == TYPE_ANCHOR:
            self.anchored[subband] = False
            self.packet = {"kind": kind, "subband": subband, "count": 0}
        elif kind == TYPE_DELTA:
            self.weights[self.half][subband] = (signed(data >> 32, 16), signed(data >> 48, 16))
            self.packet = {"kind": kind, "subband": subband, "count": 0, "half": self.half}
        elif kind in (TYPE_WRITE, TYPE_READ):
            if not last:
                self.malformed()
                return
            addr = (data >> 16) & 0xFF
            if kind == TYPE_WRITE:
                self.write(addr, (data >> 32) & MASK32)
            else:
                self.read(addr, (data >> 24) & 0xFF)
            return
        else:
            self.malformed()
            return
        if last:
            self.malformed()
            return
        self.state = "packet"

    def body(self, data, last):
        packet = self.packet
        index = packet["count"]
        packet["count"] += 1
        if packet["kind"] == TYPE_ANCHOR:
            self.inverse[packet["subband"]][index] = data
            size = TILES
        else:
            self.factors[packet["half"]][packet["subband"]][index] = data
            size = 8
        final = index == size - 1
        if last != final:
            self.malformed()
            return
        if not final:
            return
        self.state = "outside"
        subband = packet["subband"]
        if packet["kind"] == TYPE_ANCHOR:
            self.anchored[subband] = True
        elif not self.anchored[subband]:
            self.dropped_deltas = min(self.dropped_deltas + 1, 0xFFFF)
        else:
            half = packet["half"]
            u = unpack_factor(self.factors[half][subband])
            inv_w0, inv_w1 = self.weights[half][subband]
            self.run_update(subband, u, inv_w0, inv_w1)

    def malformed(self):
        self.bad_packets = min(self.bad_packets + 1, 0xFFFF)
        self.state = "outside"

    def run_update(self, subband, u, inv_w0, inv_w1):
        tiles = update(self.inverse[subband], u, inv_w0, inv_w1)
        self.inverse[subband] = tiles
        self.updates.append((self.epoch, [TYPE_UPDATE | (subband << 8)] + tiles))
        self.engine = "unknown"

    # registers

    def write(self, addr, value):
        if addr != REG_CONTROL:
            return
        if value & 2:
            self.bad_packets = 0
            self.dropped_deltas = 0
            self.overrun = 0
            self.overrun_known = True
        if value & 1:
            # March C- ends on zeros in every macro
            self.anchored = [False] * SUBBANDS
            self.inverse = [[0] * TILES for _ in range(SUBBANDS)]
            self.factors = [[[0] * 8 for _ in range(SUBBANDS)] for _ in range(2)]
            self.weights = [[(0, 0)] * SUBBANDS for _ in range(2)]
            self.mbist_state = "started"

    def status(self):
        value = (self.overrun | (self.half << 5))
        mask = 0xFFFFFFFF
        if not self.overrun_known:
            mask &= ~0x1
        if self.mbist_state == "started":
            mask &= ~0xE
        elif self.mbist_state == "running":
            value |= 0x2
            mask &= ~0x8
        else:
            value |= (self.mbist_done << 2) | ((1 if self.mbist_fail else 0) << 3)
        if self.engine == "busy":
            value |= 0x10
        elif self.engine == "unknown":
            mask &= ~0x10
        return value, mask

    def read(self, addr, tag):
        mask = MASK32
        high = None
        if addr == REG_ID:
            value = ID_VALUE
        elif addr == REG_STATUS:
            value, mask = self.status()
        elif addr == REG_BAD_PACKETS:
            value = self.bad_packets
        elif addr == REG_DROPPED_DELTAS:
            value = self.dropped_deltas
        elif addr == REG_MBIST_FAIL:
            value = self.mbist_fail
            if self.mbist_state != "idle":
                mask = 0
        elif addr == REG_SYMBOLS:
            value = self.symbols
        elif addr == REG_MBIST_CYCLES:
            value, high = self.mbist_cycles
            if self.mbist_state != "idle":
                mask, value, high = 0, 0, 0
        else:
            value = 0
        self.responses.append((self.epoch, Response(addr, tag, value, mask, high)))


# input packets

def anchor_packet(subband, tiles):
    return [TYPE_ANCHOR | (subband << 8)] + list(tiles)


def delta_packet(subband, u, inv_w0, inv_w1):
    header = TYPE_DELTA | (subband << 8) | ((inv_w0 & 0xFFFF) << 32) | ((inv_w1 & 0xFFFF) << 48)
    return [header] + factor_words(u)


def write_packet(addr, value):
    return [TYPE_WRITE | (addr << 16) | ((value & MASK32) << 32)]


def read_packet(addr, tag):
    return [TYPE_READ | (addr << 16) | (tag << 24)]


# sane random data

def random_gram(rng, rows=32, load=0.5):
    """A well-conditioned Hermitian positive definite 16x16 Gram matrix."""
    h = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) / 2 ** 0.5 for _ in range(N)] for _ in range(rows)]
    gram = [[sum(h[k][i].conjugate() * h[k][j] for k in range(rows)) / rows for j in range(N)] for i in range(N)]
    for i in range(N):
        gram[i][i] += load
    return gram


def invert(matrix):
    size = len(matrix)
    work = [list(row) + [1 if i == j else 0 for j in range(size)] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [x / scale for x in work[col]]
        for r in range(size):
            if r != col and work[r][col] != 0:
                factor = work[r][col]
                work[r] = [x - factor * y for x, y in zip(work[r], work[col])]
    return [row[size:] for row in work]


def to_fixed(x, scale=14, bits=16):
    return sat(int(round(x * (1 << scale))), bits)


def tiles_from_matrix(matrix):
    """Quantize a Hermitian matrix to 36 stored tile words, Hermitian on the diagonal tiles."""
    tiles = []
    for a, b in TILE_POSITIONS:
        entries = []
        for i in range(2):
            for j in range(2):
                z = matrix[2 * a + i][2 * b + j]
                entries.append((to_fixed(z.real), to_fixed(z.imag)))
        if a == b:
            entries[0] = (entries[0][0], 0)
            entries[3] = (entries[3][0], 0)
            entries[2] = conj(entries[1])
        tiles.append(pack_entries(entries))
    return tiles


def matrix_from_tiles(tiles):
    return [[complex(re, im) / (1 << 14) for re, im in row] for row in full_matrix(tiles)]


def random_inverse(rng, peak=1.5):
    p = invert(random_gram(rng))
    largest = max(abs(x.real) for row in p for x in row) or 1
    largest = max(largest, max(abs(x.imag) for row in p for x in row))
    if largest > peak:
        p = [[x * peak / largest for x in row] for row in p]
    return tiles_from_matrix(p)


def random_factor(rng, sigma=0.12):
    return [[(to_fixed(rng.gauss(0, sigma)), to_fixed(rng.gauss(0, sigma))) for _ in range(2)] for _ in range(N)]


def random_weights(rng, low=0.75, high=4.0):
    return to_fixed(rng.uniform(low, high), 10), to_fixed(rng.uniform(low, high), 10)


# self-test against a floating-point Woodbury update

def float_update(tiles, u, inv_w0, inv_w1):
    p = matrix_from_tiles(tiles)
    uf = [[complex(*u[j][k]) / (1 << 14) for k in range(2)] for j in range(N)]
    v = [[sum(p[r][j] * uf[j][k] for j in range(N)) for k in range(2)] for r in range(N)]
    s = [[sum(uf[j][k].conjugate() * v[j][l] for j in range(N)) for l in range(2)] for k in range(2)]
    s[0][0] += inv_w0 / 1024
    s[1][1] += inv_w1 / 1024
    t = invert(s)
    z = [[sum(v[r][m] * t[m][k] for m in range(2)) for k in range(2)] for r in range(N)]
    return [[p[r][c] - sum(z[r][k] * v[c][k].conjugate() for k in range(2)) for c in range(N)] for r in range(N)]


def self_test(count, seed):
    rng = random.Random(seed)
    worst = 0.0
    failures = 0
    checks_run = 0
    print(f"self-test: {count} random updates against floating point, seed {seed}")
    for case in range(count):
        tiles = random_inverse(rng)
        u = random_factor(rng)
        inv_w0, inv_w1 = random_weights(rng)
        fixed = matrix_from_tiles(update(tiles, u, inv_w0, inv_w1))
        exact = float_update(tiles, u, inv_w0, inv_w1)
        error = max(abs(fixed[r][c] - exact[r][c]) for r in range(N) for c in range(N))
        worst = max(worst, error)
        lsb = error * (1 << 14)
        verdict = "ok" if lsb <= 8 else "FAIL"
        failures += verdict != "ok"
        checks_run += 1
        print(f"  case {case:3d}: max error {error:.2e} ({lsb:.1f} LSB) {verdict}")

    # check the solver alone on exact and degenerate determinants
    print("self-test: solver corner cases")
    checks = [
        ((0, 0, (0, 0)), [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]),
        ((1, 1, (0, 0)), [[(32767, 0), (0, 0)], [(0, 0), (32767, 0)]]),
        ((4096, 4096, (0, 0)), [[(16384, 0), (0, 0)], [(0, 0), (16384, 0)]]),
        ((-4096, 4096, (0, 0)), [[(-16384, 0), (0, 0)], [(0, 0), (16384, 0)]]),
    ]
    for (s00, s11, s01), expect in checks:
        got = solver(s00, s11, s01)["t"]
        verdict = "ok" if got == expect else "FAIL"
        failures += verdict != "ok"
        checks_run += 1
        print(f"  S00={s00} S11={s11} S01={s01}: T={got} {verdict}")

    # check that random solver inputs land near 1/det
    checks_run += 1
    for _ in range(200):
        s00, s11 = rng.randint(2000, 60000), rng.randint(2000, 60000)
        s01 = (rng.randint(-1500, 1500), rng.randint(-1500, 1500))
        d = (s00 * s11 - s01[0] ** 2 - s01[1] ** 2) / 2 ** 24
        want = (s11 / 4096) / d
        got = solver(s00, s11, s01)["t"][0][0][0] / (1 << 14)
        if abs(want) < 1.99 and abs(got - want) > 4e-4:
            failures += 1
            print(f"  solver FAIL: S00={s00} S11={s11} S01={s01}: T00 {got} against {want}")

    # check the MBIST_FAIL bits of the first and last macro of each store
    print("self-test: MBIST_FAIL bits")
    for name, bit in (("I0", 0), ("I12", 12), ("D0", 13), ("D5", 18), ("W", 19)):
        verdict = "ok" if mbist_fail_word([name]) == 1 << bit else "FAIL"
        failures += verdict != "ok"
        checks_run += 1
        print(f"  {name} in bit {bit}: {verdict}")
    verdict = "ok" if mbist_fail_word(MBIST_MACROS) == (1 << 20) - 1 else "FAIL"
    failures += verdict != "ok"
    checks_run += 1
    print(f"  all 20 macros in bits 0 to 19: {verdict}")

    # check the packet rules on a short sequence
    print("self-test: packet rules")
    block = Ctu()
    tiles = random_inverse(rng)
    u = random_factor(rng)
    sequence = [
        (delta_packet(3, u, 1024, 1024), "delta before any anchor is dropped"),
        (anchor_packet(3, tiles), "anchor"),
        (delta_packet(3, u, 1024, 1024), "delta after the anchor is applied"),
        (anchor_packet(3, tiles)[:20], "anchor cut short"),
        (delta_packet(3, u, 1024, 1024), "delta after the cut anchor is dropped"),
        ([0x55], "unknown type"),
        (delta_packet(95, u, 1024, 1024), "sub-band out of range"),
        (read_packet(REG_BAD_PACKETS, 7), "read of BAD_PACKETS"),
        (read_packet(REG_DROPPED_DELTAS, 8), "read of DROPPED_DELTAS"),
    ]
    for words, label in sequence:
        cut = label == "anchor cut short"
        for index, word in enumerate(words):
            block.word(word, index == 0, index == len(words) - 1 and not cut)
        print(f"  {label}")
    results = [response.low for _, response in block.responses]
    verdict = "ok" if len(block.updates) == 1 and results == [3, 2] else "FAIL"
    failures += verdict != "ok"
    checks_run += 1
    print(f"  updates {len(block.updates)}, BAD_PACKETS {results[0]}, DROPPED_DELTAS {results[1]}: {verdict}")

    print(f"self-test: worst error {worst:.2e}, {failures} failures")
    print(f"{checks_run - failures} passed, {failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Coastline-CTU reference model")
    parser.add_argument("--self-test", action="store_true", help="check the arithmetic against floating point")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.count, args.seed) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
