#!/usr/bin/env python3
"""Hand-off view listing."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

LEVELS = ("dateline_lane", "dateline_top")
WITHDRAWN = b"fakeram_256x64"
failures = []


def say(text):
    print(f"views: {text}", flush=True)


def fail(level, text):
    failures.append(f"{level} {text}")
    say(f"{level}: FAIL {text}")


def kit_corner(kit, corner):
    """Nominal voltage and temperature of the kit's cells at one corner."""
    found = sorted((kit / "lib" / corner).glob("asap7sc7p5t_INVBUF_LVT_*.lib"))
    if not found:
        return None
    text = found[0].read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        return None
    return float(voltage.group(1)), float(temperature.group(1))


def clock_to_output(text):
    """Mean of the first entries of every clock-to-output delay table."""
    means = []
    for block in re.finditer(r"timing_type\s*:\s*(?:rising|falling)_edge;(.*?)\n\s*}\s*\n\s*}", text, re.S):
        for table in re.finditer(r"cell_(?:rise|fall)\([^)]*\)\s*{[^}]*?values\(\"([^\"]*)\"", block.group(1)):
            means.append(float(table.group(1).split(",")[0]))
    return sum(means) / len(means) if means else None


def holds_withdrawn(path):
    """Whether the file names the withdrawn macro anywhere, GDS cell names included."""
    tail = b""
    with path.open("rb") as stream:
        while chunk := stream.read(1 << 24):
            if WITHDRAWN in tail + chunk:
                return True
            tail = chunk[-len(WITHDRAWN):]
    return False


def body_digest(path):
    """Digest of a SPEF without its date line."""
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def check_liberty(level, path, corner, nominal):
    text = path.read_text(errors="replace")
    header = re.search(r"library\s*\(\s*\"?([\w]+)\"?\s*\)", text)
    cell = re.search(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    pins = len(re.findall(r"^\s*pin\s*\(", text, re.M))
    buses = len(re.findall(r"^\s*bus\s*\(", text, re.M))
    if not header or header.group(1) != f"{level}_{corner}":
        fail(level, f"{path.name} has library {header.group(1) if header else 'none'}, not {level}_{corner}")
    if not cell or cell.group(1) != level:
        fail(level, f"{path.name} has cell {cell.group(1) if cell else 'none'}, not {level}")
    if nominal is None:
        fail(level, f"no kit Liberty to read the {corner} corner from")
    elif not voltage or not temperature or (float(voltage.group(1)), float(temperature.group(1))) != nominal:
        fail(level, f"{path.name} is not at {nominal[0]} V, {nominal[1]} C")
    delay = clock_to_output(text)
    if delay is None:
        fail(level, f"{path.name} has no clock-to-output arc")
    return f"{pins} pins, {buses} buses, clock to output {delay or 0:.1f} ps at the smallest load", delay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--extraction", default="build/signoff",
                        help="folder of the sign-off command's runs, compared with the parasitics when present")
    args = parser.parse_args()
    views = Path(args.views)
    kit = Path(args.kit)
    corners = args.corners.split()
    modes = args.modes.split()
    total = 0
    count = 0

    for level in LEVELS:
        folder = views / level
        say(f"{level}: {folder}")
        expected = [(f"{level}.gds", "layout", ""), (f"{level}.lef", "abstract", ""), (f"{level}.v", "netlist", "")]
        expected += [(f"{level}_{corner}.lib", "liberty", corner) for corner in corners]
        expected += [(f"{level}_{corner}.spef", "parasitics", corner) for corner in corners]
        expected += [(f"{level}.{mode}.{corner}.sdc", "constraints", f"{mode} {corner}")
                     for mode in modes for corner in corners]
        delays = {}
        digests = {}

        for name, kind, tag in expected:
            path = folder / name
            if not path.is_file():
                fail(level, f"{kind} {tag} missing: {path}".replace("  ", " "))
                continue
            size = path.stat().st_size
            if size == 0:
                fail(level, f"{kind} {tag} empty: {path}".replace("  ", " "))
                continue
            count += 1
            total += size
            note = ""
            if holds_withdrawn(path):
                fail(level, f"{name} names the withdrawn {WITHDRAWN.decode()}")

            # Check each kind by its own header
            if kind == "layout":
                with path.open("rb") as stream:
                    head = stream.read(4)
                if head != b"\x00\x06\x00\x02":
                    fail(level, f"{name} does not start with a GDS header")
            elif kind == "abstract":
                text = path.read_text(errors="replace")
                if f"MACRO {level}" not in text or f"END {level}" not in text:
                    fail(level, f"{name} has no MACRO {level}")
                note = f"{len(re.findall(r'^  PIN ', text, re.M))} pins"
            elif kind == "netlist":
                with path.open(errors="replace") as stream:
                    head = stream.read(4096)
                if f"module {level} " not in head and f"module {level}(" not in head:
                    fail(level, f"{name} does not define module {level}")
            elif kind == "liberty":
                note, delays[tag] = check_liberty(level, path, tag, kit_corner(kit, tag))
            elif kind == "parasitics":
                with path.open(errors="replace") as stream:
                    head = stream.read(2048)
                if f'*DESIGN "{level}"' not in head:
                    fail(level, f"{name} is not the extraction of {level}")
                digests[tag] = body_digest(path)
                reference = Path(args.extraction) / level / "parasitics" / f"{tag}.spef"
                if reference.is_file():
                    same = body_digest(reference) == digests[tag]
                    note = f"{'same wires as' if same else 'differs from'} {reference}"
            elif kind == "constraints":
                text = path.read_text(errors="replace")
                if "create_clock" not in text:
                    fail(level, f"{name} creates no clock")
                if re.search(r"^\s*(source|set \w+ \[)|at_mean_arrival|\{\*\}", text, re.M):
                    fail(level, f"{name} holds Tcl beyond SDC, such as source or at_mean_arrival")
                note = ", ".join(sorted(set(re.findall(r"create_(?:generated_)?clock -name (\w+)", text))))
            label = f"{kind} {tag}".strip()
            say(f"{level}: {label:16} {name:28} {size:>13,} bytes  {note}".rstrip())

        # Each corner's model must be its own: slower at SS than at TT, and at TT than at FF
        ordered = [delays.get(corner) for corner in ("SS", "TT", "FF")]
        if all(value is not None for value in ordered) and not ordered[0] > ordered[1] > ordered[2]:
            fail(level, "clock-to-output is not slower at SS than at TT and FF: " +
                 ", ".join(f"{value:.1f}" for value in ordered) + " ps; were several corners loaded?")

    if failures:
        print(f"FAIL views {len(failures)} faults: {'; '.join(failures)}")
        return 1
    print(f"PASS views {count} files, {total / 1e6:,.1f} MB in {views}, Liberty and parasitics at {' '.join(corners)}, "
          f"constraints of {' '.join(modes)}, none naming {WITHDRAWN.decode()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
