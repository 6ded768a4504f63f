#!/usr/bin/env python3
"""Content stamp.

Arguments: the stamp file, then input files, then optionally -- and settings
that the stage also depends on. The stamp is rewritten only when the hash of
those contents changes, so make redoes a stage only for a change of content.
"""

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    rest = sys.argv[2:]
    files, settings = (rest[:rest.index("--")], rest[rest.index("--") + 1:]) if "--" in rest else (rest, [])

    # Hash names and contents of the inputs, then the settings
    digest = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # Write only on a change
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
