#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
LISTED = 20     # reached endpoints printed for each source bit

GATES = {
    "$_BUF_": "{A}",
    "$_NOT_": "~{A}",
    "$_AND_": "{A} & {B}",
    "$_NAND_": "~({A} & {B})",
    "$_OR_": "{A} | {B}",
    "$_NOR_": "~({A} | {B})",
    "$_XOR_": "{A} ^ {B}",
    "$_XNOR_": "~({A} ^ {B})",
    "$_ANDNOT_": "{A} & ~{B}",
    "$_ORNOT_": "{A} | ~{B}",
    "$_MUX_": "{S} ? {B} : {A}",
    "$_NMUX_": "~({S} ? {B} : {A})",
    "$_AOI3_": "~(({A} & {B}) | {C})",
    "$_OAI3_": "~(({A} | {B}) & {C})",
    "$_AOI4_": "~(({A} & {B}) | ({C} & {D}))",
    "$_OAI4_": "~(({A} | {B}) & ({C} | {D}))",
}
PIN_ROLES = {"D": "next state", "C": "clock", "E": "enable", "R": "reset", "S": "set"}


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def fail(message):
    print(f"scan_in_proof: FAIL {message}")
    sys.exit(1)


def yosys(script, log, timeout, threads):
    environment = dict(os.environ, YOSYS_MAX_THREADS=str(threads))
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], env=environment,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"yosys timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-10:]), end="")
        fail(f"yosys exit status {result.returncode}, see {log}")


# DESIGN
def prepare(args, kit):
    """Flattened design with every cell given its Liberty function and the ties applied, as JSON."""
    with open(args.netlist) as handle:
        macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M)))
    libraries = []
    for macro in macros:
        path = os.path.join(kit, SRAM_LIBERTY.format(macro))
        if not os.path.isfile(path):
            fail(f"no Liberty view for {macro}: {path}")
        libraries.append(path)
    liberty = os.path.join(kit, LIBERTY)
    if not os.path.isfile(liberty):
        fail(f"{liberty} not found")

    # Cells without a readable function (the clock gate's statetable) stay
    # black boxes from the first read, so their inputs are observed and their
    # outputs are free. The IQN copy of every flop is dropped before use.
    lines = [f"read_liberty -lib {liberty}",
             f"read_liberty -overwrite -ignore_miss_func {liberty}",
             "opt_clean"]
    lines += [f"read_liberty -lib {path}" for path in libraries]
    lines += [f"read_verilog {args.netlist}",
              f"hierarchy -check -top {args.top}",
              f"cd {args.top}"]
    for name, value in args.tie:
        lines += [f"delete -port w:{name}", f"connect -set {name} 1'b{value}"]
    # Registers and black boxes are kept whether or not anything reads them,
    # so every one of them is checked.
    lines += ["cd",
              "flatten -noscopeinfo",
              "setattr -set keep 1 t:$_DFF* t:$_SDFF* t:$_ALDFF* t:$_DLATCH* t:$_SR_* t:$_FF_ t:sg13g2_* t:RM_*",
              "opt_clean",
              "opt_expr -keepdc",
              "opt_clean",
              "stat",
              f"write_json {os.path.join(args.out, 'design.json')}"]
    script = os.path.join(args.out, "prepare.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    yosys(script, os.path.join(args.out, "prepare.log"), args.timeout, args.threads)

    with open(os.path.join(args.out, "design.json")) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        fail(f"module {args.top} missing from the prepared design")
    return design["modules"][args.top], macros


def bit_names(module):
    """Readable name of every bit id, ports first."""
    names = {}
    entries = sorted(module["netnames"].items(), key=lambda item: (item[0] not in module["ports"], item[1]["hide_name"]))
    for name, net in entries:
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in names:
                if len(bits) == 1 and offset == 0:
                    names[bit] = name
                else:
                    position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                    names[bit] = f"{name}[{position}]"
    return names


def instance_name(cell):
    name = cell[len("$flatten\\"):] if cell.startswith("$flatten\\") else cell
    cut = name.rfind(".$auto$")
    return name[:cut] if cut > 0 else name


class Design:
    def __init__(self, module):
        self.module = module
        self.driver = {}                 # bit: gate cell
        self.loads = defaultdict(list)   # bit: [(cell, pin)]
        self.kind = {}
        for name, cell in module["cells"].items():
            kind = self.classify(name, cell)
            self.kind[name] = kind
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction not in ("input", "output"):
                    fail(f"pin {pin} of {instance_name(name)} ({cell['type']}) has no direction")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "input":
                        self.loads[bit].append((name, pin))
                    elif kind == "gate":
                        self.driver[bit] = name
        self.outputs = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "inout":
                fail(f"inout port {port} is not handled")
            if entry["direction"] == "output":
                for bit in entry["bits"]:
                    if isinstance(bit, int):
                        self.outputs[bit] = port

    @staticmethod
    def classify(name, cell):
        kind = cell["type"]
        if kind in GATES:
            return "gate"
        if kind.startswith("$_DLATCH") or kind.startswith("$_SR_"):
            return "latch"
        if kind.startswith("$_") and "Q" in cell["connections"]:
            return "flop"
        if kind.startswith("RM_IHPSG13_"):
            return "sram"
        if not kind.startswith("$"):
            return "black box"
        fail(f"cell {name} of type {kind} is not handled")

    def endpoint_pins(self):
        """Observed pin bits: every input of a register or black box, and every output port bit."""
        total = sum(len(entry["bits"]) for entry in self.module["ports"].values() if entry["direction"] == "output")
        for name, cell in self.module["cells"].items():
            if self.kind[name] != "gate":
                total += sum(len(cell["connections"][pin]) for pin, direction in cell["port_directions"].items()
                             if direction == "input")
        return total

    def reach(self, source):
        """Endpoints in the combinational fan-out of one bit, as (cell or None, pin or port, bit)."""
        seen = {source}
        stack = [source]
        reached = []
        while stack:
            bit = stack.pop()
            if bit in self.outputs:
                reached.append((None, self.outputs[bit], bit))
            for name, pin in self.loads[bit]:
                if self.kind[name] != "gate":
                    reached.append((name, pin, bit))
                    continue
                for output in self.module["cells"][name]["connections"]["Y"]:
                    if isinstance(output, int) and output not in seen:
                        seen.add(output)
                        stack.append(output)
        return reached

    def label(self, endpoint, names):
        name, pin, bit = endpoint
        if name is None:
            return f"output {names.get(bit, pin)}"
        cell = self.module["cells"][name]
        if self.kind[name] in ("flop", "latch"):
            return f"{instance_name(name)} {PIN_ROLES.get(pin, pin)}"
        index = cell["connections"][pin].index(bit)
        width = len(cell["connections"][pin])
        return f"{instance_name(name)} {pin}" + (f"[{index}]" if width > 1 else "")


# SAT
def cone_text(design, ends, source, leaves_out):
    """Verilog of two copies of the fan-in cone of the bits ends, which differ only in the source bit."""
    order = []
    seen = set()
    leaves = []
    for end in ends:
        stack = [(end, False)]
        while stack:
            bit, expanded = stack.pop()
            if not isinstance(bit, int):
                continue
            if expanded:
                order.append(bit)
                continue
            if bit in seen:
                continue
            seen.add(bit)
            if bit == source or bit not in design.driver:
                if bit != source:
                    leaves.append(bit)
                continue
            stack.append((bit, True))
            cell = design.module["cells"][design.driver[bit]]
            for pin, bits in cell["connections"].items():
                if pin != "Y":
                    stack.extend((input_bit, False) for input_bit in bits)
    leaves_out.extend(leaves)
    position = {bit: index for index, bit in enumerate(leaves)}

    def net(bit, copy):
        if bit == "0" or bit == "1":
            return f"1'b{bit}"
        if not isinstance(bit, int):
            fail(f"constant {bit} in the cone of an endpoint")
        if bit == source:
            return f"source_{copy}"
        return f"n{bit}_{copy}" if bit in design.driver else f"leaf[{position[bit]}]"

    leaf_width = max(len(leaves), 1)
    text = []
    for copy in ("a", "b"):
        text.append(f"module copy_{copy} (input source_a, input source_b, input [{leaf_width - 1}:0] leaf, "
                    f"output [{len(ends) - 1}:0] ends);")
        for bit in order:
            cell = design.module["cells"][design.driver[bit]]
            pins = {pin: net(bits[0], copy) for pin, bits in cell["connections"].items() if pin != "Y"}
            text.append(f"  wire n{bit}_{copy} = {GATES[cell['type']].format(**pins)};")
        for index, end in enumerate(ends):
            text.append(f"  assign ends[{index}] = {net(end, copy)};")
        text.append("endmodule")
    return "\n".join(text) + "\n"


def prove(design, args, source, endpoints, label):
    """Endpoints whose value the source bit can change, from a SAT miter of two copies."""
    ends = sorted({bit for _, _, bit in endpoints})
    tag = re.sub(r"\W+", "_", label).strip("_")
    leaves = []
    cone = os.path.join(args.out, f"cone_{tag}.v")
    with open(cone, "w") as handle:
        handle.write(cone_text(design, ends, source, leaves))
    log = os.path.join(args.out, f"sat_{tag}.log")
    script = os.path.join(args.out, f"sat_{tag}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {cone}\n"
                     "miter -equiv -flatten -make_outputs copy_a copy_b miter\n"
                     "hierarchy -top miter\n"
                     "opt_expr\nopt_merge\nopt_clean\n"
                     f"sat -prove trigger 0 -timeout {args.sat_timeout} -show gold_ends -show gate_ends miter\n")
    start = time.time()
    yosys(script, log, args.sat_timeout + 300, args.threads)
    with open(log) as handle:
        text = handle.read()
    print(f"scan_in_proof: {label} SAT on a cone of {count(len(ends), 'endpoint net')} and "
          f"{count(len(leaves), 'input')}, {time.time() - start:.0f} s")
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return []
    if "SAT proof finished - model found: FAIL!" not in text:
        fail(f"{label} undecided: the SAT proof ended without a result (time-out {args.sat_timeout} s), see {log}")
    values = {}
    for side in ("gold", "gate"):
        match = re.search(rf"^\s+\\{side}_ends\s+\S+\s+\S+\s+([01]+)\s*$", text, re.M)
        if match is None or len(match.group(1)) != len(ends):
            fail(f"{label}: unparsed counterexample in {log}")
        values[side] = match.group(1)[::-1]
    differing = {ends[index] for index in range(len(ends)) if values["gold"][index] != values["gate"][index]}
    if not differing:
        fail(f"{label}: counterexample without a differing endpoint in {log}")
    return [endpoint for endpoint in endpoints if endpoint[2] in differing]


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", required=True, help="input port that must reach nothing")
    parser.add_argument("--tie", action="append", default=[], help="input port held constant, NAME=0 or NAME=1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for reading the design")
    parser.add_argument("--sat-timeout", type=int, default=300, help="seconds for each SAT proof")
    parser.add_argument("netlist")
    args = parser.parse_args()

    ties = []
    for entry in args.tie:
        match = re.fullmatch(r"(\w+)=([01])", entry)
        if match is None:
            fail(f"bad tie {entry}")
        ties.append((match.group(1), match.group(2)))
    args.tie = ties
    if shutil.which("yosys") is None:
        fail("yosys not found")
    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} not found")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    os.makedirs(args.out, exist_ok=True)

    start = time.time()
    module, macros = prepare(args, kit)
    ports = module["ports"]
    for name, value in args.tie:
        if name in ports or module["netnames"].get(name, {}).get("bits") != [value]:
            fail(f"{name} is not held at {value} in the prepared design")
    if args.source not in ports or ports[args.source]["direction"] != "input":
        fail(f"{args.top} has no input {args.source}")
    free = sorted(name for name, entry in ports.items() if entry["direction"] == "input" and name != args.source)
    design = Design(module)
    names = bit_names(module)

    kinds = defaultdict(int)
    for name, kind in design.kind.items():
        kinds[kind] += 1
    sram_bits = sum(len(bits) for name, cell in module["cells"].items() if design.kind[name] == "sram"
                    for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input")
    boxes = sorted({cell["type"] for name, cell in module["cells"].items() if design.kind[name] == "black box"})
    observed = design.endpoint_pins()
    output_bits = sum(len(entry["bits"]) for entry in ports.values() if entry["direction"] == "output")
    tied = ", ".join(f"{name} = {value}" for name, value in args.tie) or "nothing"
    print(f"scan_in_proof: {args.top}, {tied} held, inputs left free: {' '.join(free)}")
    print(f"scan_in_proof: endpoints: {kinds['flop']} flops, {kinds['latch']} latches, "
          f"{kinds['black box']} black-box cells ({' '.join(boxes) or 'none'}), "
          f"{kinds['sram']} SRAM macros with {sram_bits} input bits ({' '.join(macros) or 'none'}), "
          f"{output_bits} output bits, {observed} observed pins in all")
    if kinds["flop"] == 0:
        fail("no flop found in the prepared design")

    # Constant propagation first. Only a bit with fan-out left goes to SAT.
    sources = ports[args.source]["bits"]
    leaks = []
    proven = 0
    for bit in sources:
        label = names.get(bit, args.source) if isinstance(bit, int) else f"{args.source} constant"
        if not isinstance(bit, int):
            fail(f"{label} is not a net")
        reached = design.reach(bit)
        if not reached:
            print(f"scan_in_proof: {label} reaches no endpoint after constant propagation")
            continue
        print(f"scan_in_proof: {label} reaches {count(len(reached), 'endpoint pin')} after constant propagation")
        found = prove(design, args, bit, reached, label)
        if not found:
            print(f"scan_in_proof: {label} changes none of them")
            proven += 1
            continue
        for endpoint in found[:LISTED]:
            print(f"scan_in_proof: FAIL {label} reaches {design.label(endpoint, names)}")
        print(f"scan_in_proof: {label} changes {len(found)} of the {count(len(reached), 'endpoint pin')} "
              f"in the counterexample" + (f", the first {LISTED} listed" if len(found) > LISTED else ""))
        leaks.append(label)

    held = " and ".join(part for part in (f"with {tied}" if args.tie else "",
                                          f"{' '.join(free)} free" if free else "") if part)
    elapsed = time.time() - start
    if leaks:
        print(f"scan_in_proof: FAIL {len(leaks)} of {len(sources)} {args.source} bits reach an endpoint "
              f"{held} ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"scan_in_proof: PASS {len(sources)} {args.source} bits reach none of {observed} observed pins "
          f"{held}, {len(sources) - proven} by constant propagation, {proven} by SAT ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
