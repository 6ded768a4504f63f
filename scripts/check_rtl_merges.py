#!/usr/bin/env python3
# Proof of the top's netlist against the RTL

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "dateline_top"
FAULTS = ("pair",)
BLACK_BOXES = ("dateline_lane", "ICGx1_ASAP7_75t_L")
FLIP_FLOPS = ("DFFHQNx1_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_L", "DFFHQNx3_ASAP7_75t_L")
ICG_BOX = """(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
"""


class Failure(Exception):
    pass


def say(text):
    print(f"check_rtl_merges: {text}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path


def start_yosys(script, log):
    try:
        return subprocess.Popen(["yosys", "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT)
    except FileNotFoundError:
        raise Failure("yosys is not installed")


def yosys(script, text, log, deadline):
    """Run one Yosys script with its log; fail on an error or at the deadline."""
    Path(script).write_text(text)
    say(f"running yosys {Path(script).name}, log {log}")
    process = start_yosys(script, log)
    try:
        code = process.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise Failure(f"time-out in {Path(script).name}")
    if code:
        raise Failure(f"yosys {Path(script).name} failed; {first_error(log)}")


def first_error(log):
    lines = [line for line in Path(log).read_text(errors="replace").splitlines() if "ERROR" in line]
    return lines[0].strip() if lines else f"see {log}"


def kit_libraries():
    """The slow LVT Liberty files, the only ones that synthesis maps to."""
    text = need("build/kit/kit.tcl").read_text()
    found = re.search(r"set kit\(libs,SS,LVT\) \{([^}]*)\}", text)
    if not found:
        raise Failure("build/kit/kit.tcl lists no SS LVT Liberty")
    return [str(need(name)) for name in found.group(1).split()]


def escape(name):
    return "\\" + name + " "


def read_module(path):
    return json.loads(Path(path).read_text())["modules"][DESIGN]


def bit_names(module, private=False):
    """Every name of every bit of a Yosys JSON module, by bit."""
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") and not private:
            continue
        for index, bit in enumerate(net["bits"]):
            names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
    return names


def name_bits(module):
    bits = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            bits[name if len(net["bits"]) == 1 else f"{name}[{index}]"] = bit
    return bits


def drivers_of(module):
    drivers = {}
    for cell, entry in module["cells"].items():
        for port, signal in entry["connections"].items():
            if entry.get("port_directions", {}).get(port) == "output":
                for bit in signal:
                    drivers[bit] = cell
    return drivers


def flop_inputs(module, drivers, is_flop, bits):
    """The flip-flops that a signal reads through logic."""
    found, stack, seen = set(), list(bits), set()
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        cell = drivers.get(bit)
        if cell is None:
            continue
        entry = module["cells"][cell]
        if is_flop(entry["type"]):
            found.add(cell)
            continue
        for port, signal in entry["connections"].items():
            if entry.get("port_directions", {}).get(port) == "input":
                stack.extend(signal)
    return found


def read_encodings(path):
    """Each recoded state machine's RTL code and one-hot code of every state."""
    machines, current = {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == [".fsm"]:
            current = machines.setdefault(words[2].lstrip("\\"), [])
        elif words[:1] == [".map"]:
            if words[2].count("1") != 1 or set(words[2]) - {"1", "-"}:
                raise Failure(f"a state machine was recoded to {words[2]}, which is not one-hot")
            current.append((words[1], words[2]))
    return machines


def one_hot(codes):
    """The RTL code held by each one-hot flip-flop, by its bit."""
    width = len(codes[0][1])
    return {width - 1 - pattern.index("1"): code for code, pattern in codes}


def netlist_flops(text):
    """Flip-flop instances: text span, instance, base name (None if unnamed) and pin nets."""
    flops = []
    for found in re.finditer(r"^\s*(DFF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
        name = found.group(2)
        flops.append({"span": found.span(), "cell": found.group(1), "instance": name,
                      "base": name[1:].split("$")[0] if name.startswith("\\") else None,
                      "pins": {pin: net.strip() + " " for pin, net in pins.items()}})
    return flops


def read_rtl(work, files, lane_lib, deadline):
    """Elaborate the RTL as the reference, and once more through the flow's generic synthesis."""
    box = work / "icg_box.v"
    box.write_text(ICG_BOX)
    macros = " ".join(str(need(f"build/kit/macros/{name}.lib")) for name in ("fakeram7_128x64", "fakeram_256x128"))
    adders = need(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/common/lcu_kogge_stone.v")

    # Repeat the generic steps of flow/common/synth.tcl up to the naming of flip-flops, because the netlist keeps
    # only one name for registers that synthesis merged. If that script changes, these steps must follow it.
    text = f"""read_verilog {box}
read_liberty -lib {lane_lib} {macros}
read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories --top {DESIGN} {' '.join(files)}
hierarchy -check -top {DESIGN}
design -save rtl

proc
flatten
splitnets
opt_clean
write_json {work}/gold.json

design -load rtl
synth -flatten -top {DESIGN} -run :fine -encfile {work}/fsm.enc -extra-map {adders}
synth -top {DESIGN} -run fine: -noabc -extra-map {adders}
chformal -remove
splitnets
write_json {work}/replay.json
"""
    yosys(work / "rtl.ys", text, work / "rtl.log", deadline)


def read_gate_cells(work, netlist, libraries, lane_lib, deadline):
    """The netlist with its cells as black boxes, to trace what each flip-flop reads."""
    text = f"""read_verilog {work}/icg_box.v
read_liberty -lib {lane_lib} {' '.join(libraries)}
read_verilog {netlist}
hierarchy -top {DESIGN}
write_json {work}/gate_cells.json
"""
    yosys(work / "gate_cells.ys", text, work / "gate_cells.log", deadline)


def find_pairs(work, flops):
    """Give each RTL register bit its counterpart: a flip-flop of one of its names, the flip-flop that holds it as a
    merged copy, a constant, a recoded state machine, or nothing where synthesis removed it."""
    gold = read_module(work / "gold.json")
    replay = read_module(work / "replay.json")
    machines = read_encodings(work / "fsm.enc") if (work / "fsm.enc").is_file() else {}
    named = {flop["base"]: flop for flop in flops if flop["base"]}
    unnamed = [flop for flop in flops if not flop["base"]]
    for flop in flops:
        if flop["cell"] not in FLIP_FLOPS:
            raise Failure(f"flip-flop {flop['instance']} is a {flop['cell']}, not a rising-edge DFFHQN")

    # Collect the register bits with their names, state, next state and clock
    gold_names = bit_names(gold)
    wires = {name for name, net in gold["netnames"].items() if len(net["bits"]) == 1 and not net.get("hide_name")}
    registers = []
    for cell, entry in gold["cells"].items():
        if entry["type"] == "$dff":
            if int(entry["parameters"]["CLK_POLARITY"], 2) != 1:
                raise Failure(f"RTL register {cell} is clocked on the falling edge")
            for state, following in zip(entry["connections"]["Q"], entry["connections"]["D"]):
                names = frozenset(gold_names.get(state, []))
                if not names & wires:
                    raise Failure(f"RTL register {cell} has a bit without a wire name")
                registers.append({"names": names, "label": min(names & wires), "state": state, "next": following,
                                  "clock": entry["connections"]["CLK"][0]})
        elif re.search(r"ff|latch|\$sr$|\$mem", entry["type"]):
            raise Failure(f"the RTL holds a {entry['type']} cell ({cell}), which this proof does not pair")

    # Mark the bits of recoded state machines
    for register in registers:
        for name in register["names"] & wires:
            found = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if found and found.group(1) in machines:
                register.update(kind="machine", machine=found.group(1), index=int(found.group(2)), label=name)

    # Pair by name, then look the rest up in the replay
    replay_names, replay_bits = bit_names(replay), name_bits(replay)
    for register in registers:
        if register.get("kind"):
            continue
        common = sorted(register["names"] & named.keys())
        bits = {replay_bits[name] for name in register["names"] if name in replay_bits}
        bit = bits.pop() if len(bits) == 1 else None
        holders = sorted(set(replay_names.get(bit, [])) & named.keys()) if isinstance(bit, int) else []
        if common:
            register.update(kind="flop", partner=common[0])
        elif bit in ("0", "1"):
            register.update(kind="constant", value=bit)
        elif len(holders) == 1:
            register.update(kind="merged", partner=holders[0])
        else:
            register.update(kind="removed")

    # Check that every flip-flop has its RTL register
    machine_bits = {register["label"] for register in registers if register["kind"] == "machine"}
    copies = match_unnamed(work, replay, unnamed, named, machine_bits) if unnamed else {}
    partners = {register["partner"] for register in registers if register["kind"] in ("flop", "merged")}
    lonely = sorted(set(named) - partners - {name for name in named if re.sub(r"\[\d+\]$", "", name) in machines})
    if lonely:
        raise Failure(f"{len(lonely)} netlist flip-flops have no RTL register, first {', '.join(lonely[:5])}")
    return {"registers": registers, "machines": machines, "copies": copies, "named": named, "valid": []}


def match_unnamed(work, replay, unnamed, named, machine_bits):
    """Take each unnamed flip-flop as the replay's unnamed copy of a state machine bit (the old state that the
    machine keeps for other logic) whose flip-flop inputs overlap its own most; the proof checks the choice."""
    gate = read_module(work / "gate_cells.json")
    gate_drivers = drivers_of(gate)
    gate_names = {flop["instance"].lstrip("\\"): flop["base"] for flop in named.values()}
    replay_names, replay_private = bit_names(replay), bit_names(replay, private=True)
    replay_drivers = drivers_of(replay)

    # List the replay's unnamed flip-flops that copy a state machine bit
    candidates = {}
    for cell, entry in replay["cells"].items():
        bit = entry["connections"].get("Q", [None])[0]
        if "DFF" not in entry["type"] or replay_names.get(bit):
            continue
        for name in replay_private.get(bit, []):
            if "\\" in name and name.rsplit("\\", 1)[-1] in machine_bits:
                candidates[cell] = name.rsplit("\\", 1)[-1]
    if len(candidates) != len(unnamed):
        raise Failure(f"the netlist has {len(unnamed)} unnamed flip-flops and the replay {len(candidates)} "
                      "unnamed copies of state machine bits")

    # Score each pairing by the named flip-flops that both read
    reads = {}
    for cell in candidates:
        cells = flop_inputs(replay, replay_drivers, lambda kind: "DFF" in kind,
                            replay["cells"][cell]["connections"]["D"])
        reads[cell] = {name for other in cells
                       for name in replay_names.get(replay["cells"][other]["connections"]["Q"][0], []) if name in named}
    copies, taken = {}, set()
    for flop in unnamed:
        cells = flop_inputs(gate, gate_drivers, lambda kind: kind.startswith("DFF"),
                            gate["cells"][flop["instance"]]["connections"]["D"])
        own = {gate_names.get(cell) for cell in cells} - {None}
        scores = sorted(((len(own & reads[cell]) / max(1, len(own | reads[cell])), cell) for cell in candidates),
                        reverse=True)
        best, cell = scores[0]
        if cell in taken or (len(scores) > 1 and scores[1][0] == best):
            raise Failure(f"no single copy in the replay matches the unnamed flip-flop {flop['instance']}")
        taken.add(cell)
        copies[flop["instance"]] = candidates[cell]
        say(f"unnamed flip-flop {flop['instance']} taken as a copy of {candidates[cell]} ({best:.0%} of its "
            "inputs shared)")
    return copies


def plant(found):
    """Exchange the flip-flops of the first two registers paired by name."""
    paired = sorted((register["label"], register) for register in found["registers"] if register["kind"] == "flop")
    if len(paired) < 2:
        raise Failure("fault: fewer than two registers paired by name")
    register = paired[0][1]
    other = next((entry for _, entry in paired[1:] if entry["partner"] != register["partner"]), None)
    if other is None:
        raise Failure("fault: every register has the same flip-flop")
    say(f"fault: {register['label']} paired with {other['partner']} and {other['label']} with {register['partner']}")
    register["partner"], other["partner"] = other["partner"], register["partner"]


def cut_gold(work, found):
    """Cut the RTL at every register: its state becomes an input and its next state and clock outputs, named after
    its point. A merged copy reads its partner's state and a constant register its value."""
    design = json.loads((work / "gold.json").read_text())
    module = design["modules"][DESIGN]
    module["cells"] = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$dff"}
    ports = module["ports"]
    registers = found["registers"]
    free_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def add_cell(kind, connections, **widths):
        nonlocal free_bit
        if kind != "$assume":
            connections = {**connections, "Y": [free_bit]}
        module["cells"][f"$check_rtl_merges${free_bit}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {name: format(value, "032b") for name, value in widths.items()},
            "port_directions": {port: "output" if port == "Y" else "input" for port in connections},
            "connections": connections}
        free_bit += 1
        return free_bit - 1

    def equals(bits, code):
        return add_cell("$eq", {"A": bits, "B": list(reversed(code))}, A_SIGNED=0, A_WIDTH=len(bits), B_SIGNED=0,
                        B_WIDTH=len(bits), Y_WIDTH=1)

    def holds_a_state(bits, codes):
        matches = [equals(bits, code) for code, _ in codes]
        return add_cell("$reduce_or", {"A": matches}, A_SIGNED=0, A_WIDTH=len(matches), Y_WIDTH=1)

    def output(name, bit):
        ports[name] = {"direction": "output", "bits": [bit]}

    # Give each point one input, taken by the register of its own name where there is one
    replace, owners = {}, {}
    for register in sorted(registers, key=lambda entry: entry["kind"] != "flop"):
        if register["kind"] in ("flop", "merged"):
            owner = owners.setdefault(register["partner"], register["state"])
            if owner != register["state"]:
                replace[register["state"]] = owner
        elif register["kind"] == "constant":
            replace[register["state"]] = register["value"]
    for point, bit in owners.items():
        ports[point + "$state"] = {"direction": "input", "bits": [bit]}

    # Add each register's outputs
    copied = set(found["copies"].values())
    for register in registers:
        kind, point = register["kind"], register.get("partner") if register["kind"] == "flop" else register["label"]
        if kind in ("flop", "merged") or (kind == "machine" and point in copied):
            output(point + "$next", register["next"])
            output(point + "$clock", register["clock"])
        elif kind == "constant":
            output(point + "$next", register["next"])
        elif kind == "removed":
            ports[point + "$free"] = {"direction": "input", "bits": [register["state"]]}
        if kind == "machine":
            ports[point + "$state"] = {"direction": "input", "bits": [register["state"]]}

    # Compare each one-hot flip-flop with the RTL's next state. Assume that the machine holds one of its states and
    # prove that it keeps to them, because the one-hot flip-flops cannot hold a code that the RTL never uses.
    for machine, codes in found["machines"].items():
        bits = {register["index"]: register for register in registers
                if register["kind"] == "machine" and register["machine"] == machine}
        width = len(codes[0][0])
        state = [bits[index]["state"] for index in range(width)]
        following = [bits[index]["next"] for index in range(width)]
        for index, code in one_hot(codes).items():
            if f"{machine}[{index}]" in found["named"]:
                output(f"{machine}$state[{index}]$next", equals(following, code))
                output(f"{machine}$state[{index}]$clock", bits[0]["clock"])
        if len(codes) < 2 ** width:
            add_cell("$assume", {"A": [holds_a_state(state, codes)], "EN": ["1"]})
            output(f"{machine}$valid$next", holds_a_state(following, codes))
            found["valid"].append(machine)

    # Join each merged copy to its partner's state and each constant register to its value
    for cell in module["cells"].values():
        cell["connections"] = {port: [replace.get(bit, bit) for bit in bits] for port, bits in
                               cell["connections"].items()}
    for net in list(module["netnames"].values()) + list(ports.values()):
        net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]
    path = work / "gold_cut.json"
    path.write_text(json.dumps(design))
    return path, {name for name in ports if "$" in name}


def cut_gate(work, found, text):
    """Cut the netlist at every flip-flop the same way, with the same point names."""
    copies, machines = found["copies"], found["machines"]
    inputs, outputs, extra = [], [], []

    def cut(flop, state, point):
        outputs.extend([point + "$next", point + "$clock"])
        extra.extend([f"  assign {escape(point + '$next')}= {flop['pins']['D']};",
                      f"  assign {escape(point + '$clock')}= {flop['pins']['CLK']};",
                      f"  assign {flop['pins']['QN']}= ~({state});"])

    # Replace each flip-flop by its point; the kit's DFFHQN stores D and drives its complement on QN
    pieces, cursor = [], 0
    for flop in netlist_flops(text):
        start, end = flop["span"]
        pieces.append(text[cursor:start])
        cursor = end
        base = flop["base"]
        machine = re.sub(r"\[\d+\]$", "", base) if base else None
        if flop["instance"] in copies:
            cut(flop, escape(copies[flop["instance"]] + "$state"), copies[flop["instance"]])
        elif machine in machines:
            index = int(re.search(r"\[(\d+)\]$", base).group(1))
            code = one_hot(machines[machine])[index]
            bits = ", ".join(escape(f"{machine}[{bit}]$state") for bit in reversed(range(len(code))))
            cut(flop, f"{{{bits}}} == {len(code)}'b{code}", f"{machine}$state[{index}]")
        else:
            inputs.append(base + "$state")
            cut(flop, escape(base + "$state"), base)
    pieces.append(text[cursor:])
    text = "".join(pieces)

    # Add the RTL's merged copies, constant and removed registers, and state machine bits
    for register in found["registers"]:
        kind, label = register["kind"], register["label"]
        if kind == "merged":
            outputs.extend([label + "$next", label + "$clock"])
            extra.extend([f"  assign {escape(label + '$next')}= {escape(register['partner'] + '$next')};",
                          f"  assign {escape(label + '$clock')}= {escape(register['partner'] + '$clock')};"])
        elif kind == "constant":
            outputs.append(label + "$next")
            extra.append(f"  assign {escape(label + '$next')}= 1'b{register['value']};")
        elif kind == "removed":
            inputs.append(label + "$free")
        elif kind == "machine":
            inputs.append(label + "$state")
    for machine in found["valid"]:
        outputs.append(machine + "$valid$next")
        extra.append(f"  assign {escape(machine + '$valid$next')}= 1'b1;")

    # Declare the new ports
    header = re.search(r"^module\s+" + DESIGN + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Failure(f"no module {DESIGN} in the netlist")
    names = inputs + outputs
    declarations = [f"  input {escape(name)};" for name in inputs] + [f"  output {escape(name)};" for name in outputs]
    text = (text[:header.end(1)] + ", " + ", ".join(escape(name) for name in names) + text[header.end(1):header.end()]
            + "\n" + "\n".join(declarations) + text[header.end():])
    head, _, tail = text.rpartition("endmodule")
    path = work / "gate_cut.v"
    path.write_text(head + "\n".join(extra) + "\nendmodule" + tail)
    return path, set(names)


def prepare(work, gold, gate, libraries, lane_lib, deadline):
    """Compare the two cut designs by port names only, with the black boxes joined by instance name."""
    boxes = " ".join(f"t:{name}" for name in BLACK_BOXES)
    unions = "%u " * len(BLACK_BOXES)
    text = f"""read_json {gold}
rename -hide w:*
rename {DESIGN} gold
design -stash gold

read_verilog {work}/icg_box.v
read_liberty -lib {lane_lib}
read_liberty -ignore_miss_func {' '.join(libraries)}
read_verilog {gate}
hierarchy -top {DESIGN}
flatten
opt_clean -purge
select -assert-none t:* t:$* {boxes} {unions}%d
rename -hide w:*
rename {DESIGN} gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog {work}/icg_box.v
read_liberty -lib {lane_lib}
equiv_make gold gate equiv
hierarchy -top equiv
tee -q -o {work}/unpaired_boxes.txt select -list {boxes} %u n:*_gold n:*_gate %u %i
select -assert-none {boxes} %u n:*_gold n:*_gate %u %i
select -assert-none t:$dff t:$_DFF_* t:$_DLATCH_* %u %u
select -write {work}/points.sel t:$equiv
write_rtlil {work}/equiv.il
"""
    yosys(work / "prepare.ys", text, work / "prepare.log", deadline)

    # Fail on a net that neither side drives, because the proof would take it as 0
    undriven = [line for line in (work / "prepare.log").read_text().splitlines() if "Setting undriven nets" in line]
    if undriven:
        raise Failure(f"{len(undriven)} undriven nets in the comparison, first {undriven[0].split(': ')[-1]}")


def split_points(work, parts):
    points = [line for line in (work / "points.sel").read_text().splitlines() if line.strip()]
    if not points:
        raise Failure("the comparison has no points")
    size = -(-len(points) // parts)
    files = []
    for number in range(0, len(points), size):
        path = work / f"part{len(files)}.sel"
        path.write_text("\n".join(points[number:number + size]) + "\n")
        files.append(path)
    return len(points), files


def prove(work, files, threads, deadline):
    """Prove each part's points in its own Yosys, a few at a time."""
    waiting = list(enumerate(files))
    running, results = {}, {}
    started = last_report = time.time()
    try:
        while waiting or running:
            while waiting and len(running) < threads:
                number, selection = waiting.pop(0)
                status = work / f"part{number}.status"
                status.unlink(missing_ok=True)
                script = work / f"part{number}.ys"
                script.write_text(f"""read_rtlil {work}/equiv.il
select -read {selection}
select -set points %
select -add t:$assume
equiv_simple -set-assumes
tee -q -o {status} equiv_status @points
""")
                running[number] = (start_yosys(script, work / f"part{number}.log"), time.time())
            for number, (process, begun) in list(running.items()):
                code = process.poll()
                if code is None:
                    continue
                del running[number]
                results[number] = read_status(work, number, code)
                say(f"part {number + 1} of {len(files)}: {results[number][0]} of {results[number][1]} points "
                    f"proven in {time.time() - begun:.0f} s")
            if time.time() > deadline:
                raise Failure(f"time-out with {len(waiting) + len(running)} of {len(files)} parts unproven")
            if running and time.time() - last_report > 60:
                last_report = time.time()
                say(f"{len(results)} of {len(files)} parts done after {time.time() - started:.0f} s")
            time.sleep(1)
    finally:
        # Stop the parts still running after a failure
        for process, _ in running.values():
            process.kill()
            process.wait()
    return results


def read_status(work, number, code):
    """Proven and total points of one part; a part without a verdict fails."""
    status = work / f"part{number}.status"
    if code or not status.is_file():
        raise Failure(f"part {number + 1} did not finish; {first_error(work / f'part{number}.log')}")
    text = status.read_text()
    total = re.search(r"Found (\d+) \$equiv cells", text)
    unproven = re.search(r"(\d+) are unproven", text)
    if not total or not (unproven or "Equivalence successfully proven" in text):
        raise Failure(f"part {number + 1} has no verdict in {status}")
    total = int(total.group(1))
    return total - (int(unproven.group(1)) if unproven else 0), total


def unproven_names(work, parts, deadline):
    """Names of the unproven points; a point at a black box input is named after the instance."""
    names, cells = [], {}
    for number in range(parts):
        for line in (work / f"part{number}.status").read_text().splitlines():
            found = re.match(r"\s*Unproven \$equiv (\S+): (\S+)", line)
            if found:
                name = re.sub(r"_gold$", "", found.group(2)).lstrip("\\")
                names.append(name)
                if name.startswith("$") and len(cells) < 5:
                    cells[name] = found.group(1)
    if cells:
        boxes = " ".join(f"t:{name}" for name in BLACK_BOXES) + " %u" * (len(BLACK_BOXES) - 1)
        queries = [f"tee -q -o {work}/unproven{number}.txt select -list equiv/{cell} %co1:+[Y] %co1 {boxes} %i"
                   for number, cell in enumerate(cells.values())]
        yosys(work / "unproven.ys", "\n".join([f"read_rtlil {work}/equiv.il", *queries]) + "\n",
              work / "unproven.log", deadline)
        for number, name in enumerate(cells):
            found = (work / f"unproven{number}.txt").read_text().split()
            if found:
                names[names.index(name)] = f"an input of {found[0].split('/', 1)[-1]}"
    return names


def report_pairs(found):
    kinds = collections.Counter(register["kind"] for register in found["registers"])
    say(f"{len(found['registers'])} RTL register bits: {kinds['flop']} paired by name, {kinds['merged']} merged "
        f"into another flip-flop, {kinds['constant']} constant, {kinds['machine']} in {len(found['machines'])} "
        f"recoded state machines, {kinds['removed']} removed by synthesis and left free")
    for register in sorted(found["registers"], key=lambda entry: entry["label"]):
        if register["kind"] == "merged":
            say(f"merged: {register['label']} is held by {register['partner']}")
    groups = collections.Counter((register["kind"], re.sub(r"\[\d+\]$", "", register["label"]),
                                  register.get("value")) for register in found["registers"]
                                 if register["kind"] in ("constant", "removed"))
    for (kind, stem, value), count in sorted(groups.items()):
        say(f"constant: {stem}, {count} bits at {value}" if kind == "constant" else f"removed: {stem}, {count} bits")
    for machine, codes in found["machines"].items():
        say(f"recoded: {machine}, {len(codes)} states on {len(codes[0][1])} one-hot flip-flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=f"build/{DESIGN}/synth.v")
    parser.add_argument("--lane-lib", default="build/dateline_lane/views/dateline_lane_SS.lib")
    parser.add_argument("--work", default="build/scratch_checks/rtl_merges")
    parser.add_argument("--threads", type=int, default=4, help="Yosys processes at a time")
    parser.add_argument("--parts", type=int, default=16, help="parts of the comparison, proven separately")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the whole check")
    parser.add_argument("--fault", choices=FAULTS, help="plant a wrong pairing of two registers, which must fail")
    args = parser.parse_args()

    os.chdir(ROOT)
    started = time.time()
    deadline = started + args.timeout
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        # Check the inputs
        netlist = need(args.netlist)
        lane_lib = need(args.lane_lib)
        libraries = kit_libraries()
        files = sorted(str(path) for folder in ("rtl/common", "rtl/top") for path in Path(folder).glob("*.sv"))
        if not files:
            raise Failure("no RTL under rtl/common and rtl/top")
        say(f"{netlist} against {len(files)} RTL files, {args.threads} threads")

        # Pair the registers
        read_rtl(work, files, lane_lib, deadline)
        text = netlist.read_text()
        flops = netlist_flops(text)
        if any(not flop["base"] for flop in flops):
            read_gate_cells(work, netlist, libraries, lane_lib, deadline)
        found = find_pairs(work, flops)
        report_pairs(found)
        if args.fault:
            plant(found)

        # Cut both sides at their registers
        gold, gold_ports = cut_gold(work, found)
        gate, gate_ports = cut_gate(work, found, text)
        if gold_ports != gate_ports:
            odd = sorted(gold_ports ^ gate_ports)
            raise Failure(f"the cut RTL and netlist differ in {len(odd)} ports, first {', '.join(odd[:5])}")
        prepare(work, gold, gate, libraries, lane_lib, deadline)
        total, parts = split_points(work, args.parts)
        states = sum(1 for name in gold_ports if name.endswith("$next"))
        clocks = sum(1 for name in gold_ports if name.endswith("$clock"))
        say(f"{total} points: {states} next states, {clocks} clocks, and the outputs and black box inputs")

        # Prove every point
        results = prove(work, parts, args.threads, deadline)
        proven = sum(result[0] for result in results.values())
        counted = sum(result[1] for result in results.values())
        if counted != total:
            raise Failure(f"the parts hold {counted} of {total} points")
        if proven != total:
            names = unproven_names(work, len(parts), deadline)
            raise Failure(f"{total - proven} of {total} points unproven, first {', '.join(names[:5])}")

        # Fail on any register that synthesis merged, made constant, recoded or removed, because the RTL holds one
        # register for each value and every one of them must keep its own flip-flop
        lost = sorted(register["label"] for register in found["registers"] if register["kind"] != "flop")
        if lost:
            raise Failure(f"the netlist equals the RTL, but {len(lost)} RTL register bits have no flip-flop of their "
                          f"own, first {', '.join(lost[:5])}")
    except Failure as error:
        print(f"FAIL check-rtl-merges {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL check-rtl-merges {type(error).__name__}: {error}", flush=True)
        sys.exit(1)

    print(f"PASS check-rtl-merges whole top, {total} points proven in {time.time() - started:.0f} s, with each of "
          f"the {len(found['registers'])} RTL register bits on a flip-flop of its own name", flush=True)


if __name__ == "__main__":
    main()
