#!/usr/bin/env python3
# Static IR drop of the top with spread lane current, and of both levels

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")
FAULTS = ("lumped", "cut")
SINK_SIDE_UM = 0.144
NOT_LOADS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Failure(Exception):
    pass


def say(text):
    print(f"check_ir_levels: {text}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing {path}")
    return path


def limit(path):
    value = tomllib.loads(need(path).read_text()).get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise Failure(f"{path} states no ir_drop_pct")
    return float(value)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def same_database(report_path, odb, estimate):
    """Whether the sign-off run whose power is used measured this database."""
    recorded = json.loads(need(report_path).read_text()).get("inputs", {}).get("build/dateline_top/final.odb")
    if not recorded:
        raise Failure(f"{report_path} names no top database")
    if digest(odb) == recorded:
        say(f"{odb} is the database of the sign-off run {report_path}")
    elif estimate:
        say(f"{odb} is not the database of the sign-off run {report_path}; its power is an estimate")
    else:
        raise Failure(f"{odb} is not the database of the sign-off run {report_path}, whose power this check uses")


def check_settings(script):
    """The layer resistances and the supply that the sign-off ir check gave the solver."""
    text = need(script).read_text()
    ohms = re.search(r'^set ::so::ohms \[list (.*)\]$', text, re.M)
    volts = re.search(r'^set ::so::volts "([\d.]+)"$', text, re.M)
    if not ohms or not volts:
        raise Failure(f"{script} does not give the check's resistances and supply")
    values = re.findall(r'"([^"]+)"', ohms[1])
    return list(zip(values[0::2], map(float, values[1::2]))), float(volts[1])


def lane_report(path):
    """The lane's power and its own drop per rail, from a passing sign-off run."""
    report = json.loads(need(path).read_text())
    if report.get("name") != "dateline_lane" or report.get("verdict") != "PASS":
        raise Failure(f"{path} is not a passing sign-off of dateline_lane (verdict {report.get('verdict')})")
    power = report.get("figures", {}).get("power_mw")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if found and value:
            drops[found[1]] = float(value[1])
    if not power or set(drops) != set(NETS):
        raise Failure(f"{path} lacks the lane's power or its drop on {', '.join(NETS)}")
    return power, drops


def lane_sinks(path, net, amps, lumped):
    """Each via stack from the lane's M6 pins into its grid, with its share of the lane's current."""
    sinks = []
    with open(need(path)) as stream:
        for row in csv.DictReader(stream):
            layers = (row["Node0 Layer"], row["Node1 Layer"])
            if layers == ("M5", "M6"):
                sinks.append((float(row["Node1 X location"]), float(row["Node1 Y location"]), abs(float(row["Current"]))))
            elif layers == ("M6", "M5"):
                sinks.append((float(row["Node0 X location"]), float(row["Node0 Y location"]), abs(float(row["Current"]))))
    seen = sum(sink[2] for sink in sinks)
    if not sinks or seen <= 0:
        raise Failure(f"{path} has no current from the M6 pins into the lane")
    if abs(seen - amps) > 0.02 * amps:
        raise Failure(f"{path} carries {seen * 1e3:.2f} mA into the lane on {net}, not the lane's {amps * 1e3:.2f} mA")
    say(f"{net}: {len(sinks)} via stacks carry the lane's {seen * 1e3:.2f} mA in its own run")
    if lumped:
        middle_x = sum(x for x, _, _ in sinks) / len(sinks)
        middle_y = sum(y for _, y, _ in sinks) / len(sinks)
        x, y, _ = min(sinks, key=lambda sink: (sink[0] - middle_x) ** 2 + (sink[1] - middle_y) ** 2)
        say(f"fault lumped: each lane's {net} current enters at the one via stack ({x:.3f}, {y:.3f})")
        return [(x, y, amps)]
    return [(x, y, share * amps / seen) for x, y, share in sinks]


def write_inputs(args, work, ohms, volts, lane_amps):
    with open(work / "ohms.txt", "w") as out:
        out.writelines(f"{layer} {value}\n" for layer, value in ohms)

    # Take each cell's power from the sign-off power run
    by_master = defaultdict(list)
    cells = {}
    with open(need(args.power)) as out, open(work / "power.txt", "w") as stream:
        for row in csv.DictReader(out, delimiter="\t"):
            if row["cell"] == "dateline_lane":
                continue
            watts = float(row["total_w"])
            cells[row["instance"]] = row["cell"]
            by_master[row["cell"]].append(watts)
            stream.write(f"{{{row['instance']}}} {watts!r}\n")
        if args.estimate_new_cells:
            stream.writelines(f"master {master} {sum(values) / len(values)!r}\n" for master, values in by_master.items())
    say(f"{len(cells)} cells of the top with their power from {args.power}")

    toml = tomllib.loads(need(args.sources).read_text())
    lef = [f"VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n"]
    for net in NETS:
        points = toml.get("power", {}).get("sources", {}).get(net)
        if not points:
            raise Failure(f"{args.sources} gives no sources for {net}")
        with open(work / f"{net}.sources.txt", "w") as out:
            out.writelines(f"{layer} {x} {y}\n" for layer, x, y in points)
        sinks = lane_sinks(Path(args.lane_ir) / f"{net}.current.csv", net, lane_amps, args.fault == "lumped")
        with open(work / f"{net}.sinks.txt", "w") as out:
            for lane in args.lanes:
                out.writelines(f"{lane} {x:.4f} {y:.4f} {amps!r}\n" for x, y, amps in sinks)
        use = "POWER" if net == "VDD" else "GROUND"
        lef.append(f"MACRO IR_SINK_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {SINK_SIDE_UM} BY {SINK_SIDE_UM} ;\n"
                   f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;\n"
                   f"        RECT 0 0 {SINK_SIDE_UM} {SINK_SIDE_UM} ;\n    END\n  END {net}\nEND IR_SINK_{net}\n")
    (work / "sinks.lef").write_text("\n".join(lef) + "END LIBRARY\n")
    return cells


def solve(args, work, net, volts):
    env = dict(os.environ, IR_NET=net, IR_VOLTS=str(volts), IR_WORK=str(work), IR_ODB=str(need(args.odb).resolve()),
               IR_OHMS=str(work / "ohms.txt"), IR_POWER=str(work / "power.txt"), IR_SINK_LEF=str(work / "sinks.lef"),
               IR_SINKS=str(work / f"{net}.sinks.txt"), IR_SOURCES=str(work / f"{net}.sources.txt"), IR_FAULT=args.fault or "",
               IR_LANE_POWER=str(args.lane_mw / 1e3 if args.lane_on_instance else 0))
    for stale in (work / f"{net}.voltage.csv", work / f"{net}.current.csv"):
        stale.unlink(missing_ok=True)
    log = open(work / f"{net}.log", "w")
    command = [args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/ir_levels.tcl")]
    say(f"{net}: solving in {work / (net + '.log')}")
    return subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=work)


def judge(work, net, volts, cells, estimated, amps):
    log = work / f"{net}.log"
    text = log.read_text() if log.is_file() else ""
    for line in text.splitlines():
        if line.startswith("IR_LEVELS") or "PSM-0040" in line or "Percentage drop" in line:
            say(f"{net}: {line.strip()}")
    if "IR_LEVELS DONE" not in text:
        error = re.search(r"^IR_LEVELS ERROR (.*)$", text, re.M)
        raise Failure(f"{net}: the solver session failed ({error[1] if error else 'no end marker'}); see {work / net}.log")
    if re.search(r"PSM-007[0123]\]", text):
        raise Failure(f"{net}: the solver found no node under the sources and made up its own")
    if f"All shapes on net {net} are connected" not in text:
        raise Failure(f"{net}: the solver did not find the grid in one piece")
    sunk = re.search(r"^IR_LEVELS sinks \d+ amps (\S+)$", text, re.M)
    if not sunk or abs(float(sunk[1]) - amps) > 1e-3 * max(amps, 1e-3):
        raise Failure(f"{net}: the lanes draw {sunk[1] if sunk else 'no'} A at the sinks, not {amps:.6g} A")
    new_cells = int(re.search(r"^IR_LEVELS cells \d+ estimated (\d+)", text, re.M)[1])
    if new_cells and not estimated:
        raise Failure(f"{net}: {new_cells} cells have no power in the power run")

    worst = {"cell": (0.0, None), "lane": (0.0, None)}
    lanes = defaultdict(float)
    with open(need(work / f"{net}.voltage.csv")) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            drop = abs(float(row["Voltage"]) - (volts if net == "VDD" else 0.0))
            sink = re.match(r"(?:ir_sink_)?(u_lane\d+)(?:_\d+)?$", name)
            if sink:
                lanes[sink[1]] = max(lanes[sink[1]], drop)
                kind = "lane"
            elif name in cells and not NOT_LOADS.match(cells[name]):
                kind = "cell"
            else:
                continue
            if drop >= worst[kind][0]:
                worst[kind] = (drop, row)
    if worst["lane"][1] is None or worst["cell"][1] is None:
        raise Failure(f"{net}: the voltage file gives no lane sink or no cell")
    for lane, drop in sorted(lanes.items()):
        say(f"{net}: {lane} worst pin {100 * drop / volts:.3f} % ({drop * 1e3:.2f} mV)")
    for kind, (drop, row) in worst.items():
        say(f"{net}: worst {kind} {100 * drop / volts:.3f} % ({drop * 1e3:.2f} mV) at {row['Instance']} "
            f"({float(row['X location']):g}, {float(row['Y location']):g})")
    return 100 * max(worst["cell"][0], worst["lane"][0]) / volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/dateline_top/final.odb")
    parser.add_argument("--power", default="build/signoff/dateline_top/power/instances.tsv")
    parser.add_argument("--top-report", default="build/signoff/dateline_top/report.json")
    parser.add_argument("--check-ir", default="build/signoff/dateline_top/ir", help="the top's sign-off ir folder")
    parser.add_argument("--lane-ir", default="build/signoff/dateline_lane/ir")
    parser.add_argument("--lane-report", default="build/signoff/dateline_lane/report.json")
    parser.add_argument("--sources", default="signoff/dateline_top.power.toml")
    parser.add_argument("--top-limits", default="signoff/dateline_top.limits.toml")
    parser.add_argument("--lane-limits", default="signoff/dateline_lane.limits.toml")
    parser.add_argument("--lanes", nargs="+", default=[f"u_lane{index}" for index in range(6)])
    parser.add_argument("--estimate-new-cells", action="store_true",
                        help="run on another database than the sign-off run's, giving new cells their master's mean power")
    parser.add_argument("--lane-on-instance", action="store_true",
                        help="feed each lane on its instance, as the sign-off ir check does, to compare the two")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--fault", choices=FAULTS, help="lumped: a lane's current at one via stack; cut: lane 2's M7 off M8")
    parser.add_argument("--work", default="build/scratch_checks/ir_levels")
    args = parser.parse_args()

    os.chdir(ROOT)
    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        top_limit, lane_limit = limit(args.top_limits), limit(args.lane_limits)
        ohms, volts = check_settings(Path(args.check_ir) / "VDD.tcl")
        if check_settings(Path(args.check_ir) / "VSS.tcl") != (ohms, volts):
            raise Failure(f"the check's VDD and VSS sessions in {args.check_ir} differ in resistances or supply")
        same_database(args.top_report, need(args.odb), args.estimate_new_cells)
        lane_mw, lane_drops = lane_report(args.lane_report)
        lane_amps = lane_mw / 1e3 / volts
        args.lane_mw = lane_mw
        say(f"{args.odb}: {len(args.lanes)} lanes at {lane_mw:.2f} mW ({lane_amps * 1e3:.2f} mA) each, {volts:g} V")
        cells = write_inputs(args, work, ohms, volts, lane_amps)
        sessions = {net: solve(args, work, net, volts) for net in NETS}
        for net, session in sessions.items():
            if session.wait() != 0:
                say(f"{net}: openroad exited with {session.returncode}")
        sunk = 0.0 if args.lane_on_instance else len(args.lanes) * lane_amps
        top = {net: judge(work, net, volts, cells, args.estimate_new_cells, sunk) for net in NETS}
    except Failure as error:
        print(f"FAIL check-ir-levels {error}", flush=True)
        sys.exit(1)

    # Add the lane's own drop at its pins to the top's, rail by rail
    over, sums = [], []
    for net in NETS:
        total = top[net] + lane_drops[net]
        say(f"{net}: top {top[net]:.3f} % (at most {top_limit:g}) + lane {lane_drops[net]:.3f} % (at most {lane_limit:g}) "
            f"= {total:.3f} % (at most {top_limit + lane_limit:g})")
        sums.append(f"{net} top {top[net]:.3f} % sum {total:.3f} %")
        if top[net] > top_limit:
            over.append(f"{net} top {top[net]:.3f} % over {top_limit:g} %")
        if lane_drops[net] > lane_limit:
            over.append(f"{net} lane {lane_drops[net]:.3f} % over {lane_limit:g} %")
        if total > top_limit + lane_limit:
            over.append(f"{net} sum {total:.3f} % over {top_limit + lane_limit:g} %")
    if over:
        print(f"FAIL check-ir-levels {', '.join(over)}", flush=True)
        sys.exit(1)
    print(f"PASS check-ir-levels {', '.join(sums)}", flush=True)


if __name__ == "__main__":
    main()
