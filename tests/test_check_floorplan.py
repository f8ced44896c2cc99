#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")

# Each fault planted in bad.json, and the line that must report it.
EXPECTED = [
    "g_bank\\[2\\].u_sram.u_ram is R0, expected MY",
    "channel at x 113.92 has no hard placement blockage",
    "port smp_data[0] at (0.10, 150.01) is not on the north edge",
    "MAX_ROUTING_LAYER is M8, expected M7",
    "chain lengths run from 1 to 3",
]


def run(case):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
                             "--dump", os.path.join(CASES, case)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    code, output = run("good.json")
    if code != 0:
        failures.append(f"good.json fails:\n{output}")
    code, output = run("bad.json")
    if code != 1:
        failures.append(f"bad.json exits with {code}, expected 1:\n{output}")
    for line in EXPECTED:
        if line not in output:
            failures.append(f"bad.json does not report '{line}'")
    for failure in failures:
        print(f"test_check_floorplan: {failure}")
    print(f"test_check_floorplan: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
