#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from glob import glob
from pathlib import Path

# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
    r'|/\*.*?\*/', re.S)
STATE_HINT = re.compile(
    r'\b(?:ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(|\bclock_gating_integrated_cell\s*:')
CELL_NAME = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


def fail(message):
    sys.exit(f"eco_cones: {message}")


def liberty_files(folder):
    patterns = []
    for flavour in ("LVT", "SLVT"):
        patterns.append(f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_2*.lib")
        patterns += [f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib.gz" for group in ("AO", "INVBUF", "OA", "SIMPLE")]
    patterns += ["asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib.gz", "fakeregfile_64x64.lib", "fakeregfile_128x64.lib"]
    files = []
    for pattern in patterns:
        found = sorted(glob(os.path.join(folder, pattern)))
        if len(found) != 1:
            fail(f"expected one Liberty file for {pattern} in {folder}, found {len(found)}")
        files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def state_cells(text):
    """Cell name -> {pin: (direction, is_bus)} for cells kept as boundaries, None for logic cells."""
    cells = {}
    stack = []
    cell = None
    for token in LIBERTY_TOKEN.finditer(text):
        if token.group("open"):
            group = token.group("group")
            names = [name.strip().strip('"') for name in token.group("args").split(",")]
            depth = len(stack)
            stack.append(group)
            if group == "cell" and depth == 1:
                cell = {"name": names[0], "state": False, "pins": {}, "functions": set()}
            elif cell and depth == 2 and group in ("pin", "bus", "bundle"):
                cell["current"] = (names, group != "pin")
            elif cell and depth == 2 and group in STATE_GROUPS:
                cell["state"] = True
        elif token.group("close"):
            if not stack:
                fail("unbalanced braces in Liberty text")
            group = stack.pop()
            depth = len(stack)
            if group == "cell" and depth == 1 and cell:
                outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
                boundary = cell["state"] or any(pin not in cell["functions"] for pin in outputs)
                cells[cell["name"]] = cell["pins"] if boundary else None
                cell = None
            elif cell and depth == 2 and group in ("pin", "bus", "bundle"):
                cell.pop("current", None)
        elif token.group("key") and cell:
            key, value = token.group("key"), token.group("value").strip().strip('"')
            depth = len(stack)
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell["state"] = True
            elif depth == 3 and "current" in cell:
                names, is_bus = cell["current"]
                if key == "direction" and value != "internal":
                    for name in names:
                        cell["pins"][name] = (value, is_bus)
                elif key in ("function", "state_function"):
                    cell["functions"].update(names)
    return cells


def read_library(files):
    library = {}
    logic_files = []
    for path in files:
        text = read_text(path)
        if STATE_HINT.search(text):
            cells = state_cells(text)
        else:
            cells = {name: None for name in CELL_NAME.findall(text)}
        if any(pins is None for pins in cells.values()):
            logic_files.append(path)
        for name, pins in cells.items():
            library.setdefault(name, pins)
    return library, logic_files


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        fail(f"unexpected number {token} in a connection")
    size, base, digits = match.groups()
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        fail(f"constant {token} holds x or z")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    width = int(size) if size else 32
    return [(value >> shift) & 1 for shift in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        text = VERILOG_COMMENT.sub(" ", Path(path).read_text())
        tokens = VERILOG_TOKEN.findall(text)
        if tokens.count("module") != 1:
            fail(f"{path} must hold exactly one module")
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                if current:
                    fail(f"{path}: statement not closed before endmodule")
                break
            else:
                current.append(token)
        header, body = statements[0], statements[1:]
        if header[0] != "module" or header[2] != "(":
            fail(f"{path}: unexpected module header")
        self.name = identifier(header[1])
        self.ports = [identifier(token) for token in header[3:-1] if token != ","]
        for statement in body:
            if statement[0] in DECLARATIONS:
                self.declare(statement)
        for statement in body:
            if statement[0] in DECLARATIONS:
                continue
            if statement[0] == "assign":
                self.assign(statement)
            else:
                self.instance(statement)
        for port in self.ports:
            if self.directions.get(port) not in ("input", "output"):
                fail(f"{path}: port {port} is not a plain input or output")

    def declare(self, statement):
        kind = statement[0]
        position = 1
        bounds = None
        if statement[position] == "[":
            bounds = (int(statement[position + 1]), int(statement[position + 3]))
            position += 5
        for token in statement[position:]:
            if token == ",":
                continue
            if token == "=" or not re.match(r"\\|[A-Za-z_]", token):
                fail(f"{self.path}: unsupported declaration {' '.join(statement[:8])}")
            name = identifier(token)
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.directions[name] = kind
            if kind in ("supply0", "supply1"):
                fail(f"{self.path}: supply net {name}")

    def bits_of(self, name):
        if name not in self.ranges:
            return [(name, None)]
        left, right = self.ranges[name]
        step = -1 if left >= right else 1
        return [(name, index) for index in range(left, right + step, step)]

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            if re.fullmatch(r"\d+", tokens[position + 1]) and tokens[position + 2] == "{":
                count = int(tokens[position + 1])
                inner, position = self.expression(tokens, position + 2)
                if tokens[position] != "}":
                    fail(f"{self.path}: bad replication")
                return inner * count, position + 1
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                bits += part
                if tokens[position] == "}":
                    return bits, position + 1
                if tokens[position] != ",":
                    fail(f"{self.path}: bad concatenation near {tokens[position]}")
                position += 1
        if token[0].isdigit():
            return constant_bits(token), position + 1
        name = identifier(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            left = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                right = int(tokens[position + 3])
                position += 5
                step = -1 if left >= right else 1
                return [(name, index) for index in range(left, right + step, step)], position
            return [(name, left)], position + 3
        return self.bits_of(name), position

    def assign(self, statement):
        split = statement.index("=")
        left, end = self.expression(statement, 1)
        right, final = self.expression(statement, split + 1)
        if end != split or final != len(statement) or len(left) != len(right):
            fail(f"{self.path}: unsupported assign {' '.join(statement[:8])}")
        self.assigns += list(zip(left, right))

    def instance(self, statement):
        cell_type, name = statement[0], identifier(statement[1])
        if statement[2] != "(" or statement[-1] != ")":
            fail(f"{self.path}: unsupported statement at {cell_type} {name}")
        connections = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                fail(f"{self.path}: {name} must connect its pins by name")
            pin = statement[position + 1]
            position += 3
            if statement[position] == ")":
                bits = []
            else:
                bits, position = self.expression(statement, position)
            if statement[position] != ")":
                fail(f"{self.path}: bad connection {name}/{pin}")
            connections[pin] = bits
            position += 1
        self.instances.append((cell_type, name, connections))


# CUT
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


class Cones:
    """The logic between ports and boundary cells, with free inputs and compared outputs by name."""

    def __init__(self, netlist, library):
        self.inputs = {}
        self.outputs = {}
        self.logic = []
        self.cells = {}
        self.assigns = netlist.assigns
        for port in netlist.ports:
            side = self.inputs if netlist.directions[port] == "input" else self.outputs
            for bit in netlist.bits_of(port):
                side[bit_name(*bit)] = bit
        for cell_type, name, connections in netlist.instances:
            if cell_type not in library:
                fail(f"{netlist.path}: cell {cell_type} of {name} has no Liberty model")
            pins = library[cell_type]
            if pins is None:
                self.logic.append((cell_type, connections))
            else:
                # Synthesis appends the inferred flop kind ($_DFFE_PP_) to a register's name, and an
                # enable that the change adds or removes must not rename the register.
                self.cut(netlist.path, cell_type, SYNTHESIS_SUFFIX.sub("", name), pins, connections)
        if set(self.inputs) & set(self.outputs):
            fail(f"{netlist.path}: a name is both a free input and a compared output")

    def cut(self, path, cell_type, name, pins, connections):
        if name in self.cells:
            fail(f"{path}: two boundary cells are named {name}")
        self.cells[name] = cell_type
        for pin, bits in connections.items():
            if pin not in pins:
                fail(f"{path}: {cell_type} has no pin {pin} ({name})")
            direction, is_bus = pins[pin]
            for position, bit in enumerate(bits):
                label = f"{name}/{pin}"
                if is_bus or len(bits) > 1:
                    label += f"[{len(bits) - 1 - position}]"
                if direction == "input":
                    self.outputs[label] = bit
                elif direction == "output" and isinstance(bit, tuple):
                    self.inputs[label] = bit
                else:
                    fail(f"{path}: cannot cut {label} ({direction}, {bit})")


# MITER
def write_side(lines, prefix, cones, input_index):
    wires = {}
    for name, bit in cones.inputs.items():
        if bit in wires:
            fail(f"net {bit_name(*bit)} is driven by two free inputs")
        wires[bit] = f"\\i{input_index[name]}"

    def wire(bit):
        if not isinstance(bit, tuple):
            return f"1'{bit}"
        if bit not in wires:
            wires[bit] = f"\\{prefix}{len(wires)}"
            lines.append(f"  wire {wires[bit]}")
        return wires[bit]

    body = []
    for left_bit, right_bit in cones.assigns:
        body.append(f"  connect {wire(left_bit)} {wire(right_bit)}")
    for number, (cell_type, connections) in enumerate(cones.logic):
        body.append(f"  cell \\{cell_type} \\{prefix}_cell{number}")
        for pin, bits in connections.items():
            if len(bits) == 1:
                body.append(f"    connect \\{pin} {wire(bits[0])}")
            elif bits:
                body.append(f"    connect \\{pin} {{ {' '.join(wire(bit) for bit in bits)} }}")
        body.append("  end")
    values = {name: wire(bit) for name, bit in cones.outputs.items()}
    lines += body
    return values


def write_miter(path, base, new, input_names, compared):
    input_index = {name: number for number, name in enumerate(input_names)}
    lines = ["module \\eco_cones"]
    lines += [f"  wire input {number + 1} \\i{number}" for number in range(len(input_names))]
    lines += [f"  wire output {len(input_names) + number + 1} \\d{number}" for number in range(len(compared))]
    base_values = write_side(lines, "b", base, input_index)
    new_values = write_side(lines, "n", new, input_index)
    for number, name in enumerate(compared):
        lines += [f"  cell $_XOR_ \\x{number}", f"    connect \\A {base_values[name]}",
                  f"    connect \\B {new_values[name]}", f"    connect \\Y \\d{number}", "  end"]
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


# PROOF
def run(command, log, limit, environment=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit, env=environment)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} ran past {limit} s, see {log}")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} failed with exit code {result.returncode}, see {log}")


def read_aiger_outputs(path):
    if not path.is_file():
        fail(f"the solver wrote no {path}")
    with open(path, "rb") as stream:
        header = stream.readline().split()
        if len(header) < 6 or header[0] != b"aig" or header[3] != b"0":
            fail(f"{path}: unexpected AIGER header {header}")
        return [int(stream.readline()) for _ in range(int(header[4]))]


def read_counterexamples(path, input_order):
    if not path.is_file():
        fail(f"the solver wrote no {path}")
    examples = {}
    output = None
    for line in path.read_text().splitlines():
        match = re.match(r"# CEX for output (\d+)", line)
        if match:
            output = int(match.group(1))
            examples[output] = []
            continue
        match = re.match(r"pi(\d+)@0=([01])", line)
        if match and output is not None:
            examples[output].append((input_order[int(match.group(1))], match.group(2)))
    return examples


def main():
    parser = argparse.ArgumentParser(description="List the register and port cones that differ between two gate-level netlists")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--work", required=True, help="folder for the miter, the logs and the counterexamples")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty-dir", help="default $FLOW_HOME/platforms/asap7/lib/NLDM")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()
    start = time.time()

    folder = arguments.liberty_dir
    if not folder:
        if "FLOW_HOME" not in os.environ:
            fail("give --liberty-dir or set FLOW_HOME")
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    yosys, abc = shutil.which("yosys"), shutil.which("yosys-abc")
    if not yosys or not abc:
        fail("yosys and yosys-abc must be on PATH")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("miter.il", "miter.ys", "miter.map", "miter.aig", "proved.aig", "cex.txt", "yosys.log", "yosys.out", "abc.log"):
        (work / stale).unlink(missing_ok=True)
    Path(arguments.report).unlink(missing_ok=True)

    # CUT BOTH NETLISTS
    library, logic_files = read_library(liberty_files(folder))
    base = Cones(Netlist(arguments.base), library)
    new = Cones(Netlist(arguments.new), library)
    input_names = sorted(set(base.inputs) | set(new.inputs))
    compared = sorted(set(base.outputs) & set(new.outputs))
    only = [(name, "base") for name in sorted(set(base.outputs) - set(new.outputs))]
    only += [(name, "new") for name in sorted(set(new.outputs) - set(base.outputs))]
    if not compared:
        fail("the netlists share no output")

    # MITER AND AIG
    write_miter(work / "miter.il", base, new, input_names, compared)
    script = [f"read_liberty {path}" for path in logic_files]
    script += [
        f"read_rtlil {work / 'miter.il'}",
        "hierarchy -check -top eco_cones",
        "flatten -noscopeinfo",
        "check -assert",
        "aigmap",
        "select -assert-none t:* t:$_AND_ %d t:$_NOT_ %d",
        f"write_aiger -map {work / 'miter.map'} {work / 'miter.aig'}",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    # Yosys otherwise sizes its thread pool to every core of the machine.
    environment = dict(os.environ, YOSYS_MAX_THREADS="4")
    # Inputs that reach a cell pin through flatten draw an "undriven bit" warning from write_aiger each.
    # The map check below shows that every one of them is still an input of the AIG.
    run([yosys, "-q", "-l", str(work / "yosys.log"), "-s", str(work / "miter.ys")], work / "yosys.out",
        arguments.time_limit, environment)

    input_order = {}
    output_order = {}
    for line in (work / "miter.map").read_text().splitlines():
        kind, index, _, name = line.split()
        if kind == "input":
            input_order[int(index)] = input_names[int(name[1:])]
        elif kind == "output":
            output_order[int(index)] = compared[int(name[1:])]
    if sorted(input_order.values()) != input_names or sorted(output_order.values()) != compared:
        fail(f"{work / 'miter.map'} does not name every input and output")

    # SAT ON EVERY OUTPUT
    # &sat -z ties every proved output to zero, so an output that is neither zero in proved.aig nor
    # has a counterexample was left undecided.
    commands = (f"&r {work / 'miter.aig'}; &put; &fraig -x; &sat -a -z -C 1000000; print_status; "
                f"&w {work / 'proved.aig'}; write_cex -n -m {work / 'cex.txt'}")
    run([abc, "-c", commands], work / "abc.log", arguments.time_limit)
    status = re.search(r"Status array contains (\d+) SAT, (\d+) UNSAT, and (\d+) UNDEC entries \(out of (\d+)\)",
                       (work / "abc.log").read_text())
    if not status or int(status.group(4)) != len(compared):
        fail(f"no status for every output in {work / 'abc.log'}")
    literals = read_aiger_outputs(work / "proved.aig")
    examples = read_counterexamples(work / "cex.txt", input_order) if int(status.group(1)) else {}
    if len(literals) != len(compared) or len(examples) != int(status.group(1)):
        fail("the solver's outputs and counterexamples do not match its status")
    equal = [index for index, literal in enumerate(literals) if literal == 0 and index not in examples]
    undecided = [index for index in range(len(compared)) if index not in examples and literals[index] != 0]
    if len(equal) != int(status.group(2)):
        fail(f"{len(equal)} outputs reduce to zero, the solver proved {status.group(2)}")

    # REPORT
    lines = []
    for index in sorted(examples, key=lambda index: output_order[index]):
        values = [f"{name}={value}" for name, value in sorted(examples[index])]
        if len(values) > 32:
            values = values[:32] + [f"and {len(values) - 32} more in {work / 'cex.txt'}"]
        lines.append(f"differ {output_order[index]} when {' '.join(values) or 'always'}")
    lines += [f"only in {side} {name}" for name, side in only]
    lines += [f"undecided {output_order[index]}" for index in undecided]
    for name in sorted(set(base.cells) & set(new.cells)):
        if re.sub(r"x\d.*", "", base.cells[name]) != re.sub(r"x\d.*", "", new.cells[name]):
            lines.append(f"cell {name} {base.cells[name]} -> {new.cells[name]}")
    summary = f"cones: {len(examples)} differ, {len(equal)} equal, {len(only)} only in one netlist"
    if undecided:
        summary += f", {len(undecided)} undecided"
    lines.append(summary)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(f"{summary} ({time.time() - start:.0f} s, {arguments.report})")
    if undecided:
        sys.exit(1)


if __name__ == "__main__":
    main()
