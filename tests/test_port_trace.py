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
TRACE = os.path.join(port_trace.WORK, "checkout", "traces", f"{CASE}.trace.gz")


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


def main():
    failed = 0

    def expect(title, result, status, words):
        nonlocal failed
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

    shutil.rmtree(work)
    print(f"test_port_trace: {3 - failed} of 3 passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
