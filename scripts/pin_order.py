# Pin order of both levels against the floorplan plan

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    print("FAIL check-pin-order: run it with 'openroad -python -exit', which provides odb")
    sys.exit(1)

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ("swap",)
failures = []


def say(text):
    print(f"pin_order: {text}", flush=True)


def check(level, item, ok, detail):
    verdict = "PASS" if ok else "FAIL"
    say(f"{verdict} {level} {item}: {detail}")
    if not ok:
        failures.append(f"{level} {item}")


def dictionary_key(name):
    """Order names as Tcl's lsort -dictionary does, numbers by value."""
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower())
            for part in re.findall(r"\d+|\D+", name)]


def read_pins(path):
    """Each signal pin's edge and centre, and each macro's box and orientation, in um."""
    say(f"reading {path}")
    if not path.is_file():
        print(f"FAIL check-pin-order missing {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu
    pins = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        placed = [pin for pin in term.getBPins() if pin.getPlacementStatus() != "NONE"]
        if not placed:
            pins[term.getName()] = ("unplaced", 0.0, 0.0)
            continue
        box = placed[0].getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        pins[term.getName()] = (min(gaps, key=gaps.get), x, y)
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((inst.getName().replace("\\", ""), inst.getMaster().getName(), box.xMin() / dbu, box.yMin() / dbu,
                           box.xMax() / dbu, box.yMax() / dbu, inst.getOrient()))
    return pins, macros, width, height


def along(pins, edge):
    """Names on one edge, west to east on the long edges and north to south on the short ones."""
    names = [name for name, (side, _, _) in pins.items() if side == edge]
    if edge in ("north", "south"):
        return sorted(names, key=lambda name: (pins[name][1], dictionary_key(name)))
    return sorted(names, key=lambda name: (-pins[name][2], dictionary_key(name)))


def runs(names):
    """Compress bits of one bus that follow each other into name[first..last]."""
    groups = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if groups and index is not None and groups[-1][0] == base and groups[-1][2] is not None \
                and abs(index - groups[-1][2]) == 1 and (groups[-1][3] in (0, index - groups[-1][2])):
            step = index - groups[-1][2]
            groups[-1] = [base, groups[-1][1], index, step]
        else:
            groups.append([base, index, index, 0])
    text = []
    for base, first, last, _ in groups:
        if first is None:
            text.append(f"``{base}``")
        elif first == last:
            text.append(f"``{base}[{first}]``")
        else:
            text.append(f"``{base}[{first}..{last}]``")
    return text


def lane_plan(script, pins):
    """The lane's order on each edge, from the port patterns of its floorplan script."""
    text = script.read_text()
    plan = {}
    for patterns, edge in re.findall(r"foreach port \{([^}]*)\} \{\s*lappend (north|south)", text, re.S):
        names = []
        for pattern in patterns.split():
            names += sorted((name for name in pins if fnmatch.fnmatchcase(name, pattern)), key=dictionary_key)
        plan[edge] = names
    return plan


def top_bands(script, height):
    """The top's pin regions in order of their constraints: patterns, exceptions, side and span in um."""
    text = script.read_text()
    values = {"die_height": height}
    for name, expression in re.findall(r"^set (\w+) \[expr \{\$die_height - ([\d.]+)\}\]", text, re.M):
        values[name] = height - float(expression)

    def bound(token, default):
        if token == "*":
            return default
        if token.startswith("$"):
            return values[token[1:]]
        return float(token)

    bands = []
    pattern = r"set_io_pin_constraint -pin_names \[ports_matching \{([^}]*)\}(?: \{([^}]*)\})?\]\s*\\?\s*-region (left|right):(\S+)"
    for patterns, excepted, side, span in re.findall(pattern, text):
        edge = {"left": "west", "right": "east"}[side]
        if span == "*":
            low, high = 0.0, height
        else:
            low_token, high_token = span.split("-", 1)
            low, high = bound(low_token, 0.0), bound(high_token, height)
        bands.append((patterns.split(), excepted.split(), edge, low, high))
    return bands


def doctor(level, pins):
    """Plant a fault: two pins of the level trade places."""
    first, second = ("clk", "rst_n") if level == "lane" else ("irq", "clk")
    pins[first], pins[second] = pins[second], pins[first]
    say(f"fault: {level} pins {first} and {second} trade places")


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 10 70 10 10", "",
             "   * - Edge", "     - Order", "     - Pins", "     - Span (um)"]
    for edge, names, order, span in rows:
        lines += [f"   * - {edge}", f"     - {', '.join(order)}", f"     - {len(names)}", f"     - {span}"]
    return "\n".join(lines) + "\n"


def span_of(pins, names, edge):
    if not names:
        return "none"
    index = 1 if edge in ("north", "south") else 2
    values = [pins[name][index] for name in names]
    return f"{min(values):.1f} to {max(values):.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/dateline_lane/final.odb")
    parser.add_argument("--top", default="build/dateline_top/final.odb")
    parser.add_argument("--table", default="build/pin_order.rst")
    parser.add_argument("--fault", choices=FAULTS, help="swap two pins of each level, which must fail")
    args = parser.parse_args()
    targets = json.loads((ROOT / "flow/floorplan_targets.json").read_text())
    output = []

    # Lane: sides from the targets, order on each edge from its floorplan script
    pins, macros, width, height = read_pins(Path(args.lane))
    if args.fault:
        doctor("lane", pins)
    sides = targets["lane"]["pins"]
    wrong = [f"{name} on {side}" for name, (side, _, _) in pins.items()
             if not any(fnmatch.fnmatchcase(name, pattern) for pattern in sides.get(side, []))]
    check("lane", "pin sides", not wrong, f"{len(pins)} pins, " + ("; ".join(wrong[:4]) or "as planned"))
    plan = lane_plan(ROOT / "flow/lane/floorplan.tcl", pins)
    rows = []
    for edge in ("north", "south", "west", "east"):
        names = along(pins, edge)
        expected = plan.get(edge, [])
        if edge in plan or names:
            first = next((index for index, (found, wanted) in enumerate(zip(names, expected)) if found != wanted),
                         None if len(names) == len(expected) else min(len(names), len(expected)))
            detail = f"{len(names)} pins in planned order" if first is None else \
                f"position {first}: {names[first] if first < len(names) else 'none'} where the plan has " \
                f"{expected[first] if first < len(expected) else 'none'}"
            check("lane", f"{edge} order", first is None, detail)
        if names:
            rows.append((edge.capitalize(), names, runs(names), span_of(pins, names, edge)))
    lines = [f".. list-table:: Lane macros, north to south, corners from the lane origin ({args.lane})", "   :header-rows: 1", "",
             "   * - Instance", "     - Macro", "     - West, south (um)", "     - East, north (um)",
             "     - Orientation"]
    for name, master, x0, y0, x1, y1, orient in sorted(macros, key=lambda item: (-item[5], item[2])):
        lines += [f"   * - ``{name}``", f"     - ``{master}``", f"     - {x0:.1f}, {y0:.1f}", f"     - {x1:.1f}, {y1:.1f}",
                  f"     - {orient}"]
    output.append("\n".join(lines) + "\n")
    output.append(table(f"Lane pins, west to east, spans from the west edge ({args.lane}, die {width:.1f} x {height:.1f} um)",
                        rows))

    # Top: sides from the targets, regions on the short edges from its floorplan script
    pins, _, width, height = read_pins(Path(args.top))
    if args.fault:
        doctor("top", pins)
    sides = targets["top"]["pins"]
    wrong = [f"{name} on {side}" for name, (side, _, _) in pins.items()
             if not any(fnmatch.fnmatchcase(name, pattern) for pattern in sides.get(side, []))]
    check("top", "pin sides", not wrong, f"{len(pins)} pins, " + ("; ".join(wrong[:4]) or "as planned"))
    bands = top_bands(ROOT / "flow/top/floorplan.tcl", height)
    if not bands:
        check("top", "pin regions", False, "no set_io_pin_constraint found in flow/top/floorplan.tcl")
    claimed = set()
    for patterns, excepted, edge, low, high in bands:
        members = [name for name in pins if name not in claimed and name not in excepted
                   and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        claimed.update(members)
        outside = [name for name in members if pins[name][0] != edge or not low - 1e-3 <= pins[name][2] <= high + 1e-3]
        check("top", f"region {' '.join(patterns)}", bool(members) and not outside,
              f"{len(members)} pins in {edge} {low:.1f} to {high:.1f} um" +
              (f"; outside: {', '.join(outside[:4])}" if outside else ""))
    unplanned = sorted(set(pins) - claimed, key=dictionary_key)
    check("top", "pins without a region", not unplanned, ", ".join(unplanned[:4]) or "none")
    buses = {}
    for name, (side, x, y) in pins.items():
        buses.setdefault((side, re.sub(r"\[\d+\]$", "", name)), []).append(y)
    lines = [f".. list-table:: Top ports on the short edges, north to south, heights above the south edge ({args.top}, die "
             f"{width:.1f} x {height:.1f} um)", "   :header-rows: 1", "", "   * - Edge", "     - Port",
             "     - Bits", "     - From (um)", "     - To (um)"]
    for (side, base), heights in sorted(buses.items(), key=lambda item: (item[0][0] != "west", item[0][0], -max(item[1]), item[0][1])):
        lines += [f"   * - {side.capitalize()}", f"     - ``{base}``", f"     - {len(heights)}",
                  f"     - {max(heights):.1f}", f"     - {min(heights):.1f}"]
    output.append("\n".join(lines) + "\n")

    # Write the tables for the integration notes
    table_path = Path(args.table)
    table_path.parent.mkdir(parents=True, exist_ok=True)
    table_path.write_text("\n".join(output))
    say(f"wrote {table_path}")
    if failures:
        print(f"FAIL check-pin-order {'; '.join(failures)}")
        return 1
    print("PASS check-pin-order lane and top pins in their planned order and regions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
