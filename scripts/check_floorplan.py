# Floorplan and scan check

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    print("FAIL floorplan check: run it with 'openroad -python -exit', which provides odb")
    sys.exit(1)

failures = []


def report(level, item, figure, ok, note=""):
    verdict = "PASS" if ok else "FAIL"
    print(f"{verdict} {level:5} {item:28} {figure}{'  (' + note + ')' if note else ''}", flush=True)
    if not ok:
        failures.append(f"{level} {item}")


class Layout:
    def __init__(self, path):
        print(f"reading {path}", flush=True)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def box(self, rect):
        return tuple(value / self.dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def level(self, name):
        return self.tech.findLayer(name).getRoutingLevel()


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def side_of(inner, outer):
    gaps = {"west": inner[0] - outer[0], "east": outer[2] - inner[2],
            "south": inner[1] - outer[1], "north": outer[3] - inner[3]}
    return min(gaps, key=gaps.get)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def is_supply(term):
    return term.getSigType() in ("POWER", "GROUND")


def top_layer(shape):
    if not shape.isVia():
        return shape.getTechLayer()
    via = shape.getTechVia()
    if via is None:
        via = shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia()
    return via.getTopLayer()


def check_layers(layout, level, targets, limits):
    routing = limits.get("routing", {})
    signal_top = targets["signal_top_layer"]
    supply_top = targets["supply_top_layer"]
    agreed = routing.get("top_layer") == signal_top and routing.get("top_supply_layer", signal_top) == supply_top
    report(level, "layers against limits", f"signals to {signal_top}, supply to {supply_top}", agreed,
           f"limits say {routing.get('top_layer')} and {routing.get('top_supply_layer', routing.get('top_layer'))}")

    # Routing layer range kept in the database
    highest = layout.block.getMaxRoutingLayer()
    name = next((layer.getName() for layer in layout.tech.getLayers() if layer.getRoutingLevel() == highest
                 and highest > 0), "unset")
    report(level, "signal routing layers", f"up to {name}", name == signal_top)

    # Pins, wires and straps by layer
    limit = layout.level(signal_top)
    high_pins = [term.getName() for term in layout.block.getBTerms() if not is_supply(term)
                 for pin in term.getBPins() for shape in pin.getBoxes()
                 if shape.getTechLayer().getRoutingLevel() > limit]
    report(level, "pins above signal layer", f"{len(high_pins)}", not high_pins, ", ".join(high_pins[:3]))
    high_wires = set()
    supply_layers = set()
    for net in layout.block.getNets():
        if is_supply(net):
            for wire in net.getSWires():
                for shape in wire.getWires():
                    supply_layers.add(top_layer(shape).getName())
        elif net.getWire() is not None:
            shapes = odb.dbWireShapeItr()
            shapes.begin(net.getWire())
            shape = odb.dbShape()
            while shapes.next(shape):
                if top_layer(shape).getRoutingLevel() > limit:
                    high_wires.add(net.getName())
    report(level, "signal wires above layer", f"{len(high_wires)} nets", not high_wires)
    over = sorted(name for name in supply_layers if layout.level(name) > layout.level(supply_top))
    report(level, "supply grid top layer", " ".join(sorted(supply_layers, key=layout.level)) or "none",
           not over and supply_top in supply_layers)
    for name in targets.get("supply_only_layers", []):
        report(level, f"{name} supply straps", "present" if name in supply_layers else "absent", name in supply_layers)


def check_pins(layout, level, sides):
    counts = {"north": 0, "south": 0, "east": 0, "west": 0}
    wrong = []
    for term in layout.block.getBTerms():
        if is_supply(term):
            continue
        pins = [pin for pin in term.getBPins() if pin.getPlacementStatus() != "NONE"]
        if not pins:
            wrong.append(f"{term.getName()} unplaced")
            continue
        side = side_of(layout.box(pins[0].getBBox()), layout.die)
        counts[side] += 1
        if not matches(term.getName(), sides.get(side, [])):
            wrong.append(f"{term.getName()} on {side}")
    figure = ", ".join(f"{side} {count}" for side, count in counts.items())
    report(level, "pin sides", figure, not wrong, "; ".join(wrong[:4]))


def check_keepouts(layout, level, minimum):
    rows = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    for inst in sorted(layout.macros, key=lambda inst: inst.getName()):
        macro = layout.box(inst.getBBox())
        clear = min((max(row[0] - macro[2], macro[0] - row[2], row[1] - macro[3], macro[1] - row[3])
                     for row in rows), default=float("inf"))
        halo = " with halo" if inst.getHalo() is not None else ""
        report(level, f"keep-out {inst.getName()}"[:28], f"rows {clear:.2f} um clear{halo}", clear >= minimum - 1e-6)


def check_utilization(layout, level, targets):
    cells = sum(area(layout.box(inst.getBBox())) for inst in layout.block.getInsts()
                if inst.isPlaced() and inst.getMaster().getType() != "CORE_SPACER")
    utilization = 100.0 * cells / area(layout.core)
    target = targets["utilization_pct"]
    tolerance = targets["utilization_tolerance_pct"]
    report(level, "utilization", f"{utilization:.1f} % of {area(layout.core):.0f} um2",
           abs(utilization - target) <= tolerance, f"target {target:g} +/- {tolerance:g}")


def check_scan(layout, level, expected_chains, block_chains=None, balance_pct=2.0):
    flops = [inst for inst in layout.block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    report(level, "scan flip-flops", f"{len(flops) - len(plain)} of {len(flops)}", not plain, ", ".join(plain[:3]))

    # Trace each scan input back through buffers, inverters and lock-up latches
    def source(term):
        origin = term.getInst()
        for _ in range(64):
            net = term.getNet()
            if net is None:
                return "open"
            if any(True for _ in net.getBTerms()):
                return "port:" + next(iter(net.getBTerms())).getName()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return "open"
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if inst.getMaster().isBlock():
                return "chain"
            if master.startswith("SDF"):
                return "self" if inst == origin else "chain"
            if master.startswith(("BUF", "INV", "HB", "DLL", "DHL")):
                term = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                            and iterm.getMTerm().getName() in ("A", "D"))
                continue
            return "tied" if master.startswith("TIE") else "logic"
        return "logic"

    def linked(found):
        return found == "chain" or found.startswith("port:scan_in")

    sinks = [inst.findITerm("SI") for inst in flops if inst.getMaster().getName().startswith("SDF")]
    sources = [source(term) for term in sinks]
    if not any(linked(found) for found in sources):
        report(level, "scan chains", f"not stitched ({len(sinks)} scan inputs)", True, "checked once stitched")
    else:
        sinks += [iterm for inst in layout.macros for iterm in inst.getITerms()
                  if iterm.getMTerm().getName().startswith("scan_in")]
        sources += [source(term) for term in sinks[len(sources):]]
        stitched = [found for found in sources if linked(found)]
        heads = {found for found in sources if found.startswith("port:scan_in")}
        ok = len(stitched) == len(sinks) and len(heads) == expected_chains
        report(level, "scan chains", f"{len(heads)} chains, {len(stitched)} of {len(sinks)} inputs stitched", ok,
               f"{expected_chains} expected")
        if block_chains is not None:
            check_chain_lengths(layout, level, expected_chains, block_chains, balance_pct)


def clock_port(term):
    net = term.getNet()
    for _ in range(64):
        if net is None:
            return "none"
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return "none"
        inst = driver.getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        if inst.findITerm(pin) is None:
            return "none"
        net = inst.findITerm(pin).getNet()
    return "none"


def check_chain_lengths(layout, level, expected_chains, block_chains, balance_pct):
    # Read the hardened block's chains: input pin, output pin and length
    path = Path(block_chains)
    if not path.exists():
        report(level, "scan chain lengths", f"no chain list at {path}", False)
        return
    lengths = {}
    inputs = {}
    for line in path.read_text().split("\n"):
        if len(line.split()) == 3:
            pin_in, pin_out, length = line.split()
            lengths[pin_out] = int(length)
            inputs[pin_out] = pin_in

    # Walk each chain back from its scan_out port, counting flip-flops and the block chains it passes
    found = []
    unlatched = []
    for index in range(expected_chains):
        port = layout.block.findBTerm(f"scan_out[{index}]")
        net = port.getNet() if port is not None else None
        count = 0
        clock = None
        latched = False
        end = "open"
        for _ in range(200000):
            if net is None:
                break
            if any(term.getName().startswith("scan_in") for term in net.getBTerms()):
                end = "port"
                break
            driver = net.getFirstOutput()
            if driver is None:
                break
            inst = driver.getInst()
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock():
                pin = driver.getMTerm().getName()
                if pin not in lengths:
                    break
                count += lengths[pin]
                here = clock_port(inst.findITerm("clk"))
                net = inst.findITerm(inputs[pin]).getNet()
            elif name.startswith("SDF"):
                count += 1
                here = clock_port(inst.findITerm("CLK"))
                net = inst.findITerm("SI").getNet()
            elif name.startswith(("DLL", "DHL")):
                latched = True
                net = inst.findITerm("D").getNet()
                continue
            elif name.startswith(("BUF", "INV", "HB")):
                net = inst.findITerm("A").getNet()
                continue
            else:
                break
            if clock is not None and here != clock and not latched:
                unlatched.append(f"chain {index} at {inst.getName()}")
            clock = here
            latched = False
        found.append(count if end == "port" else None)
    complete = [count for count in found if count is not None]
    spread = 100.0 * (max(complete) - min(complete)) / max(complete) if complete else 100.0
    figure = ", ".join("open" if count is None else str(count) for count in found)
    report(level, "scan chain lengths", figure, len(complete) == expected_chains and spread <= balance_pct,
           f"within {balance_pct:g}% of each other")
    report(level, "lock-up latches", f"{len(unlatched)} clock changes without a latch", not unlatched,
           "; ".join(unlatched[:3]))


def check_lane_channels(layout, limit):
    cells = [layout.box(inst.getBBox()) for inst in layout.block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
    boxes = [layout.box(inst.getBBox()) for inst in layout.macros]
    core = layout.core
    edges = [(core[0] - 1, core[1], core[0], core[3]), (core[2], core[1], core[2] + 1, core[3]),
             (core[0], core[1] - 1, core[2], core[1]), (core[0], core[3], core[2], core[3] + 1)]
    widest = 0.0
    for a in boxes:
        for b in boxes + edges:
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                strip = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                strip = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            elif b in edges and a[0] - b[2] >= 0 and min(a[3], b[3]) > max(a[1], b[1]):
                strip = (b[2], max(a[1], b[1]), a[0], min(a[3], b[3]))
            elif b in edges and a[1] - b[3] >= 0 and min(a[2], b[2]) > max(a[0], b[0]):
                strip = (max(a[0], b[0]), b[3], min(a[2], b[2]), a[1])
            else:
                continue
            width = min(strip[2] - strip[0], strip[3] - strip[1])
            if width <= 0 or any(overlap(strip, other) > 0 for other in boxes):
                continue
            if not any(overlap(strip, cell) > 0 for cell in cells):
                widest = max(widest, width)
    report("lane", "widest plain channel", f"{widest:.2f} um", widest <= limit, f"at most {limit:g}")


def check_top_floorplan(layout, targets):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    target = targets["aspect_ratio"]
    tolerance = targets["aspect_tolerance_pct"]
    report("top", "outline", f"{width:.1f} x {height:.1f} um, {aspect:.2f} to 1",
           abs(aspect / target - 1) * 100 <= tolerance, f"{target:g} to 1 +/- {tolerance:g}%")

    lanes = sorted((inst for inst in layout.macros if inst.getMaster().getName() == "dateline_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    report("top", "lanes", f"{len(lanes)} in one row" if len({inst.getBBox().yMin() for inst in lanes}) == 1
           else f"{len(lanes)}, not in one row", len(lanes) == targets["lanes"]
           and len({inst.getBBox().yMin() for inst in lanes}) == 1)
    if not lanes:
        return
    boxes = [layout.box(inst.getBBox()) for inst in lanes]
    limit = targets["channel_max_um"]
    north = layout.die[3] - max(box[3] for box in boxes)
    south = min(box[1] for box in boxes) - layout.die[1]
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    report("top", "north channel", f"{north:.2f} um", north <= limit, f"at most {limit:g}")
    report("top", "south channel", f"{south:.2f} um", south <= limit, f"at most {limit:g}")
    report("top", "gaps between lanes", f"{min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um",
           all(0 <= gap <= limit for gap in gaps), f"at most {limit:g}")
    intake = boxes[0][0] - layout.die[0]
    east = layout.die[2] - boxes[-1][2]
    slack = targets["region_tolerance_pct"] / 100
    report("top", "intake region", f"{intake:.1f} um", abs(intake / targets["intake_um"] - 1) <= slack,
           f"about {targets['intake_um']:g}")
    report("top", "east region", f"{east:.1f} um", abs(east / targets["east_um"] - 1) <= slack,
           f"about {targets['east_um']:g}")

    # Lane pins face their channels
    for inst in lanes:
        box = layout.box(inst.getBBox())
        wrong = [iterm.getMTerm().getName() for iterm in inst.getITerms() if not is_supply(iterm)
                 for side, patterns in targets["lane_pins"].items()
                 if matches(iterm.getMTerm().getName(), patterns)
                 and side_of(layout.box(iterm.getBBox()), box) != side]
        report("top", f"pins of {inst.getName()}"[:28], f"{inst.getOrient()}, {len(wrong)} facing away",
               not wrong, ", ".join(wrong[:3]))

    # Cell area by region
    core = layout.core
    west, east_edge = boxes[0][0], boxes[-1][2]
    top, bottom = max(box[3] for box in boxes), min(box[1] for box in boxes)
    regions = {"intake": (core[0], core[1], west, core[3]), "east": (east_edge, core[1], core[2], core[3]),
               "north channel": (west, top, east_edge, core[3]), "south channel": (west, core[1], east_edge, bottom)}
    cells = [layout.box(inst.getBBox()) for inst in layout.block.getInsts()
             if inst.isPlaced() and not inst.getMaster().isBlock()]
    for name, region in regions.items():
        used = sum(overlap(cell, region) for cell in cells)
        print(f"INFO  top   {name + ' utilization':28} {100 * used / area(region):.1f} % of {area(region):.0f} um2",
              flush=True)
    outside = sum(area(cell) for cell in cells) - sum(sum(overlap(cell, region) for cell in cells)
                                                      for region in regions.values())
    report("top", "cells between lanes", f"{outside:.1f} um2", outside < 1.0)


def check_lane_orientations(layout):
    middle = ((layout.core[0] + layout.core[2]) / 2, (layout.core[1] + layout.core[3]) / 2)
    normals = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
    for inst in sorted(layout.macros, key=lambda inst: inst.getName()):
        box = layout.box(inst.getBBox())
        pins = [layout.box(iterm.getBBox()) for iterm in inst.getITerms() if not is_supply(iterm)]
        if not pins:
            continue
        centre = tuple(sum(pin[k] + pin[k + 2] for pin in pins) / (2 * len(pins)) for k in (0, 1))
        side = side_of((centre[0], centre[1], centre[0], centre[1]), box)
        toward = (middle[0] - (box[0] + box[2]) / 2, middle[1] - (box[1] + box[3]) / 2)
        inward = normals[side][0] * toward[0] + normals[side][1] * toward[1] > 0
        report("lane", f"orient {inst.getName()}"[:28], f"{inst.getOrient()}, pins {side}", inward, "facing inward")


def layer_number(name):
    return int(name[1:]) if name and re.fullmatch(r"M\d+", name) else -1


def script_values(text):
    values = dict(re.findall(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", text, re.M))
    return lambda word: float(values.get(word[1:], "nan")) if word.startswith("$") else float(word)


def check_settings(targets, root):
    lane, top = targets["lane"], targets["top"]

    # Utilization target of the lane outline
    found = re.search(r"^LANE_UTIL\s*\??=\s*([\d.]+)", (root / "flow.mk").read_text(), re.M)
    setting = 100 * float(found.group(1)) if found else None
    report("flow", "lane utilization setting", f"{setting:g} %" if found else "unset",
           setting == lane["utilization_pct"], f"target {lane['utilization_pct']:g}")

    # Routing layers of every placement script
    for level, names in (("lane", ["lane/global_place.tcl", "lane/place.tcl"]), ("top", ["top/floorplan.tcl"])):
        for name in names:
            ranges = re.findall(r"set_routing_layers\s+-signal\s+\w+-(\w+)(?:\s+-clock\s+\w+-(\w+))?",
                                (root / name).read_text())
            highest = [layer for pair in ranges for layer in pair if layer]
            wanted = targets[level]["signal_top_layer"]
            report("flow", f"routing {level} {Path(name).stem}", " ".join(highest) or "unset",
                   bool(highest) and all(layer == wanted for layer in highest), f"up to {wanted}")

    # Supply pins and straps of each grid
    for level, name in (("lane", "lane/pdn.tcl"), ("top", "top/pdn.tcl")):
        text = (root / name).read_text()
        pins = re.findall(r"define_pdn_grid\s[^\n]*-pins\s+(\w+)", text)
        straps = set(re.findall(r"add_pdn_stripe\s[^\n]*-layer\s+(\w+)", text))
        wanted = targets[level]["supply_top_layer"]
        highest = max(straps, key=layer_number, default="none")
        report("flow", f"supply grid {level}", f"pins {' '.join(pins) or 'unset'}, straps up to {highest}",
               pins == [wanted] and highest == wanted, f"on {wanted}")

    # Row keep-outs around the macros
    for level, name in (("lane", "lane/floorplan.tcl"), ("top", "top/floorplan.tcl")):
        text = (root / name).read_text()
        value = script_values(text)
        halos = [value(word) for word in re.findall(r"-halo_width_[xy]\s+(\S+)", text)]
        minimum = targets[level]["keepout_um"]
        report("flow", f"keep-out halos {level}", " ".join(f"{halo:g}" for halo in halos) or "unset",
               len(halos) == 2 and min(halos) >= minimum, f"at least {minimum:g} um")

    # Scan chains of the lane
    found = re.search(r"SCAN_CHAINS\)\s*:\s*(\d+)", (root / "common/scan_stitch.tcl").read_text())
    overrides = re.findall(r"SCAN_CHAINS=(\d+)", (root / "flow.mk").read_text())
    chains = int(overrides[0]) if overrides else int(found.group(1)) if found else None
    report("flow", "lane scan chains setting", f"{chains}", chains == lane["scan_chains"],
           f"{lane['scan_chains']} expected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", default="flow/floorplan_targets.json")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts whose settings are checked")
    parser.add_argument("--lane")
    parser.add_argument("--top")
    args = parser.parse_args()
    with open(args.targets) as file:
        targets = json.load(file)

    # Flow settings
    check_settings(targets, Path(args.flow))

    # Placed lane, always required
    lane = targets["lane"]
    path = args.lane or lane["database"]
    if not os.path.exists(path):
        report("lane", "placed database", path, False, "missing")
    else:
        with open(lane["limits"], "rb") as file:
            limits = tomllib.load(file)
        layout = Layout(path)
        check_utilization(layout, "lane", lane)
        check_pins(layout, "lane", lane["pins"])
        check_lane_orientations(layout)
        check_keepouts(layout, "lane", lane["keepout_um"])
        check_lane_channels(layout, lane["plain_channel_max_um"])
        check_scan(layout, "lane", lane["scan_chains"])
        check_layers(layout, "lane", lane, limits)

    # Placed top, when it has been built
    top = targets["top"]
    path = args.top or top["database"]
    if not os.path.exists(path):
        print(f"INFO  top   no placed database at {path}", flush=True)
    else:
        with open(top["limits"], "rb") as file:
            limits = tomllib.load(file)
        layout = Layout(path)
        check_top_floorplan(layout, top)
        check_pins(layout, "top", top["pins"])
        check_keepouts(layout, "top", top["keepout_um"])
        check_scan(layout, "top", top["scan_chains"], top["lane_chains"], top["chain_balance_pct"])
        check_layers(layout, "top", top, limits)

    if failures:
        print(f"floorplan check FAILED: {len(failures)} items: {', '.join(failures)}")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
