#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 200


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def read_chains(path):
    """Chains from the stitch step's listing: a header line for each chain, then its flops."""
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 6:
                    fail(f"{path}:{number}: can't read '{line}'")
                chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                               "length": int(fields[4]), "inversions": int(fields[5]), "flops": []})
            elif len(fields) == 1 and chains:
                chains[-1]["flops"].append(fields[0])
            else:
                fail(f"{path}:{number}: can't read '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def write_models(path):
    """The platform's RVT models, renamed for LVT and SLVT too, with 50 ps on each flop output.

    The clock tree has no delay in this simulation, so without it a flop late in the tree would
    capture the value that an earlier one has just shifted in.
    """
    primitives = {}
    modules = []
    for name in MODEL_FILES:
        with open(os.path.join(MODELS, name)) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            body = match.group(0)
            if FLOP.match(match.group(1)):
                body = re.sub(r"\bbuf \((QN?),", r"buf #0.05 (\1,", body)
            modules.append(body)
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            out.write(body + "\n")
        for suffix in ("R", "L", "SL"):
            for body in modules:
                out.write(body.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix) + "\n")


def top_ports(netlist, top):
    """Port directions and widths of the top module."""
    with open(netlist) as source:
        text = source.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        fail(f"{netlist} has no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def write_bench(path, ports, chains, cycles, patterns):
    width = max(chain["index"] for chain in chains) + 1
    lines = ["`timescale 1ns/1ps", "module scan_shift_top;"]
    connections = []
    for name, (direction, range_text) in sorted(ports.items()):
        declared = f"{range_text} " if range_text else ""
        if name in ("clk_core", "scan_en", "scan_in"):
            continue
        if direction == "input":
            lines.append(f"  reg {declared}{name} = 0;")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f".{name}({name})")
    lines += [
        "  reg clk_core = 0;",
        "  reg scan_en = 1;",
        f"  reg [{width - 1}:0] scan_in = 0;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "  lps dut (.clk_core(clk_core), .scan_en(scan_en), .scan_in(scan_in), " + ", ".join(connections) + ");",
        f"  always #{SHIFT_PERIOD_NS / 2} clk_core = ~clk_core;",
        "  initial begin",
        f'    $readmemb("{patterns}", pattern);',
        '    trace = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk_core);",
        '      $fdisplay(trace, "%b", scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def measure(sent, seen, longest):
    """The delay and inversion under which the output repeats the input; None if none fits."""
    fits = []
    for delay in range(1, longest + 1):
        window = range(delay, len(seen))
        for inversion in (0, 1):
            if all(seen[m] in "01" and int(seen[m]) == sent[m - delay] ^ inversion for m in window):
                fits.append((delay, inversion))
    return fits[0] if len(fits) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="lps")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.sram_model):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    chains = read_chains(args.chains)
    os.makedirs(args.work, exist_ok=True)

    # PATTERNS
    longest = max(chain["length"] for chain in chains) + 8
    cycles = longest + EXTRA_CYCLES
    width = max(chain["index"] for chain in chains) + 1
    generator = random.Random(7)
    sent = {chain["index"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    patterns = os.path.join(args.work, "scan_in.txt")
    with open(patterns, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(sent[i][cycle]) if i in sent else "0" for i in reversed(range(width))) + "\n")

    # SIMULATION
    models = os.path.join(args.work, "cells.v")
    bench = os.path.join(args.work, "scan_shift_top.v")
    write_models(models)
    write_bench(bench, top_ports(args.netlist, args.top), chains, cycles, "scan_in.txt")
    binary = os.path.join(args.work, "scan_shift.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_top", bench,
                            os.path.abspath(args.netlist), models, os.path.abspath(args.sram_model)],
                           capture_output=True, text=True)
    if build.returncode:
        print(build.stdout + build.stderr)
        fail("iverilog could not build the netlist")
    run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=args.work, capture_output=True, text=True)
    if run.returncode:
        print(run.stdout + run.stderr)
        fail("vvp stopped with an error")
    with open(os.path.join(args.work, "scan_out.txt")) as trace:
        rows = [line.strip() for line in trace if line.strip()]
    if len(rows) != cycles:
        fail(f"{len(rows)} cycles traced of {cycles}")

    # CHAINS
    failed = 0
    for chain in chains:
        index = chain["index"]
        seen = [row[width - 1 - index] for row in rows]
        found = measure(sent[index], seen, longest)
        expected = (chain["length"], chain["inversions"])
        if found == expected:
            print(f"scan_shift: chain {index}: {found[0]} flops, {'inverting' if found[1] else 'not inverting'}")
        else:
            failed += 1
            got = "no consistent delay" if found is None else f"{found[0]} flops, inversion {found[1]}"
            print(f"scan_shift: chain {index}: expected {expected[0]} flops, inversion {expected[1]}; shifted {got}")
    if failed:
        fail(f"{failed} of {len(chains)} chains do not shift as listed")
    print(f"scan_shift: {len(chains)} chains, {sum(c['length'] for c in chains)} flops")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
