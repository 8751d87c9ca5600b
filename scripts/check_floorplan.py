#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ===========================================================================
"""Hold a placed level (DEF) and its flow settings to the floorplan targets.

Prints one PASS or FAIL line a check and exits 1 when any check fails or
cannot be made.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Targets of the floorplan document
# ---------------------------------------------------------------------------

START_UTILIZATION = {"lane": 62.0, "sequencer": 66.0}
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.005
CHANNEL_LIMIT = 12.0
STRIP_LEAST = 4.0
PIN_GAP_LEAST = 8.0
PLAIN_MACRO_SHIFT = 0.016
TOP_LAYER = {"lane": "M6", "sequencer": "M6", "top": "M7"}
SUPPLY_LAYER = {"lane": "M6", "sequencer": "M6"}
CHAINS = {"lane": 8, "sequencer": 4, "top": 4}
MACRO_MASTER = "fakeregfile_128x64"
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Cells that the flow adds; all others come from the synthesized netlist.
FLOW_CELL = re.compile(r"^(rebuffer|load_slew|max_length|input|output|split|clone|place|hold|wire|"
                       r"PHY_EDGE|TAP_|TAPCELL|FILLER|DECAP|buffer|gain|fanout|net)\d*")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    current = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS":
                current["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                current["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(text, section):
    """The statements of a DEF section, each as a list of tokens."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [chunk.split() for chunk in body.split(";") if chunk.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, _, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    components = {}
    for tokens in statements(text, "COMPONENTS"):
        name, master = unescape(tokens[1]), tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units, tokens[index + 5])
        components[name] = {"master": master, "place": place}

    pins = {}
    for tokens in statements(text, "PINS"):
        pin = {"net": None, "direction": None, "layer": None, "box": None, "place": None, "use": "SIGNAL"}
        for index, token in enumerate(tokens):
            if token == "NET":
                pin["net"] = unescape(tokens[index + 1])
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER" and pin["layer"] is None:
                pin["layer"] = tokens[index + 1]
                numbers = [float(t) / units for t in tokens[index + 2:index + 12] if re.match(r"^-?\d+$", t)]
                pin["box"] = numbers[:4]
            elif token in ("PLACED", "FIXED") and pin["place"] is None:
                pin["place"] = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units)
        pins[unescape(tokens[1])] = pin

    nets = {}
    wire_layers = {}
    for tokens in statements(text, "NETS"):
        name = unescape(tokens[1])
        members = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            members.append((unescape(tokens[index + 1]), tokens[index + 2]))
            index += 4
        nets[name] = members
        layers = {tokens[i + 1] for i, t in enumerate(tokens[:-1]) if t in ("ROUTED", "NEW", "FIXED")}
        if layers:
            wire_layers[name] = layers
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers}


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def component_box(component, masters):
    master = masters.get(component["master"])
    if master is None or component["place"] is None:
        return None
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def matches(name, pattern):
    """Glob match in which brackets stand for themselves, as in bus bits."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def pin_point(pin):
    x, y = pin["place"]
    return x, y


def pin_edge(pin, die):
    x, y = pin_point(pin)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-3


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def check_layers(report, level, design, settings):
    limit = TOP_LAYER[level]
    configured = settings.get("MAX_ROUTING_LAYER")
    report.result(configured == limit, "routing layers", f"flow top layer {configured}, target {limit}")
    top = LAYERS.index(limit)
    high = sorted(name for name, pin in design["pins"].items()
                  if pin["use"] == "SIGNAL" and pin["layer"] and LAYERS.index(pin["layer"]) > top)
    report.result(not high, "pin layers", f"{len(high)} signal pins above {limit}" + (f", such as {high[0]}" if high else ""))
    wired = sorted(net for net, layers in design["wire_layers"].items()
                   if any(LAYERS.index(layer) > top for layer in layers if layer in LAYERS))
    report.result(not wired, "wire layers", f"{len(wired)} signal nets above {limit}" + (f", such as {wired[0]}" if wired else ""))
    if level in SUPPLY_LAYER:
        supplies = {name: pin["layer"] for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        ok = set(supplies) >= {"VDD", "VSS"} and all(layer == SUPPLY_LAYER[level] for layer in supplies.values())
        report.result(ok, "supply pins", f"{supplies or 'none'}, target {SUPPLY_LAYER[level]}")


def check_utilization(report, level, design, masters):
    die = design["die"]
    if design["rows"]:
        core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + ROW_HEIGHT)
    else:
        core = die
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = placed = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        width, height = master["size"]
        area = width * height
        placed += area
        if master["class"].startswith("BLOCK") or not FLOW_CELL.match(name):
            start += area
    if level in START_UTILIZATION:
        target = START_UTILIZATION[level]
        value = 100 * start / core_area
        report.result(abs(value - target) <= UTILIZATION_TOLERANCE, "start utilization",
                      f"{value:.1f}% of the core from the synthesized cells and macros, target {target:.0f}%")
    print(f"INFO placed utilization: {100 * placed / core_area:.1f}% with the flow's cells")


def check_pin_sides(report, design, rules):
    die = design["die"]
    width = die[2] - die[0]
    for label, patterns, edge, span in rules:
        names = [name for name, pin in design["pins"].items()
                 if pin["use"] == "SIGNAL" and any(matches(name, p) for p in patterns)]
        if not names:
            report.result(False, f"pin side {label}", f"no pin matches {patterns[0]} and the rest")
            continue
        wrong = []
        for name in names:
            pin = design["pins"][name]
            if pin["place"] is None:
                wrong.append(f"{name} unplaced")
                continue
            if pin_edge(pin, die) != edge:
                wrong.append(f"{name} on the {pin_edge(pin, die)} edge")
                continue
            if span:
                x, y = pin_point(pin)
                along = x if edge in ("north", "south") else y
                if not span[0] - 1e-3 <= along <= span[1] + 1e-3:
                    wrong.append(f"{name} at {along:.2f}, outside {span[0]:.1f}-{span[1]:.1f}")
        report.result(not wrong, f"pin side {label}",
                      f"{len(names)} pins on the {edge} edge" if not wrong else f"{len(wrong)} misplaced, such as {wrong[0]}")


def check_keepouts(report, design, masters, blocks, halo_x, halo_y, label):
    boxes = []
    for name, component in design["components"].items():
        if component["master"] in blocks:
            box = component_box(component, masters)
            boxes.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if component["master"] in blocks or master is None or not master["class"].startswith("CORE"):
            continue
        box = component_box(component, masters)
        for keepout in boxes:
            if box[0] < keepout[2] - 1e-3 and box[2] > keepout[0] + 1e-3 and \
                    box[1] < keepout[3] - 1e-3 and box[3] > keepout[1] + 1e-3:
                intruders.append(name)
                break
    report.result(not intruders, "keep-outs",
                  f"no cell within {halo_x:.2f} x {halo_y:.2f} um of {len(boxes)} {label}" if not intruders
                  else f"{len(intruders)} cells inside, such as {intruders[0]}")


def check_lane_macros(report, design, masters, stage):
    die = design["die"]
    macros = sorted((component_box(c, masters), c["place"][2], name)
                    for name, c in design["components"].items() if c["master"] == MACRO_MASTER)
    report.result(len(macros) == 8, "macro count", f"{len(macros)} register file macros, target 8")
    if len(macros) != 8:
        return
    problems = []
    row_origin = min(r[1] for r in design["rows"]) if design["rows"] else die[1]
    for box, orient, name in macros:
        # Plain macros stand on the site grid when placed and 0.016 um east
        # of it from detailed routing on, for pin access
        shift = PLAIN_MACRO_SHIFT if orient == "N" and stage == "routed" else 0.0
        if not on_grid(box[1] - row_origin, ROW_HEIGHT) or not on_grid(box[0] - die[0] - shift, SITE_WIDTH):
            problems.append(f"{name} off the row grid")
    # The four west macros stand MY with their pins on the east edge, the
    # four east macros R0 with their pins on the west edge, each with room
    # on its pin side.
    centre = (die[0] + die[2]) / 2
    for index, (box, orient, name) in enumerate(macros):
        west_side = index < 4
        target = "FN" if west_side else "N"
        if orient != target:
            problems.append(f"{name} is {orient}, target {'MY' if west_side else 'R0'} facing the datapath")
        if west_side != (box[2] < centre):
            problems.append(f"{name} on the wrong side of the datapath")
        neighbour = macros[index + 1][0][0] if west_side and index < 3 else None
        if not west_side and index > 4:
            neighbour = macros[index - 1][0][2]
        if neighbour is not None:
            gap = neighbour - box[2] if west_side else box[0] - neighbour
            if gap < PIN_GAP_LEAST:
                problems.append(f"{name} has {gap:.2f} um on its pin side, under {PIN_GAP_LEAST}")
    report.result(not problems, "macro orientation", "four MY west and four R0 east, pins towards the centre"
                  if not problems else f"{len(problems)} faults: {problems[0]}")


def check_top_partitions(report, design, masters, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.result(abs(ratio - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE, "outline",
                  f"{width:.3f} x {height:.3f} um, ratio {ratio:.4f}, target {ASPECT_RATIO}")
    expected = [("u_lane0", "vlane", "N"), ("u_lane1", "vlane", "N"), ("u_seq", "vseq", "N"),
                ("u_lane2", "vlane", "FS"), ("u_lane3", "vlane", "FS")]
    problems = []
    boxes = []
    for name, master, orient in expected:
        component = design["components"].get(name)
        if component is None or component["master"] != master:
            problems.append(f"{name} missing")
            continue
        if component["place"][2] != orient:
            problems.append(f"{name} is {component['place'][2]}, target {orient}")
        boxes.append((name, component_box(component, masters)))
    report.result(not problems, "partition orientation", "lanes 0 and 1 R0, sequencer R0, lanes 2 and 3 MX"
                  if not problems else f"{len(problems)} faults: {problems[0]}")
    if len(boxes) != 5:
        return
    order = [name for name, _ in sorted(boxes, key=lambda item: -item[1][1])]
    report.result(order == [name for name, _, _ in expected], "row order", " ".join(order))
    channels = [boxes[i][1][1] - boxes[i + 1][1][3] for i in range(4)]
    ok = all(0 < c <= CHANNEL_LIMIT for c in channels)
    report.result(ok, "channels", " ".join(f"{c:.2f}" for c in channels) + f" um, limit {CHANNEL_LIMIT}")
    lanes = [box for name, box in boxes if name.startswith("u_lane")]
    west = min(box[0] for box in lanes) - die[0]
    east = die[2] - max(box[2] for box in lanes)
    report.result(min(west, east) >= STRIP_LEAST, "pin register strips", f"west {west:.2f}, east {east:.2f} um")
    sequencer = dict(boxes)["u_seq"]
    offset = (sequencer[0] + sequencer[2]) / 2 - (die[0] + die[2]) / 2
    report.result(abs(offset) <= 0.05 * width, "sequencer centred", f"{offset:+.2f} um from the die centre")
    return dict(boxes)


def clock_of(flop, design, masters, drivers):
    """Port that clocks a flop, through buffers, inverters and clock gates."""
    net = design["pin_nets"].get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for member, pin in design["nets"].get(net, []):
            if member == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        master = design["components"][driver]["master"]
        through = "CLK" if master.startswith("ICG") else "A"
        net = design["pin_nets"].get((driver, through))
    return None


def check_scan(report, level, design, masters, settings):
    components = design["components"]
    plain = [name for name, c in components.items() if re.match(r"^DFF[HL]QN", c["master"])]
    flops = {name for name, c in components.items() if re.match(r"^SDF[HL]x", c["master"])}
    report.result(not plain and flops, "scan swap",
                  f"{len(flops)} scan flops, {len(plain)} plain" + (f", such as {plain[0]}" if plain else ""))

    pin_nets = {}
    drivers = {}
    for net, members in design["nets"].items():
        for member, pin in members:
            pin_nets[(member, pin)] = net
            if member != "PIN" and member in components:
                master = masters.get(components[member]["master"])
                if master and master["pins"].get(pin) == "OUTPUT":
                    drivers[net] = member
    design["pin_nets"] = pin_nets
    loads = {}
    for net, members in design["nets"].items():
        for member, pin in members:
            if member != "PIN" and member in components:
                loads.setdefault(net, []).append((member, pin))

    def stage(net, port):
        """Scan inputs and the scan output reached from a net through buffers."""
        found = []
        reached = False
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            if ("PIN", port) in design["nets"].get(current, []):
                reached = True
            for member, pin in loads.get(current, []):
                master = components[member]["master"]
                if pin == "SI" and member in flops:
                    found.append(member)
                elif re.match(r"^(BUF|INV|HB)", master) and masters[master]["pins"].get(pin) == "INPUT":
                    pending.append(pin_nets.get((member, "Y")))
        return found, reached

    groups = []
    for group in settings.get("SCAN_CHAINS", "").split():
        clock, first, last = re.split(r"[:-]", group)
        groups.append((clock, list(range(int(first), int(last) + 1))))
    bits = [bit for _, group_bits in groups for bit in group_bits]
    report.result(len(bits) == CHAINS[level], "chain count", f"{len(bits)} chains, target {CHAINS[level]}")

    sync_first = settings.get("SCAN_SYNC_FIRST", "")
    seen = set()
    problems = []
    for clock, group_bits in groups:
        for bit in group_bits:
            net = design["pins"].get(f"scan_in[{bit}]", {}).get("net")
            port = f"scan_out[{bit}]"
            chain = []
            while len(chain) <= len(flops):
                following, reached = stage(net, port)
                if reached and not following:
                    break
                if len(following) != 1 or reached:
                    problems.append(f"chain {bit} forks or breaks after {len(chain)} flops")
                    chain = None
                    break
                chain.append(following[0])
                net = pin_nets.get((following[0], "QN"))
            if not chain:
                if chain is not None:
                    problems.append(f"chain {bit} is empty")
                continue
            if sync_first and matches(chain[-1], sync_first):
                problems.append(f"chain {bit} ends on the synchronizer stage {chain[-1]}")
            clocks = {clock_of(flop, design, masters, drivers) for flop in chain}
            if clocks != {clock}:
                problems.append(f"chain {bit} holds flops of {sorted(str(c) for c in clocks)}, not {clock} alone")
            seen.update(chain)
    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    report.result(not problems, "scan chains", f"{len(seen)} flops on {len(bits)} chains by clock"
                  if not problems else f"{len(problems)} faults: {problems[0]}")


# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

def lane_rules(die):
    width = die[2] - die[0]
    centre = (die[0] + die[2]) / 2
    middle = (centre - 0.2 * width, centre + 0.2 * width)
    return [("load", ["ld_*"], "west", None),
            ("store", ["st_*"], "east", None),
            ("commands", ["cmd_*", "msum_*", "red_*", "lane_id*"], "south", middle),
            ("clock and scan", ["clk", "rst_n", "scan_*"], "south", middle)]


def sequencer_rules(die):
    width = die[2] - die[0]
    centre = (die[0] + die[2]) / 2
    middle = (centre - 0.35 * width, centre + 0.35 * width)
    lanes_0_1 = [f"msum_any16[{b}]" for b in range(8)] + [f"msum_any32[{b}]" for b in range(8)]
    lanes_2_3 = [f"msum_any16[{b}]" for b in range(8, 16)] + [f"msum_any32[{b}]" for b in range(8, 16)]
    return [("ops", ["op_*", "ld_valid"], "west", None),
            ("events", ["st_credit", "stat_*", "evt_*"], "east", None),
            ("commands", ["cmd_*", "msum_valid*", "msum_group*"] + lanes_0_1, "north", middle),
            ("lanes 2 and 3", lanes_2_3, "south", middle)]


def top_rules(die, partitions):
    rules = [("ops", ["op_*"], "west", None),
             ("credit", ["st_credit", "st_valid"], "east", None),
             ("register port", ["reg_*"], "north", None),
             ("clock and scan", ["clk", "rst_n", "scan_*"], "south", None)]
    for lane in range(4):
        box = partitions[f"u_lane{lane}"]
        span = (box[1], box[3])
        bits = range(128 * lane, 128 * lane + 128)
        rules.append((f"load slice {lane}", [f"ld_data[{b}]" for b in bits], "west", span))
        rules.append((f"store slice {lane}", [f"st_data[{b}]" for b in bits], "east", span))
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed",
                        help="placed: every macro on the site grid; routed: plain lane macros 0.016 um east of it")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.config)
        level = settings.get("LAYOUT_LEVEL")
        if level not in TOP_LAYER:
            raise CheckError(f"{args.config} names no known level")
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        print(f"INFO {level}: {args.def_file}, {len(design['components'])} components, {len(design['pins'])} pins")

        halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
        halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
        check_layers(report, level, design, settings)
        check_utilization(report, level, design, masters)
        if level == "lane":
            check_lane_macros(report, design, masters, args.stage)
            check_keepouts(report, design, masters, {MACRO_MASTER}, halo_x, halo_y, "macros")
            check_pin_sides(report, design, lane_rules(design["die"]))
        elif level == "sequencer":
            check_pin_sides(report, design, sequencer_rules(design["die"]))
        else:
            partitions = check_top_partitions(report, design, masters, settings)
            check_keepouts(report, design, masters, {"vlane", "vseq"}, halo_x, halo_y, "partitions")
            if partitions:
                check_pin_sides(report, design, top_rules(design["die"], partitions))
        check_scan(report, level, design, masters, settings)
    except (CheckError, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        report.result(False, "check", f"could not be made: {error!r}")

    print(f"floorplan check: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
