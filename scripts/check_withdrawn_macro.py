#!/usr/bin/env python3
"""Withdrawn macro check.

Every netlist, DEF, LEF, Liberty, LEF or Liberty list and database under the
folders given (default build/) must be free of fakeram_256x64, the shape that
the SRAM release withdrew. Databases are read through openroad, which lists
the masters of every library and instance in them.
"""

import subprocess
import sys
import tempfile
from pathlib import Path

WITHDRAWN = "fakeram_256x64"
TEXT_SUFFIXES = {".v", ".def", ".lef", ".lib"}
LIST_NAMES = {"kit.tcl", "manifest.txt"}

MASTER_LIST = """
read_db $::env(CHECK_DB)
set names {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { lappend names [$master getName] }
}
foreach inst [[ord::get_db_block] getInsts] { lappend names [[$inst getMaster] getName] }
puts "masters [llength [lsort -unique $names]]"
foreach name [lsort -unique $names] { puts "master $name" }
"""


def database_masters(path, script):
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True,
                            timeout=600, env={**__import__("os").environ, "CHECK_DB": str(path)})
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not any(line.startswith("masters ") for line in lines):
        raise RuntimeError(f"openroad could not list the masters of {path}: {result.stderr.strip()[-300:]}")
    return [line.split()[1] for line in lines if line.startswith("master ")]


def main():
    roots = [Path(name) for name in sys.argv[1:]] or [Path("build")]
    for root in roots:
        if not root.is_dir():
            sys.exit(f"check_withdrawn_macro: FAIL, no folder {root}")
    found, checked = [], 0
    files = sorted(path for root in roots for path in root.rglob("*"))

    # Search text views and lists
    for path in files:
        if not path.is_file() or (path.suffix not in TEXT_SUFFIXES and path.name not in LIST_NAMES):
            continue
        checked += 1
        with open(path, errors="replace") as lines:
            for number, line in enumerate(lines, 1):
                if WITHDRAWN in line:
                    found.append(f"{path}:{number}")
                    break
    print(f"check_withdrawn_macro: {checked} netlists, DEFs, LEFs, Liberty files and lists searched")

    # List the masters of every database
    databases = [path for path in files if path.suffix == ".odb"]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MASTER_LIST)
    for path in databases:
        try:
            masters = database_masters(path, script.name)
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"check_withdrawn_macro: FAIL, {error}")
        checked += 1
        print(f"check_withdrawn_macro: {path}: {len(masters)} masters")
        if WITHDRAWN in masters:
            found.append(f"{path} (master {WITHDRAWN})")
    Path(script.name).unlink()

    if checked == 0:
        sys.exit(f"check_withdrawn_macro: FAIL, nothing to check under {' '.join(map(str, roots))}")
    for place in found:
        print(f"check_withdrawn_macro: {WITHDRAWN} in {place}")
    if found:
        sys.exit(f"check_withdrawn_macro: FAIL, {len(found)} files hold {WITHDRAWN}")
    print(f"check_withdrawn_macro: PASS, {checked} files and databases free of {WITHDRAWN}")


if __name__ == "__main__":
    main()
