#!/usr/bin/env python3
import filecmp
import io
import itertools
import os
import random
import sys
import tempfile
import traceback
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402
import lps_model as m  # noqa: E402
import sweep  # noqa: E402

# every depth map with each entry within one of its index
DEPTH_MAPS = [dm for dm in itertools.product(range(4), repeat=4)
              if all(abs(d - i) <= 1 for i, d in enumerate(dm))]


# TREES AND MAPPING

def test_top_tree():
    assert m.top_tree(0) == [0] * 64
    assert m.top_tree(1) == [1] * 64
    assert m.top_tree((1 << 21) - 1) == [3] * 64
    # CTU split, quadrant 3 split, its sub-quadrant 0 split
    tree = m.top_tree(1 | (1 << 4) | (1 << (5 + 12)))
    assert tree[0] == 1 and tree[4 * 8 + 4] == 3 and tree[5 * 8 + 5] == 3
    assert tree[4 * 8 + 6] == 2 and tree[7 * 8 + 7] == 2
    # flags under a node that is not split are ignored
    assert m.top_tree(0x1FFFFE) == [0] * 64
    for split in range(0, 1 << 21, 4099):
        assert m.is_legal(m.top_tree(split))


def test_mapping_standard():
    g = m.Geometry(m.standard_ladder())
    assert g.inv[1:] == [0x20000, 0x30003, 0x40000, 0x60018, 0x93B52]
    assert g.q[1:] == [0x20000, 0x18001, 0x15554, 0x18006, 0x189DC]
    assert g.q[1] == g.inv[1]
    assert g.cols == [60, 30, 20, 15, 10, 7] and g.rows == [34, 17, 12, 9, 6, 4]
    # ratio 0x5555: unit row 8 of 720p (centre 136) lies in top row 6 under the one mapping
    assert g.to_top(2, 136, True) == 408 and g.need_top(2, 1) == 5 and g.first_top(2, 2) == 6
    # clamping to the last pixel of the picture above
    assert g.to_top(1, 1088, True) == 2159 and g.to_up(5, 234 + 30, True) == 359


def test_vector_scaling():
    assert m.scale_component(1, 0x8000) == 1 and m.scale_component(-1, 0x8000) == -1
    assert m.scale_component(3, 0x8000) == 2 and m.scale_component(-3, 0x8000) == -2
    assert m.scale_component(-32768, 0xFFFF) == -32768
    assert m.scale_component(32767, 0xFFFF) == 32767
    rng = random.Random(3)
    for _ in range(20000):
        v = rng.randint(-32768, 32767)
        ratio = rng.randint(0x0800, 0xFFFF)
        exact = Fraction(abs(v) * ratio, 65536)
        mag = int(exact + Fraction(1, 2))
        want = max(-32768, min(32767, mag if v >= 0 else -mag))
        assert m.scale_component(v, ratio) == want, (v, ratio)


def test_unit_records():
    rng = random.Random(4)
    for _ in range(1000):
        fields = (rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(0, 15), rng.randint(0, 3))
        assert m.parse_unit(m.unit_record(*fields) | (rng.getrandbits(26) << 38)) == fields


# SAMPLES AND SATD

def test_samples_match_formula():
    rng = random.Random(5)
    values = m.sample_beats(0x1234, 9, 5000, 16)
    for _ in range(500):
        n, k, i, kind = rng.randrange(16), rng.randrange(4), rng.randrange(8), rng.randrange(2)
        assert values[n, k, i, kind] == m.sample_value(0x1234, 9, 5000 + n, k, i, kind)


def test_satd_known():
    zero = [[0] * 8 for _ in range(8)]
    assert m.block_satd(zero, zero) == 0
    one = [row[:] for row in zero]
    one[3][5] = 1023
    assert m.block_satd(one, zero) == (64 * 1023 + 2) >> 2
    flat = [[7] * 8 for _ in range(8)]
    assert m.block_satd(flat, zero) == (64 * 7 + 2) >> 2


def test_satd_vector_matches_plain():
    seed, fnum, ctu = 0x55, 3, 2
    totals = [0, 0, 0]
    for block in range(288):
        lane, group = block % m.LANES, block // m.LANES
        beat = ctu * m.CTU_BEATS + 8 * group
        source = [[m.sample_value(seed, fnum, beat + row, lane, i, 0) for i in range(8)] for row in range(8)]
        prediction = [[m.sample_value(seed, fnum, beat + row, lane, i, 1) for i in range(8)] for row in range(8)]
        totals[block // 96] += m.block_satd(source, prediction)
    assert m.ctu_satds(seed, fnum, ctu, 1) == [totals]


# DEPTH PROPERTY

def check_candidates(samples, depth_map):
    k = m.fit_tree(samples)
    assert m.is_legal(k) and all(k[b] >= samples[b] for b in range(64))
    s = m.seed_tree(k, depth_map)
    p = m.split_tree(s, k)
    mg = m.merge_tree(s, k)
    for name, tree in (("S", s), ("P", p), ("M", mg)):
        assert m.is_legal(tree), (name, samples, depth_map)
        assert all(abs(tree[b] - k[b]) <= 1 for b in range(64)), (name, samples, depth_map)
    assert all(p[b] >= s[b] for b in range(64)) and all(mg[b] <= s[b] for b in range(64))
    return k, s, p, mg


def random_upper_samples(rng):
    """Samples of one CTU drawn from random legal trees of the rung above."""
    q = rng.randint(0x10001, 0x30000)
    trees = {(x, y): m.top_tree(rng.getrandbits(21) | (1 if rng.random() < 0.8 else 0))
             for x in range(7) for y in range(7)}
    c, j = rng.randint(0, 1), rng.randint(0, 1)
    samples = []
    for b in range(64):
        x = ((64 * c + 8 * (b % 8) + 4) * q) >> 16
        y = ((64 * j + 8 * (b // 8) + 4) * q) >> 16
        samples.append(trees[(x >> 6, y >> 6)][((y >> 3) & 7) * 8 + ((x >> 3) & 7)])
    return samples


def test_depth_property():
    assert len(DEPTH_MAPS) == 36
    rng = random.Random(6)
    arrays = [random_upper_samples(rng) for _ in range(120)]
    arrays += [[rng.randint(0, 3) for _ in range(64)] for _ in range(40)]
    arrays += [[0] * 64, [3] * 64, [d for d in range(4) for _ in range(16)]]
    for samples in arrays:
        for depth_map in DEPTH_MAPS:
            check_candidates(samples, depth_map)


def test_depth_second_review_case():
    # identity map; 1080p CTU column 0 at depth 0, column 1 at depth 3; 720p CTU 0
    g = m.Geometry(m.standard_ladder())

    def depth_1080(x, y):
        return 0 if x < 64 else 3

    samples = m.sampled_depths(g, 2, 0, 0, depth_1080)
    assert 0 in samples and 3 in samples
    k, s, p, mg = check_candidates(samples, (0, 1, 2, 3))
    assert s == k


def test_depth_lambda_zero_extremes():
    # a candidate that cannot move ties with the seed and loses
    samples = [0] * 64
    k, s, p, mg = check_candidates(samples, (1, 2, 3, 2))
    assert s == [1] * 64 and p == s and mg == [0] * 64
    k, s, p, mg = check_candidates([3] * 64, (0, 1, 2, 3))
    assert p == s == [3] * 64 and mg == [2] * 64


# LADDERS AND ORDER

def test_accept_rules():
    assert m.check_ladder(m.standard_ladder()) is None

    def spoiled(change):
        lad = m.standard_ladder()
        change(lad)
        return m.check_ladder(lad)

    assert spoiled(lambda l: setattr(l, "top_width", 0)) == "top size"
    assert spoiled(lambda l: setattr(l.rungs[4], "height", 15)) == "rung size below 16"
    assert spoiled(lambda l: setattr(l.rungs[2], "ratio", 0x5555)) == "ratios do not fall"
    assert spoiled(lambda l: setattr(l.rungs[2], "depth_map", (2, 1, 2, 3))) == "depth map"
    assert spoiled(lambda l: setattr(l.rungs[0], "width", 1937)) == "width against ratio"
    assert spoiled(lambda l: setattr(l.rungs[0], "width", 1936)) is None
    assert m.check_ladder(m.standard_ladder(), configured=(True, False, True, True, True)) == "rung not configured"
    lad = m.ladder_from_ratios(1920, 1080, (0x8000, 0x5555, 0x4000, 0x2AAA, 0x0800))
    assert m.check_ladder(lad) is None
    lad.rungs[4].ratio = 0x07FF
    assert m.check_ladder(lad) == "ratio below 0x0800"
    wide = m.ladder_from_ratios(4000, 64, (0xF000, 0xE000, 0xD000, 0xC000, 0xB000))
    assert m.check_ladder(wide) == "stores"


def test_standard_order():
    g = m.Geometry(m.standard_ladder())
    rows, error = m.order_rows(g)
    assert error is None and len(rows) == 48
    assert sum(g.cols[r] for _, r, _ in rows) == 973
    assert rows[0] == (1, 1, 0) and rows[-1] == (33, 5, 3)
    rings = m.evaluation_order(g)
    assert rings.error is None and rings.rows == rows
    assert rings.peak["top tree"] <= 4 and rings.peak["tree"] <= 3 and rings.peak["vector"] <= 2
    text = io.StringIO()
    assert m.print_order(m.standard_ladder(), text) == 0
    assert text.getvalue().splitlines()[-1] == "48 rows, 973 CTUs"


def test_review_ladders():
    lines = (1080, 720, 540, 432, 234)
    lad = m.ladder_from_ratios(3840, 2160, [round(x * 65536 / 2160) for x in lines])
    assert m.check_ladder(lad) is None
    close = m.ladder_from_ratios(3840, 2160, [round(x * 65536 / 2160) for x in (720, 648, 576, 504, 432)])
    assert m.check_ladder(close) == "order: top row 7 has no vector slot for rung 3 row 2"
    assert m.evaluation_order(m.Geometry(close)).error.startswith("deadlock at top row 7")


def test_lane_idle_standard():
    g = m.Geometry(m.standard_ladder())
    rows, _ = m.order_rows(g)
    busy, end, idle = m.lane_timing(g, rows)
    print(f"  standard ladder: lanes idle {idle} cycles per frame against {busy} busy")
    assert end <= 1.05 * busy


def test_ladder_sweep():
    text = io.StringIO()
    failures = sweep.run(random_count=20000, seed=1, processes=2, out=text)
    for line in text.getvalue().splitlines():
        if line.startswith(("FAIL", "standard")) or "3840x2160" in line:
            print("  " + line)
    assert not failures, f"{len(failures)} accepted ladders deadlock or overflow"


# PACKETS

def small_ladder():
    return gen_cases.ladder(*gen_cases.SMALL, rng=random.Random(2))


def frame_dec(lad, number, rng, **kw):
    return gen_cases.config_packets(lad) + gen_cases.frame_packets(lad, 3, number, rng, **kw)


def test_seed_packets():
    lad = small_ladder()
    block = m.Block(7).run(frame_dec(lad, 5, random.Random(1)))
    beats = block.seed_beats
    g = m.Geometry(lad)
    ctus = m.ctu_order(g, m.order_rows(g)[0])
    assert len(beats) == 10 * len(ctus) and not block.error
    for index, (_, r, c, j) in enumerate(ctus):
        first, header = beats[10 * index]
        assert first == 1 and all(f == 0 for f, _ in beats[10 * index + 1:10 * index + 10])
        assert header & 7 == 3 and (header >> 3) & 7 == r
        assert (header >> 6) & 63 == c and (header >> 12) & 63 == j
        assert (header >> 52) & 1 == (index == 0) and (header >> 53) & 1 == (index == len(ctus) - 1)
        assert (header >> 54) & 15 == 5 and header >> 58 == 0
        tree = m.word_tree(beats[10 * index + 1][1])
        assert m.is_legal(tree)
        for w in range(8):
            for half in range(2):
                unit = 2 * w + half
                record = (beats[10 * index + 2 + w][1] >> (64 * half)) & ((1 << 64) - 1)
                assert record >> 38 == 0
                if 16 * (4 * c + unit % 4) >= g.width[r] or 16 * (4 * j + unit // 4) >= g.height[r]:
                    assert record == 0


def test_errors_and_recovery():
    lad = small_ladder()
    rng = random.Random(8)
    good = frame_dec(lad, 1, rng)
    reference = m.Block(9).run(good)

    # configuration inside a frame aborts it and is then taken
    cut = good[:24] + frame_dec(lad, 1, random.Random(8))
    block = m.Block(9).run(cut)
    assert block.errors == ["configuration or frame start inside a frame"]
    assert [o.status for o in block.outcomes] == ["aborted", "complete"]
    assert block.seed_beats == reference.seed_beats and not block.error

    # a configuration beat that cuts a CTU packet short is taken as a packet start
    block = m.Block(9).run(good[:20] + frame_dec(lad, 1, random.Random(8)))
    assert block.errors == ["dec_first inside a CTU packet"]
    assert block.seed_beats == reference.seed_beats and not block.error

    # a decision error after the last CTU packet leaves the frame to complete
    block = m.Block(9).run(good + [(1, 0xF << 124)])
    assert block.error and block.seed_beats == reference.seed_beats

    # CTU packet after the last one: error, frame completes
    extra = gen_cases.short_ctus(lad, rng, 1)
    block = m.Block(9).run(good + extra)
    assert block.errors == ["CTU packet after the last one"] and block.seed_beats == reference.seed_beats

    # packet start without dec_first
    block = m.Block(9).run(gen_cases.config_packets(lad) + [(0, 1 << 124)])
    assert block.errors == ["packet start without dec_first"]

    # rejected frame: its CTU packets are dropped silently, the next start clears dec_error
    spoiled = small_ladder()
    spoiled.rungs[1].depth_map = (0, 3, 2, 3)
    dec = gen_cases.config_packets(spoiled) + [m.frame_beat(0, lad.top_width, lad.top_height, 2)]
    dec += gen_cases.short_ctus(lad, rng, 3)
    block = m.Block(9).run(dec)
    assert block.errors == ["frame start rejected: depth map"] and block.error
    block = m.Block(9).run(dec + good)
    assert not block.error and block.seed_beats == reference.seed_beats

    # after a reset nothing is configured
    block = m.Block(9).run([m.frame_beat(0, lad.top_width, lad.top_height, 2)])
    assert block.errors == ["frame start rejected: rung not configured"]

    # beats ahead of the first packet start after reset are discarded without an error
    block = m.Block(9).run([(0, 5), (0, 6)] + good)
    assert block.errors == [] and block.seed_beats == reference.seed_beats


def test_aborted_prefix():
    lad = small_ladder()
    dec = gen_cases.config_packets(lad) + gen_cases.frame_packets(lad, 4, 4, random.Random(3),
                                                                  fault=("out of order", 9))
    block = m.Block(11).run(dec)
    aborted = block.outcomes[0]
    assert aborted.status == "aborted" and aborted.prefix_ctus == 2
    whole = m.Block(11).run(gen_cases.config_packets(lad) + gen_cases.frame_packets(lad, 4, 4, random.Random(3)))
    assert whole.seed_beats[:20] == aborted.beats


def test_cases_up_to_date():
    with tempfile.TemporaryDirectory() as folder:
        out = sys.stdout
        sys.stdout = io.StringIO()
        try:
            gen_cases.main(folder)
        finally:
            sys.stdout = out
        for run in os.listdir(folder):
            committed = os.path.join(gen_cases.ROOT, run)
            names = sorted(os.listdir(os.path.join(folder, run)))
            match, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, run), committed, names, shallow=False)
            assert not mismatch and not errors, f"tests/cases/{run} differs from the model: {mismatch + errors}"


def main():
    tests = [(name, fn) for name, fn in globals().items() if name.startswith("test_") and callable(fn)]
    passed = failed = 0
    for name, fn in tests:
        try:
            fn()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
