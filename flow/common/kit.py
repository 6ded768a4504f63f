#!/usr/bin/env python3
"""ASAP7 macro set for the flow.

Variables: FLOW_HOME (installed platform), KIT_DIR (output, default build/kit),
MACROS (macro names to take from the kit, space-separated).
"""

import gzip
import hashlib
import os
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "FF", "TT")
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUPS = ("AO_{vt}_{corner}_nldm_211120",
          "INVBUF_{vt}_{corner}_nldm_220122",
          "OA_{vt}_{corner}_nldm_211120",
          "SIMPLE_{vt}_{corner}_nldm_211120",
          "SEQ_{vt}_{corner}_nldm_220123")
TECH_LEF = "asap7_tech_1x_201209.lef"
DEFAULT_MACROS = "fakeram7_128x64 fakeram_256x128"


def find_liberty(folder, stem):
    for suffix in (".lib", ".lib.gz"):
        path = folder / f"asap7sc7p5t_{stem}{suffix}"
        if path.exists():
            return path
    sys.exit(f"kit: no Liberty for {stem} in {folder}")


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)
    return target


def tcl_list(paths):
    return " ".join(str(path) for path in paths)


def main():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    kit = Path(os.environ.get("KIT_DIR", "build/kit"))
    macros = os.environ.get("MACROS", DEFAULT_MACROS).split()

    # Start from an empty folder so no earlier macro survives
    if kit.exists():
        shutil.rmtree(kit)
    kit.mkdir(parents=True)
    print(f"kit: building {kit}")

    # Copy technology and cell LEFs
    lefs = platform / "lef"
    tech_lef = copy(lefs / TECH_LEF, kit / "lef" / TECH_LEF)
    cell_lefs = {}
    for vt, tag in FLAVOURS.items():
        name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        cell_lefs[vt] = copy(lefs / name, kit / "lef" / name)

    # Copy cell GDS
    cell_gds = {}
    for vt, tag in FLAVOURS.items():
        name = f"asap7sc7p5t_28_{tag}_220121a.gds"
        cell_gds[vt] = copy(platform / "gds" / name, kit / "gds" / name)

    # Unpack Liberty by corner and flavour
    libraries = platform / "lib" / "NLDM"
    cell_libs = {}
    for corner in CORNERS:
        for vt in FLAVOURS:
            for group in GROUPS:
                stem = group.format(vt=vt, corner=corner)
                source = find_liberty(libraries, stem)
                target = kit / "lib" / corner / f"asap7sc7p5t_{stem}.lib"
                cell_libs.setdefault((corner, vt), []).append(copy(source, target))
        print(f"kit: Liberty {corner} for {' '.join(FLAVOURS)}")

    # Take only the named macros
    macro_lefs, macro_libs = [], []
    for macro in macros:
        macro_lefs.append(copy(lefs / f"{macro}.lef", kit / "macros" / f"{macro}.lef"))
        macro_libs.append(copy(libraries / f"{macro}.lib", kit / "macros" / f"{macro}.lib"))
        print(f"kit: macro {macro}")

    # Write the Tcl view of the set
    lines = ["# ASAP7 macro set, written by flow/common/kit.py", ""]
    lines.append(f"set kit(tech_lef) {tech_lef}")
    lines.append(f"set kit(macros) {{{' '.join(macros)}}}")
    lines.append(f"set kit(macro_lefs) {{{tcl_list(macro_lefs)}}}")
    lines.append(f"set kit(macro_libs) {{{tcl_list(macro_libs)}}}")
    for vt in FLAVOURS:
        lines.append(f"set kit(cell_lef,{vt}) {cell_lefs[vt]}")
        lines.append(f"set kit(cell_gds,{vt}) {cell_gds[vt]}")
        for corner in CORNERS:
            lines.append(f"set kit(libs,{corner},{vt}) {{{tcl_list(cell_libs[(corner, vt)])}}}")
    (kit / "kit.tcl").write_text("\n".join(lines) + "\n")

    # Record the content of every file
    manifest = []
    for path in sorted(kit.rglob("*")):
        if path.is_file() and path.name != "manifest.txt":
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            manifest.append(f"{digest}  {path.relative_to(kit)}")
    (kit / "manifest.txt").write_text("\n".join(manifest) + "\n")
    print(f"kit: {len(manifest)} files, manifest written")


if __name__ == "__main__":
    main()
