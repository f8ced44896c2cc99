#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import port_trace  # noqa: E402

CASE = "depth"
RELEASE = "a1092db"
ROW_LAST = 1 << port_trace.ROW_LAST_BIT
TRACE = os.path.join(port_trace.WORK, "checkout", "traces", f"{CASE}.trace.gz")


def generate(source):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "port_trace.py"), "generate",
                             "--rtl-commit", RELEASE, "--source", source, "--row-last", "--case", CASE,
                             "--output", os.path.join(source, "reference")],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def compare(*arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "port_trace.py"), "compare",
                             "--case", CASE] + list(arguments), capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def delayed(ports, changes, end, names):
    """The trace with the named ports one cycle late, holding their first values in cycle 1."""
    moved = {}
    for cycle, values in changes:
        for name, value in values.items():
            late = cycle + 1 if name in names and cycle > 1 else cycle
            if late <= end:
                moved.setdefault(late, {})[name] = value
    return sorted(moved.items())


def row_ends(path):
    """Headers of seed.hex that end a row: the highest column of each rung row of a frame."""
    with open(path) as text:
        headers = [int(line, 16) & ((1 << 128) - 1) for line in text
                   if not line.startswith("//") and int(line, 16) >> 128]
    last = {}
    for header in headers:
        row = (header & 0x7, header >> 3 & 0x7, header >> 12 & 0x3F, header >> 54 & 0xF)
        if row not in last or header >> 6 & 0x3F > last[row] >> 6 & 0x3F:
            last[row] = header
    return set(last.values())


def with_row_last(changes, headers):
    """The trace with bit 58 set wherever seed_data holds one of the headers."""
    marked = []
    for cycle, values in changes:
        if values.get("seed_data") in headers:
            values = dict(values, seed_data=values["seed_data"] | ROW_LAST)
        marked.append((cycle, values))
    return marked


def reset_at(changes, start, stop):
    """The trace with seed_valid low from start and seed_first low from the next edge until stop,
    as in a reset whose first edge loads a header. seed_data keeps the header until stop."""
    state = {}
    for cycle, values in changes:
        if cycle > stop:
            break
        state.update(values)
    moved = {}
    for cycle, values in changes:
        if start <= cycle < stop:
            values = {name: value for name, value in values.items() if name not in ("seed_valid", "seed_first")}
        moved[cycle] = dict(values)
    moved[start].update(seed_valid=0, seed_first=1)
    moved.setdefault(start + 1, {})["seed_first"] = 0
    moved[stop].update(seed_valid=state["seed_valid"], seed_first=state["seed_first"])
    return sorted((cycle, values) for cycle, values in moved.items() if values)


def main():
    failed = 0
    checks = 0

    def expect(title, result, status, words):
        nonlocal failed, checks
        checks += 1
        code, text = result
        verdict = [line for line in text.splitlines() if line.startswith(f"port_trace: {CASE}: ")]
        good = code == status and len(verdict) == 1 and all(word in verdict[0] for word in words)
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {title}: exit {code}, {verdict[0] if verdict else 'no verdict'}")
        if not good:
            print(text)

    # GOOD TRACE
    expect(f"{CASE} as simulated", compare(), 0, [f"{CASE}: PASS"])

    # SEED STREAM ONE CYCLE LATE
    ports, changes, end = port_trace.read_trace(TRACE)
    seed = [name for name, (_, kind) in ports.items() if name.startswith("seed_") and kind == "output"]
    first = next((cycle, values) for cycle, values in changes if cycle > 1 and set(values) & set(seed))
    work = tempfile.mkdtemp(prefix="port_trace_")
    late = os.path.join(work, "late")
    truncated = os.path.join(work, "truncated")
    os.makedirs(late)
    os.makedirs(truncated)
    origin = f"{TRACE} with {', '.join(seed)} one cycle late"
    port_trace.write_trace(os.path.join(late, f"{CASE}.trace.gz"), [(name, width, kind) for name, (width, kind)
                           in ports.items()], delayed(ports, changes, end, seed), end, origin)
    expect(f"{', '.join(seed)} one cycle late", compare("--traces", late), 1,
           ["FAIL", f"first differing cycle {first[0]}:"] + [f"{name} reference" for name in seed if name in first[1]])

    # CUT SHORT
    with open(TRACE, "rb") as good, open(os.path.join(truncated, f"{CASE}.trace.gz"), "wb") as bad:
        bad.write(good.read()[:20000])
    expect("trace cut short", compare("--traces", truncated), 1, ["FAIL, can't read"])

    # ROW-END HEADERS
    # The copied case folder gives the row ends row_last, as the patched model does.
    row_end = row_ends(os.path.join(port_trace.CASES, CASE, "seed.hex"))
    cases = os.path.join(work, "cases")
    os.makedirs(os.path.join(cases, CASE))
    for part in ("seed.hex", "prefix.hex"):
        with open(os.path.join(port_trace.CASES, CASE, part)) as text:
            lines = text.read().splitlines()
        lines = [line if line.startswith("//") or int(line, 16) & ((1 << 128) - 1) not in row_end
                 else f"{int(line, 16) | ROW_LAST:033x}" for line in lines]
        with open(os.path.join(cases, CASE, part), "w") as text:
            text.write("\n".join(lines) + "\n")
    listed = [(name, width, kind) for name, (width, kind) in ports.items()]
    held = [index for index, (_, values) in enumerate(changes) if values.get("seed_data") in row_end]
    first = changes[held[0]]
    loads = [index for index in range(held[0] + 1, len(changes)) if "seed_data" in changes[index][1]]

    def row_last(title, marked, status, words):
        folder = os.path.join(work, title.replace(" ", "_"))
        os.makedirs(folder)
        port_trace.write_trace(os.path.join(folder, f"{CASE}.trace.gz"), listed, marked, end, f"{TRACE}, {title}")
        expect(title, compare("--traces", folder, "--cases", cases, "--row-last"), status, words)

    marked = with_row_last(changes, row_end)
    row_last(f"row_last on {len(held)} row-end header loads", marked, 0, [f"{CASE}: PASS"])

    # One header without the flag
    wrong = with_row_last(changes, row_end - {first[1]["seed_data"]})
    row_last("row_last missing on one header", wrong, 1,
             ["FAIL", f"first differing cycle {first[0]}:", f"seed_data[58] of the header {first[1]['seed_data']:x} "
              "model 1 checkout 0"])

    # Bit 58 flipped on the first vector beat of that packet, two loads after its header
    cycle, values = marked[loads[1]]
    changed = list(marked)
    changed[loads[1]] = (cycle, dict(values, seed_data=values["seed_data"] ^ ROW_LAST))
    row_last("bit 58 changed on one vector beat", changed, 1,
             ["FAIL", f"first differing cycle {cycle}:", f"seed_data reference {values['seed_data']:x} "
              f"checkout {values['seed_data'] ^ ROW_LAST:x}"])

    # HEADER HELD THROUGH A RESET
    reset = reset_at(changes, first[0], changes[loads[0]][0])
    reference = os.path.join(work, "reset_reference")
    os.makedirs(reference)
    port_trace.write_trace(os.path.join(reference, f"{CASE}.trace.gz"), listed, reset, end, f"{TRACE}, reset")
    compare_reset = ("--reference", reference, "--cases", cases, "--row-last")
    folder = os.path.join(work, "reset_held")
    os.makedirs(folder)
    port_trace.write_trace(os.path.join(folder, f"{CASE}.trace.gz"), listed, with_row_last(reset, row_end), end,
                           f"{TRACE}, reset, row_last held")
    expect("row_last held through a reset", compare("--traces", folder, *compare_reset), 0, [f"{CASE}: PASS"])

    dropped = dict(with_row_last(reset, row_end))
    dropped[first[0] + 1] = dict(dropped[first[0] + 1], seed_data=first[1]["seed_data"])
    folder = os.path.join(work, "reset_dropped")
    os.makedirs(folder)
    port_trace.write_trace(os.path.join(folder, f"{CASE}.trace.gz"), listed, sorted(dropped.items()), end,
                           f"{TRACE}, reset, row_last dropped")
    expect("row_last dropped in a reset", compare("--traces", folder, *compare_reset), 1,
           ["FAIL", f"first differing cycle {first[0] + 1}:", "seed_data[58] of the header"])

    # RELEASE RUNS WITH ROW_LAST
    # The locked bench with the flagged case fails release 1.0 on row_last alone, which generate
    # must take. A vector beat changed in the case adds a failure of another kind, which it must refuse.
    def release_tree(title, vector_changed):
        tree = os.path.join(work, title)
        shutil.copytree(os.path.join(ROOT, "tb"), os.path.join(tree, "tb"))
        shutil.copytree(os.path.join(port_trace.CASES, CASE), os.path.join(tree, "tests", "cases", CASE))
        for part in ("seed.hex", "prefix.hex"):
            shutil.copyfile(os.path.join(cases, CASE, part), os.path.join(tree, "tests", "cases", CASE, part))
        if vector_changed:
            path = os.path.join(tree, "tests", "cases", CASE, "seed.hex")
            with open(path) as text:
                lines = text.read().splitlines()
            beats = [index for index, line in enumerate(lines) if not line.startswith("//")]
            lines[beats[2]] = f"{int(lines[beats[2]], 16) ^ 1:033x}"
            with open(path, "w") as text:
                text.write("\n".join(lines) + "\n")
        return tree

    tree = release_tree("release_row_last", False)
    expect("release run failing on row_last only", generate(tree), 0,
           [f"{CASE}: BENCH FAIL", "BENCH PASS with row_last from the model"])
    written = os.path.join(tree, "reference", f"{CASE}.trace.gz")
    if os.path.isfile(written) and port_trace.read_trace(written) != port_trace.read_trace(
            os.path.join(port_trace.REFERENCE, f"{CASE}.trace.gz")):
        failed += 1
        print(f"FAIL {written} differs from the reference of {CASE}")
    expect("release run failing on a vector beat too", generate(release_tree("release_vector", True)), 1,
           [f"{CASE}: with row_last from the model, the run does not end with BENCH PASS"])

    shutil.rmtree(work)
    print(f"test_port_trace: {checks - failed} of {checks} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
