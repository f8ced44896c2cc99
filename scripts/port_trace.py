#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import time
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "port_trace")
REFERENCE = os.path.join(ROOT, "tests", "reference")
CASES = os.path.join(ROOT, "tests", "cases")
ROW_LAST_BIT = 58
ROW_LAST_MASK = ((1 << 128) - 1) ^ (1 << ROW_LAST_BIT)
RUN_SECONDS = 300
DIGEST_ABOVE = 32


class TraceError(Exception):
    pass


def fail(message):
    print(f"port_trace: {message}")
    print("port_trace: FAIL")
    sys.exit(1)


def run(argv, log, cwd=ROOT, timeout=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"{os.path.basename(argv[0])} ran out of its {timeout} s, see {log}"
    if result.returncode:
        return f"{os.path.basename(argv[0])} stopped with exit code {result.returncode}, see {log}"
    return None


# DESIGN

def read_design(source):
    with open(os.path.join(source, "design.json")) as text:
        design = json.load(text)
    cases = []
    for entry in design["bench"]["plusargs"]:
        arguments = entry.split()
        names = [argument[len("+test="):] for argument in arguments if argument.startswith("+test=")]
        if len(names) != 1 or not names[0]:
            fail(f"the bench run '{entry}' of design.json has no single +test= name")
        cases.append((names[0], arguments))
    if len({name for name, _ in cases}) != len(cases):
        fail("design.json names a bench case twice")
    return design, cases


def read_ports(source, design):
    """The top's ports as (name, width, direction), read from its ANSI header."""
    top = design["top"]
    for path in design["files"]:
        with open(os.path.join(source, path)) as rtl:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", rtl.read(), flags=re.S)
        header = re.search(rf"\bmodule\s+{top}\b[^(]*\((.*?)\)\s*;", text, re.S)
        if header:
            break
    else:
        fail(f"no file of design.json holds module {top}")
    ports = []
    for item in header.group(1).split(","):
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", item.strip())
        if not match:
            fail(f"can't read the port declaration '{item.strip()}' of {top} in {path}")
        ports.append((match.group(3), int(match.group(2) or 0) + 1, match.group(1)))
    return ports


# BUILD

def write_top(work, ports, clock):
    """A top that holds the bench and writes the ports that changed at each rising edge of the clock."""
    declarations = "".join(f"  logic [{width - 1}:0] last_{name};\n" for name, width, _ in ports)
    samples = "".join(f"    if (cycle == 1 || tb.dut.{name} !== last_{name}) begin\n"
                      f"      line = {{line, $sformatf(\" {name}=%0h\", tb.dut.{name})}};\n"
                      f"      last_{name} = tb.dut.{name};\n"
                      f"    end\n" for name, _, _ in ports)
    path = os.path.join(work, "lps_trace_top.sv")
    with open(path, "w") as out:
        out.write(f"""`timescale 1ns / 1ps
module lps_trace_top;
  lps_tb tb ();
  longint cycle = 0;
  int trace;
  string line;
{declarations}
  initial begin
    string path = "port.trace";
    void'($value$plusargs("trace=%s", path));
    trace = $fopen(path, "w");
  end

  always @(posedge tb.dut.{clock}) begin
    cycle++;
    line = "";
{samples}    if (line != "") $fdisplay(trace, "%0d%s", cycle, line);
  end

  final begin
    $fdisplay(trace, "end %0d", cycle);
    $fclose(trace);
  end
endmodule
""")
    return path


def write_cells(work, source, design):
    """Models of the kit's clock gates that the RTL instantiates: a latch open while the clock is low."""
    gates = set()
    for path in design["files"]:
        with open(os.path.join(source, path)) as rtl:
            gates.update(re.findall(r"^\s*(ICG\w+)\s+\w+\s*\(", rtl.read(), re.M))
    path = os.path.join(work, "cells.sv")
    with open(path, "w") as out:
        for gate in sorted(gates):
            out.write(f"module {gate} (input logic CLK, ENA, SE, output logic GCLK);\n"
                      "  logic open;\n  always_latch if (!CLK) open = ENA | SE;\n"
                      "  assign GCLK = CLK & open;\nendmodule\n")
    return path


def build(source, work, bench_root=ROOT, data=CASES):
    """The bench of bench_root around the RTL of design.json in source, under a tracing top."""
    design, cases = read_design(source)
    ports = read_ports(source, design)
    clock = design["clocks"][0]["port"]
    traced = [(name, width, "digest" if direction == "input" and width > DIGEST_ABOVE else direction)
              for name, width, direction in ports if name != clock]
    os.makedirs(work, exist_ok=True)
    top = write_top(work, traced, clock)
    cells = write_cells(work, source, design)
    includes = [f"-I{os.path.join(source, folder)}" for folder in design.get("inc") or []]
    includes += [f"-I{os.path.join(bench_root, folder)}" for folder in design["bench"].get("inc") or []]
    threads = str(len(os.sched_getaffinity(0)))

    # X values of the RTL and the SRAM model become 0, so that every build gives the same trace.
    argv = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--x-assign", "0", "--x-initial", "0", "-j", threads, "--top-module", "lps_trace_top",
            "-Mdir", os.path.join(work, "obj")] + includes
    argv += [os.path.join(source, path) for path in design["files"]]
    argv += [cells, os.path.join(bench_root, "tb", "models", "fakeram_256x128.sv")]
    argv += [os.path.join(bench_root, path) for path in design["bench"]["files"]] + [top]
    start = time.time()
    error = run(argv, os.path.join(work, "verilator.log"))
    if error:
        fail(error)
    print(f"port_trace: built {len(traced)} ports of {design['top']} in {time.time() - start:.0f} s")
    return {"binary": os.path.join(work, "obj", "Vlps_trace_top"), "cases": cases, "ports": traced,
            "period_ns": design["clocks"][0]["period_ns"], "data": data}


def write_row_last_top(source, design, row_last):
    """The release RTL renamed, under a top of the old name that sets seed_data[58] to the model's
    row_last in every cycle in which the output register holds a header, by the rule of compare_traces."""
    top = design["top"]
    ports = read_ports(source, design)
    for path in design["files"]:
        with open(os.path.join(source, path)) as rtl:
            text = rtl.read()
        renamed, count = re.subn(rf"\bmodule(\s+){top}\b", rf"module\g<1>{top}_release", text)
        if count:
            with open(os.path.join(source, path), "w") as rtl:
                rtl.write(renamed)
            break

    keys = os.path.join(source, "row_end.hex")
    with open(keys, "w") as out:
        out.write("".join(f"{header:032x}\n" for header, flag in sorted(row_last.items()) if flag))
    declarations = ",\n".join(f"  {direction} logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}"
                               for name, width, direction in ports)
    path = os.path.join(source, "lps_row_last_top.sv")
    with open(path, "w") as out:
        out.write(f"""module {top} (
{declarations}
);
  logic [127:0] release_data;
  logic [127:0] header;
  logic [127:0] last_header;
  logic         holding;
  logic         held;
  logic         flag;
  bit           row_end [logic [127:0]];

  {top}_release release_rtl (.*, .seed_data(release_data));

  initial begin
    int file;
    logic [127:0] key;
    file = $fopen("{keys}", "r");
    while ($fscanf(file, "%h", key) == 1) row_end[key] = 1'b1;
    $fclose(file);
  end

  // HELD HEADER
  always_comb begin
    header = release_data & ~(128'd1 << {ROW_LAST_BIT});
    holding = held && header == last_header;
    if (seed_valid) holding = seed_first;
    else if (seed_first) holding = 1'b1;
    flag = row_end.exists(header) != 0;
  end

  always_ff @(posedge {design["clocks"][0]["port"]}) begin
    held <= holding;
    last_header <= header;
  end

  assign seed_data = holding ? {{release_data[127:{ROW_LAST_BIT + 1}], flag, release_data[{ROW_LAST_BIT - 1}:0]}}
                              : release_data;
endmodule
""")
    design["files"].append(os.path.basename(path))
    with open(os.path.join(source, "design.json"), "w") as out:
        json.dump(design, out, indent=2)


# RUNS

def simulate(bench, case, work, failing=False):
    """One bench run. Returns the trace body, or an error for a run that failed or did not pass.

    With failing, a run that reaches the bench's own end is taken even when its checks failed.
    """
    name, arguments = case
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "run.log")
    trace = os.path.join(folder, "port.trace")
    if os.path.exists(trace):
        os.remove(trace)
    argv = [bench["binary"]] + arguments + [f"+cases={bench['data']}", f"+trace={trace}",
                                            f"+period_ns={bench['period_ns']}"]
    start = time.time()
    error = run(argv, log, cwd=folder, timeout=RUN_SECONDS)
    seconds = time.time() - start
    if error:
        return None, error, seconds

    # Verilator's own notices start with '- '. The bench's last line must be its pass line.
    with open(log) as out:
        lines = [line.rstrip("\n") for line in out if not line.startswith("- ")]
    last = lines[-1] if lines else "nothing"
    if failing:
        if not re.fullmatch(r"BENCH PASS|BENCH FAIL \d+ checks failed", last):
            return None, f"the run does not reach the end of the bench (last line: {last}), see {log}", seconds
    elif last != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        return None, f"the run does not end with BENCH PASS (last line: {last}), see {log}", seconds
    if not os.path.isfile(trace):
        return None, f"the run wrote no trace, see {log}", seconds
    with open(trace) as out:
        return out.read(), None, seconds


def digest(value, width):
    return zlib.crc32(value.to_bytes((width + 7) // 8, "little")) & 0xFF


def compact(raw, ports):
    """The changes of a raw trace, with each wide input reduced to its digest.

    The bench drives noise on dec_data and smp_data whenever their valid is low, so their full
    values would take about 34 MB over the twelve cases. An 8-bit digest keeps it near 3 MB.
    """
    widths = {name: width for name, width, kind in ports}
    digested = {name for name, _, kind in ports if kind == "digest"}
    changes = []
    held = {}
    end = None
    for line in raw.splitlines():
        fields = line.split()
        if fields[0] == "end":
            end = int(fields[1])
            break
        values = {}
        for field in fields[1:]:
            name, value = field.split("=")
            value = int(value, 16)
            if name in digested:
                value = digest(value, widths[name])
            if held.get(name) != value:
                values[name] = held[name] = value
        if values:
            changes.append((int(fields[0]), values))
    return changes, end


def write_trace(path, ports, changes, end, origin):
    """A trace as text: a line for each cycle with a change, led by the cycles since the line before."""
    lines = [f"# Port trace of lps, generated by scripts/port_trace.py from {origin}.",
             "# A line gives the rising clock edges since the line before (the first edge is 1), and the ports",
             "# that changed at that edge in hex. A port of kind digest holds the low byte of the CRC-32 of its",
             "# value, taken over the value's bytes from the least significant.",
             "ports " + " ".join(f"{name}:{width}:{kind}" for name, width, kind in ports)]
    previous = 0
    for cycle, values in changes:
        lines.append(f"+{cycle - previous} " + " ".join(f"{name}={value:x}" for name, value in values.items()))
        previous = cycle
    lines.append(f"end {end}")
    # mtime 0 keeps a regenerated file byte for byte equal when the trace is.
    with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0) as out:
        out.write(("\n".join(lines) + "\n").encode())


def record(bench, cases, work, output, origin, failing=False):
    """Every case of the list, in parallel on the cores this process may use. Returns the errors by case."""
    os.makedirs(output, exist_ok=True)
    errors = {}
    workers = len(os.sched_getaffinity(0))
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        runs = {case[0]: pool.submit(simulate, bench, case, work, failing) for case in cases}
        for name, future in runs.items():
            raw, error, seconds = future.result()
            if not error:
                changes, end = compact(raw, bench["ports"])
                if end is None:
                    error = f"the trace of the run has no end line, see {os.path.join(work, name)}"
            if error:
                errors[name] = error
                continue
            path = os.path.join(output, f"{name}.trace.gz")
            write_trace(path, bench["ports"], changes, end, origin)
            print(f"port_trace: ran {name}, {end:,} cycles in {seconds:.1f} s, {os.path.getsize(path):,} bytes in {path}")
    return errors


# TRACES

def read_trace(path):
    """Ports as {name: (width, kind)}, the changes as [(cycle, {port: value})], and the last cycle."""
    try:
        with gzip.open(path, "rt") as text:
            lines = text.read().splitlines()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise TraceError(f"can't read {path}: {error}")
    ports = None
    changes = []
    cycle = 0
    end = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        try:
            if end is not None:
                raise ValueError("text after the end line")
            if fields[0] == "ports" and ports is None:
                ports = {}
                for field in fields[1:]:
                    name, width, kind = field.split(":")
                    ports[name] = (int(width), kind)
            elif fields[0] == "end" and ports is not None and len(fields) == 2:
                end = int(fields[1])
            elif ports is not None and fields[0].startswith("+") and int(fields[0]) > 0:
                cycle += int(fields[0])
                values = {}
                for field in fields[1:]:
                    name, value = field.split("=")
                    if name not in ports:
                        raise ValueError(f"no port {name}")
                    values[name] = int(value, 16)
                changes.append((cycle, values))
            else:
                raise ValueError("not a line of a trace")
        except ValueError as error:
            raise TraceError(f"can't read line {number} of {path}: {error}")
    if ports is None or end is None:
        raise TraceError(f"{path} has no {'port list' if ports is None else 'end line'}")
    if cycle > end:
        raise TraceError(f"{path} has changes after its end at cycle {end}")
    return ports, changes, end


def read_row_last(cases):
    """The model's row_last of each seed header in the case folders, keyed by the header without it."""
    row_last = {}
    for name in sorted(os.listdir(cases)):
        for part in ("seed.hex", "prefix.hex"):
            path = os.path.join(cases, name, part)
            if not os.path.isfile(path):
                continue
            with open(path) as text:
                for line in text:
                    if line.startswith("//") or not line.strip():
                        continue
                    beat = int(line, 16)
                    if beat >> 128 & 1:
                        key = beat & ROW_LAST_MASK
                        flag = beat >> ROW_LAST_BIT & 1
                        row_last[key] = flag if row_last.get(key, flag) == flag else None
    if not row_last:
        raise TraceError(f"no seed header in the case folders of {cases}")
    return row_last


def compare_traces(reference_path, checkout_path, row_last=None):
    """None when both traces hold the same values at every port and cycle, else the first difference.

    With row_last, seed_data[58] is not taken from the reference while the output register holds a
    header. It must equal the model's row_last of that header there.
    """
    reference_ports, reference_changes, reference_end = read_trace(reference_path)
    checkout_ports, checkout_changes, checkout_end = read_trace(checkout_path)
    if reference_ports != checkout_ports:
        only_reference = sorted(set(reference_ports.items()) - set(checkout_ports.items()))
        only_checkout = sorted(set(checkout_ports.items()) - set(reference_ports.items()))
        return f"the port lists differ, reference only {only_reference}, checkout only {only_checkout}"

    reference_changes = dict(reference_changes)
    checkout_changes = dict(checkout_changes)
    reference = {}
    checkout = {}
    held = None
    for cycle in sorted(set(reference_changes) | set(checkout_changes)):
        if cycle > min(reference_end, checkout_end):
            break
        reference.update(reference_changes.get(cycle, {}))
        checkout.update(checkout_changes.get(cycle, {}))
        differing = [name for name in reference_ports if reference.get(name) != checkout.get(name)]
        values = []

        # HELD HEADER
        # Every output comes straight from a flop, so seed_data keeps the last beat loaded while
        # seed_valid is low. A valid beat is a header exactly when seed_first is set. A header with
        # seed_valid low (a late tree beat, the first edge of a reset) stays held until seed_data changes.
        if row_last is not None:
            data = reference.get("seed_data", 0) & ROW_LAST_MASK
            if reference.get("seed_valid"):
                held = data if reference.get("seed_first") else None
            elif reference.get("seed_first"):
                held = data
            elif data != held:
                held = None
        if held is not None:
            if held not in row_last:
                return f"cycle {cycle}: the output register holds the header {held:x}, which the model never sends"
            if row_last[held] is None:
                return f"cycle {cycle}: the model sends the header {held:x} with either value of row_last"
            data = checkout.get("seed_data", 0)
            if "seed_data" in differing and (reference.get("seed_data", 0) ^ data) & ROW_LAST_MASK == 0:
                differing.remove("seed_data")
            if "seed_data" not in differing and data >> ROW_LAST_BIT & 1 != row_last[held]:
                values.append(f"seed_data[{ROW_LAST_BIT}] of the header {held:x} model {row_last[held]} "
                              f"checkout {data >> ROW_LAST_BIT & 1}")

        if differing or values:
            values = [f"{name}{' digest' if reference_ports[name][1] == 'digest' else ''} "
                      f"reference {reference.get(name, 0):x} checkout {checkout.get(name, 0):x}"
                      for name in differing] + values
            return f"first differing cycle {cycle}: {', '.join(values)}"
    if reference_end != checkout_end:
        return (f"first differing cycle {min(reference_end, checkout_end) + 1}: the reference run ends at cycle "
                f"{reference_end}, the checkout run at cycle {checkout_end}")
    return None


# COMMANDS

def generate(args):
    """References from the RTL and design.json of a commit, run in the bench of the checkout or of a source tree."""
    result = subprocess.run(["git", "rev-parse", "--verify", f"{args.rtl_commit}^{{commit}}"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"no commit {args.rtl_commit} in the history: {result.stderr.strip()}")
    commit = result.stdout.strip()
    if args.row_last and not args.source:
        fail("--row-last needs the patched tree as --source")
    work = os.path.join(WORK, commit[:7] + ("_row_last" if args.row_last else ""))
    source = os.path.join(work, "source")
    shutil.rmtree(source, ignore_errors=True)
    archive = subprocess.run(["git", "archive", commit, "rtl", "design.json"], cwd=ROOT, capture_output=True)
    if archive.returncode:
        fail(f"can't take rtl/ and design.json from {commit}: {archive.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as files:
        files.extractall(source)

    bench_root = os.path.abspath(args.source) if args.source else ROOT
    data = os.path.join(bench_root, "tests", "cases")
    if not os.path.isfile(os.path.join(bench_root, "tb", "lps_tb.sv")):
        fail(f"{bench_root} holds no tb/lps_tb.sv")
    bench = build(source, work, bench_root, data)
    cases = [case for case in bench["cases"] if not args.case or case[0] in args.case]
    if args.case and len(cases) != len(set(args.case)):
        fail(f"design.json of {commit} has no case {sorted(set(args.case) - {case[0] for case in cases})}")
    command = f"generate --rtl-commit {args.rtl_commit}"
    where = "tb/lps_tb.sv with tests/cases"
    if args.source:
        tree = os.path.relpath(bench_root, ROOT)
        command += f" --source {tree}" + (" --row-last" if args.row_last else "")
        where = f"{tree}/tb/lps_tb.sv with {tree}/tests/cases"
    origin = f"rtl/ and design.json of commit {commit} ({command}), in the bench {where}"
    if not args.row_last:
        errors = record(bench, cases, work, args.output, origin)
        for name, error in errors.items():
            print(f"port_trace: {name}: {error}")
        if errors:
            fail(f"{len(errors)} of {len(cases)} cases gave no reference")
        print(f"port_trace: {len(cases)} references written to {args.output}")
        return 0

    # ROW-END CHECKS OF THE BENCH
    # The release RTL sends row_last as 0, so the patched bench fails its runs. A run is taken as a
    # reference only when the same run, with seed_data[58] of every held header set to the model's
    # row_last, passes the bench and has the same trace apart from that bit in those cycles.
    try:
        row_last = read_row_last(data)
    except (OSError, ValueError, TraceError) as error:
        fail(f"can't read the model's seed headers: {error}")
    if None in row_last.values():
        fail("the model sends a header with either value of row_last")
    flagged = os.path.join(work, "flagged")
    flagged_source = os.path.join(flagged, "source")
    shutil.rmtree(flagged_source, ignore_errors=True)
    shutil.copytree(source, flagged_source)
    with open(os.path.join(flagged_source, "design.json")) as text:
        write_row_last_top(flagged_source, json.load(text), row_last)
    flagged_bench = build(flagged_source, flagged, bench_root, data)

    traces = os.path.join(work, "traces")
    flagged_traces = os.path.join(flagged, "traces")
    errors = record(bench, cases, work, traces, origin, failing=True)
    errors.update({name: f"with row_last from the model, {error}" for name, error in
                   record(flagged_bench, [case for case in cases if case[0] not in errors], flagged,
                          flagged_traces, f"{origin}, with row_last from the model").items()})
    for name, _ in cases:
        if name in errors:
            continue
        try:
            difference = compare_traces(os.path.join(traces, f"{name}.trace.gz"),
                                        os.path.join(flagged_traces, f"{name}.trace.gz"), row_last)
        except TraceError as error:
            difference = str(error)
        if difference:
            errors[name] = f"the run with row_last from the model differs beyond bit {ROW_LAST_BIT}, {difference}"
    for name, error in errors.items():
        print(f"port_trace: {name}: {error}")
    if errors:
        fail(f"{len(errors)} of {len(cases)} cases gave no reference")
    os.makedirs(args.output, exist_ok=True)
    for name, _ in cases:
        shutil.copyfile(os.path.join(traces, f"{name}.trace.gz"), os.path.join(args.output, f"{name}.trace.gz"))
        with open(os.path.join(work, name, "run.log")) as out:
            verdict = [line.strip() for line in out if line.startswith("BENCH ")][-1]
        print(f"port_trace: {name}: {verdict}, and BENCH PASS with row_last from the model")
    print(f"port_trace: {len(cases)} references written to {args.output}")
    return 0


def compare(args):
    """The traces of the checkout, or of another source tree, against the references, case by case."""
    source = os.path.abspath(args.source or ROOT)
    if not os.path.isfile(os.path.join(source, "design.json")):
        fail(f"{source} holds no design.json")
    data = os.path.abspath(args.cases or os.path.join(source, "tests", "cases"))
    _, cases = read_design(source)
    cases = [case for case in cases if not args.case or case[0] in args.case]
    if args.case and len(cases) != len(args.case):
        fail(f"design.json has no case {sorted(set(args.case) - {case[0] for case in cases})}")

    # The first folder that holds a case's trace gives its reference.
    folders = args.reference or [REFERENCE]
    references = {}
    for name, _ in cases:
        found = [os.path.join(folder, f"{name}.trace.gz") for folder in folders]
        references[name] = next((path for path in found if os.path.isfile(path)), found[-1])

    row_last = None
    if args.row_last:
        try:
            row_last = read_row_last(data)
        except (OSError, ValueError, TraceError) as error:
            fail(f"can't read the model's seed headers: {error}")

    errors = {}
    traces = args.traces
    if not traces:
        work = os.path.join(WORK, "source" if args.source else "checkout")
        traces = os.path.join(work, "traces")
        origin = f"the RTL and bench of {source}" if args.source else "the checkout's RTL"
        errors = record(build(source, work, source, data), cases, work, traces, origin)

    failed = 0
    for name, _ in cases:
        reference = references[name]
        if name in errors:
            verdict = f"FAIL, {errors[name]}"
        elif not os.path.isfile(reference):
            verdict = f"FAIL, no reference {reference}"
        else:
            try:
                difference = compare_traces(reference, os.path.join(traces, f"{name}.trace.gz"), row_last)
            except TraceError as error:
                difference = str(error)
            verdict = f"FAIL, {difference}" if difference else "PASS"
        failed += verdict != "PASS"
        print(f"port_trace: {name}: {verdict}" + ("" if verdict != "PASS" or len(folders) == 1
                                                  else f" against {os.path.relpath(reference, ROOT)}"))
    if failed:
        print(f"port_trace: FAIL, {failed} of {len(cases)} cases differ or did not run")
        return 1
    print(f"port_trace: PASS, {len(cases)} of {len(cases)} cases equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Port values at every rising clock edge of each bench case.")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write the references from the RTL of a commit")
    make.add_argument("--rtl-commit", required=True)
    make.add_argument("--output", default=REFERENCE)
    make.add_argument("--source", help="a tree with tb/ and tests/cases whose bench runs the commit's RTL")
    make.add_argument("--row-last", action="store_true",
                      help=f"take a run that fails the bench only on seed_data[{ROW_LAST_BIT}] of its headers")
    check = commands.add_parser("compare", help="compare the checkout's RTL with the references")
    check.add_argument("--reference", action="append",
                       help="a folder of references (repeatable, the first that holds a case is taken); "
                       "default tests/reference")
    check.add_argument("--traces", help="a folder of traces to compare in place of the checkout's runs")
    check.add_argument("--source", help="a tree with design.json, rtl/, tb/ and tests/cases to run in place "
                       "of the checkout")
    check.add_argument("--cases", help="the bench data and the model's seed packets; default tests/cases of "
                       "the source")
    check.add_argument("--row-last", action="store_true",
                       help=f"seed_data[{ROW_LAST_BIT}] of a header follows the model's row_last, not the reference")
    for command in (make, check):
        command.add_argument("--case", action="append", help="one case of design.json (repeatable); default all")
    args = parser.parse_args()
    return generate(args) if args.command == "generate" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
