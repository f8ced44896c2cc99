#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
VIEWS = os.path.join(CASES, "views")
BRANCH = os.path.join(CASES, "clock_late_branch")

# The figures that clock_tree.tcl would measure on the layout.
CLOCK = ["--clock", "slow=290,266"]


def read(work, *arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "read_views.py"),
                             "--work", work] + list(arguments), capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def derived(work, source, name, old, new):
    """A copy of a good case with one fault planted."""
    with open(source) as good:
        text = good.read()
    if old not in text:
        raise SystemExit(f"test_read_views: '{old}' is not in {source}")
    path = os.path.join(work, name)
    with open(path, "w") as bad:
        bad.write(text.replace(old, new))
    return path


def main():
    work = tempfile.mkdtemp(prefix="read_views_")
    design = ["--design", os.path.join(VIEWS, "ports.def")]
    lef = os.path.join(VIEWS, "good.lef")
    liberty = os.path.join(VIEWS, "good_ss.lib")
    sdc = os.path.join(BRANCH, "clock.sdc")
    netlist = ["--netlist", os.path.join(BRANCH, "late_branch.v"), "--spef", "slow=" + os.path.join(BRANCH, "late_branch.spef")]

    # BAD INPUTS
    # dec_data[0] moves from the west edge to the south edge.
    moved = derived(work, lef, "moved_pin.lef", "RECT  0 17.988 0.192 18.012", "RECT  17.988 0 18.012 0.192")
    # dec_valid needs 350 ps of setup, where the budget leaves 304 ps.
    slow = derived(work, liberty, "over_budget_ss.lib", 'values("21.0")', 'values("350.0")')
    truncated = os.path.join(work, "truncated_ss.lib")
    with open(liberty) as good, open(truncated, "w") as bad:
        bad.write(good.read()[:2000])
    # q_spare is no port of the netlist.
    unmatched = derived(work, sdc, "unmatched.sdc", "{q_early q_late}", "{q_early q_late q_spare}")

    cases = [
        ("lef, good", ["--only", "lef", "--lef", lef] + design, 0, None),
        ("lef, pin moved to the south edge", ["--only", "lef", "--lef", moved] + design, 1,
         "dec_data[0] south in M4"),
        ("liberty, good", ["--only", "liberty", "--liberty", "slow=" + liberty] + design + CLOCK, 0, None),
        ("liberty, setup over budget", ["--only", "liberty", "--liberty", "slow=" + slow] + design + CLOCK, 1,
         "decision stream setup 350.0 ps at dec_valid, at most 304.0"),
        ("liberty, cut short", ["--only", "liberty", "--liberty", "slow=" + truncated] + design + CLOCK, 1,
         "liberty ss: not read"),
        ("sdc, good", ["--only", "sdc", "--sdc", "func=" + sdc] + netlist, 0, None),
        ("sdc, a name that matches nothing", ["--only", "sdc", "--sdc", "func=" + unmatched] + netlist, 1,
         "port 'q_spare' not found"),
    ]
    failed = 0
    for name, arguments, expected, words in cases:
        code, output = read(os.path.join(work, name.replace(" ", "_").replace(",", "")), *arguments)
        if code == expected and (words is None or words in output):
            print(f"test_read_views: {name}: PASS")
        else:
            failed += 1
            print(f"test_read_views: {name}: FAIL (exit {code}, expected {expected}"
                  + (f" and '{words}'" if words else "") + f")\n{output}")
    print(f"test_read_views: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
