#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def fail(message):
    print(f"hold_buffers: {message}")
    sys.exit(1)


def run(args):
    """The hold buffers of one layout with their paths, written to --out by hold_buffers.tcl."""
    if bool(args.spef) == bool(args.estimate):
        fail("give --spef or --estimate")
    # The flow repairs hold with scan_en free, so the shift paths count as well.
    env = dict(os.environ, FLOW_HOME=FLOW_HOME, LPS_DESIGN=os.path.abspath(args.design), LPS_CORNER=args.corner,
               LPS_SDC=os.path.abspath(args.sdc), LPS_SPEF=os.path.abspath(args.spef) if args.spef else "",
               LPS_ESTIMATE=args.estimate or "", LPS_OUT=os.path.abspath(args.out), LPS_SCAN_EN_FREE="1",
               SIGNOFF_MODE="func")
    log = os.path.splitext(args.out)[0] + ".log"
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", args.threads,
                                 os.path.join(ROOT, "scripts", "hold_buffers.tcl")],
                                stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        fail(f"openroad stopped with an error, see {log}")
    with open(log) as out:
        print("".join(dict.fromkeys(line for line in out if line.startswith("hold_buffers:"))), end="")
    return 0


def kind(branch):
    """The kind of a clock branch: control, state, SRAM or data gate, ungated, port."""
    if branch == "port":
        return "port"
    if branch.startswith("ungated "):
        return "ungated"
    if branch.startswith("unclocked ") or branch.startswith("other "):
        return "other"
    last = branch.split(".")[-1]
    if "u_sram" in branch and last == "u_clock_gate":
        return "SRAM gate"
    if last == "u_control_gate":
        return "control gate"
    if last == "u_state_gate":
        return "state gate"
    return "data gate"


def read(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        if not row["launch_branch"]:
            row["launch_branch"] = row["capture_branch"] = "no path"
        row["launch_branch"] = row["launch_branch"].replace("\\", "")
        row["capture_branch"] = row["capture_branch"].replace("\\", "")
    return rows


def read_power(path):
    power = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cells" and fields[2] == "hold_buffers":
                power[fields[1]] = float(fields[8])
    return power


def skew(row):
    if row["launch_latency"] and row["capture_latency"]:
        return float(row["capture_latency"]) - float(row["launch_latency"])
    return None


def summary(args):
    tables = [(path, read(path)) for path in args.tables]
    power = read_power(args.power) if args.power else {}
    # The power table belongs to the first layout only.
    for index, (label, rows) in enumerate(tables):
        print(f"{label}: {len(rows):,} hold buffers")
        pins = collections.Counter(row["pin"] or "no path" for row in rows)
        print("  by endpoint pin: " + ", ".join(f"{pin} {count:,}" for pin, count in pins.most_common()))
        if power and index == 0:
            missing = [row["buffer"] for row in rows if row["buffer"] not in power]
            if missing:
                fail(f"{len(missing)} hold buffers of {label} have no power in {args.power}")
            total = sum(power[row["buffer"]] for row in rows)
            print(f"  power: {1e3 * total:.3f} mW, {1e6 * total / max(1, len(rows)):.2f} uW a buffer")

    # Kinds of the launching and capturing branches, one column a table.
    print("\nlaunch kind -> capture kind, hold buffers" + "".join(f"\t{label}" for label, rows in tables))
    counts = [collections.Counter((kind(row["launch_branch"]), kind(row["capture_branch"]), row["pin"] == "SI")
                                  for row in rows) for label, rows in tables]
    for key in sorted(set().union(*counts), key=lambda key: -max(count[key] for count in counts)):
        launch, capture, shift = key
        title = f"{launch} -> {capture}{' (SI)' if shift else ''}"
        print(f"{title:48}" + "".join(f"\t{count[key]:,}" for count in counts))

    # The largest branch pairs of each table.
    for index, (label, rows) in enumerate(tables):
        watts = power if index == 0 else {}
        groups = collections.defaultdict(list)
        for row in rows:
            groups[(row["launch_branch"], row["capture_branch"], row["pin"] == "SI")].append(row)
        print(f"\n{label}: largest branch pairs (buffers, paths' endpoints, capture less launch latency ps, "
              f"worst slack ps, power uW)")
        for (launch, capture, shift), members in sorted(groups.items(), key=lambda item: -len(item[1]))[:args.top]:
            skews = [value for value in map(skew, members) if value is not None]
            slacks = [float(row["slack"]) for row in members if row["slack"]]
            ends = len({row["capture"] for row in members})
            mean = f"{sum(skews) / len(skews):.1f}" if skews else "-"
            worst = f"{min(slacks):.1f}" if slacks else "-"
            group_power = f"{1e6 * sum(watts[row['buffer']] for row in members):.1f}" if watts else "-"
            print(f"  {len(members):5,}  {ends:5,}  {mean:>7}  {worst:>6}  {group_power:>7}  {launch} -> {capture}"
                  f"{' (SI)' if shift else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold buffers grouped by the clock branches of their paths.")
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run")
    runner.add_argument("--design", required=True)
    runner.add_argument("--spef")
    runner.add_argument("--estimate", choices=("placement", "global_routing"))
    runner.add_argument("--corner", default="fast", choices=("slow", "fast", "typical"))
    runner.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    runner.add_argument("--out", required=True)
    runner.add_argument("--threads", default="2")
    report = commands.add_parser("summary")
    report.add_argument("tables", nargs="+")
    report.add_argument("--power", help="the cell table of clock_budget.tcl, for the buffers' power")
    report.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    return run(args) if args.command == "run" else summary(args)


if __name__ == "__main__":
    sys.exit(main())
