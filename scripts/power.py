#!/usr/bin/env python3
import argparse
import glob
import gzip
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
RUNS = ("workload", "idle", "quarter")
TITLES = {"workload": "full load (workload)", "quarter": "25% occupancy (quarter)", "idle": "idle"}
CORNER = "TT"
PARTS = ("clock", "registers", "logic")
# Release 1.1 holds idle to 12% (the requirements allow 15%) and full load to
# release 1.0's 16.55 mW, so that the ratio is not bought with full-load power.
IDLE_LIMIT = 12.0
QUARTER_LIMIT = 40.0
FULL_LOAD_LIMIT = 16.55
SRAM_LIMITS = {"idle": 1.1, "workload": 1.5}
SPLIT_TITLES = {"sram_branches": "SRAM branches", "free_branches": "free-flop branches", "gates": "clock gates",
                "gated_buffers": "gated buffers", "free_flops": "free flops", "gated_flops": "gated flops"}
IDLE_WINDOW_CYCLES = 2000
WINDOW_CTUS = 2
PERIOD_NS = 1.0


def fail(message):
    print(f"power: {message}")
    print("power: FAIL")
    sys.exit(1)


def run(argv, log, cwd=ROOT, env=None):
    with open(log, "w") as out:
        result = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode:
        with open(log) as out:
            print("".join(out.readlines()[-15:]))
        fail(f"{os.path.basename(argv[0])} stopped with an error, see {log}")


def write_cells(work):
    """Functional models of the platform's cells from Liberty, with the clock gates written by hand.

    Yosys reads no function for the ICG cells, whose latch is given by a state table.
    """
    target = os.path.join(work, "cells.v")
    if os.path.exists(target):
        return target
    plain = []
    gates = set()
    for path in sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_*VT_TT_nldm_2*.lib*"))):
        copy = os.path.join(work, os.path.basename(path).replace(".gz", ""))
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source, open(copy, "w") as out:
            text = source.read()
            out.write(text)
        gates.update(re.findall(r"cell \((ICG\w+)\)", text))
        plain.append(copy)
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in plain)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {target}.tmp"], os.path.join(work, "cells.log"))
    with open(target + ".tmp") as source, open(target, "w") as out:
        out.write(source.read())
        for gate in sorted(gates):
            out.write(f"module {gate}(CLK, ENA, SE, GCLK);\n"
                      "  input CLK, ENA, SE;\n  output GCLK;\n  reg open;\n"
                      "  always @(CLK or ENA or SE)\n    if (!CLK)\n      open = ENA | SE;\n"
                      "  assign GCLK = CLK & open;\nendmodule\n")
    os.remove(target + ".tmp")
    return target


def write_top(work):
    """A top that holds the bench and writes the dut's activity between two times.

    Verilator ignores $dumpoff, so the window run starts its dump late and ends at the window's end.
    """
    path = os.path.join(work, "lps_power_top.sv")
    with open(path, "w") as out:
        out.write("""`timescale 1ns / 1ps
module lps_power_top;
  lps_tb tb ();
  longint from_ns = 1000000000;
  longint to_ns = 1000000000;
  initial begin
    void'($value$plusargs("dump_from_ns=%d", from_ns));
    void'($value$plusargs("dump_to_ns=%d", to_ns));
    #(from_ns);
    $dumpfile("activity.vcd");
    $dumpvars(0, lps_power_top.tb.dut);
    #(to_ns - from_ns);
    $finish;
  end
  final $display("POWER_END_NS %0t", $time);
endmodule
""")
    return path


def ctu_window(name, text, log):
    """Whole CTU periods in the middle of the first sample frame, in ns.

    A window in the middle of the whole run can fall between two frames, where the
    block waits for the next frame's trees: the workload's middle 2,000 cycles took
    a beat in 40% of them. Whole CTU periods inside a frame hold the same work at
    every occupancy, so the power ratios compare like with like.
    """
    starts = [int(cycle) for cycle, frame, beat in
              re.findall(r"^(\d+): sample frame (\d+) beat (\d+) taken", text, re.M)
              if frame == "0" and beat != "1"]
    if len(starts) < WINDOW_CTUS + 2:
        fail(f"the {name} run shows {len(starts)} CTU starts in its first frame, see {log}")
    first = (len(starts) - WINDOW_CTUS) // 2
    return (starts[first] * PERIOD_NS, starts[first + WINDOW_CTUS] * PERIOD_NS)


def simulate(args, work):
    """Each bench run on the routed netlist: once to find its length, once to write a window of it."""
    cells = write_cells(work)
    top = write_top(work)
    # Verilator 5.046 stops in V3Localize when it traces the dut's ports, which are the bench's
    # variables. Keeping those variables public avoids it.
    config = os.path.join(work, "bench.vlt")
    with open(config, "w") as out:
        out.write('`verilator_config\npublic -module "lps_tb" -var "*"\n')
    binary = os.path.join(work, "obj", "Vlps_power_top")
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--x-assign", "unique", "-j", args.threads, "--top-module", "lps_power_top",
         "-Mdir", os.path.join(work, "obj"), config, os.path.join(args.source_root, "rtl", "lps_pkg.sv"), args.netlist,
         cells, os.path.join(ROOT, "tb", "models", "fakeram_256x128.sv"),
         os.path.join(args.source_root, "tb", "lps_tb.sv"), top],
        os.path.join(work, "verilator.log"))
    activity = {}
    windows = {}
    for name in RUNS:
        plusargs = [f"+test={name}", f"+cases={os.path.join(args.source_root, 'tests', 'cases')}", f"+period_ns={PERIOD_NS}",
                    "+verilator+rand+reset+2"]
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, "length.log")
        run([binary] + plusargs + ["+verbose"], log, cwd=folder)
        with open(log) as out:
            text = out.read()
        if "BENCH PASS" not in text:
            fail(f"the {name} run does not pass on the netlist, see {log}")
        end = re.search(r"POWER_END_NS (\d+)", text)
        if not end:
            fail(f"the {name} run gave no end time, see {log}")
        end_ns = int(end.group(1)) / 1000.0
        if name == "idle":
            window = (end_ns - (IDLE_WINDOW_CYCLES + 100) * PERIOD_NS, end_ns - 100 * PERIOD_NS)
        else:
            window = ctu_window(name, text, log)
        if window[0] <= 0:
            fail(f"the {name} run is too short for its window ({end_ns:.0f} ns)")
        run([binary] + plusargs + [f"+dump_from_ns={window[0]:.0f}", f"+dump_to_ns={window[1]:.0f}"],
            os.path.join(folder, "run.log"), cwd=folder)
        activity[name] = os.path.join(folder, "activity.vcd")
        windows[name] = window
        print(f"power: {name}: {end_ns:.0f} ns run, activity from {window[0]:.0f} to {window[1]:.0f} ns")
    return activity, windows


def cell_power(args, vcd, name, work):
    """Power in mW from report_power's groups: the standard cells' parts and total, and the SRAMs."""
    env = dict(os.environ, FLOW_HOME=FLOW_HOME, LPS_TOP=args.top, LPS_DESIGN=args.netlist, LPS_SPEF=args.spef or "",
               LPS_SDC=args.sdc, LPS_VCD=vcd, LPS_SCOPE=args.scope, SIGNOFF_MODE="func", LPS_ESTIMATE="")
    if args.estimate:
        env.update(LPS_DESIGN=args.design, LPS_ESTIMATE=args.estimate)
    log = os.path.join(work, f"{name}_power.log")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", args.threads,
         os.path.join(ROOT, "scripts", "power.tcl")], log, env=env)
    with open(log) as out:
        text = out.read()
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    groups = dict(re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M))
    tree = re.search(r"^clock_tree_cells (\d+) (\S+)$", text, re.M)
    srams = re.search(r"^sram_cells (\d+)$", text, re.M)
    if not annotated or not missing or len(groups) != 6 or not tree or not srams:
        fail(f"can't read the power report in {log}")
    share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(missing.group(1)))
    if share < 80.0:
        fail(f"{name}: the activity covers {share:.0f}% of the pins, see {log}")
    groups = {group: 1e3 * float(value) for group, value in groups.items()}
    power = {"clock": groups["Clock"], "registers": groups["Sequential"], "logic": groups["Combinational"],
             "cells": groups["Total"] - groups["Macro"] - groups["Pad"], "sram": groups["Macro"],
             "sram_count": int(srams.group(1)), "tree_count": int(tree.group(1)), "share": share}

    # A part that fell outside the three groups, or a Clock group that holds more or less than the
    # tree, would leave the split wrong. Both sums are held to 1 uW.
    parts = power["clock"] + power["registers"] + power["logic"]
    if abs(parts - power["cells"]) > 1e-3:
        fail(f"{name}: clock tree, registers and logic make {parts:.6f} mW, the standard cells {power['cells']:.6f} mW")
    tree_mw = 1e3 * float(tree.group(2))
    if abs(tree_mw - power["clock"]) > 1e-3:
        fail(f"{name}: the Clock group holds {power['clock']:.6f} mW, the {power['tree_count']} cells of the "
             f"clock tree {tree_mw:.6f} mW, see {log}")
    power["split"] = clock_split(name, text, log)
    power["kinds"] = split_kinds(name, text, log, power["split"])
    hold = re.search(r"^hold_buffers (\d+) (\S+)$", text, re.M)
    hold_kinds = re.search(r"^hold_buffer_kinds (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not hold or not hold_kinds:
        fail(f"{name}: no hold buffer line in {log}")
    power["hold"] = (int(hold.group(1)), 1e3 * float(hold.group(2)), [1e3 * float(value) for value in hold_kinds.groups()])
    return power


def clock_split(name, text, log):
    """The clock tree's parts with their cell counts and mW, in report order."""
    levels = re.search(r"^clock_split_levels (\d+)$", text, re.M)
    if not levels:
        fail(f"{name}: no clock split in {log}")
    expected = list(SPLIT_TITLES) + [f"level_{level}" for level in range(int(levels.group(1)))]
    split = {}
    for line in text.splitlines():
        if line.startswith("clock_split "):
            fields = line.split()
            try:
                count, value = int(fields[2]), 1e3 * float(fields[3])
            except (IndexError, ValueError):
                value = math.nan
            if len(fields) != 4 or not math.isfinite(value) or fields[1] in split:
                fail(f"{name}: can't read the clock split line '{line}' in {log}")
            split[fields[1]] = (count, value)
    if sorted(split) != sorted(expected):
        fail(f"{name}: the clock split in {log} has parts {sorted(split)}, expected {sorted(expected)}")
    return split


def split_kinds(name, text, log, split):
    """Internal, switching, wire and leakage mW of each part of the split."""
    kinds = {}
    for line in text.splitlines():
        if line.startswith("clock_split_kinds "):
            fields = line.split()
            try:
                values = [1e3 * float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or not all(map(math.isfinite, values)) or fields[1] in kinds:
                fail(f"{name}: can't read the clock split line '{line}' in {log}")
            kinds[fields[1]] = values
    if sorted(kinds) != sorted(split):
        fail(f"{name}: the clock split in {log} gives kinds for {sorted(kinds)}, parts {sorted(split)}")
    return kinds


def split_miss(name, power):
    """A clock split that does not add up to the Clock and Sequential groups within 1 uW, or None."""
    total = sum(value for count, value in power["split"].values())
    reference = power["clock"] + power["registers"]
    if abs(total - reference) > 1e-3:
        return (f"{name}: the clock split adds up to {total:.6f} mW, the Clock and Sequential groups to "
                f"{reference:.6f} mW")
    return None


def split_titles(split):
    """The title of each part in report order: ungated levels first, then the other parts."""
    levels = sorted((part for part in split if part.startswith("level_")), key=lambda part: int(part[6:]))
    titles = {part: f"ungated tree, level {part[6:]}" for part in levels}
    titles.update(SPLIT_TITLES)
    return titles


def split_rows(split):
    """The split as (part, cells, mW) in report order."""
    return [(title, *split[part]) for part, title in split_titles(split).items()]


def rounded_parts(values, total):
    """Parts at three decimals that add up to the total at three decimals (largest remainder)."""
    scaled = [value * 1000.0 for value in values]
    floors = [math.floor(value) for value in scaled]
    spare = round(total * 1000.0) - sum(floors)
    if not 0 <= spare <= len(values):
        fail(f"parts {values} do not round to the total {total:.3f}")
    order = sorted(range(len(values)), key=lambda index: scaled[index] - floors[index], reverse=True)
    for index in order[:spare]:
        floors[index] += 1
    return [floor / 1000.0 for floor in floors]


def write_table(path, source, power, windows, ratios):
    """The power table of doc/power.rst, with the windows in cycles, and the clock split below it."""
    rows = []
    for name in ("workload", "quarter", "idle"):
        parts = rounded_parts([power[name][part] for part in PARTS], power[name]["cells"])
        if windows[name]:
            start = f"{round(windows[name][0] / PERIOD_NS):,}"
            length = f"{round((windows[name][1] - windows[name][0]) / PERIOD_NS):,}"
        else:
            start = length = "given"
        if name in ratios:
            share = f"{ratios[name][0]:.1f}% (at most {ratios[name][1]:.0f}%)"
        else:
            share = "100%"
        sram = f"{power[name]['sram']:.3f}"
        if name in SRAM_LIMITS:
            sram += f" (at most {SRAM_LIMITS[name]})"
        rows.append([TITLES[name], CORNER, start, length] + [f"{part:.3f}" for part in parts]
                    + [f"{power[name]['cells']:.3f}", share, sram])
    header = ["window", "corner", "first cycle", "cycles", "clock tree", "registers", "logic", "standard cells",
              "of full load", f"SRAMs ({power['workload']['sram_count']}, estimate)"]

    # One column per window, each rounded to its own sum. The cell counts come
    # from the one netlist, so they are the same in every window.
    names = ("workload", "quarter", "idle")
    splits = {name: split_rows(power[name]["split"]) for name in names}
    cells = [(part, count) for part, count, value in splits["idle"]]
    columns = []
    for name in names:
        if [(part, count) for part, count, value in splits[name]] != cells:
            fail(f"the clock split at {TITLES[name]} has other parts or cell counts than at idle")
        values = [value for part, count, value in splits[name]]
        total = sum(values)
        columns.append([f"{value:.3f}" for value in rounded_parts(values, total)] + [f"{total:.3f}"])
    split_table = [["part", "cells"] + [f"{TITLES[name]}, mW" for name in names]]
    split_table += [[part, f"{count:,}"] + [column[row] for column in columns]
                    for row, (part, count) in enumerate(cells)]
    split_table.append(["sum", f"{sum(count for part, count in cells):,}"] + [column[-1] for column in columns])

    with open(path, "w") as out:
        out.write(f".. Generated by scripts/power.py from {source}. Edits are overwritten.\n\n")
        for title, table in ((f"Power in mW, {source}", [header] + rows),
                             (f"Clock tree and flops by window, TT, {source}", split_table)):
            out.write(f".. list-table:: {title}\n   :header-rows: 1\n")
            for row in table:
                out.write("\n" + "\n".join(f"   {'*' if column == 0 else ' '} - {cell}"
                                            for column, cell in enumerate(row)) + "\n")
            out.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle, 25% and full load, and their ratios.")
    parser.add_argument("--netlist", help="the netlist to simulate (default with --estimate: written from --design)")
    parser.add_argument("--spef")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--top", default="lps")
    parser.add_argument("--scope", help="the dut in the VCD (default: lps_power_top/tb/dut, or top/dut with --activity)")
    parser.add_argument("--activity", help="a folder with idle.vcd, quarter.vcd and workload.vcd, in place of the runs")
    parser.add_argument("--table", help="write the power table (reStructuredText) here")
    parser.add_argument("--source", help="the run named in the table (default: the netlist)")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--source-root", default=ROOT,
                        help="the tree whose package, bench and cases the runs use (an ECO's patched copy)")
    parser.add_argument("--estimate", choices=("placement", "global_routing"),
                        help="estimate the wires of the database given with --design in place of --spef")
    parser.add_argument("--design", help="the database (.odb) whose wires --estimate takes")
    args = parser.parse_args()
    if args.estimate:
        if args.spef or not args.design:
            parser.error("--estimate takes --design and no --spef")
        args.work = os.path.abspath(args.work)
        os.makedirs(args.work, exist_ok=True)
        if not args.netlist:
            args.netlist = os.path.join(args.work, "design.v")
            env = dict(os.environ, FLOW_HOME=FLOW_HOME, LPS_DESIGN=os.path.abspath(args.design),
                       LPS_NETLIST=args.netlist)
            run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                 os.path.join(ROOT, "scripts", "write_netlist.tcl")], os.path.join(args.work, "netlist.log"), env=env)
        inputs = (args.netlist, args.design, args.sdc)
    elif args.spef:
        inputs = (args.netlist, args.spef, args.sdc)
    else:
        parser.error("--spef or --estimate is needed")
    if not args.netlist:
        parser.error("--netlist is needed")
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    args.netlist, args.sdc, args.work = map(os.path.abspath, (args.netlist, args.sdc, args.work))
    args.spef = args.spef and os.path.abspath(args.spef)
    args.design = args.design and os.path.abspath(args.design)
    os.makedirs(args.work, exist_ok=True)

    if args.activity:
        activity = {name: os.path.join(args.activity, f"{name}.vcd") for name in RUNS}
        args.scope = args.scope or "top/dut"
        windows = {name: None for name in RUNS}
        for path in activity.values():
            if not os.path.isfile(path):
                fail(f"no file {path}")
    else:
        args.scope = args.scope or "lps_power_top/tb/dut"
        activity, windows = simulate(args, args.work)

    power = {}
    for name in RUNS:
        power[name] = cell_power(args, activity[name], name, args.work)
        clock, registers, logic = rounded_parts([power[name][part] for part in PARTS], power[name]["cells"])
        print(f"power: {name}: {power[name]['cells']:.3f} mW of standard cells (clock tree {clock:.3f} in "
              f"{power[name]['tree_count']:,} cells, registers {registers:.3f}, logic {logic:.3f}), "
              f"{power[name]['sram']:.3f} mW in {power[name]['sram_count']} SRAMs (estimate), "
              f"{power[name]['share']:.0f}% of pins annotated")
    for name in RUNS:
        titles = {title: part for part, title in split_titles(power[name]["split"]).items()}
        for title, count, value in split_rows(power[name]["split"]):
            internal, switching, wire, leakage = power[name]["kinds"][titles[title]]
            print(f"power: {name} clock split: {title}: {count:,} cell{'' if count == 1 else 's'}, {value:.3f} mW "
                  f"(internal {internal:.3f}, switching {switching:.3f} of which wire {wire:.3f}, "
                  f"leakage {leakage:.3f})")
        count, value, (internal, switching, wire, leakage) = power[name]["hold"]
        print(f"power: {name} hold buffers: {count:,} cells, {value:.3f} mW (internal {internal:.3f}, "
              f"switching {switching:.3f} of which wire {wire:.3f}, leakage {leakage:.3f})")
    if power["workload"]["cells"] <= 0:
        fail("no power at full load")
    idle = 100.0 * power["idle"]["cells"] / power["workload"]["cells"]
    quarter = 100.0 * power["quarter"]["cells"] / power["workload"]["cells"]
    if args.table:
        write_table(args.table, args.source or args.netlist, power, windows,
                    {"idle": (idle, IDLE_LIMIT), "quarter": (quarter, QUARTER_LIMIT)})
        print(f"power: table written to {args.table}")
    print(f"power: idle is {idle:.1f}% of full load (limit {IDLE_LIMIT:.0f}%)")
    print(f"power: 25% occupancy is {quarter:.1f}% of full load (limit {QUARTER_LIMIT:.0f}%)")
    print(f"power: full load is {power['workload']['cells']:.3f} mW of standard cells (limit {FULL_LOAD_LIMIT} mW)")
    for name, limit in SRAM_LIMITS.items():
        print(f"power: SRAMs at {TITLES[name]} {power[name]['sram']:.3f} mW (limit {limit} mW, estimate)")

    # Every miss is listed before the verdict, so a split that does not add up
    # is seen beside the ratios.
    misses = [split_miss(name, power[name]) for name in RUNS]
    if idle > IDLE_LIMIT:
        misses.append("idle is over its limit")
    if quarter > QUARTER_LIMIT:
        misses.append("25% occupancy is over its limit")
    if power["workload"]["cells"] > FULL_LOAD_LIMIT:
        misses.append("full load is over its limit")
    for name, limit in SRAM_LIMITS.items():
        if power[name]["sram"] > limit:
            misses.append(f"the SRAMs at {TITLES[name]} are over their limit")
    misses = [miss for miss in misses if miss]
    for miss in misses:
        print(f"power: {miss}")
    if misses:
        print("power: FAIL")
        return 1
    print("power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
