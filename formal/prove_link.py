#!/usr/bin/env python3
# Proof of the fragment link against a changed word base wrap

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LINK = ROOT / "rtl/lane/dl_link.sv"
MITER = ROOT / "formal/dl_link_miter.sv"
SCRIPT = ROOT / "formal/dl_link.ys"
SOURCES = [ROOT / "tb/reset/icg_model.sv", ROOT / "rtl/common/dl_clock_gate.sv", ROOT / "rtl/lane/dl_packer.sv", LINK]
HEADER = "module dl_link #("
WRAP = "word_base <= base_raw >= WORD_SIZE ?"


class Failure(Exception):
    pass


def say(text):
    print(f"prove_link: {text}", flush=True)


def changed_copy(wrap, path):
    """Write dl_link as dl_link_changed with the word base wrapping at `wrap`."""
    text = LINK.read_text()
    for pattern in (HEADER, WRAP):
        if text.count(pattern) != 1:
            raise Failure(f"{LINK.relative_to(ROOT)} holds '{pattern}' {text.count(pattern)} times, not once")
    text = text.replace(HEADER, "module dl_link_changed #(").replace(WRAP, f"word_base <= base_raw >= 9'd{wrap} ?")
    path.write_text(text)


def run(command, log, limit, folder):
    say(f"running {Path(command[0]).name}, log {log}")
    began = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=limit, cwd=folder).returncode
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"time-out after {limit} s in {Path(command[0]).name}")
    say(f"{Path(command[0]).name} finished in {time.time() - began:.1f} s")
    return code


def assertion_lines(dump, names):
    """Miter source line of each AIGER output, from the dump of the $assert cells."""
    place = {}
    source = None
    for line in Path(dump).read_text().splitlines():
        found = re.match(r'\s*attribute \\src "[^"]*dl_link_miter\.sv:(\d+)', line)
        if found:
            source = found.group(1)
        found = re.match(r"\s*cell \$assert (\S+)", line)
        if found:
            place[found.group(1)] = source
    return [place.get(name[-1], "?") for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrap", type=int, default=210, help="base_raw value at which the changed copy wraps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=300, help="seconds for each tool")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the changed copy and the miter model
    changed = work / "dl_link_changed.sv"
    changed_copy(args.wrap, changed)
    say(f"wrote {changed}, word base wrapping at {args.wrap}")
    files = " ".join(str(path) for path in SOURCES + [changed, MITER])
    commands = (f"read_slang --top dl_link_miter {files}; script {SCRIPT}; "
                f"tee -q -o {work}/asserts.txt dump t:$assert; "
                f"write_aiger -zinit -ywmap {work}/miter.ywa {work}/miter.aig")
    if run(["yosys", "-q", "-p", commands], work / "model.log", args.limit, ROOT):
        raise Failure(f"yosys failed, see {work}/model.log")
    outputs = json.loads((work / "miter.ywa").read_text())["asserts"]
    lines = assertion_lines(work / "asserts.txt", outputs)
    say(f"miter has {len(outputs)} assertions")
    if not outputs:
        raise Failure("the miter model holds no assertion")

    # Prove every assertion with ABC's sequential prover, which leaves an undecided miter in its folder
    proof = work / "proof.log"
    run(["yosys-abc", "-c", "read_aiger miter.aig; fold; strash; print_stats; dprove -v"], proof, args.limit, work)
    text = proof.read_text()
    if "Networks are equivalent" in text:
        say(f"PASS: dl_link and its copy wrapping at {args.wrap} give equal outputs in every step")
        return 0
    found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if found:
        index, frame = int(found.group(1)), int(found.group(2))
        say(f"FAIL: the assertion at dl_link_miter.sv line {lines[index]} fails in step {frame}")
        return 1
    raise Failure(f"the proof is undecided, see {proof}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(f"FAIL: {error}")
        sys.exit(1)
