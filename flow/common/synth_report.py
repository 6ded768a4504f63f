#!/usr/bin/env python3
"""Synthesis cell count.

Variables: KIT_DIR (macro set, default build/kit), BLACK_BOX_LEFS (abstracts
of hardened blocks); arguments: the stat JSON of Yosys and the report to write.
"""

import json
import os
import re
import sys
from pathlib import Path

SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as lines:
            for line in lines:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\w+)$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return sizes


def scan_twin(name):
    for plain, scan in SCAN_TWINS.items():
        if name.startswith(plain):
            return scan + name[len(plain):]
    return None


def main():
    stat_path, report_path = sys.argv[1], sys.argv[2]
    kit = Path(os.environ.get("KIT_DIR", "build/kit"))
    stat = json.loads(Path(stat_path).read_text())
    module = next(iter(stat["modules"].values()))
    counts = dict(module["num_cells_by_type"])

    # Read cell areas and macro outlines
    areas = liberty_areas(sorted((kit / "lib" / "SS").glob("*.lib")))
    macro_sizes = lef_sizes(sorted((kit / "macros").glob("*.lef")))
    block_sizes = lef_sizes(os.environ.get("BLACK_BOX_LEFS", "").split())

    # Count cells by kind
    macros = {name: count for name, count in counts.items() if name in macro_sizes}
    blocks = {name: count for name, count in counts.items() if name in block_sizes}
    unknown = [name for name in counts if "_ASAP7_" not in name and name not in macro_sizes and name not in blocks]
    if unknown:
        sys.exit(f"synth_report: cells outside the kit: {' '.join(unknown)}")
    macro_sizes.update(block_sizes)
    cells = sum(count for name, count in counts.items() if name not in macro_sizes)
    flops = {name: count for name, count in counts.items() if name.startswith(("DFF", "SDF"))}
    gates = sum(count for name, count in counts.items() if name.startswith("ICG"))
    macro_area = sum(macro_sizes[name] * count for name, count in macros.items())
    block_area = sum(block_sizes[name] * count for name, count in blocks.items())
    cell_area = sum(areas[name] * count for name, count in counts.items() if name not in macro_sizes)

    # Add the scan twin of every flip-flop
    scan_delta = 0.0
    for name, count in flops.items():
        twin = scan_twin(name)
        if twin:
            scan_delta += count * (areas[twin] - areas[name])

    lines = [
        f"cells {cells}",
        f"flip_flops {sum(flops.values())}",
        f"clock_gates {gates}",
        f"macros {sum(macros.values())} ({', '.join(f'{count} {name}' for name, count in sorted(macros.items()))})",
        f"blocks {sum(blocks.values())} ({', '.join(f'{count} {name}' for name, count in sorted(blocks.items()))})",
        f"cell_area_um2 {cell_area:.1f}",
        f"cell_area_scan_um2 {cell_area + scan_delta:.1f}",
        f"macro_area_um2 {macro_area:.1f}",
        f"block_area_um2 {block_area:.1f}",
    ]
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(f"synth: {line}" for line in lines))


if __name__ == "__main__":
    main()
