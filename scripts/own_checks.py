#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4"]
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "fakeram_256x128.sv")


def openroad(script, **env):
    return (OPENROAD + [os.path.join(ROOT, "scripts", script)], env)


def python(script, *arguments):
    return ([sys.executable, os.path.join(ROOT, "scripts", script)] + list(arguments), {})


def final_checks(args):
    """Each check on the final layout: name, command and environment."""
    sdc = os.path.join(ROOT, "constraints", "func.sdc")
    checks = [
        ("xcheck", (["bash", os.path.join(ROOT, "scripts", "xcheck.sh")],
                    {"XCHECK_SOURCE": args.source_root, "XCHECK_OUT": os.path.join(args.work, "xcheck")})),
        ("scan_shift", python("scan_shift.py", "--netlist", args.netlist, "--chains", args.chains,
                              "--sram-model", SRAM_MODEL, "--work", os.path.join(args.work, "scan_shift"))),
    ]
    for corner in ("slow", "fast"):
        checks.append((f"clock_tree_{corner}", openroad(
            "clock_tree.tcl", LPS_CORNER=corner, LPS_DESIGN=args.design, LPS_SPEF=args.spef,
            LPS_SDC=sdc, LPS_SRAM_COUNT="8", SIGNOFF_MODE="func")))
    checks += [
        ("utilization", openroad("utilization.tcl", LPS_FLOORPLAN=args.floorplan, LPS_DESIGN=args.design)),
        ("vt_mix", openroad("vt_mix.tcl", LPS_DESIGN=args.design)),
        ("gated_flops", openroad("gated_flops.tcl", LPS_DESIGN=args.design)),
        ("power", python("power.py", "--netlist", args.netlist, "--spef", args.spef,
                         "--work", os.path.join(args.work, "power"), "--source", args.source,
                         "--source-root", args.source_root,
                         "--table", os.path.join(args.work, "power_table.rst"))),
    ]
    return checks


def negative_tests(work):
    """Each check on a small bad input of its own, which it must fail with the given words."""
    def case(*parts):
        return os.path.join(CASES, *parts)
    return [
        ("scan_shift", python("scan_shift.py", "--netlist", case("scan_broken_chain", "broken.v"),
                              "--chains", case("scan_broken_chain", "chains.txt"), "--sram-model", SRAM_MODEL,
                              "--work", os.path.join(work, "scan_shift")),
         "chain 1: expected 4 flops"),
        ("clock_tree", openroad("clock_tree.tcl", LPS_CORNER="slow", LPS_DESIGN=case("clock_late_branch", "late_branch.v"),
                                LPS_SPEF=case("clock_late_branch", "late_branch.spef"),
                                LPS_SDC=case("clock_late_branch", "clock.sdc"), LPS_SRAM_COUNT="0"),
         "skew over the limit"),
        ("utilization", openroad("utilization.tcl", LPS_FLOORPLAN=case("cells_small", "small.def"),
                                 LPS_DESIGN=case("cells_small", "small.def")),
         "starting utilization is off target"),
        ("vt_mix", openroad("vt_mix.tcl", LPS_DESIGN=case("cells_small", "small.def")),
         "vt_mix: FAIL"),
        ("gated_flops", openroad("gated_flops.tcl", LPS_DESIGN=case("cells_small", "small.def")),
         "gated_flops: FAIL"),
        ("power", python("power.py", "--netlist", case("power_busy_idle", "counter.v"),
                         "--spef", case("power_busy_idle", "counter.spef"), "--top", "counter",
                         "--sdc", case("power_busy_idle", "counter.sdc"),
                         "--activity", case("power_busy_idle"), "--work", os.path.join(work, "power")),
         "idle is over"),
        ("power_split", python("power.py", "--netlist", case("power_clock_and", "clock_and.v"),
                               "--spef", case("power_clock_and", "clock_and.spef"), "--top", "clock_and",
                               "--sdc", case("power_clock_and", "clock_and.sdc"),
                               "--activity", case("power_clock_and"), "--work", os.path.join(work, "power_split")),
         "the Clock group holds"),
        ("power_flops", python("power.py", "--netlist", case("power_split_stray", "stray.v"),
                               "--spef", case("power_split_stray", "stray.spef"), "--top", "stray",
                               "--sdc", case("power_split_stray", "stray.sdc"),
                               "--activity", case("power_split_stray"), "--work", os.path.join(work, "power_flops")),
         "the clock split adds up to"),
    ]


def pending_keys(path):
    """The keys of the project's own rows: a first word without a colon."""
    keys = set()
    if path and os.path.exists(path):
        with open(path) as rows:
            for line in rows:
                fields = line.split()
                if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                    keys.add(fields[0])
    return keys


def run(name, command, work):
    argv, extra = command
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.update(extra)
    log = os.path.join(work, name + ".log")
    with open(log, "w") as out:
        result = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    with open(log) as out:
        text = out.read()
    return result.returncode, text, log


def main():
    parser = argparse.ArgumentParser(description="The project's own checks on the final layout.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tests", action="store_true", help="run each check on its bad input instead")
    parser.add_argument("--design")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--floorplan")
    parser.add_argument("--chains")
    parser.add_argument("--pending")
    parser.add_argument("--source", help="the run that the power table names")
    parser.add_argument("--source-root", default=ROOT,
                        help="the tree whose RTL, bench and cases the simulations use (an ECO's patched copy)")
    args = parser.parse_args()
    args.source_root = os.path.abspath(args.source_root)
    os.makedirs(args.work, exist_ok=True)

    if args.tests:
        failed = 0
        for name, command, words in negative_tests(args.work):
            code, text, log = run(name, command, args.work)
            if code != 0 and words in text:
                print(f"{name}: fails on its bad input as it should")
            else:
                failed += 1
                print(f"{name}: did not fail with '{words}' (exit {code}, {log})")
        print(f"{len(negative_tests(args.work)) - failed} passed, {failed} failed")
        return 1 if failed else 0

    for option in ("design", "netlist", "spef", "floorplan", "chains", "source"):
        if not getattr(args, option):
            parser.error(f"--{option} is needed")
    pending = pending_keys(args.pending)
    results = {}
    for name, command in final_checks(args):
        key = name.replace("_slow", "").replace("_fast", "")
        code, text, log = run(name, command, args.work)
        for line in text.splitlines():
            if line.startswith(key + ":"):
                print(line)
        results.setdefault(key, []).append((name, code, log))
    failed = 0
    for key, runs in results.items():
        misses = [f"{name} ({log})" for name, code, log in runs if code != 0]
        if not misses and key in pending:
            failed += 1
            print(f"{key}: passes, so its row in {args.pending} must go")
        elif not misses:
            print(f"{key}: PASS")
        elif key in pending:
            print(f"{key}: FAIL, pending: " + ", ".join(misses))
        else:
            failed += 1
            print(f"{key}: FAIL: " + ", ".join(misses))
    print(f"own checks: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
