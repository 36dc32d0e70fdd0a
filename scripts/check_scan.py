#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import json
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import Cell, evaluate, parse_function, physical_cells, read_liberty  # noqa: E402
from verdict import Verdict  # noqa: E402

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
BITS_PER_DIGIT = {"b": 1, "o": 3, "h": 4}
SHIFTED_BITS = 64


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.alias = {}

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def net(self, bit):
        """Canonical name of a net after assign statements."""
        path = []
        while bit in self.alias:
            path.append(bit)
            bit = self.alias[bit]
        for name in path:
            self.alias[name] = bit
        return bit


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    while True:
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            return
        position = found.end()
        escaped, word, based, number, other = found.groups()
        if escaped:
            yield ("name", escaped + " ")
        elif word:
            yield ("name", word)
        elif based:
            yield ("constant", based)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", other)


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        width = BITS_PER_DIGIT[base]
        bits = "".join(digit * width if digit in "xz?" else format(int(digit, 2 ** width), f"0{width}b")
                       for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"constant {bit}" for bit in bits]


def read_netlist(path, modules):
    """Modules of a structural netlist, as written by the layout tools."""
    with open(path, errors="replace") as stream:
        stream_tokens = list(tokens(stream.read()))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream_tokens):
            raise NetlistError(f"{path}: ends inside a statement")
        token = stream_tokens[index]
        index += 1
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{path}: {expected} expected, found {token[1]} (token {index})")
        return token[1]

    def peek():
        return stream_tokens[index][1] if index < len(stream_tokens) else None

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        kind, value = stream_tokens[index]
        take()
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits(f"'d{value}")
        if kind != "name":
            raise NetlistError(f"{path}: unexpected {value} in module {module.name}")
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return module.bits(value)

    while index < len(stream_tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                name = take()
                if name != ",":
                    module.ports.append(name)
            take(")")
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                declared = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    declared = (high, low)
                while True:
                    name = take()
                    if declared:
                        module.ranges[name] = declared
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if take() == ";":
                        break
                continue
            if word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                for target, source in zip(left, right):
                    target, source = module.net(target), module.net(source)
                    if target != source:
                        module.alias[target] = source
                continue
            instance = Instance(word, None)
            if peek() == "#":
                take("#")
                depth = 0
                while True:
                    symbol = take()
                    depth += symbol == "("
                    depth -= symbol == ")"
                    if depth == 0:
                        break
            instance.name = take()
            take("(")
            while peek() != ")":
                if take() == ",":
                    continue
                pin = take()
                take("(")
                instance.pins[pin] = [] if peek() == ")" else expression(module)
                take(")")
            take(")")
            take(";")
            module.instances.append(instance)
    return modules


class Design:
    """Connectivity of a netlist hierarchy over a cell library."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        self.modules = modules
        self.cells = cells
        self.top = top
        self.kinds = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        for module in modules.values():
            self.index(module)

    def kind(self, master):
        """Role of a cell in the scan path: scan flop, flop, gate, buffer, inverter or other."""
        if master in self.kinds:
            return self.kinds[master]
        cell = self.cells.get(master)
        if cell is None:
            raise NetlistError(f"no model of {master}")
        inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
        role = {"kind": "other", "inputs": inputs, "outputs": outputs}
        storage = cell.storage
        if storage and storage["kind"] == "ff":
            role.update(scan_flop(cell) if {"SI", "SE"} <= set(inputs) else {"kind": "flop"})
            role["clock"] = [name for name in inputs if name in storage["clocked_on"]]
        elif cell.gating is not None:
            role.update(kind="gate", clock="CLK", output=outputs[0])
        elif len(inputs) == 1 and len(outputs) == 1 and not storage:
            function = parse_function(cell.pins[outputs[0]]["function"])
            table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if table == [0, 1]:
                role["kind"] = "buffer"
            elif table == [1, 0]:
                role["kind"] = "inverter"
        self.kinds[master] = role
        return role

    def index(self, module):
        loads = {}
        drivers = {}
        for instance in module.instances:
            if instance.master in self.modules:
                sub = self.modules[instance.master]
                for pin, bits in instance.pins.items():
                    port_bits = sub.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{module.name}/{instance.name}: {pin} has {len(bits)} bits, "
                                           f"port has {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        if sub.direction.get(pin) == "input":
                            loads.setdefault(module.net(bit), []).append((instance, port_bit))
                        elif sub.direction.get(pin) == "output":
                            drivers[module.net(bit)] = (instance, port_bit)
                continue
            if instance.master not in self.cells:
                raise NetlistError(f"no model of {instance.master} ({module.name}/{instance.name})")
            pins = self.cells[instance.master].pins
            for pin, bits in instance.pins.items():
                direction = pins.get(pin, {}).get("direction")
                for bit in bits:
                    net = module.net(bit)
                    if direction == "output":
                        drivers[net] = (instance, pin)
                    else:
                        loads.setdefault(net, []).append((instance, pin))
        ports = {}
        for name in module.ports:
            for bit in module.bits(name):
                ports.setdefault(module.net(bit), []).append((bit, module.direction.get(name)))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        self.ports[module.name] = ports

    def connection(self, instance, pin):
        """Net of one bit of a pin, in the module that holds the instance."""
        if instance.master in self.modules:
            name = pin.split("[")[0]
            bits = self.modules[instance.master].bits(name)
            return instance.pins.get(name, [None] * len(bits))[bits.index(pin)]
        return instance.pins.get(pin, [None])[0]

    def forward(self, path, net):
        """Scan inputs and top ports that a net reaches through buffers and inverters."""
        found = []
        queue = deque([(tuple(path), net, 0)])
        seen = set()
        while queue:
            path, net, inversions = queue.popleft()
            module = self.modules[path[-1][0]]
            net = module.net(net)
            if (path, net) in seen:
                continue
            seen.add((path, net))
            for instance, pin in self.loads[module.name].get(net, []):
                if instance.master in self.modules:
                    queue.append((path + ((instance.master, instance),), pin, inversions))
                    continue
                role = self.kind(instance.master)
                if role["kind"] == "scan_flop" and pin == "SI":
                    found.append(("flop", path, instance, inversions))
                elif role["kind"] in ("buffer", "inverter"):
                    output = self.connection(instance, role["outputs"][0])
                    if output is not None:
                        queue.append((path, output, inversions + (role["kind"] == "inverter")))
            for bit, direction in self.ports[module.name].get(net, []):
                if direction != "output":
                    continue
                if len(path) == 1:
                    if bit.startswith("scan_out["):
                        found.append(("port", path, bit, inversions))
                else:
                    parent = self.modules[path[-2][0]]
                    outer = self.connection(path[-1][1], bit)
                    if outer is not None:
                        queue.append((path[:-1], parent.net(outer), inversions))
        return found

    def source(self, path, net):
        """Top port or cell that drives a clock net, through buffers, inverters and clock gates."""
        path = tuple(path)
        for _ in range(10000):
            module = self.modules[path[-1][0]]
            net = module.net(net)
            driver = self.drivers[module.name].get(net)
            if driver is None:
                inputs = [bit for bit, direction in self.ports[module.name].get(net, []) if direction == "input"]
                if not inputs:
                    return f"undriven net {net}"
                if len(path) == 1:
                    return inputs[0]
                outer = self.connection(path[-1][1], inputs[0])
                path = path[:-1]
                net = outer
                continue
            instance, pin = driver
            if instance.master in self.modules:
                path = path + ((instance.master, instance),)
                net = pin
                continue
            role = self.kind(instance.master)
            if role["kind"] in ("buffer", "inverter"):
                net = self.connection(instance, role["inputs"][0])
            elif role["kind"] == "gate":
                net = self.connection(instance, role["clock"])
            else:
                return f"{instance.master} {instance.name}"
            if net is None:
                return f"open input of {instance.name}"
        return "clock path too deep"

    def walk(self, visit, path=None):
        """Call visit(path, instance, role) for every cell of the hierarchy."""
        path = path or ((self.top, None),)
        for instance in self.modules[path[-1][0]].instances:
            if instance.master in self.modules:
                self.walk(visit, path + ((instance.master, instance),))
            else:
                visit(path, instance, self.kind(instance.master))


def scan_flop(cell):
    """Scan flop role: the outputs and whether each inverts the scan input when SE is high."""
    storage = cell.storage
    next_state = parse_function(storage["next_state"])
    inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
    polarity = {}
    for name, pin in cell.pins.items():
        if pin.get("direction") != "output":
            continue
        function = parse_function(pin["function"])
        table = set()
        for data in (0, 1):
            outputs = []
            for scan_in in (0, 1):
                values = {input_name: 0 for input_name in inputs}
                values.update(SE=1, SI=scan_in, D=data)
                state = evaluate(next_state, values)
                values.update({storage["state"]: state, storage["complement"]: 1 - state})
                outputs.append(evaluate(function, values))
            table.add(tuple(outputs))
        if table == {(0, 1)}:
            polarity[name] = 0
        elif table == {(1, 0)}:
            polarity[name] = 1
        else:
            raise NetlistError(f"{cell.name}: output {name} does not follow SI with SE high")
    return {"kind": "scan_flop", "polarity": polarity}


def hierarchy_name(path, instance):
    names = [item[1].name for item in path[1:]] + [instance.name]
    return ".".join(escape(name) for name in names)


def shown(name):
    """A hierarchical name as reports print it."""
    return name.replace("\\", "").strip()


def escape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name + " "
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def trace(design, chains):
    """Every chain from scan_in[k] to scan_out[k]: flops, inversions and clock."""
    results = []
    on_chain = set()
    top = ((design.top, None),)
    for chain in range(chains):
        print(f"scan: tracing chain {chain}")
        record = {"chain": chain, "flops": 0, "inversions": 0, "clock": None, "clocks": [], "error": None,
                  "first": None, "last": None, "members": []}
        results.append(record)
        reached = design.forward(top, f"scan_in[{chain}]")
        visited = set()
        while True:
            ends = reached
            if len(ends) != 1:
                names = [shown(hierarchy_name(item[1], item[2])) if item[0] == "flop" else item[2]
                         for item in ends]
                origin = shown(record["last"]) if record["last"] else f"scan_in[{chain}]"
                if ends:
                    record["error"] = (f"chain forks after {record['flops']} flops, {origin} reaches "
                                       f"{', '.join(names[:4])}")
                else:
                    record["error"] = (f"chain stops after {record['flops']} flops, {origin} reaches no scan input "
                                       f"and no scan_out")
                break
            kind, path, target, inversions = ends[0]
            record["inversions"] += inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    record["error"] = f"chain ends at {target}"
                break
            name = hierarchy_name(path, target)
            if name in visited:
                record["error"] = f"chain loops at {name}"
                break
            visited.add(name)
            on_chain.add(name)
            record["flops"] += 1
            record["first"] = record["first"] or name
            record["last"] = name
            record["members"].append((path, target))
            role = design.kind(target.master)
            clock = design.source(path, design.connection(target, role["clock"][0]))
            if clock not in record["clocks"]:
                record["clocks"].append(clock)
            reached = []
            for output, inverts in role["polarity"].items():
                net = design.connection(target, output)
                if net is not None:
                    reached += [(kind, found_path, found, found_inversions + inverts)
                                for kind, found_path, found, found_inversions in design.forward(path, net)]
        if len(record["clocks"]) == 1:
            record["clock"] = record["clocks"][0]
        elif not record["error"]:
            record["error"] = f"chain runs on clocks {record['clocks']}"
        print(f"scan: chain {chain} has {record['flops']} flops, {record['inversions']} inversions, "
              f"clock {record['clock']}" + (f", {record['error']}" if record["error"] else ""))
    return results, on_chain


def census(design):
    """Scan flops, other flops and clock gates of the whole hierarchy."""
    flops = []
    others = []
    gates = []

    def visit(path, instance, role):
        if role["kind"] == "scan_flop":
            flops.append(hierarchy_name(path, instance))
        elif role["kind"] == "flop":
            others.append(hierarchy_name(path, instance))
        elif role["kind"] == "gate":
            clock = design.source(path, design.connection(instance, role["clock"]))
            gates.append({"name": hierarchy_name(path, instance), "clock": clock, "output": role["output"]})

    design.walk(visit)
    return flops, others, gates


def load_design(arguments):
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for name in physical_cells(arguments.lef):
        cells.setdefault(name, Cell(name))
    modules = {}
    for path in arguments.netlist:
        print(f"scan: reading {path}")
        read_netlist(path, modules)
    return Design(modules, cells, arguments.top)


def bench(design, chains, gates, clocks):
    """Self-checking shift bench; it prints what it measures and the judge decides."""
    module = design.modules[design.top]
    lines = ["// Scan shift bench generated by scripts/check_scan.py", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    connections = []
    for name in module.ports:
        width = len(module.bits(name))
        vector = f"[{width - 1}:0] " if name in module.ranges else ""
        kind = "logic" if module.direction.get(name) == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {design.top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    longest = max(chain["flops"] for chain in chains) + SHIFTED_BITS
    lines += [f"  localparam int CHAINS = {len(chains)};",
              f"  localparam int CYCLES = {longest};",
              "  logic sent [CHAINS][0:CYCLES];",
              "  logic seen [CHAINS][0:CYCLES];",
              f"  int pulses [{max(len(gates), 1)}];", ""]

    # Count each gate's clean output pulses, since a rise from 0 to x is a posedge too
    for index, gate in enumerate(gates):
        output = f"dut.{gate['name']}.{gate['output']}"
        lines.append(f"  always @(posedge {output}) if ({output} === 1'b1) pulses[{index}]++;")
    lines.append("")

    inputs = [name for name in module.ports if module.direction.get(name) == "input"]
    lines += ["  initial begin", "    int lfsr;", "    int cycles;"]
    lines += [f"    {name} = '0;" for name in inputs if name not in ("scan_en",)]
    lines += ["    scan_en = 1'b1;", "    lfsr = 32'h1;",
              "    foreach (pulses[index]) pulses[index] = 0;"]
    for clock in clocks:
        members = [chain["chain"] for chain in chains if chain["clock"] == clock]
        cycles = max([chains[member]["flops"] for member in members] + [0]) + SHIFTED_BITS
        lines += [f"    $display(\"shift: {clock}, {len(members)} chains, {cycles} cycles\");",
                  f"    for (cycles = 0; cycles <= {cycles}; cycles++) begin",
                  "      #2.5;"]
        for member in members:
            lines += [f"      seen[{member}][cycles] = scan_out[{member}];",
                      "      lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h80200003 : lfsr >> 1;",
                      f"      sent[{member}][cycles] = lfsr[0];",
                      f"      scan_in[{member}] = lfsr[0];"]
        lines += [f"      if (cycles == {cycles}) break;",
                  f"      #2.5 {clock} = 1'b1;",
                  f"      #5 {clock} = 1'b0;",
                  "    end"]
        for index, gate in enumerate(gates):
            if gate["clock"] == clock:
                lines.append(f"    $display(\"GATE {index} %0d of {cycles}\", pulses[{index}]);")
        for member in members:
            length = chains[member]["flops"]
            invert = chains[member]["inversions"] % 2
            lines += ["    begin",
                      "      int first, right;",
                      "      first = -1;",
                      "      right = 0;",
                      f"      for (int cycle = 0; cycle <= {cycles}; cycle++) begin",
                      f"        if (first < 0 && !$isunknown(seen[{member}][cycle])) first = cycle;",
                      f"        if (cycle >= {length} && seen[{member}][cycle] === "
                      f"(sent[{member}][cycle - {length}] ^ 1'b{invert})) right++;",
                      "      end",
                      f"      $display(\"CHAIN {member} first %0d right %0d of {cycles - length + 1}\", "
                      "first, right);",
                      "    end"]
    lines += ["    $display(\"SHIFT DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def plan(specs, chains):
    """Chain numbers to values, from entries such as 4-11:u_slice_0."""
    result = {}
    for spec in specs:
        numbers, value = spec.split(":")
        first, _, last = numbers.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            if chain >= chains:
                raise ValueError(f"{spec} names chain {chain} of {chains}")
            result[chain] = value
    return result


def read_chain_file(path):
    """Flop names of each chain, in shift order, from the flow's chain file."""
    chains = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            chain, position, name = int(words[0]), int(words[1]), shown(words[2])
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise ValueError(f"{path}: chain {chain} position {position} out of order")
            members.append(name)
    return chains


def prepare(arguments):
    design = load_design(arguments)
    chains, on_chain = trace(design, arguments.chains)
    flops, others, gates = census(design)
    clocks = sorted({chain["clock"] for chain in chains if chain["clock"]})
    os.makedirs(arguments.out, exist_ok=True)
    listed = read_chain_file(arguments.chain_file) if arguments.chain_file else None
    clock_plan = plan(arguments.expect, arguments.chains)
    block_plan = plan(arguments.within, arguments.chains)
    for chain in chains:
        chain["expected_clock"] = clock_plan.get(chain["chain"])
        chain["block"] = block_plan.get(chain["chain"])
        chain["outside"] = sum(1 for path, _ in chain["members"]
                               if chain["block"] and not (len(path) > 1 and path[1][1].name.strip() == chain["block"]))
        if listed is not None:
            names = [shown(hierarchy_name(path, instance)) for path, instance in chain["members"]]
            expected = listed.get(chain["chain"], [])
            differences = [index for index, (name, other) in enumerate(zip(names, expected)) if name != other]
            chain["listed"] = len(expected)
            chain["listed_difference"] = differences[0] if differences else None
        del chain["members"]
    summary = {"top": arguments.top, "chains": chains, "flops": len(flops),
               "off_chain": sorted(set(flops) - on_chain)[:20], "off_chain_count": len(set(flops) - on_chain),
               "other_flops": others[:20], "other_flop_count": len(others), "gates": gates,
               "shifted_bits": SHIFTED_BITS}
    with open(os.path.join(arguments.out, "chains.json"), "w") as stream:
        json.dump(summary, stream, indent=1)
    with open(os.path.join(arguments.out, "scan_shift_tb.sv"), "w") as stream:
        stream.write(bench(design, [chain if chain["clock"] else dict(chain, flops=0) for chain in chains],
                           gates, clocks))
    print(f"scan: {len(flops)} scan flops, {len(others)} other flops, {len(gates)} clock gates, "
          f"bench in {arguments.out}")
    return 0


def judge(arguments):
    with open(os.path.join(arguments.out, "chains.json")) as stream:
        summary = json.load(stream)
    with open(arguments.log, errors="replace") as stream:
        log = stream.read()
    verdict = Verdict()
    item = verdict.item

    measured = {int(chain): (int(first), int(right), int(total))
                for chain, first, right, total in re.findall(r"^CHAIN (\d+) first (-?\d+) right (\d+) of (\d+)",
                                                             log, re.M)}
    for chain in summary["chains"]:
        number = chain["chain"]
        if chain["error"]:
            item(False, f"chain {number}: {chain['error']}")
            continue
        if number not in measured:
            item(False, f"chain {number}: {chain['flops']} flops, no result in the simulation log")
            continue
        first, right, total = measured[number]
        problems = []
        if chain["expected_clock"] and chain["clock"] != chain["expected_clock"]:
            problems.append(f"planned on {chain['expected_clock']}")
        if chain["outside"]:
            problems.append(f"{chain['outside']} flops outside {chain['block']}")
        if "listed" in chain and chain["listed"] != chain["flops"]:
            problems.append(f"the flow's chain file lists {chain['listed']}")
        elif chain.get("listed_difference") is not None:
            problems.append(f"the flow's chain file differs at position {chain['listed_difference']}")
        place = f" in {chain['block']}" if chain["block"] else ""
        order = ", as the flow lists them" if "listed" in chain and not problems else ""
        arrival = f"first bit out after {first} cycles" if first >= 0 else "no bit out"
        item(first == chain["flops"] and right == total and total > summary["shifted_bits"] and not problems,
             f"chain {number}: {chain['flops']} flops on {chain['clock']}{place}{order}, {arrival}, "
             f"{right} of {total} bits right" + "".join(f", {problem}" for problem in problems))
    pulses = {int(index): (int(count), int(expected))
              for index, count, expected in re.findall(r"^GATE (\d+) (\d+) of (\d+)", log, re.M)}
    stopped = [gate["name"] for index, gate in enumerate(summary["gates"])
               if index not in pulses or pulses[index][0] != pulses[index][1]]
    item(bool(summary["gates"]) and not stopped,
         f"clock gates: {len(summary['gates']) - len(stopped)} of {len(summary['gates'])} pass every shift clock "
         f"with scan_en high" + (f", not {', '.join(shown(name) for name in stopped[:4])}" if stopped else ""))
    item(summary["off_chain_count"] == 0,
         f"scan flops: {summary['flops'] - summary['off_chain_count']} of {summary['flops']} on a chain"
         + (f", not {', '.join(shown(name) for name in summary['off_chain'][:4])}" if summary["off_chain"] else ""))
    item(summary["other_flop_count"] == 0, f"flops without scan: {summary['other_flop_count']}"
         + (f", {', '.join(shown(name) for name in summary['other_flops'][:4])}" if summary["other_flops"] else ""))
    item("SHIFT DONE" in log and arguments.sim_status == 0,
         f"simulation ran to its end, simulator exit {arguments.sim_status}")
    lengths = [chain["flops"] for chain in summary["chains"]]
    print(f"Scan check: {'FAIL' if verdict.failures else 'PASS'}, {len(lengths)} chains of {min(lengths)} to "
          f"{max(lengths)} flops, {sum(lengths)} flops, {verdict.failures} items failed")
    return 1 if verdict.failures else 0


def plant(arguments):
    """Copy the first netlist with one fault: a scan input moved to another chain, or a clock gate's
    test enable tied low."""
    design = load_design(arguments)
    with open(arguments.netlist[0], errors="replace") as stream:
        text = stream.read()
    if arguments.fault == "chain":
        chains, _ = trace(design, 2)
        if any(chain["error"] for chain in chains):
            raise NetlistError("chains 0 and 1 must be whole before one is broken")
        _, victim = chains[0]["members"][len(chains[0]["members"]) // 2]
        _, donor = chains[1]["members"][len(chains[1]["members"]) // 2]
        pin, net = "SI", design.connection(donor, "SI")
    else:
        _, _, gates = census(design)
        if not gates:
            raise NetlistError("no clock gate to break")
        victim = None
        for instance in design.modules[design.top].instances:
            if hierarchy_name(((design.top, None),), instance) == gates[0]["name"]:
                victim = instance
        if victim is None:
            raise NetlistError(f"clock gate {gates[0]['name']} is not in the top module")
        pin, net = "SE", "1'b0"
    found = re.search(re.escape(victim.master) + r"\s+" + re.escape(victim.name.strip()) + r"\s*\(", text)
    if not found:
        raise NetlistError(f"{victim.name} is not in {arguments.netlist[0]}")
    end = text.index(";", found.end())
    block = text[found.end():end]
    connection = re.search(r"\." + pin + r"\s*\(([^)]*)\)", block)
    if not connection:
        raise NetlistError(f"{victim.name} has no {pin} connection")
    net = net.strip()
    net = net + " " if net.startswith("\\") else net
    start = found.end() + connection.start(1)
    text = text[:start] + net + text[found.end() + connection.end(1):]
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"scan: {arguments.output} has {victim.name.strip()}/{pin} on {net.strip()} "
          f"in place of {connection.group(1).strip()}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge", "break"])
    parser.add_argument("--netlist", nargs="+", default=[], help="netlists, the top's first")
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--liberty", nargs="+", default=[], help="cell and macro Liberty files")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files, for cells without logic")
    parser.add_argument("--expect", nargs="*", default=[], help="planned clocks, such as 0-2:core_clk")
    parser.add_argument("--within", nargs="*", default=[], help="chains inside one block, such as 4-11:u_slice_0")
    parser.add_argument("--chain-file", help="the flow's list of each chain's flops, to compare with the trace")
    parser.add_argument("--sim-status", type=int, help="exit status of the simulator, for judge")
    parser.add_argument("--break", dest="fault", choices=["chain", "gate"], help="fault to plant, for break")
    parser.add_argument("--output", help="netlist with the fault, for break")
    parser.add_argument("--out", required=True, help="folder of the chain file and bench")
    parser.add_argument("--log", help="simulation log, for judge")
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        if arguments.step == "break":
            return plant(arguments)
        return judge(arguments)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan check could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
