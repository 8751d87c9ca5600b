#!/usr/bin/env python3
# ===========================================================================
# floorplan.py : outline, partition and bank sizes from synthesis
# ===========================================================================
"""Die, partition and bank column sizes from the synthesized cell areas."""

import argparse
import math
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Targets and fixed margins (um)
# ---------------------------------------------------------------------------

LANE_UTILIZATION = 0.62
SEQUENCER_UTILIZATION = 0.66
ASPECT_RATIO = 1.5
SEQUENCER_ASPECT = 4.0
CHANNEL_TARGET = 10.0
CHANNEL_LIMIT = 12.0
EDGE_MARGIN = 4.0
STRIP_TARGET = 10.0

# Kit grid: rows, sites and the pitches of the pin layers M4 (y) and M5 (x).
ROW = 0.270
SITE = 0.054
PIN_PITCH = 0.048
X_GRID = 0.432
Y_GRID = 2.160

# Bank pair geometry
MACRO_MASTER = "fakeregfile_128x64"
MACRO_HALO = 1.08
PIN_GAP_LEAST = 7.84
END_REGION_LEAST = 8.64
GAP_UTILIZATION = 0.55
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER_AREA = 0.0583
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Bumps: each rail on its own 50 um grid, the ground grid offset by half.
BUMP_PITCH = 50.0
BUMP_PAD = 16.0


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    inputs = {}
    name = None
    pin_direction = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                inputs[name] = 0
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "DIRECTION" and name:
                pin_direction = words[1]
                if pin_direction == "INPUT":
                    inputs[name] += 1
    return sizes, inputs


def read_netlist(path, sizes):
    """Cell area by master, and instance names, of a flat netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    cells = []
    for line in Path(path).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def master_area(master, sizes):
    base = master.rsplit("_ASAP7_75t_", 1)
    if len(base) == 2 and base[0] in SCAN_SWAP:
        master = SCAN_SWAP[base[0]] + "_ASAP7_75t_" + base[1]
    width, height = sizes[master]
    return width * height


def level_area(cells, sizes, skip=()):
    logic = 0.0
    macros = 0.0
    flops = 0
    unknown = set()
    for master, _ in cells:
        if master in skip:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area = master_area(master, sizes)
        if master == MACRO_MASTER:
            macros += area
        else:
            logic += area
        if master.startswith("DFF"):
            flops += 1
    if unknown:
        sys.exit(f"floorplan.py: no LEF size for {sorted(unknown)[:5]}")
    return logic, macros, flops


def lane_regions(cells, sizes):
    """Cell area of the lane by data-flow region, from instance names."""
    regions = {"west": 0.0, "east": 0.0, "bank": [0.0] * 4, "centre": 0.0}
    bank = re.compile(r"bank\D{0,2}(\d)")
    for master, name in cells:
        if master == MACRO_MASTER or master not in sizes:
            continue
        area = master_area(master, sizes)
        head = re.split(r"[./]", name, maxsplit=1)[0]
        found = bank.search(head)
        if found and int(found.group(1)) < 4:
            regions["bank"][int(found.group(1))] += area
        elif re.search(r"load_buffer", head):
            regions["west"] += area
        elif re.search(r"store|st_", head):
            regions["east"] += area
        else:
            regions["centre"] += area
    return regions


def solve_outline(lane_cells_area, middle, channel, margin, strip):
    """Lane height and width for a 1.5:1 die, nearest the lane's utilization.

    The lane height moves in blocks of eight rows, so the strips are held at
    their width and the lane's utilization is let float around its target.
    """
    best = None
    for blocks in range(10, 60):
        height = blocks * Y_GRID
        die_height = 2 * margin + 4 * height + middle + 4 * channel
        die_width = snap(ASPECT_RATIO * die_height, X_GRID)
        width = round(die_width - 2 * strip, 4)
        utilization = lane_cells_area / (width * height)
        if best is None or abs(utilization - LANE_UTILIZATION) < abs(best[2] - LANE_UTILIZATION):
            best = (width, height, utilization, die_width, die_height)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="synthesized lane netlist")
    parser.add_argument("--sequencer", required=True, help="synthesized sequencer netlist")
    parser.add_argument("--top", required=True, help="synthesized top netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--make-out", required=True, help="make include to write")
    parser.add_argument("--tcl-out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    sizes, pin_inputs = read_lef_sizes(args.lef)
    lane_cells = read_netlist(args.lane, sizes)
    sequencer_cells = read_netlist(args.sequencer, sizes)
    top_cells = read_netlist(args.top, sizes)

    lane_logic, lane_macros, lane_flops = level_area(lane_cells, sizes)
    sequencer_logic, _, _ = level_area(sequencer_cells, sizes)
    top_logic, _, _ = level_area(top_cells, sizes, skip=("vlane", "vseq"))
    macro_count = sum(1 for master, _ in lane_cells if master == MACRO_MASTER)

    # Partition areas at the starting utilization
    sequencer_core = sequencer_logic / SEQUENCER_UTILIZATION
    middle = snap(math.sqrt(sequencer_core / SEQUENCER_ASPECT), Y_GRID)
    sequencer_width = snap(sequencer_core / middle, X_GRID)
    channel = snap(CHANNEL_TARGET, Y_GRID)
    if channel > CHANNEL_LIMIT:
        channel = snap(CHANNEL_TARGET, Y_GRID, up=False)
    margin = snap(EDGE_MARGIN, Y_GRID)
    strip = snap(STRIP_TARGET, X_GRID)
    width, lane_height, _, die_width, die_height = solve_outline(
        lane_logic + lane_macros, middle, channel, margin, strip)

    macro_width, macro_height = sizes[MACRO_MASTER]
    if lane_height < macro_height + 2 * MACRO_HALO + 8 * ROW:
        sys.exit("floorplan.py: the lane is too low for its macros")

    # Rows from south to north: L3, L2 (MX), middle, L1, L0 (R0).
    rows = []
    y = margin
    for name, height, orient in (("u_lane3", lane_height, "MX"), ("u_lane2", lane_height, "MX"),
                                 ("middle", middle, "R0"), ("u_lane1", lane_height, "R0"),
                                 ("u_lane0", lane_height, "R0")):
        rows.append((name, round(y, 4), height, orient))
        y += height + channel
    sequencer_x = snap(strip + (width - sequencer_width) / 2, X_GRID)
    middle_y = rows[2][1]

    # Bank columns: every macro has its pins on the side towards the
    # datapath, with room there for pin access and the hold buffers of its
    # inputs, and the halo at its back. A bank is two such macros.
    regions = lane_regions(lane_cells, sizes)
    macro_inputs = pin_inputs[MACRO_MASTER]
    hold_room = macro_inputs * HOLD_BUFFERS_PER_INPUT * HOLD_BUFFER_AREA
    pin_gap = max(hold_room / (macro_height * GAP_UTILIZATION) + MACRO_HALO, PIN_GAP_LEAST)
    pair_east = snap(macro_width + MACRO_HALO + pin_gap, X_GRID)
    pair_pitch = round(2 * pair_east, 4)
    pair_gap = round(pair_east - macro_width, 4)
    density = lane_logic / (width * lane_height - lane_macros)
    row_area = lane_height * density
    # The end regions hold at least the pin registers and their hold buffers.
    west = snap(max(regions["west"] / row_area, END_REGION_LEAST), X_GRID)
    east = snap(max(regions["east"] / row_area, END_REGION_LEAST), X_GRID)
    centre = width - west - east - 4 * pair_pitch
    if centre < 0.2 * width:
        # The centre must keep the datapath; shrink the end regions alike.
        spare = west + east - (width - 4 * pair_pitch - 0.2 * width)
        west = snap(west - spare * west / (west + east), X_GRID, up=False)
        east = snap(width - 4 * pair_pitch - 0.2 * width - west, X_GRID, up=False)
        centre = width - west - east - 4 * pair_pitch
    # West macros from the load buffer eastwards, pins east; east macros
    # from the store end westwards, pins west, the outermost flush with the
    # end region but for its halo.
    macro_x = [snap(west + MACRO_HALO + i * pair_east, X_GRID) for i in range(4)]
    macro_x += [snap(width - east - MACRO_HALO - macro_width - (3 - i) * pair_east, X_GRID, up=False)
                for i in range(4)]
    macro_y = snap(lane_height - macro_height, Y_GRID, up=False)

    # Bumps, each rail on a 50 um grid
    columns = int(die_width // BUMP_PITCH)
    lines = int(die_height // BUMP_PITCH)
    origin_x = (die_width - (columns - 1) * BUMP_PITCH - BUMP_PITCH / 2) / 2
    origin_y = (die_height - (lines - 1) * BUMP_PITCH - BUMP_PITCH / 2) / 2
    bumps = {"VDD": [], "VSS": []}
    for i in range(columns):
        for j in range(lines):
            bumps["VDD"].append((round(origin_x + i * BUMP_PITCH, 3), round(origin_y + j * BUMP_PITCH, 3)))
            bumps["VSS"].append((round(origin_x + (i + 0.5) * BUMP_PITCH, 3),
                                 round(origin_y + (j + 0.5) * BUMP_PITCH, 3)))

    top_free = (die_width * die_height - 4 * width * lane_height - sequencer_width * middle)
    report = [
        ("lane cells", f"{len(lane_cells)}"),
        ("lane cell area", f"{lane_logic:.0f} um2 with scan, {lane_flops} flops, {macro_count} macros"),
        ("lane outline", f"{width:.3f} x {lane_height:.3f} um, {100 * (lane_logic + lane_macros) / (width * lane_height):.1f}%"),
        ("lane regions", f"west {regions['west']:.0f} centre {regions['centre']:.0f} east {regions['east']:.0f} "
                         f"banks {' '.join(f'{a:.0f}' for a in regions['bank'])} um2"),
        ("bank macros", f"pin gap {pair_gap:.3f} pitch {pair_east:.3f} at x {' '.join(f'{x:.3f}' for x in macro_x)}"),
        ("sequencer cells", f"{len(sequencer_cells)}"),
        ("sequencer outline", f"{sequencer_width:.3f} x {middle:.3f} um, {100 * sequencer_logic / (sequencer_width * middle):.1f}%"),
        ("top cells", f"{len(top_cells)}, {top_logic:.0f} um2 on {top_free:.0f} um2 free"),
        ("die", f"{die_width:.3f} x {die_height:.3f} um, ratio {die_width / die_height:.4f}"),
        ("channels", f"{channel:.3f} um, strips {strip:.3f} um, margins {margin:.3f} um"),
    ]
    for key, value in report:
        print(f"{key:18s} {value}")

    header = "Generated by flow/floorplan.py from the synthesized netlists. Do not edit."
    with open(args.make_out, "w") as out:
        out.write(f"# {header}\n\n")
        out.write(f"VLANE_DIE_AREA        = 0 0 {width:.3f} {lane_height:.3f}\n")
        out.write(f"VLANE_CORE_AREA       = 0 0 {width:.3f} {lane_height:.3f}\n")
        out.write(f"VSEQ_DIE_AREA         = 0 0 {sequencer_width:.3f} {middle:.3f}\n")
        out.write(f"VSEQ_CORE_AREA        = 0 0 {sequencer_width:.3f} {middle:.3f}\n")
        out.write(f"VECTOR_UNIT_DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"VECTOR_UNIT_CORE_AREA = {ROW * 2:.3f} {ROW * 2:.3f} "
                  f"{snap(die_width - 2 * ROW, SITE, up=False):.3f} {snap(die_height - 2 * ROW, ROW, up=False):.3f}\n")

    with open(args.tcl_out, "w") as out:
        out.write(f"# {header}\n\n")
        out.write("# Lane\n")
        out.write(f"set outline_lane_width      {width:.3f}\n")
        out.write(f"set outline_lane_height     {lane_height:.3f}\n")
        out.write(f"set outline_macro_halo      {MACRO_HALO:.3f}\n")
        out.write(f"set outline_macro_pitch     {pair_east:.3f}\n")
        out.write(f"set outline_macro_x         {{{' '.join(f'{x:.3f}' for x in macro_x)}}}\n")
        out.write(f"set outline_macro_y         {macro_y:.3f}\n")
        out.write(f"set outline_west_width      {west:.3f}\n")
        out.write(f"set outline_east_width      {east:.3f}\n")
        out.write("\n# Sequencer\n")
        out.write(f"set outline_sequencer_width  {sequencer_width:.3f}\n")
        out.write(f"set outline_sequencer_height {middle:.3f}\n")
        out.write("\n# Top: partition origins and orientations\n")
        out.write(f"set outline_die_width   {die_width:.3f}\n")
        out.write(f"set outline_die_height  {die_height:.3f}\n")
        out.write(f"set outline_strip       {strip:.3f}\n")
        out.write(f"set outline_channel     {channel:.3f}\n")
        out.write("set outline_partitions {\n")
        for name, y0, height, orient in rows:
            if name == "middle":
                out.write(f"  u_seq   {{{sequencer_x:.3f} {y0:.3f} R0}}\n")
            else:
                # A mirrored lane keeps its side pins on track when its top edge does.
                if orient == "MX":
                    y0 = round(y0 + PIN_PITCH / 2, 4)
                out.write(f"  {name} {{{strip:.3f} {y0:.3f} {orient}}}\n")
        out.write("}\n")
        out.write(f"set outline_middle_row {{{middle_y:.3f} {middle:.3f}}}\n")
        out.write("\n# Bumps of each rail, centres in um\n")
        for net in ("VDD", "VSS"):
            points = " ".join(f"{{{x:.3f} {y:.3f}}}" for x, y in bumps[net])
            out.write(f"set outline_bumps_{net} {{{points}}}\n")
        out.write(f"set outline_bump_pad {BUMP_PAD:.1f}\n")


if __name__ == "__main__":
    main()
