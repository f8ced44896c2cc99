#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.54
ASPECT = 1.2                # width over height
MARGIN = 2.16               # core to die, a whole number of rows and of M4 tracks
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
SRAM_WIDTH = 16.72
PAIR_PITCH = 47.52          # two SRAMs and a 14.08 um channel
PAIR_GRID = 0.432           # common grid of sites and M5 tracks
NARROWEST_CHANNEL = 12.0
CLOCK_COLUMN = 18.0
SRAM_PAIRS = 4


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)$.*?SIZE (\S+) BY (\S+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_cells(path, known):
    counts = {}
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\($")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in known:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(round(value / step) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs.append(os.path.join(platform, "fakeram_256x128.lef"))
    sizes = lef_sizes(lefs)
    counts = netlist_cells(args.netlist, sizes)

    # Every DFFHQN becomes the SDFH of the same drive after floorplan.
    cell_area = 0.0
    sram_area = 0.0
    flops = 0
    for name, count in counts.items():
        scan_name = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", name)
        width, height = sizes[scan_name]
        if name.startswith("fakeram"):
            sram_area += count * width * height
        else:
            cell_area += count * width * height
        if scan_name != name:
            flops += count
    srams = counts.get("fakeram_256x128", 0)
    if srams != 2 * SRAM_PAIRS:
        sys.exit(f"outline: expected {2 * SRAM_PAIRS} SRAMs in {args.netlist}, found {srams}")

    core_area = (cell_area + sram_area) / UTILIZATION
    core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    core_height = snap(core_width / ASPECT, ROW_HEIGHT)
    # A narrow core takes the width for the clock column from the channels.
    pair_pitch = min(PAIR_PITCH, math.floor((core_width - CLOCK_COLUMN) / SRAM_PAIRS / PAIR_GRID) * PAIR_GRID)
    pair_pitch = round(pair_pitch, 4)
    channel = round(pair_pitch - 2 * SRAM_WIDTH, 4)
    if channel < NARROWEST_CHANNEL:
        sys.exit(f"outline: the core is {core_width} um wide, which leaves channels of {channel} um beside the clock column")

    die_width = round(core_width + 2 * MARGIN, 4)
    die_height = round(core_height + 2 * MARGIN, 4)
    cells = sum(count for name, count in counts.items() if not name.startswith("fakeram"))
    with open(args.output, "w") as out:
        out.write("# Written by flow/outline.py from the synthesized netlist (make outline). Do not edit.\n")
        out.write(f"# {cells} cells of {cell_area:.0f} um2 with {flops} flops at SDFH size, {srams} SRAMs of {sram_area:.0f} um2\n")
        out.write(f"# {UTILIZATION:.0%} of a {core_width} x {core_height} um core, SRAM channels of {channel} um\n")
        out.write(f"export CORE_AREA = {MARGIN} {MARGIN} {round(MARGIN + core_width, 4)} {round(MARGIN + core_height, 4)}\n")
        out.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        out.write(f"export LPS_PAIR_PITCH = {pair_pitch}\n")


if __name__ == "__main__":
    main()
