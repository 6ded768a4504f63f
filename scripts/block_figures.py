#!/usr/bin/env python3
# Cell counts and power by group

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANE = "dateline_lane"
TOP = "dateline_top"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = {"fill": re.compile(r"^FILLER"), "tap": re.compile(r"^TAPCELL"), "decap": re.compile(r"^DECAP")}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")
HOLD_NAME = re.compile(r"^(hold\d+|hold_eco\w*|scan_enable_delay\w*)$")
HOLD_CELL = re.compile(r"^(BUF|HB)")
GROUPS = {
    "sram": "SRAM macros (Liberty models)",
    "clock": "Clock tree (buffers, inverters, clock gates)",
    "registers": "Registers (flip-flops, lock-up latches)",
    "logic": "Logic",
    "hold": "Hold cells",
}
TOLERANCE_MW = 1e-3


class Failure(Exception):
    pass


def say(text):
    print(f"block_figures: {text}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing {path}")
    return path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def agree(found, expected, what):
    if not math.isclose(found, expected, rel_tol=0, abs_tol=TOLERANCE_MW):
        raise Failure(f"{what}: {found:.6f} mW, but the report gives {expected:.6f} mW")


def spec_sram_power(path):
    """The specification's power of each SRAM macro, which the sign-off adds for the drop check."""
    try:
        table = tomllib.loads(need(path).read_text()).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path} can't be read: {error}")
    if not table:
        raise Failure(f"{path} gives no power.macro_mw")
    return {name: float(value) for name, value in table.items()}


def synthesis(folder, level, srams, lane):
    """Standard cells and macros of the synthesized netlist."""
    path = need(folder / "synth_stat.json")
    try:
        design = json.loads(path.read_text())["design"]
        by_type = design["num_cells_by_type"]
        total = int(design["num_cells"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path} can't be read: {error!r}")
    counts = Counter()
    for cell, count in by_type.items():
        if cell in srams:
            counts["sram"] += count
        elif cell == lane:
            counts["lane"] += count
        elif STANDARD.search(cell):
            counts["standard"] += count
        else:
            raise Failure(f"{path}: {count} cells of {cell}, which is neither a standard cell, an SRAM nor the lane")
    if sum(counts.values()) != total:
        raise Failure(f"{path}: the cells by type add up to {sum(counts.values())}, not {total}")
    say(f"{level}: synthesis {counts['standard']} standard cells, {counts['sram']} SRAMs, {counts['lane']} lanes")
    return counts


def sign_off_report(folder, level, database):
    """The level's sign-off report, measured on this build's final database."""
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} can't be read: {error}")
    if report.get("name") != level:
        raise Failure(f"{path} is the report of {report.get('name')!r}, not {level}")
    recorded = report.get("inputs", {}).get(f"build/{level}/final.odb")
    if not recorded:
        raise Failure(f"{path} names no database of {level}")
    if digest(need(database)) != recorded:
        raise Failure(f"{path} was measured on another database than {database}")
    total = next((item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])
                  if item.get("name") == "total"), "")
    run = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", total)
    figures = report.get("figures", {})
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "placed_cells", "synth_cells")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if not run or missing:
        raise Failure(f"{path} lacks the power check's run or the figures {', '.join(missing)}")
    say(f"{level}: sign-off verdict {report.get('verdict')}, power {figures['power_mw']:.2f} mW on {run[1]} at {run[3]}")
    return figures, {"workload": run[1], "mode": run[2], "corner": run[3]}


def instances(path):
    """Each instance's power from the sign-off power check, in watts."""
    rows = {}
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != HEADER:
            raise Failure(f"{path}: the first line is not the header {' '.join(HEADER)}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(HEADER):
                raise Failure(f"{path}:{line}: {len(row)} fields, not {len(HEADER)}")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise Failure(f"{path}:{line}: a power figure is not a number")
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{line}: a power figure is negative or not finite")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise Failure(f"{path}:{line}: the parts of {name}'s power don't add up to its total")
            if name in rows:
                raise Failure(f"{path}:{line}: {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    say(f"read {len(rows)} instances from {path}")
    return rows


def power_groups(path):
    """The sign-off power check's clock and sequential instances."""
    text = need(path).read_text()
    if "SCRIPT FINISHED" not in text:
        raise Failure(f"{path} does not end with SCRIPT FINISHED")
    groups = defaultdict(set)
    for kind, name in re.findall(r"^GROUP (\w+) (.+)$", text, re.M):
        groups[kind].add(name)
    if set(groups) != {"clock", "sequential"}:
        raise Failure(f"{path} gives the groups {sorted(groups)}, not clock and sequential")
    say(f"read {len(groups['clock'])} clock and {len(groups['sequential'])} sequential instances from {path}")
    return groups


def drop_power(folder):
    """The supply and each instance's power that the sign-off drop check gave its solver."""
    found = {}
    for net in ("VDD", "VSS"):
        path = need(folder / f"{net}.tcl")
        text = path.read_text()
        volts = re.search(r'^set ::so::volts "([\d.]+)"$', text, re.M)
        watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
        if not volts or not watts:
            raise Failure(f"{path} does not give the check's supply and power")
        values = re.findall(r'"([^"]*)"', watts[1])
        if len(values) % 2:
            raise Failure(f"{path}: the power list has an odd length")
        try:
            table = {name.replace("\\", ""): float(value) for name, value in zip(values[0::2], values[1::2])}
        except ValueError:
            raise Failure(f"{path}: a power figure is not a number")
        found[net] = (float(volts[1]), table)
    if found["VDD"] != found["VSS"]:
        raise Failure(f"the drop check's VDD and VSS sessions in {folder} differ in supply or power")
    volts, table = found["VDD"]
    say(f"read the drop check's power of {len(table)} instances at {volts:g} V from {folder}")
    return volts, table


def database_instances(path):
    """Each component of the final database's DEF with its master."""
    components, expected, ended = {}, None, False
    pattern = re.compile(r"^\s*- (\S+) (\S+)")
    with open(need(path)) as stream:
        for line in stream:
            if expected is None:
                header = re.match(r"^COMPONENTS (\d+) ;", line)
                if header:
                    expected = int(header[1])
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            found = pattern.match(line)
            if found:
                components[found[1].replace("\\", "")] = found[2]
    if expected is None or not ended or len(components) != expected:
        raise Failure(f"{path}: {len(components)} components read, the header gives {expected}"
                      f"{'' if ended else ', and the section has no end'}")
    say(f"read {len(components)} components from {path}")
    return components


def netlist_instances(path):
    """Instance names of the final netlist, which the flow writes without fill, tap and decap cells."""
    names = set()
    pattern = re.compile(r"^ (\w+) (\\\S+ |\S+)\s*\(")
    with open(need(path)) as stream:
        for line in stream:
            found = pattern.match(line)
            if found and found[1] not in ("module", "input", "output", "inout", "wire", "assign"):
                names.add(found[2].strip().lstrip("\\"))
    say(f"read {len(names)} instances from {path}")
    return names


def assign(level, rows, groups, srams, lane):
    """Put each instance into one group, or fail."""
    counts, power = Counter(), defaultdict(lambda: [0.0] * 4)
    members = defaultdict(list)
    for name, (cell, *watts) in rows.items():
        physical = next((kind for kind, pattern in PHYSICAL.items() if pattern.match(cell)), None)
        standard = STANDARD.search(cell)
        if physical and standard:
            group = physical
        elif cell in srams:
            group = "sram"
        elif cell == lane:
            group = "lane"
        elif not standard:
            raise Failure(f"{level}: {name} is a {cell}, which is neither a standard cell, an SRAM nor the lane")
        elif HOLD_NAME.match(name):
            if name in groups["clock"] or name in groups["sequential"] or not HOLD_CELL.match(cell):
                raise Failure(f"{level}: hold cell {name} ({cell}) is not a buffer off the clock tree")
            group = "hold"
        elif name in groups["clock"]:
            if not CLOCK_CELL.match(cell):
                raise Failure(f"{level}: {name} ({cell}) drives a clock but is no buffer, inverter or clock gate")
            group = "clock"
        elif name in groups["sequential"]:
            if not REGISTER.match(cell):
                raise Failure(f"{level}: {name} ({cell}) is sequential but no flip-flop or latch")
            group = "registers"
        elif REGISTER.match(cell) or cell.startswith("ICG"):
            raise Failure(f"{level}: {name} ({cell}) is in neither the clock nor the sequential group")
        else:
            group = "logic"
        counts[group] += 1
        members[group].append(name)
        for index, value in enumerate(watts):
            power[group][index] += value * 1e3
    if any(power[kind][3] > 0 for kind in PHYSICAL):
        raise Failure(f"{level}: fill, tap or decap cells draw power")
    say(f"{level}: " + ", ".join(f"{group} {counts[group]}" for group in (*GROUPS, *PHYSICAL, "lane")))
    return counts, power, members


def level_figures(level, folders, srams, lane_figures=None):
    """Counts and power of one level, each checked against the level's own reports."""
    build, signoff = folders
    say(f"{level}: reading {build} and {signoff}")
    synth = synthesis(build, level, srams, LANE)
    figures, run = sign_off_report(signoff, level, build / "final.odb")
    rows = instances(signoff / "power" / "instances.tsv")
    groups = power_groups(signoff / "power" / "clocks.log")
    volts, drop = drop_power(signoff / "ir")
    database = database_instances(build / "final.def")
    netlist = netlist_instances(build / "final.v")

    # Check that every list names the same instances
    differ = {name for name in database.keys() | rows.keys() if database.get(name) != rows.get(name, (None,))[0]}
    if differ:
        raise Failure(f"{level}: the final database holds {len(database)} instances and instances.tsv {len(rows)}, "
                      f"and {len(differ)} differ in name or master, such as {sorted(differ)[0]}")
    unknown = (groups["clock"] | groups["sequential"]) - rows.keys()
    if unknown:
        raise Failure(f"{level}: {len(unknown)} instances of the power groups are not in instances.tsv, "
                      f"such as {sorted(unknown)[0]}")
    counts, power, members = assign(level, rows, groups, srams, LANE)
    placed = {name for name, row in rows.items() if not any(pattern.match(row[0]) for pattern in PHYSICAL.values())}
    for other, what in ((netlist, "the final netlist"), (drop.keys(), "the drop check")):
        if other != placed:
            missing, extra = placed - other, other - placed
            raise Failure(f"{level}: {what} holds {len(other)} instances and instances.tsv {len(placed)} besides "
                          f"fill, tap and decap ({len(missing)} missing, {len(extra)} more)")

    # Check the counts against the sign-off figures
    standard = sum(counts[group] for group in GROUPS if group != "sram")
    if standard != figures["placed_cells"]:
        raise Failure(f"{level}: {standard} standard cells placed, but the report gives {figures['placed_cells']}")
    if synth["standard"] != figures["synth_cells"]:
        raise Failure(f"{level}: {synth['standard']} standard cells synthesized, but the report gives "
                      f"{figures['synth_cells']}")
    if counts["sram"] != synth["sram"] or counts["lane"] != synth["lane"]:
        raise Failure(f"{level}: {counts['sram']} SRAMs and {counts['lane']} lanes placed, "
                      f"{synth['sram']} and {synth['lane']} synthesized")

    # Check the power groups against the sign-off figures
    for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        agree(sum(values[index] for values in power.values()), figures[name], f"{level}: {name}")
    agree(power["clock"][3], figures["clock_power_mw"], f"{level}: clock tree")
    agree(power["registers"][3], figures["sequential_power_mw"], f"{level}: registers")
    agree(power["logic"][3] + power["hold"][3], figures["combinational_power_mw"], f"{level}: logic and hold cells")

    # Check that the drop check adds the specification's power to each SRAM and takes each lane at its own run's
    added = 0.0
    for name, watts in drop.items():
        cell, total = rows[name][0], rows[name][4] * 1e3
        if cell in srams:
            extra = srams[cell]
        elif cell == LANE and lane_figures:
            extra = lane_figures["power_mw"]
        else:
            extra = 0.0
        if not math.isclose(watts * 1e3, total + extra, rel_tol=1e-9, abs_tol=1e-9):
            raise Failure(f"{level}: the drop check takes {name} ({cell}) at {watts * 1e3:.6f} mW, "
                          f"not {total:.6f} + {extra:.6f} mW")
        added += extra
    agree(power["sram"][3] + added, figures["macro_power_mw"], f"{level}: macros")
    agree(sum(drop.values()) * 1e3, figures["power_mw"], f"{level}: the drop check's power")
    say(f"{level}: every count and sum agrees with the sign-off report")

    spec = sum(srams[rows[name][0]] for name in members["sram"])
    return {
        "synth": synth, "counts": counts, "power": {group: values[3] for group, values in power.items()},
        "figures": figures, "run": run, "volts": volts, "spec_sram_mw": spec,
        "sram_models": {cell: [rows[name][4] * 1e3 for name in members["sram"] if rows[name][0] == cell]
                        for cell in sorted({rows[name][0] for name in members["sram"]})},
    }


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule, ""])


def write(path, lane, top, lanes, label):
    number = "{:,}".format
    milliwatts = "{:.2f}".format
    volts = lane["volts"]
    corner = lane["run"]["corner"]

    # Count cells by level
    kinds = ("fill", "tap", "decap")
    count = {name: figures["counts"] for name, figures in (("lane", lane), ("top", top))}
    synth = {name: figures["synth"] for name, figures in (("lane", lane), ("top", top))}
    placed = {name: sum(count[name][group] for group in GROUPS if group != "sram") for name in count}
    cell_rows = []
    for title, scale_lane, scale_top in ((f"Lane ({LANE}), each", 1, 0), (f"Top ({TOP}), own cells", 0, 1),
                                         (f"Block, top and {lanes} lanes", lanes, 1)):
        def total(source, key):
            return scale_lane * source["lane"][key] + scale_top * source["top"][key]
        cell_rows.append([
            title,
            number(total(synth, "standard")),
            number(scale_lane * placed["lane"] + scale_top * placed["top"]),
            *(number(total(count, kind)) for kind in kinds),
            number(total(count, "sram")),
        ])

    # Sum power by group
    group_rows = []
    for group, title in GROUPS.items():
        lane_mw, top_mw = lane["power"].get(group, 0.0), top["power"].get(group, 0.0)
        group_rows.append([title, number(count["lane"][group]), milliwatts(lane_mw), number(count["top"][group]),
                           milliwatts(top_mw), milliwatts(top_mw + lanes * lane_mw)])
    lane_cells_mw = sum(lane["power"].get(group, 0.0) for group in GROUPS if group != "sram")
    lane_models_mw = lane_cells_mw + lane["power"].get("sram", 0.0)
    top_mw = sum(top["power"].get(group, 0.0) for group in GROUPS)
    group_rows.append(["Total", number(sum(count["lane"][group] for group in GROUPS)), milliwatts(lane_models_mw),
                       number(sum(count["top"][group] for group in GROUPS)), milliwatts(top_mw),
                       milliwatts(top_mw + lanes * lane_models_mw)])

    # Total the block three ways
    lane_signoff = lane["figures"]["power_mw"]
    lane_spec = lane_cells_mw + lane["spec_sram_mw"]
    totals = [
        ("Standard cells and SRAM models, the power check's sum", lane_models_mw),
        ("Sign-off figure, which the drop checks use (SRAM models and the specification's SRAM power added)",
         lane_signoff),
        ("Standard cells and the specification's SRAM power in place of the models", lane_spec),
    ]
    total_rows = [[title, milliwatts(mw), milliwatts(top_mw + lanes * mw),
                   f"{(top_mw + lanes * mw) / volts:.1f}"] for title, mw in totals]
    spans = {cell: f"{min(values):.2f}" if f"{min(values):.2f}" == f"{max(values):.2f}"
             else f"{min(values):.2f} to {max(values):.2f}" for cell, values in lane["sram_models"].items()}
    models = " and ".join(f"{span} mW for each {cell}" for cell, span in spans.items())
    source = f"run {label}" if label else "the build"
    text = [
        "Block figures",
        "=============",
        "",
        f"These figures come from {source}, from each level's synthesis statistics and final DEF, and from the "
        f"sign-off power check at {corner} ({volts:g} V) on each level's workload run (the lane on "
        f"{lane['run']['workload']}, the top on {top['run']['workload']}).",
        "Every count and sum below agrees with the sign-off report of its level.",
        "",
        "Cell counts",
        "-----------",
        "",
        table(["Level", "Standard cells, synthesis", "Standard cells, final", "Fill", "Tap", "Decap", "SRAM macros"],
              cell_rows),
        "The final counts are the placed standard cells of the final database without fill, tap and decap cells.",
        "",
        "Power by group",
        "--------------",
        "",
        f"The power is in mW at {corner}, and the top's column holds its own cells.",
        "",
        table(["Group", "Lane cells", "Lane", "Top cells", "Top", f"Block, top and {lanes} lanes"], group_rows),
        f"The SRAMs' Liberty models give {models} in the lane.",
        f"The drop checks add the specification's SRAM power, {lane['spec_sram_mw']:.2f} mW a lane, to the models, "
        f"and take each lane at {lane_signoff:.2f} mW.",
        "",
        table(["Figure", "Lane, mW", "Block, mW", f"Block, mA at {volts:g} V"], total_rows),
    ]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text))
    return lane_spec, top_mw + lanes * lane_spec


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="the build folder; the four below default to its own")
    parser.add_argument("--lane", help="the lane's build folder")
    parser.add_argument("--top", help="the top's build folder")
    parser.add_argument("--lane-signoff", help="the lane's sign-off folder")
    parser.add_argument("--top-signoff", help="the top's sign-off folder")
    parser.add_argument("--lane-limits", default="signoff/dateline_lane.limits.toml")
    parser.add_argument("--run", help="the run that made the build, named in the text")
    parser.add_argument("--out", help="default: block_figures.rst in the build folder")
    args = parser.parse_args()

    os.chdir(ROOT)
    build = Path(args.build)
    folders = {
        LANE: (Path(args.lane or build / LANE), Path(args.lane_signoff or build / "signoff" / LANE)),
        TOP: (Path(args.top or build / TOP), Path(args.top_signoff or build / "signoff" / TOP)),
    }
    out = Path(args.out or build / "block_figures.rst")
    out.unlink(missing_ok=True)
    try:
        srams = spec_sram_power(args.lane_limits)
        say("specification's SRAM power: " + ", ".join(f"{cell} {mw:g} mW" for cell, mw in srams.items()))
        lane = level_figures(LANE, folders[LANE], srams)
        if lane["counts"]["lane"]:
            raise Failure(f"{LANE} holds a lane")
        top = level_figures(TOP, folders[TOP], srams, lane["figures"])
        lanes = top["counts"]["lane"]
        if not lanes or top["counts"]["sram"]:
            raise Failure(f"{TOP} holds {lanes} lanes and {top['counts']['sram']} SRAMs of its own")
        if lane["volts"] != top["volts"] or lane["run"]["corner"] != top["run"]["corner"]:
            raise Failure("the levels' power checks ran at different corners or supplies")

        # Check that the top's sign-off figure is its own cells and its lanes at their own run's figure
        top_own = sum(top["power"].get(group, 0.0) for group in GROUPS)
        agree(top_own + lanes * lane["figures"]["power_mw"], top["figures"]["power_mw"], f"{TOP}: power")
        lane_spec, block_spec = write(out, lane, top, lanes, args.run)
    except Failure as error:
        print(f"FAIL block-figures {error}", flush=True)
        sys.exit(1)
    say(f"wrote {out}")
    print(f"PASS block-figures lane {lane['figures']['power_mw']:.2f} mW in the drop checks, {lane_spec:.2f} mW with "
          f"the specification's SRAM power; block {top['figures']['power_mw']:.2f} mW and {block_spec:.2f} mW "
          f"({block_spec / top['volts']:.1f} mA at {top['volts']:g} V)", flush=True)


if __name__ == "__main__":
    main()
