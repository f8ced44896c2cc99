#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

# one BLAS thread is plenty for 8x8 transforms
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

# SIZES
# LANES follows the RTL package, so the model and the bench cases track it.
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "lps_pkg.sv")


def package_lanes(path=PACKAGE):
    with open(path) as package:
        for line in package:
            words = line.split()
            if words[:3] == ["parameter", "int", "LANES"]:
                return int(words[4].rstrip(";"))
    raise SystemExit(f"{path}: no LANES parameter")


LANES = package_lanes()
CTU_BEATS = 2304 // LANES
RUNGS = 5
VECTOR_WORDS = 1536
TREE_WORDS = 512
TOP_TREE_ROWS = 4
LOWER_TREE_ROWS = 3
VECTOR_ROWS = 2
TREE_WRITE_CYCLES = 26

TYPE_CONFIG = 1
TYPE_FRAME = 2
TYPE_CTU = 3

MASK128 = (1 << 128) - 1


def ceil_div(a, b):
    return -(-a // b)


# CONFIGURATION

@dataclass
class RungConfig:
    ratio: int
    width: int
    height: int
    depth_map: tuple = (0, 1, 2, 3)
    lam: int = 0x0100
    rate: tuple = (8, 8, 8, 8)


@dataclass
class Ladder:
    top_width: int
    top_height: int
    rungs: list  # RungConfig for rungs 1 to 5


STANDARD_RATIOS = (0x8000, 0x5555, 0x4000, 0x2AAA, 0x1BBB)


def standard_ladder():
    sizes = ((1920, 1080), (1280, 720), (960, 540), (640, 360), (416, 234))
    rungs = [RungConfig(ratio, w, h, (1, 2, 3, 3), 0x0400, (12, 10, 8, 6))
             for ratio, (w, h) in zip(STANDARD_RATIOS, sizes)]
    return Ladder(3840, 2160, rungs)


def ladder_from_ratios(top_width, top_height, ratios, **kw):
    # sizes rounded to even pixels, as an encoder ladder would have them
    rungs = []
    for ratio in ratios:
        w = max(16, 2 * ((top_width * ratio + 0x10000) // 0x20000))
        h = max(16, 2 * ((top_height * ratio + 0x10000) // 0x20000))
        rungs.append(RungConfig(ratio, w, h, **kw))
    return Ladder(top_width, top_height, rungs)


# POSITION MAPPING

class Geometry:
    def __init__(self, ladder):
        self.ladder = ladder
        self.width = [ladder.top_width] + [r.width for r in ladder.rungs]
        self.height = [ladder.top_height] + [r.height for r in ladder.rungs]
        self.ratio = [0x10000] + [r.ratio for r in ladder.rungs]
        self.inv = [0] + [(1 << 32) // self.ratio[r] for r in range(1, 6)]
        self.q = [0] + [(self.ratio[r - 1] << 16) // self.ratio[r] for r in range(1, 6)]
        self.cols = [ceil_div(w, 64) for w in self.width]
        self.rows = [ceil_div(h, 64) for h in self.height]
        self._tables = {}

    def to_top(self, r, p, vertical):
        limit = (self.height[0] if vertical else self.width[0]) - 1
        return min((p * self.inv[r]) >> 16, limit)

    def to_up(self, r, p, vertical):
        limit = (self.height[r - 1] if vertical else self.width[r - 1]) - 1
        return min((p * self.q[r]) >> 16, limit)

    def _row_table(self, name, r, j):
        table = self._tables.get((name, r))
        if table is None:
            table = [getattr(self, "_" + name)(r, k) for k in range(self.rows[r])]
            self._tables[(name, r)] = table
        return table[j]

    def need_top(self, r, j):
        return self._row_table("need_top", r, j)

    def first_top(self, r, j):
        return self._row_table("first_top", r, j)

    def need_up(self, r, j):
        return self._row_table("need_up", r, j)

    def first_up(self, r, j):
        return self._row_table("first_up", r, j)

    def _need_top(self, r, j):
        u = min(4 * j + 3, ceil_div(self.height[r], 16) - 1)
        return self.to_top(r, 16 * u + 8, True) >> 6

    def _first_top(self, r, j):
        return self.to_top(r, 64 * j + 8, True) >> 6

    def _need_up(self, r, j):
        e = min(8 * j + 7, ceil_div(self.height[r], 8) - 1)
        return self.to_up(r, 8 * e + 4, True) >> 6

    def _first_up(self, r, j):
        return self.to_up(r, 64 * j + 4, True) >> 6

    def vector_rows_of_top_row(self, r, t):
        table = self._tables.get(("vector rows", r))
        if table is None:
            table = [[] for _ in range(self.rows[0])]
            for uy in range(ceil_div(self.height[r], 16)):
                row = self.to_top(r, 16 * uy + 8, True) >> 6
                if not table[row] or table[row][-1] != uy // 4:
                    table[row].append(uy // 4)
            self._tables[("vector rows", r)] = table
        return table[t]

    def units_of_top_row(self, t):
        count = 0
        for r in range(1, 6):
            units_x = ceil_div(self.width[r], 16)
            for uy in range(ceil_div(self.height[r], 16)):
                if self.to_top(r, 16 * uy + 8, True) >> 6 == t:
                    count += units_x
        return count


# ACCEPTED LADDERS

def check_ladder(ladder, configured=(True,) * 5, order=True):
    """Return None if the frame start is accepted, else the reason."""
    if not all(configured):
        return "rung not configured"
    if not (1 <= ladder.top_width <= 4095 and 1 <= ladder.top_height <= 4095):
        return "top size"
    for rung in ladder.rungs:
        if rung.width < 16 or rung.height < 16:
            return "rung size below 16"
    ratios = [0x10000] + [r.ratio for r in ladder.rungs]
    for r in range(1, 6):
        if not ratios[r] < ratios[r - 1]:
            return "ratios do not fall"
    if ratios[5] < 0x0800:
        return "ratio below 0x0800"
    for rung in ladder.rungs:
        for i, d in enumerate(rung.depth_map):
            if abs(d - i) > 1 or not 0 <= d <= 3:
                return "depth map"
    for rung in ladder.rungs:
        if abs(rung.width - ((ladder.top_width * rung.ratio) >> 16)) > 16:
            return "width against ratio"
        if abs(rung.height - ((ladder.top_height * rung.ratio) >> 16)) > 16:
            return "height against ratio"
    g = Geometry(ladder)
    lower_cols = sum(g.cols[1:])
    if 16 * lower_cols > VECTOR_WORDS or 4 * g.cols[0] + 3 * lower_cols > TREE_WORDS:
        return "stores"
    if order:
        error = order_rows(g)[1]
        if error:
            return "order: " + error
    return None


# EVALUATION ORDER

def order_rows(g):
    """The order as the specification states it, with the scaler's slot requirements.

    Returns (rows, error): rows are (step, rung, row) in issue order, error is None when
    every row is issued."""
    n = [0] * 6
    rows = g.rows
    issued = []

    def ready(r, t):
        j = n[r]
        if j >= rows[r] or g.need_top(r, j) > t:
            return False
        if r == 1:
            if g.need_up(1, j) > t:
                return False
        elif g.need_up(r, j) >= n[r - 1]:
            return False
        if j < LOWER_TREE_ROWS or r == 5 or n[r + 1] == rows[r + 1]:
            return True
        return g.first_up(r + 1, n[r + 1]) > j - LOWER_TREE_ROWS

    for t in range(rows[0]):
        if t >= TOP_TREE_ROWS and n[1] < rows[1] and g.first_up(1, n[1]) <= t - TOP_TREE_ROWS:
            return issued, f"top row {t} has no tree slot"
        for r in range(1, 6):
            j = n[r] + VECTOR_ROWS
            if j < rows[r] and g.first_top(r, j) <= t:
                return issued, f"top row {t} has no vector slot for rung {r} row {j}"
        while True:
            for r in range(1, 6):
                if ready(r, t):
                    issued.append((t, r, n[r]))
                    n[r] += 1
                    break
            else:
                break
    for r in range(1, 6):
        if n[r] < rows[r]:
            return issued, f"rung {r} stops at row {n[r]} of {rows[r]}"
    return issued, None


@dataclass
class OrderResult:
    rows: list = field(default_factory=list)   # (step, rung, row) in issue order
    error: str = None
    peak: dict = field(default_factory=dict)   # peak live rows per window


def evaluation_order(g):
    """Run the order again on explicit rings of row slots, checking every read and write."""
    res = OrderResult()
    n = [0] * 6
    rows = g.rows
    top_ring = [None] * TOP_TREE_ROWS
    tree_ring = {r: [None] * LOWER_TREE_ROWS for r in range(1, 6)}
    vector_ring = {r: [None] * VECTOR_ROWS for r in range(1, 6)}
    res.peak = {"top tree": 0, "tree": 0, "vector": 0}

    # a row of rung r (0 the top) is still needed while an unissued row of rung r + 1 samples it
    def needed(r, row):
        if r == 5 or n[r + 1] >= rows[r + 1]:
            return False
        return g.first_up(r + 1, n[r + 1]) <= row

    def ready(r, t):
        j = n[r]
        if j >= rows[r] or g.need_top(r, j) > t:
            return False
        if r == 1:
            if g.need_up(1, j) > t:
                return False
        elif g.need_up(r, j) >= n[r - 1]:
            return False
        if j < LOWER_TREE_ROWS or r == 5 or n[r + 1] == rows[r + 1]:
            return True
        return g.first_up(r + 1, n[r + 1]) > j - LOWER_TREE_ROWS

    def live_peaks():
        res.peak["top tree"] = max(res.peak["top tree"],
                                   sum(1 for x in top_ring if x is not None and needed(0, x)))
        for r in range(1, 6):
            live = sum(1 for x in tree_ring[r] if x is not None and (needed(r, x) or x >= n[r]))
            res.peak["tree"] = max(res.peak["tree"], live)
            live = sum(1 for x in vector_ring[r] if x is not None and x >= n[r])
            res.peak["vector"] = max(res.peak["vector"], live)

    def issue(r, j, t):
        if vector_ring[r][j % VECTOR_ROWS] != j or g.need_top(r, j) > t:
            return f"rung {r} row {j} issued before its vectors are complete"
        first, last = g.first_up(r, j), g.need_up(r, j)
        for up in range(first, last + 1):
            if r == 1:
                if top_ring[up % TOP_TREE_ROWS] != up or up > t:
                    return f"rung 1 row {j} samples top row {up}, which is not in the top ring"
            elif tree_ring[r - 1][up % LOWER_TREE_ROWS] != up or up >= n[r - 1]:
                return f"rung {r} row {j} samples rung {r - 1} row {up}, which is not in its ring"
        old = tree_ring[r][j % LOWER_TREE_ROWS]
        if old is not None and needed(r, old):
            return f"rung {r} row {j} overwrites tree row {old}, which is still needed"
        tree_ring[r][j % LOWER_TREE_ROWS] = j
        n[r] += 1
        res.rows.append((t, r, j))
        return None

    for t in range(rows[0]):
        # scaler: top tree slot
        old = top_ring[t % TOP_TREE_ROWS]
        if old is not None and needed(0, old):
            res.error = (f"deadlock at top row {t}: the top tree slot holds top row {old}, "
                         f"still needed by rung 1 row {n[1]}")
            return res
        top_ring[t % TOP_TREE_ROWS] = t

        # scaler: vector slots
        for r in range(1, 6):
            for j in g.vector_rows_of_top_row(r, t):
                slot = j % VECTOR_ROWS
                old = vector_ring[r][slot]
                if old is not None and old != j and old >= n[r]:
                    res.error = (f"deadlock at top row {t}: rung {r} vector row {j} needs the "
                                 f"slot of row {old}, not yet issued")
                    return res
                vector_ring[r][slot] = j
        live_peaks()

        # issue rows
        while True:
            for r in range(1, 6):
                if ready(r, t):
                    problem = issue(r, n[r], t)
                    if problem:
                        res.error = problem
                        return res
                    live_peaks()
                    break
            else:
                break

    for r in range(1, 6):
        if n[r] < rows[r]:
            res.error = f"deadlock: rung {r} stops at row {n[r]} of {rows[r]}"
            return res
    return res


def ctu_order(g, order_rows):
    return [(step, r, c, j) for step, r, j in order_rows for c in range(g.cols[r])]


# LANE TIMING

def lane_timing(g, order_rows, lanes=LANES):
    """Frame timing of the lanes with the decision stream and seed output never stalling.

    The decision input takes one beat a cycle (nine a top CTU), the scaler one lower unit a
    cycle. A CTU takes 2304 / lanes cycles, its tree is written 26 cycles after its last beat
    and its seed packet takes ten cycles. Returns (lane busy cycles, last CTU end, idle)."""
    ctu_cycles = 2304 // lanes
    ctus = ctu_order(g, order_rows)
    rows = g.rows
    write = {}        # (r, c, j) -> tree write time
    sent = {}         # (r, c, j) -> seed packet end
    row_written = {}  # (r, j) -> last write in the row
    row_sent = {}
    rows_of_step = {}
    for step, r, j in order_rows:
        rows_of_step.setdefault(step, []).append((r, j))

    scaled = 0
    lane_free = 0
    send_free = 0
    for t in range(rows[0]):
        # scaler waits for the top tree slot and the vector slots
        start = scaled
        if t >= TOP_TREE_ROWS:
            for j in range(rows[1]):
                if g.first_up(1, j) <= t - TOP_TREE_ROWS:
                    start = max(start, row_written[(1, j)])
        for r in range(1, 6):
            for j in g.vector_rows_of_top_row(r, t):
                if j >= VECTOR_ROWS:
                    start = max(start, row_sent[(r, j - VECTOR_ROWS)])
        scaled = start + max(9 * g.cols[0], g.units_of_top_row(t)) + 5

        # lanes work through the rows issued in this step
        for r, j in rows_of_step.get(t, []):
            for c in range(g.cols[r]):
                begin = max(lane_free, scaled)
                if r >= 2:
                    for up_row in range(g.first_up(r, j), g.need_up(r, j) + 1):
                        x0 = g.to_up(r, 64 * c + 4, False) >> 6
                        x1 = g.to_up(r, min(64 * c + 60, 8 * (ceil_div(g.width[r], 8) - 1) + 4), False) >> 6
                        for up_col in range(x0, x1 + 1):
                            begin = max(begin, write[(r - 1, up_col, up_row)])
                if j >= LOWER_TREE_ROWS:
                    begin = max(begin, sent[(r, c, j - LOWER_TREE_ROWS)])
                lane_free = begin + ctu_cycles
                write[(r, c, j)] = lane_free + TREE_WRITE_CYCLES
                send_free = max(send_free, write[(r, c, j)] + 3) + 10
                sent[(r, c, j)] = send_free
            row_written[(r, j)] = write[(r, g.cols[r] - 1, j)]
            row_sent[(r, j)] = sent[(r, g.cols[r] - 1, j)]
    busy = len(ctus) * ctu_cycles
    return busy, lane_free, lane_free - busy


# TREES

def _nodes():
    table = []
    for d in range(4):
        size = 8 >> d
        per_block = []
        for b in range(64):
            bx, by = b % 8, b // 8
            x0, y0 = bx // size * size, by // size * size
            per_block.append(tuple((y0 + y) * 8 + x0 + x for y in range(size) for x in range(size)))
        table.append(per_block)
    return table


NODES = _nodes()  # NODES[d][b]: blocks of the depth-d node that holds block b


def top_tree(split):
    tree = []
    for b in range(64):
        bx, by = b % 8, b // 8
        q = 2 * (by // 4) + (bx // 4)
        s = 2 * ((by // 2) % 2) + ((bx // 2) % 2)
        if not split & 1:
            d = 0
        elif not (split >> (1 + q)) & 1:
            d = 1
        elif not (split >> (5 + 4 * q + s)) & 1:
            d = 2
        else:
            d = 3
        tree.append(d)
    return tree


def fit_tree(values):
    """Node at depth d is a leaf if every value inside is at most d."""
    tree = []
    for b in range(64):
        for d in range(4):
            if max(values[x] for x in NODES[d][b]) <= d:
                tree.append(d)
                break
    return tree


def is_legal(tree):
    return all(0 <= tree[b] <= 3 and all(tree[x] == tree[b] for x in NODES[tree[b]][b])
               for b in range(64))


def seed_tree(k, depth_map):
    return fit_tree([depth_map[d] for d in k])


def split_tree(s, k):
    out = []
    for b in range(64):
        d = s[b]
        if d < 3 and min(k[x] for x in NODES[d][b]) >= d:
            out.append(d + 1)
        else:
            out.append(d)
    return out


def merge_tree(s, k):
    out = []
    for b in range(64):
        d = s[b]
        parent = NODES[d - 1][b] if d >= 1 else None
        if parent and all(s[x] == d for x in parent) and max(k[x] for x in parent) <= d:
            out.append(d - 1)
        else:
            out.append(d)
    return out


def tree_bits(tree, rate):
    counts = [0] * 4
    for d in tree:
        counts[d] += 1
    return sum(rate[d] * counts[d] // (4 ** (3 - d)) for d in range(4))


def tree_word(tree):
    word = 0
    for b, d in enumerate(tree):
        word |= d << (2 * b)
    return word


def word_tree(word):
    return [(word >> (2 * b)) & 3 for b in range(64)]


def sampled_depths(g, r, c, j, depth_above):
    """Samples of CTU (c, j) of rung r; depth_above(x, y) reads rung r - 1."""
    samples = []
    for b in range(64):
        x = 64 * c + 8 * (b % 8)
        y = 64 * j + 8 * (b // 8)
        if x >= g.width[r] or y >= g.height[r]:
            samples.append(3)
        else:
            samples.append(depth_above(g.to_up(r, x + 4, False), g.to_up(r, y + 4, True)))
    return samples


# VECTORS

def scale_component(v, ratio):
    m = (abs(v) * ratio + 0x8000) >> 16
    v2 = m if v >= 0 else -m
    return max(-32768, min(32767, v2))


def unit_record(mv_x, mv_y, ref_idx, mode):
    return (mv_x & 0xFFFF) | ((mv_y & 0xFFFF) << 16) | ((ref_idx & 0xF) << 32) | ((mode & 3) << 36)


def parse_unit(rec):
    def signed(v):
        return v - 0x10000 if v & 0x8000 else v
    return signed(rec & 0xFFFF), signed((rec >> 16) & 0xFFFF), (rec >> 32) & 0xF, (rec >> 36) & 3


def scaled_vectors(g, r, c, j, top_units):
    """The 16 unit records of CTU (c, j) of rung r; top_units[(cx, cy)] is a list of 16 records."""
    records = []
    for i in range(16):
        ux, uy = 4 * c + i % 4, 4 * j + i // 4
        if 16 * ux >= g.width[r] or 16 * uy >= g.height[r]:
            records.append(0)
            continue
        tx = g.to_top(r, 16 * ux + 8, False)
        ty = g.to_top(r, 16 * uy + 8, True)
        source = top_units[(tx >> 6, ty >> 6)][((ty >> 4) & 3) * 4 + ((tx >> 4) & 3)]
        mv_x, mv_y, ref_idx, mode = parse_unit(source)
        ratio = g.ratio[r]
        records.append(unit_record(scale_component(mv_x, ratio), scale_component(mv_y, ratio),
                                   ref_idx, mode))
    return records


# SAMPLES AND SATD

def _mix(x):
    x = x ^ (x >> np.uint32(15))
    x = x * np.uint32(0x2C1B3C6D)
    x = x ^ (x >> np.uint32(12))
    x = x * np.uint32(0x297A2D39)
    x = x ^ (x >> np.uint32(15))
    return x


def sample_beats(seed, fnum, first_beat, count):
    """Samples of beats first_beat .. first_beat + count - 1: array [beat, lane, sample, kind]."""
    with np.errstate(over="ignore"):
        n = np.arange(first_beat, first_beat + count, dtype=np.uint32)[:, None, None, None]
        k = np.arange(4, dtype=np.uint32)[None, :, None, None]
        i = np.arange(8, dtype=np.uint32)[None, None, :, None]
        kind = np.arange(2, dtype=np.uint32)[None, None, None, :]
        base = np.uint32((seed * 0x9E3779B1 + fnum * 0x85EBCA77) & 0xFFFFFFFF)
        x = (base + n * np.uint32(0xC2B2AE3D)
             + (np.uint32(16) * k + np.uint32(2) * i + kind) * np.uint32(0x27D4EB2F))
        values = (_mix(x) & np.uint32(0x3FF)).astype(np.int32)
    values[:, LANES:, :, :] = 0
    return values


def sample_value(seed, fnum, n, k, i, kind):
    """One sample, in plain integer arithmetic."""
    if k >= LANES:
        return 0
    m = 0xFFFFFFFF
    x = (seed * 0x9E3779B1 + fnum * 0x85EBCA77 + n * 0xC2B2AE3D + (16 * k + 2 * i + kind) * 0x27D4EB2F) & m
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & m
    x ^= x >> 12
    x = (x * 0x297A2D39) & m
    x ^= x >> 15
    return x & 0x3FF


def _hadamard():
    h = np.array([[1]])
    for _ in range(3):
        h = np.block([[h, h], [h, -h]])
    return h.astype(np.int64)


HADAMARD = _hadamard()


def block_satd(source, prediction):
    """SATD of one 8x8 block given as lists of rows, in plain integer arithmetic."""
    diff = [[source[y][x] - prediction[y][x] for x in range(8)] for y in range(8)]

    def fwht(v):
        v = list(v)
        h = 1
        while h < 8:
            for a in range(0, 8, 2 * h):
                for b in range(a, a + h):
                    v[b], v[b + h] = v[b] + v[b + h], v[b] - v[b + h]
            h *= 2
        return v

    rows = [fwht(r) for r in diff]
    cols = [fwht([rows[y][x] for y in range(8)]) for x in range(8)]
    total = sum(abs(v) for col in cols for v in col)
    return (total + 2) >> 2


def ctu_satds(seed, fnum, ctu_index, count=1, lanes=LANES):
    """Per-candidate SATD sums of CTUs ctu_index .. ctu_index + count - 1 of a frame."""
    beats = 2304 // lanes
    values = sample_beats(seed, fnum, ctu_index * beats, count * beats)
    # [ctu, group, row, lane, sample, kind] -> block n = lanes * group + lane
    v = values[:, :lanes].reshape(count, 288 // lanes, 8, lanes, 8, 2)
    v = v.transpose(0, 1, 3, 2, 4, 5).reshape(count, 288, 8, 8, 2)
    diff = (v[..., 0] - v[..., 1]).astype(np.int64)
    coef = np.einsum("ij,cbjk,lk->cbil", HADAMARD, diff, HADAMARD)
    satd = (np.abs(coef).sum(axis=(2, 3)) + 2) >> 2
    return satd.reshape(count, 3, 96).sum(axis=2).tolist()


# PACKETS

def config_beat(rung, cfg, reserved=0):
    data = (TYPE_CONFIG << 124) | ((rung & 7) << 120) | ((cfg.ratio & 0xFFFF) << 104)
    data |= ((cfg.width & 0xFFF) << 92) | ((cfg.height & 0xFFF) << 80)
    for i, d in enumerate(cfg.depth_map):
        data |= (d & 3) << (72 + 2 * i)
    data |= (cfg.lam & 0xFFFF) << 56
    for d, bits in enumerate(cfg.rate):
        data |= (bits & 0xFF) << (24 + 8 * d)
    data |= reserved & (((1 << 24) - 1) | (1 << 123))
    return (1, data)


def frame_beat(channel, top_width, top_height, frame, reserved=0):
    data = (TYPE_FRAME << 124) | ((channel & 7) << 120) | ((top_width & 0xFFF) << 108)
    data |= ((top_height & 0xFFF) << 96) | ((frame & 0xF) << 92)
    data |= reserved & (((1 << 92) - 1) | (1 << 123))
    return (1, data)


def ctu_beats(ctu_x, ctu_y, last, split, units, reserved=0):
    header = (TYPE_CTU << 124) | ((ctu_x & 0x3F) << 118) | ((ctu_y & 0x3F) << 112)
    header |= (int(last) << 111) | ((split & 0x1FFFFF) << 64)
    header |= reserved & ((((1 << 26) - 1) << 85) | ((1 << 64) - 1))
    beats = [(1, header)]
    for k in range(8):
        beats.append((0, (units[2 * k] & ((1 << 64) - 1)) | ((units[2 * k + 1] & ((1 << 64) - 1)) << 64)))
    return beats


def seed_header(channel, rung, ctu_x, ctu_y, candidate, cost, first, last, frame):
    return (channel | (rung << 3) | (ctu_x << 6) | (ctu_y << 12) | (candidate << 18)
            | ((cost & 0xFFFFFFFF) << 20) | (int(first) << 52) | (int(last) << 53) | (frame << 54))


# FRAME

class Frame:
    """One accepted frame: the top CTUs received so far and the packets they allow."""

    def __init__(self, ladder, channel, number, seed):
        self.g = Geometry(ladder)
        self.ladder = ladder
        self.channel = channel
        self.number = number
        self.seed = seed
        self.top_splits = {}
        self.top_units = {}
        self.received = 0
        self.order, error = order_rows(self.g)
        if error:
            raise ValueError(f"accepted ladder does not complete: {error}")
        self.ctus = ctu_order(self.g, self.order)

    @property
    def total_ctus(self):
        return len(self.ctus)

    def expected_ctu(self):
        c0 = self.g.cols[0]
        return self.received % c0, self.received // c0, self.received == c0 * self.g.rows[0] - 1

    def add_ctu(self, split, units):
        c0 = self.g.cols[0]
        x, y = self.received % c0, self.received // c0
        self.top_splits[(x, y)] = split
        self.top_units[(x, y)] = units
        self.received += 1

    def issued_ctus(self):
        """CTUs issued in the steps whose top rows are complete."""
        rows_done = self.received // self.g.cols[0]
        return [ctu for ctu in self.ctus if ctu[0] < rows_done]

    def packets(self, count=None):
        """Seed beats of the first count CTUs of the order (all by default)."""
        g = self.g
        ctus = self.ctus if count is None else self.ctus[:count]
        satds = ctu_satds(self.seed, self.number, 0, len(ctus)) if ctus else []
        trees = {}
        beats = []

        top_trees = {key: top_tree(split) for key, split in self.top_splits.items()}

        for index, (step, r, c, j) in enumerate(ctus):
            cfg = self.ladder.rungs[r - 1]

            def depth_above(x, y, r=r):
                if r == 1:
                    tree = top_trees[(x >> 6, y >> 6)]
                else:
                    tree = trees[(r - 1, x >> 6, y >> 6)]
                return tree[((y >> 3) & 7) * 8 + ((x >> 3) & 7)]

            samples = sampled_depths(g, r, c, j, depth_above)
            k = fit_tree(samples)
            s = seed_tree(k, cfg.depth_map)
            candidates = [s, split_tree(s, k), merge_tree(s, k)]
            costs = [satds[index][t] + ((cfg.lam * tree_bits(candidates[t], cfg.rate) + 128) >> 8)
                     for t in range(3)]
            choice = min(range(3), key=lambda t: (costs[t], t))
            trees[(r, c, j)] = candidates[choice]

            header = seed_header(self.channel, r, c, j, choice, costs[choice], index == 0,
                                 index == self.total_ctus - 1, self.number)
            beats.append((1, header))
            beats.append((0, tree_word(candidates[choice])))
            records = scaled_vectors(g, r, c, j, self.top_units)
            for w in range(8):
                beats.append((0, records[2 * w] | (records[2 * w + 1] << 64)))
        return beats


# BLOCK AT PACKET LEVEL

@dataclass
class FrameOutcome:
    number: int
    channel: int
    status: str          # "complete", "aborted"
    total_ctus: int
    prefix_ctus: int     # CTUs that may have been sent before an abort
    beats: list          # complete: all seed beats; aborted: the longest prefix


class Block:
    """The block as seen at its ports, packet by packet, with every frame drained in time."""

    def __init__(self, seed):
        self.seed = seed
        self.entries = [None] * 5
        self.frame = None
        self.discard = True
        self.error = False
        self.errors = []
        self.outcomes = []
        self.rejected = []
        self.seed_beats = []
        self.body = None     # (split, header fields, records so far) while in a CTU packet

    def _error(self, reason):
        self.error = True
        self.errors.append(reason)
        if self.frame is not None:
            f = self.frame
            if f.received == f.g.cols[0] * f.g.rows[0]:
                # the last CTU packet was taken, so the frame drains and completes
                self._complete()
            else:
                prefix = len(f.issued_ctus())
                self.outcomes.append(FrameOutcome(f.number, f.channel, "aborted", f.total_ctus,
                                                  prefix, f.packets(prefix)))
                self.frame = None
        self.body = None
        self.discard = True

    def _complete(self):
        f = self.frame
        beats = f.packets()
        self.seed_beats.extend(beats)
        self.outcomes.append(FrameOutcome(f.number, f.channel, "complete", f.total_ctus,
                                          f.total_ctus, beats))
        self.frame = None

    def _start(self, first, data):
        kind = data >> 124
        if kind in (TYPE_CONFIG, TYPE_FRAME) and self.frame is not None:
            f = self.frame
            if f.received < f.g.cols[0] * f.g.rows[0]:
                self._error("configuration or frame start inside a frame")
            else:
                self._complete()
        if self.discard and kind not in (TYPE_CONFIG, TYPE_FRAME):
            return
        if kind == TYPE_CONFIG:
            rung = (data >> 120) & 7
            if not 1 <= rung <= 5:
                self._error("unknown rung")
                return
            self.discard = False
            self.entries[rung - 1] = RungConfig(
                ratio=(data >> 104) & 0xFFFF, width=(data >> 92) & 0xFFF, height=(data >> 80) & 0xFFF,
                depth_map=tuple((data >> (72 + 2 * i)) & 3 for i in range(4)),
                lam=(data >> 56) & 0xFFFF, rate=tuple((data >> (24 + 8 * d)) & 0xFF for d in range(4)))
        elif kind == TYPE_FRAME:
            self.discard = False
            channel = (data >> 120) & 7
            ladder = None
            if all(self.entries):
                ladder = Ladder((data >> 108) & 0xFFF, (data >> 96) & 0xFFF, list(self.entries))
            reason = check_ladder(ladder, [True] * 5) if ladder else "rung not configured"
            number = (data >> 92) & 0xF
            if reason:
                self.rejected.append((number, reason))
                self._error("frame start rejected: " + reason)
                return
            self.error = False
            self.frame = Frame(ladder, channel, number, self.seed)
        elif kind == TYPE_CTU:
            f = self.frame
            if f is None:
                self._error("CTU packet with no active frame")
                return
            x, y, last = f.expected_ctu()
            cx, cy, cl = (data >> 118) & 0x3F, (data >> 112) & 0x3F, (data >> 111) & 1
            if f.received >= f.g.cols[0] * f.g.rows[0]:
                self._error("CTU packet after the last one")
            elif (cx, cy, bool(cl)) != (x, y, last):
                self._error("CTU packet out of order")
            else:
                self.body = ((data >> 64) & 0x1FFFFF, [])
        else:
            self._error("unknown packet type")

    def beat(self, first, data):
        if self.body is not None:
            if first:
                self._error("dec_first inside a CTU packet")
                # the cutting beat is then taken as a packet start
                self._start(first, data)
                return
            split, records = self.body
            records.append(data & ((1 << 64) - 1))
            records.append(data >> 64)
            if len(records) == 16:
                self.body = None
                self.frame.add_ctu(split, records)
            return
        if not first:
            if not self.discard:
                self._error("packet start without dec_first")
            return
        self._start(first, data)

    def finish(self):
        """End of the stream: a frame whose last CTU packet came drains."""
        f = self.frame
        if f is not None and f.received == f.g.cols[0] * f.g.rows[0]:
            self._complete()

    def run(self, beats):
        for first, data in beats:
            self.beat(first, data)
        self.finish()
        return self


# COMMAND LINE

def print_order(ladder, out=sys.stdout):
    g = Geometry(ladder)
    rows, error = order_rows(g)
    out.write(f"top {ladder.top_width}x{ladder.top_height}")
    for r, rung in enumerate(ladder.rungs, 1):
        out.write(f", rung {r} {rung.width}x{rung.height} ratio 0x{rung.ratio:04X} q 0x{g.q[r]:05X}")
    out.write("\n")
    out.write("step  rung  row  ctus\n")
    for step, r, j in rows:
        out.write(f"{step:4d}  {r:4d}  {j:3d}  {g.cols[r]:4d}\n")
    if error:
        out.write(f"order fails: {error}\n")
        return 1
    total = sum(g.cols[r] for _, r, _ in rows)
    out.write(f"{len(rows)} rows, {total} CTUs\n")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="lps_model.py")
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("order", help="print the evaluation order of a ladder")
    p.add_argument("--standard", action="store_true", help="the standard 2160p ladder")
    p.add_argument("--top", help="top size WxH, with --ratios")
    p.add_argument("--ratios", help="five ratios, comma separated, e.g. 0x8000,0x5555,...")
    p = sub.add_parser("timing", help="lane idle cycles per frame of a ladder")
    p.add_argument("--standard", action="store_true")
    p.add_argument("--lanes", type=int, default=LANES)
    args = parser.parse_args(argv)

    if args.command == "order":
        if args.standard or not args.top:
            ladder = standard_ladder()
        else:
            w, h = (int(v) for v in args.top.lower().split("x"))
            ladder = ladder_from_ratios(w, h, [int(v, 0) for v in args.ratios.split(",")])
        return print_order(ladder)
    if args.command == "timing":
        ladder = standard_ladder()
        g = Geometry(ladder)
        rows, error = order_rows(g)
        if error:
            print(error)
            return 1
        busy, end, idle = lane_timing(g, rows, args.lanes)
        print(f"lanes {args.lanes}: busy {busy} cycles, last CTU ends at {end}, "
              f"idle {idle} cycles per frame ({end / busy:.4f} of the busy time)")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
