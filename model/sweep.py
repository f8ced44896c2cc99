#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lps_model as m  # noqa: E402

TOPS = [(256, 144), (426, 240), (640, 360), (854, 480), (1000, 562), (1280, 720), (1920, 1080),
        (2560, 1440), (3000, 1688), (3840, 1600), (3840, 2160), (4095, 2160)]

# rung-to-rung ratio steps, Q16.16
Q1_STEPS = (0x14000, 0x18000, 0x1AAAB, 0x20000, 0x26666, 0x30000, 0x38000)
Q_STEPS = (0x11C72, 0x14000, 0x15555, 0x18000, 0x1AAAB, 0x20000)

NAMED = {
    "standard": m.STANDARD_RATIOS,
    "1080 720 540 432 234": tuple(round(lines * 65536 / 2160) for lines in (1080, 720, 540, 432, 234)),
    "720 648 576 504 432": tuple(round(lines * 65536 / 2160) for lines in (720, 648, 576, 504, 432)),
    "0x5555 first": (0x5555, 0x4000, 0x2AAA, 0x1C72, 0x1555),
    "0x5555 steps": (0x5555, 0x1C72, 0x097B, 0x0800 + 0x100, 0x0800),
}


def nearest(values, x):
    return min(values, key=lambda v: abs(v - x))


def ratios_from_steps(steps):
    ratios = []
    ratio = 0x10000
    for q in steps:
        ratio = (ratio << 16) // q
        ratios.append(ratio)
    return tuple(ratios)


def grid_ladders():
    for top in TOPS:
        for name, ratios in NAMED.items():
            yield ("named " + name, top, ratios, None)
        for steps in itertools.product(Q1_STEPS, *[Q_STEPS] * 4):
            ratios = ratios_from_steps(steps)
            if ratios[-1] >= 0x0800:
                yield ("grid", top, ratios, None)


def random_ladders(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        top = (rng.randint(64, 4095), rng.randint(64, 2160))
        steps = [rng.uniform(1.05, 4.0)] + [rng.uniform(1.05, 3.0) for _ in range(4)]
        ratios = ratios_from_steps(int(q * 65536) for q in steps)
        if ratios[-1] < 0x0800:
            continue
        jitter = tuple((rng.randint(-16, 16), rng.randint(-16, 16)) for _ in range(5))
        yield ("random", top, ratios, jitter)


def build(top, ratios, jitter):
    lad = m.ladder_from_ratios(top[0], top[1], ratios)
    if jitter:
        for rung, (dw, dh) in zip(lad.rungs, jitter):
            rung.width = max(16, ((top[0] * rung.ratio) >> 16) + dw)
            rung.height = max(16, ((top[1] * rung.ratio) >> 16) + dh)
    return lad


def judge(item):
    """(kind, top, ratios, q, verdict, detail) of one ladder."""
    kind, top, ratios, jitter = item
    lad = build(top, ratios, jitter)
    reason = m.check_ladder(lad, order=False)
    g = m.Geometry(lad)
    q = tuple(g.q[1:])
    if reason:
        return kind, top, ratios, q, "other rule", reason
    rows, error = m.order_rows(g)
    rings = m.evaluation_order(g)
    if error:
        return kind, top, ratios, q, "rejected", error
    if rings.error or rings.rows != rows:
        return kind, top, ratios, q, "FAIL", rings.error or "ring run differs from the order"
    return kind, top, ratios, q, "accepted", ""


def run(random_count=20000, seed=1, processes=2, out=sys.stdout):
    """Sweep the ladders; returns the list of accepted ladders that fail on the rings."""
    items = list(grid_ladders()) + list(random_ladders(random_count, seed))
    with Pool(processes) as pool:
        results = pool.map(judge, items, chunksize=64)

    counts = {}
    for kind, _, _, _, verdict, _ in results:
        key = (kind.split()[0], verdict)
        counts[key] = counts.get(key, 0) + 1
    out.write("ladders by source and verdict\n")
    for (kind, verdict), count in sorted(counts.items()):
        out.write(f"  {kind:7s} {verdict:11s} {count:7d}\n")

    out.write("named ladders\n")
    for kind, top, ratios, q, verdict, detail in results:
        if kind.startswith("named") and top in ((3840, 2160), (1920, 1080), (640, 360)):
            out.write(f"  {kind[6:]:22s} {top[0]:4d}x{top[1]:<4d} {verdict:11s} {detail}\n")

    # accepted share of the grid by q1 and by the smallest of q2..q5
    out.write("accepted share of grid ladders, by q1 (columns) and the smallest of q2..q5 (rows)\n")
    table = {}
    for kind, top, ratios, q, verdict, _ in results:
        if kind != "grid" or verdict == "other rule":
            continue
        key = (nearest(Q_STEPS, min(q[1:])), nearest(Q1_STEPS, q[0]))
        passed, total = table.get(key, (0, 0))
        table[key] = (passed + (verdict == "accepted"), total + 1)
    out.write("          " + "".join(f"  0x{q1:05X}" for q1 in Q1_STEPS) + "\n")
    for low in Q_STEPS:
        cells = []
        for q1 in Q1_STEPS:
            passed, total = table.get((low, q1), (0, 0))
            cells.append(f"  {100 * passed / total:6.1f}%" if total else "        -")
        out.write(f"  0x{low:05X}" + "".join(cells) + "\n")

    failures = [r for r in results if r[4] == "FAIL"]
    for kind, top, ratios, q, verdict, detail in failures[:20]:
        out.write(f"FAIL {kind} top {top} ratios {[hex(x) for x in ratios]}: {detail}\n")

    lad = m.standard_ladder()
    g = m.Geometry(lad)
    rows, error = m.order_rows(g)
    busy, end, idle = m.lane_timing(g, rows)
    out.write(f"standard ladder: {busy // m.CTU_BEATS} CTUs, lanes busy {busy} cycles, "
              f"idle {idle} cycles per frame, ratio {end / busy:.4f}\n")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=20000, help="random ladders with size jitter")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=2)
    args = parser.parse_args()
    failures = run(args.random, args.seed, args.processes)
    print(f"{len(failures)} accepted ladders fail on the rings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
