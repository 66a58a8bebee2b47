#!/usr/bin/env python3
"""Functional patch of a metal-only fix, from the new synthesized netlist.

No tool computes such a patch, so it is found here in four steps. The
registers whose next state differs between the base layout and the new
netlist are found by simulating both netlists on the same random values of
ports and register outputs. The fan-in cone of each changed register is taken
from the new netlist and cut at the nets whose function the base layout
already has, or can give with up to three two-input gates of its own nets.
Each cut is proved equal to the new netlist by Yosys' SAT solver on the cones
of both netlists, and a cut that fails its proof gives way to one with fewer
base nets. What is left is mapped by ABC onto the kinds of the spare cells and
given to the free spares nearest the registers that it feeds.
"""

import argparse
import gzip
import math
import random
import re
import subprocess
import sys
from pathlib import Path

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

SPARE_KINDS = {
    "INVx2_ASAP7_75t_R": "inv",
    "INVx4_ASAP7_75t_R": "inv_strong",
    "BUFx2_ASAP7_75t_R": "buf",
    "BUFx4_ASAP7_75t_R": "buf_strong",
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "AOI21x1_ASAP7_75t_R": "aoi21",
    "OAI21x1_ASAP7_75t_R": "oai21",
    "AOI22x1_ASAP7_75t_R": "aoi22",
    "OAI22x1_ASAP7_75t_R": "oai22",
    "XOR2x1_ASAP7_75t_R": "xor2",
    "AO22x1_ASAP7_75t_R": "mux2",
}
# the strong inverter and buffer are kept for drive, so the map takes the small ones
MAP_CELLS = [name for name in SPARE_KINDS if not name.startswith(("INVx4", "BUFx4"))]


def fail(message):
    print(f"FAIL eco patch: {message}")
    sys.exit(1)


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():]
                direction = re.search(r"direction\s*:\s*(\w+)", rest)
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", rest, re.S)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            # a macro without output functions is cut like a register
            sequential = sequential or any(direction == "output" and function is None
                                           for direction, function in pins.values())
            cells[name] = {"sequential": sequential, "pins": pins, "text": match.group(0) + body}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return compile(expression.strip(), text, "eval")


# netlist

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, body = cell.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|(?:\\\S+\s)|[^()]*?)\s*\)", body):
            connection = pin.group(2).strip()
            if connection.startswith("{"):
                bits = [net_name(bit) for bit in connection[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif connection:
                pins[pin.group(1)] = net_name(connection)
        instances[net_name(name)] = (master, pins)
    return ports, instances, assigns


def direction_of(cell, pin):
    return cell["pins"].get(re.sub(r"\[\d+\]$", "", pin), ("input", None))[0]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                fail(f"no liberty for {master} ({name})")
            cell = cells[master]
            for pin, net in pins.items():
                if direction_of(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["sequential"] and "D" in pins and ("QN" in pins or "Q" in pins):
                self.registers[name] = pins

    def simulate(self, stimulus):
        values = {"1'b0": 0, "1'b1": MASK}
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = stimulus.port(port)
        order = []
        state = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            if cell["sequential"]:
                if name in self.registers:
                    value = stimulus.register(name)
                    for pin, net in pins.items():
                        if cell["pins"].get(pin, ("input",))[0] == "output":
                            values[net] = value if pin == "Q" else MASK ^ value
                else:
                    for pin, net in pins.items():
                        if direction_of(cell, pin) == "output":
                            values[net] = stimulus.other(name + "/" + pin)
            else:
                order.append(name)
        pending = {}
        waiting = {}
        for name in order:
            master, pins = self.instances[name]
            cell = self.cells[master]
            inputs = [net for pin, net in pins.items() if direction_of(cell, pin) != "output"]
            missing = [net for net in inputs if net not in values]
            pending[name] = len(missing)
            for net in missing:
                waiting.setdefault(net, []).append(name)
        ready = [name for name in order if pending[name] == 0]
        compiled = {}
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = self.instances[name]
            cell = self.cells[master]
            scope = {"ZERO": 0, "ONE": MASK}
            for pin, (direction, _) in cell["pins"].items():
                if direction != "output":
                    net = pins.get(pin)
                    scope[pin] = values.get(net, 0) if net else 0
            for pin, (direction, function) in cell["pins"].items():
                if direction != "output" or pin not in pins:
                    continue
                if function is None:
                    fail(f"{master} pin {pin} has no function")
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                net = pins[pin]
                values[net] = eval(compiled[key], {}, scope) & MASK
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name in order if pending[name] > 0]
        if stuck:
            fail(f"{len(stuck)} cells not evaluated, first {stuck[0]}: a loop or an undriven input")
        for source, target in self.assigns:
            values[source] = values.get(target, 0)
        return values


class Stimulus:
    """Random values for ports and registers, shared by both designs."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.buses = {}
        self.cache = {}

    def bus_value(self, key):
        if key not in self.buses:
            words = []
            for _ in range(PATTERNS):
                roll = self.random.random()
                if roll < 0.25:
                    words.append(0)
                elif roll < 0.35:
                    words.append(-1)
                elif roll < 0.65:
                    words.append(self.random.randrange(16))
                else:
                    words.append(self.random.getrandbits(64))
            self.buses[key] = words
        return self.buses[key]

    def bit(self, name):
        if name in self.cache:
            return self.cache[name]
        match = re.match(r"(.*)\[(\d+)\](.*)$", name)
        if match:
            base, index, suffix = match.group(1), int(match.group(2)), match.group(3)
            words = self.bus_value(base + "[]" + re.sub(r"\$.*", "", suffix))
            # address ports and held words count in 32-bit words from bit 2
            if re.search(r"s_axi_a[rw]addr$", base):
                index -= 2
            value = 0
            for pattern, word in enumerate(words):
                if index >= 0 and (word >> index) & 1:
                    value |= 1 << pattern
        else:
            value = self.random.getrandbits(PATTERNS)
        self.cache[name] = value
        return value

    def port(self, name):
        if name == "scan_en":
            return 0
        return self.bit(name)

    def register(self, name):
        return self.bit(re.sub(r"\$_[A-Z0-9_]+$", "", name))

    def other(self, name):
        return self.bit("other:" + name)


def cut_name(design, net):
    """The shared variable of a cut point, or None inside the logic."""
    if design.ports.get(net) == "input":
        return "port_" + re.sub(r"\W", "_", net)
    driver = design.driver.get(net)
    if driver is None:
        return None
    name, pin = driver
    master, pins = design.instances[name]
    if not design.cells[master]["sequential"]:
        return None
    if name in design.registers:
        variable = "register_" + re.sub(r"\W", "_", re.sub(r"\$_[A-Z0-9_]+$", "", name))
        return f"~{variable}" if pin == "QN" else variable
    return "other_" + re.sub(r"\W", "_", name + "/" + pin)


def cone_lines(design, nets, tag, variables):
    """Assigns for the fan-in cones of the nets, down to ports and registers."""
    lines = []
    done = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        wire = f"{tag}_" + re.sub(r"\W", "_", net)
        if net in ("1'b0", "1'b1"):
            lines.append(f"  wire {wire} = {net};")
            continue
        variable = cut_name(design, net)
        if variable is not None:
            variables.add(variable.lstrip("~"))
            lines.append(f"  wire {wire} = {variable};")
            continue
        driver = design.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver in the {tag} netlist")
        master, pins = design.instances[driver[0]]
        function = design.cells[master]["pins"][driver[1]][1]
        expression = function
        for pin in sorted(design.cells[master]["pins"], key=len, reverse=True):
            if direction_of(design.cells[master], pin) == "output":
                continue
            source = pins.get(pin, "1'b0")
            expression = re.sub(rf"\b{pin}\b", "@" + f"{tag}_" + re.sub(r"\W", "_", source) + "@", expression)
            stack.append(source)
        expression = expression.replace("@", "").replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  wire {wire} = {expression};")
    return lines


def prove(base, new, cells, expressions, gates, roots, leaves, new_registers, out):
    """Yosys' SAT solver shows that the patched next states equal the new ones."""
    variables = set()
    lines = []
    leaf_nets = [net for net in leaves if not net.startswith("@")]
    lines += cone_lines(base, leaf_nets, "base", variables)
    for net in leaves:
        if net.startswith("@"):
            register = net[1:].rsplit("/", 1)[0]
            variable = "register_" + re.sub(r"\W", "_", re.sub(r"\$_[A-Z0-9_]+$", "", register))
            variables.add(variable)
            lines.append(f"  wire leaf_{re.sub(chr(92) + 'W', '_', net)} = ~{variable};")
        else:
            lines.append(f"  wire leaf_{re.sub(chr(92) + 'W', '_', net)} = base_{re.sub(chr(92) + 'W', '_', net)};")
    lines += cone_lines(new, [roots[name] for name in roots], "new", variables)
    checks = []
    for name in sorted(roots):
        patched = patch_lines(expressions, gates, cells, roots[name], "patch", lines)
        checks.append(f"(patch_{re.sub(chr(92) + 'W', '_', roots[name])} == new_{re.sub(chr(92) + 'W', '_', roots[name])})")
    text = ["module miter (", ",\n".join(f"  input {v}" for v in sorted(variables)) + ",", "  output equal", ");"]
    text += lines
    text.append("  assign equal = " + " & ".join(checks) + ";")
    text.append("endmodule")
    (out / "miter.v").write_text("\n".join(text) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(out / "miter.log"), "-p",
                          f"read_verilog {out}/miter.v; hierarchy -top miter; proc; opt_clean; "
                          "sat -prove equal 1 -verify -show-inputs"],
                         capture_output=True, text=True)
    return run.returncode == 0


def patch_lines(expressions, gates, cells, root, tag, lines):
    """Assigns of the patch, over the leaves, appended once to lines."""
    def wire(net):
        return f"{tag}_" + re.sub(r"\W", "_", net)

    def leaf(token):
        return "leaf_" + re.sub(r"\W", "_", token)

    stack = [root]
    while stack:
        net = stack.pop()
        name = wire(net)
        if any(line.startswith(f"  wire {name} ") for line in lines):
            continue
        if net in expressions:
            expression = re.sub(r"\bb_(\w+)", r"leaf_\1", expressions[net])
            expression = re.sub(r"\bn_(\w+)", rf"{tag}_\1", expression)
            lines.append(f"  wire {name} = {expression};")
            continue
        owner, master, gate_pins, _ = gates[net]
        pin = [p for p, n in gate_pins.items() if n == net and direction_of(cells[master], p) == "output"][0]
        expression = cells[master]["pins"][pin][1]
        for input_pin in sorted(cells[master]["pins"], key=len, reverse=True):
            if direction_of(cells[master], input_pin) == "output":
                continue
            source = gate_pins[input_pin]
            expression = re.sub(rf"\b{input_pin}\b", "@" + wire(source) + "@", expression)
            stack.append(source)
        expression = expression.replace("@", "").replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  wire {name} = {expression};")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="flat netlist of the base layout")
    parser.add_argument("--new", required=True, help="flat netlist of the new synthesis")
    parser.add_argument("--places", required=True, help="instance places of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reach", type=float, default=40.0, help="um around the change in which base nets are reused")
    parser.add_argument("--depth", type=int, default=3, help="gates of base nets tried for a function before its cone is taken")
    parser.add_argument("--inserted", default="scan_lockup", help="base registers that the netlist lacks by design")
    parser.add_argument("--max-loads", type=int, default=3,
                        help="patch inputs that one base net takes before they go through a spare buffer")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = read_liberty(arguments.liberty)
    base = Design(arguments.base, cells)
    new = Design(arguments.new, cells)
    print(f"eco patch: base {len(base.instances)} cells, {len(base.registers)} registers; "
          f"new {len(new.instances)} cells, {len(new.registers)} registers")

    stimulus = Stimulus(arguments.seed)
    base_values = base.simulate(stimulus)
    new_values = new.simulate(stimulus)

    # registers whose next state differs
    changed = []
    for name, pins in sorted(new.registers.items()):
        if name not in base.registers:
            changed.append((name, "new"))
            continue
        if new_values[pins["D"]] != base_values[base.registers[name]["D"]]:
            changed.append((name, "changed"))
    removed = sorted(set(base.registers) - set(new.registers))
    removed = [name for name in removed if not re.fullmatch(arguments.inserted, name)]
    if removed:
        fail(f"{len(removed)} registers of the base are gone in the new netlist, first {removed[0]}")
    # clock gate enables
    for name, (master, pins) in sorted(new.instances.items()):
        if master.startswith("ICG") and name in base.instances:
            if new_values.get(pins.get("ENA")) != base_values.get(base.instances[name][1].get("ENA")):
                fail(f"the enable of clock gate {name} changed, which this patch does not handle")
    if not changed:
        fail("no register changed between the base and the new netlist")
    for name, kind in changed:
        print(f"eco patch: register {name}: {kind}")

    # places of the base
    places = {}
    for line in Path(arguments.places).read_text().splitlines():
        name, master, x, y = line.split("\t")
        name = name.replace("\\", "")
        places[name] = (master, float(x), float(y))

    # functions the base already has, with the places of their drivers
    by_signature = {}
    for net, value in base_values.items():
        if net in ("1'b0", "1'b1") or value in (0, MASK):
            continue
        # an input port reaches logic only through its input buffer, whose
        # net has the same function, so a port's own net is never reused
        driver = base.driver.get(net)
        if driver is None or driver[0].startswith("spare_"):
            continue
        by_signature.setdefault(value, []).append(net)

    def net_place(net):
        driver = base.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]][1:]
        loads = [places[name][1:] for name, _ in base.loads.get(net, []) if name in places]
        if loads:
            return (sum(p[0] for p in loads) / len(loads), sum(p[1] for p in loads) / len(loads))
        return (0.0, 0.0)

    def reuse(value, anchor):
        for polarity, key in (("", value), ("~", MASK ^ value)):
            candidates = by_signature.get(key)
            if candidates:
                best = min(candidates, key=lambda net: (math.dist(net_place(net), anchor), net))
                return polarity, best
        return None

    # cones of the changed registers, cut where the base has the function
    new_registers = sorted(name for name, kind in changed if kind == "new")
    anchors = {}
    for name, kind in changed:
        if kind == "changed":
            anchors[name] = places[name][1:]
            continue
        clock = new.registers[name]["CLK"]
        peers = [places[other][1:] for other, other_pins in new.registers.items()
                 if other_pins["CLK"] == clock and other in places]
        if not peers:
            fail(f"no placed register shares the clock of {name}")
        anchors[name] = (sum(p[0] for p in peers) / len(peers), sum(p[1] for p in peers) / len(peers))
    centre = (sum(a[0] for a in anchors.values()) / len(anchors),
              sum(a[1] for a in anchors.values()) / len(anchors))

    # the pool: one net for each function within reach of the change, the
    # new register's output among them
    pool = {}
    for value, nets in by_signature.items():
        near = [(math.dist(net_place(net), centre), net) for net in nets]
        near = [item for item in near if item[0] <= arguments.reach]
        if near:
            pool[value] = min(near)[1]
    for name in new_registers:
        output = new.registers[name].get("QN")
        if output is None:
            fail(f"the new register {name} has no QN")
        pool[new_values[output]] = f"@{name}/QN"
    literals = [(value, net, "") for value, net in pool.items()] + \
               [(MASK ^ value, net, "~") for value, net in pool.items()]
    print(f"eco patch: {len(pool)} functions of the base within {arguments.reach} um of the change")

    def ident(net):
        return "n_" + re.sub(r"\W", "_", net)

    leaves = set()

    def base_ident(net):
        return "b_" + re.sub(r"\W", "_", net)

    def literal(net, polarity):
        leaves.add(net)
        return f"{polarity}{base_ident(net)}"

    def count(value):
        return bin(value).count("1")

    def within(low, high, depth):
        """An expression of pool nets that is 1 on low and 0 off high, with
        at most depth two-input gates, found greedily from the nets that
        cover most of what is left."""
        for value, net, polarity in literals:
            if value & low == low and value & ~high & MASK == 0:
                return literal(net, polarity)
        if depth < 1:
            return None
        # a | rest: a lies inside high and covers part of low
        inside = [item for item in literals if item[0] & ~high & MASK == 0 and item[0] & low]
        inside.sort(key=lambda item: -count(item[0] & low))
        for a in inside[:6]:
            rest = within(low & ~a[0] & MASK, high, depth - 1)
            if rest is not None:
                return f"({literal(a[1], a[2])} | {rest})"
        # a & rest: a covers low and leaves out part of what lies off high
        covering = [item for item in literals if item[0] & low == low and item[0] & ~high & MASK != ~high & MASK]
        covering.sort(key=lambda item: count(item[0] & ~high & MASK))
        for a in covering[:6]:
            rest = within(low, high | (~a[0] & MASK), depth - 1)
            if rest is not None:
                return f"({literal(a[1], a[2])} & {rest})"
        return None

    def resubstitute(value, depth):
        for target, outer in ((value, ""), (MASK ^ value, "~")):
            if target in pool:
                return f"{outer}{literal(pool[target], '')}"
        for gates_allowed in range(1, depth + 1):
            found = within(value, value, gates_allowed)
            if found is not None:
                return found
        return None

    def cut(depth):
        leaves.clear()
        expressions = {}
        gates = {}
        roots = {}
        for name, kind in changed:
            pins = new.registers[name]
            roots[name] = pins["D"]
            stack = [(pins["D"], depth)]
            while stack:
                net, depth = stack.pop()
                if net in expressions or net in gates:
                    continue
                value = new_values[net]
                if value in (0, MASK):
                    expressions[net] = "1'b1" if value == MASK else "1'b0"
                    continue
                found = resubstitute(value, depth)
                if found is not None:
                    expressions[net] = found
                    continue
                driver = new.driver.get(net)
                if driver is None:
                    fail(f"net {net} in the cone of {name} has no driver and no match in the base")
                owner = driver[0]
                master, gate_pins = new.instances[owner]
                if cells[master]["sequential"]:
                    fail(f"the cone of {name} reaches {owner}, a register that the base lacks")
                gates[net] = (owner, master, gate_pins, name)
                for pin, input_net in gate_pins.items():
                    if direction_of(cells[master], pin) != "output":
                        stack.append((input_net, depth))

        return expressions, gates, roots

    # each cut is proved on the cones of both netlists before it is used
    for depth in (arguments.depth, 1, 0):
        expressions, gates, roots = cut(depth)
        proof = prove(base, new, cells, expressions, gates, roots, sorted(leaves), new_registers, out)
        if proof:
            break
        print(f"eco patch: the cut with {depth} gates of base nets failed its proof, so fewer are tried")
    else:
        fail("no cut of the cones was proved equal to the new netlist")

    # the cut cone as a module for ABC
    lines = []
    inputs = sorted(leaves)
    outputs = sorted(roots)
    wires = set()
    for net, expression in sorted(expressions.items()):
        wires.add(ident(net))
        lines.append(f"  assign {ident(net)} = {expression};")
    for net, (owner, master, gate_pins, _) in sorted(gates.items()):
        for pin, (direction, function) in cells[master]["pins"].items():
            if direction != "output" or gate_pins.get(pin) != net:
                continue
            expression = function
            for input_pin in sorted(cells[master]["pins"], key=len, reverse=True):
                if cells[master]["pins"][input_pin][0] == "output":
                    continue
                expression = re.sub(rf"\b{input_pin}\b", "@" + ident(gate_pins[input_pin]) + "@", expression)
            expression = expression.replace("@", "").replace("!", "~").replace("*", "&").replace("+", "|")
            wires.add(ident(net))
            lines.append(f"  assign {ident(net)} = {expression};")
    for name in outputs:
        lines.append(f"  assign {ident('root_' + name)} = {ident(roots[name])};")
    header = ["module patch ("]
    header.append(",\n".join([f"  input {base_ident(net)}" for net in inputs] +
                             [f"  output {ident('root_' + name)}" for name in outputs]))
    header.append(");")
    header += [f"  wire {wire};" for wire in sorted(wires)]
    (out / "patch.v").write_text("\n".join(header + lines + ["endmodule"]) + "\n")
    print(f"eco patch: {len(gates)} gates of the new netlist kept, {len(expressions)} nets taken from the base")

    # ABC maps onto the spare kinds alone
    liberty_files = [path for path in arguments.liberty if "_RVT_" in Path(path).name and "SEQ" not in Path(path).name]
    avoided = sorted(name for name in cells if name.endswith("_ASAP7_75t_R") and name not in MAP_CELLS)
    map_flags = " ".join(f"-liberty {path}" for path in liberty_files)
    map_flags += " " + " ".join(f"-dont_use {name}" for name in avoided)
    (out / "patch.ys").write_text(
        f"read_verilog {out}/patch.v\n"
        "synth -flatten -top patch\n"
        f"abc {map_flags}\n"
        "opt_clean -purge\n"
        f"write_verilog -noattr {out}/patch_mapped.v\n")
    run = subprocess.run(["yosys", "-q", "-l", str(out / "patch_yosys.log"), "-s", str(out / "patch.ys")],
                         capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"yosys stopped: {run.stderr.strip()[-300:]}")
    ports, mapped, assigns = read_netlist(out / "patch_mapped.v")

    # spares of the base that are still free
    free = {}
    for name, (master, pins) in base.instances.items():
        if master not in SPARE_KINDS and not master.startswith("SDFH"):
            continue
        if not re.match(r"spare_\d+_\d+_", name) or name not in places:
            continue
        if any(direction_of(cells[master], pin) == "output" for pin in pins):
            continue
        free.setdefault(master, []).append(name)

    def take(master, anchor):
        candidates = free.get(master, [])
        if not candidates:
            fail(f"no free spare {master} left")
        best = min(candidates, key=lambda name: (math.dist(places[name][1:], anchor), name))
        candidates.remove(best)
        return best

    # the new registers first, since their outputs are leaves of the rest
    commands = []
    spare_of = {}
    for name in new_registers:
        flop = take("SDFHx1_ASAP7_75t_R", anchors[name])
        spare_of[name] = flop
        clock_gate = new.driver.get(new.registers[name]["CLK"], ("",))[0]
        commands.append(f"register {name} {flop} {clock_gate}")

    base_of = {base_ident(net): net for net in leaves}
    alias = {}
    for target, source_wire in assigns:
        alias[target] = source_wire

    def follow(wire):
        seen = set()
        while wire in alias and wire not in seen:
            seen.add(wire)
            wire = alias[wire]
        return wire

    new_nets = {}

    def resolve(wire):
        wire = follow(wire)
        if wire in ("1'b0", "1'b1"):
            fail(f"the map left a constant on {wire}, which this patch does not tie")
        if wire in base_of:
            net = base_of[wire]
            if net.startswith("@"):
                register = net[1:].rsplit("/", 1)[0]
                return f"@{spare_of[register]}/QN"
            return net
        if wire not in new_nets:
            new_nets[wire] = f"fix_net_{len(new_nets)}"
            commands.append(f"net {new_nets[wire]}")
        return new_nets[wire]

    # each mapped gate goes to the spare nearest to the registers it feeds
    fanout = {}
    driven = {}
    for name, (master, pins) in mapped.items():
        for pin, wire in pins.items():
            wire = follow(wire)
            if direction_of(cells[master], pin) == "output":
                driven[wire] = name
            else:
                fanout.setdefault(wire, []).append(name)
    feeds = {}
    for register in outputs:
        stack = [follow(ident("root_" + register))]
        while stack:
            wire = stack.pop()
            gate = driven.get(wire)
            if gate is None or register in feeds.setdefault(gate, set()):
                continue
            feeds[gate].add(register)
            master, pins = mapped[gate]
            stack += [follow(w) for p, w in pins.items() if direction_of(cells[master], p) != "output"]
    kinds = {}
    placed = []
    for name, (master, pins) in sorted(mapped.items()):
        if master not in SPARE_KINDS:
            fail(f"the map used {master}, which is no spare kind")
        targets = [anchors[register] for register in sorted(feeds.get(name, outputs))]
        anchor = (sum(a[0] for a in targets) / len(targets), sum(a[1] for a in targets) / len(targets))
        spare = take(master, anchor)
        kinds[master] = kinds.get(master, 0) + 1
        placed.append((spare, master, pins))
    for name in outputs:
        target = spare_of.get(name, name)
        placed.append((target, None, {"D": ident("root_" + name)}))

    # a base net keeps its slew when it takes few new inputs: past the limit
    # they hang on a strong spare buffer near them, which the base net drives
    def is_input(master, pin):
        return master is None or direction_of(cells[master], pin) != "output"

    def place_of(instance):
        if instance in places:
            return places[instance][1:]
        return anchors[next(register for register, flop in spare_of.items() if flop == instance)]

    heavy = {}
    for spare, master, pins in placed:
        for pin, wire in pins.items():
            wire = follow(wire)
            if is_input(master, pin) and wire in base_of and not base_of[wire].startswith("@"):
                heavy.setdefault(wire, []).append(spare)
    buffered = {}
    for wire, spares in sorted(heavy.items()):
        if len(spares) <= arguments.max_loads:
            continue
        points = [place_of(spare) for spare in spares]
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        buffer = take("BUFx4_ASAP7_75t_R", anchor)
        kinds["BUFx4_ASAP7_75t_R"] = kinds.get("BUFx4_ASAP7_75t_R", 0) + 1
        buffered[wire] = f"fix_net_{len(new_nets)}"
        new_nets[f"buffer of {wire}"] = buffered[wire]
        commands.append(f"connect {buffer} A {base_of[wire]}")
        commands.append(f"net {buffered[wire]}")
        commands.append(f"connect {buffer} Y {buffered[wire]}")
        print(f"eco patch: {base_of[wire]} feeds {len(spares)} patch inputs through {buffer}")

    for spare, master, pins in placed:
        for pin, wire in sorted(pins.items()):
            if is_input(master, pin) and follow(wire) in buffered:
                commands.append(f"connect {spare} {pin} {buffered[follow(wire)]}")
            else:
                commands.append(f"connect {spare} {pin} {resolve(wire)}")

    (out / "patch.txt").write_text(
        "# written by eco/rev1/patch.py from the base layout and the new netlist\n" +
        "\n".join(commands) + "\n")
    print(f"eco patch: {sum(kinds.values())} spare gates: " +
          ", ".join(f"{count} {SPARE_KINDS[master]}" for master, count in sorted(kinds.items())))
    for net in inputs:
        print(f"eco patch: reads {net}")


if __name__ == "__main__":
    main()
