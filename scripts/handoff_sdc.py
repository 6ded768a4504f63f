#!/usr/bin/env python3
# Hand-off SDC
import argparse
import re
import sys

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def fail(message):
    print("FAIL handoff_sdc: %s" % message, flush=True)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        fail("can't read %s (%s)" % (path, error))
    for row in rows:
        if len(row) != columns:
            fail("%s: unparsed line %r" % (path, "\t".join(row)))
    if not rows:
        fail("%s is empty" % path)
    return rows


def write(args):
    # Check that every reference pin is one that at_mean_arrival chose
    stem = "%s/%s.%s.%s" % (args.work, args.level, args.mode, args.corner)
    chosen = {pin: clock for clock, pin in read_table(stem + ".chosen", 2)}
    try:
        with open(stem + ".sdc") as stream:
            body = stream.read()
    except OSError as error:
        fail("can't read %s.sdc (%s)" % (stem, error))
    pins = REFERENCE.findall(body)
    if not pins:
        fail("%s.sdc has no -reference_pin" % stem)
    for pin in set(pins) - set(chosen):
        fail("%s.sdc: reference pin %s is none that at_mean_arrival chose" % (stem, pin))
    if re.search(r"-library ", body):
        fail("%s.sdc names a library by corner" % stem)

    # Put the origin, reference pins, version and units ahead of the constraints
    header = [
        "# %s, %s mode, %s corner, hand-off constraints" % (args.level, args.mode, args.corner),
        "# Written by scripts/handoff_sdc.py from flow/sdc/%s.%s.sdc on the final database; do not edit."
        % (args.level, args.mode),
        "# Port budgets count from the clock's arrival at the register clock pin nearest the mean arrival",
        "# at this corner:",
    ]
    header += ["#   %s: %s" % (clock, pin) for pin, clock in sorted(chosen.items(), key=lambda item: item[1])]
    header += ["# Clocks are propagated. Times are in ps and loads in fF.", "",
               "set sdc_version 2.1", "set_units -time ps -capacitance fF", ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(header) + "\n" + body)
    print("handoff_sdc: wrote %s, %d budgets with a reference pin" % (args.out, len(pins)), flush=True)


def plant(args):
    # Move the latent stream's input budget by 1 ps
    with open(args.sdc) as stream:
        lines = stream.read().split("\n")
    moved = 0
    for n, line in enumerate(lines):
        if line.startswith("set_input_delay 420.0000 ") and "-max" in line and "s_axis_" in line:
            lines[n] = line.replace("set_input_delay 420.0000 ", "set_input_delay 421.0000 ", 1)
            moved += 1
    if not moved:
        fail("%s has no stream input budget of 420 ps to move" % args.sdc)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print("handoff_sdc: planted 421 ps on %d stream inputs in %s" % (moved, args.out), flush=True)


def compare(args):
    # Hold each worst slack of the hand-off constraints to the flow's
    failed = 0
    rows = []
    for level in args.levels.split():
        for mode in args.modes.split():
            for corner in args.corners.split():
                stem = "%s/%s.%s.%s" % (args.work, level, mode, corner)
                flow = {row[0]: row for row in read_table(stem + ".slack", 3)}
                handoff = {row[0]: row for row in read_table(stem + ".handoff", 3)}
                for check in ("setup", "hold"):
                    if check not in flow or check not in handoff:
                        fail("%s: no %s figure" % (stem, check))
                    difference = float(handoff[check][1]) - float(flow[check][1])
                    verdict = "pass" if abs(difference) <= args.tolerance else "FAIL"
                    failed += verdict == "FAIL"
                    rows.append((level, mode, corner, check, float(flow[check][1]), float(handoff[check][1]),
                                 difference, verdict))
    print("%-14s %-6s %-6s %-6s %12s %12s %11s" % ("level", "mode", "corner", "check", "flow", "hand-off", "difference"))
    for level, mode, corner, check, flow, handoff, difference, verdict in rows:
        print("%-14s %-6s %-6s %-6s %+9.2f ps %+9.2f ps %+8.2f ps %s"
              % (level, mode, corner, check, flow, handoff, difference, verdict))
    if failed:
        fail("%d worst slacks differ by more than %.1f ps" % (failed, args.tolerance))
    print("PASS check-handoff-sdc: %d worst slacks within %.1f ps" % (len(rows), args.tolerance), flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("--work", required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("plant")
    command.add_argument("--sdc", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--work", required=True)
    command.add_argument("--levels", required=True)
    command.add_argument("--modes", required=True)
    command.add_argument("--corners", required=True)
    command.add_argument("--tolerance", type=float, default=0.5)
    args = parser.parse_args()
    {"write": write, "plant": plant, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
