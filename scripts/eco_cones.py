#!/usr/bin/env python3
# The cones start at the D pins of the new registers and at the kept nets, and run back through combinational cells to
# a register output, a port, a constant, or a net of the routed base with the same function. Buffers are passed
# through, since the layout gets its own buffering.

import argparse
import fnmatch
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(3))
                pins[pin.group(2)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(3))
                if function:
                    functions[pin.group(2)] = function.group(1)
            sequential = re.search(r"\b(ff|latch|statetable|memory|ff_bank|latch_bank)\s*\(", body) is not None
            cells[name] = {"pins": pins, "functions": functions,
                           "combinational": not sequential and not name.startswith("RM_")}
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        word = text[1:].split()[0]
        return word + text[1 + len(word):].strip()
    return re.sub(r"\s+", "", text)


def split_concatenation(text):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [text]
    items = []
    current = ""
    escaped = False
    for char in text[1:-1]:
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == "," and not escaped:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return [item.strip() for item in items]


def constant(net):
    match = re.fullmatch(r"1'[bh]([01])", net)
    return match.group(1) if match else None


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = set()
        self.parent = {}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in re.split(r";\s*\n", body):
            self.read_statement(statement.strip())
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                sys.exit(f"eco_cones: {master} of {name} is in no Liberty file")
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)

    def read_statement(self, statement):
        if not statement:
            return
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
            name = net_name(declaration.group(4))
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name}[{bit}]")
            else:
                self.ports.add(name)
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = split_concatenation(left)
            right_bits = split_concatenation(right)
            if len(left_bits) != len(right_bits):
                sys.exit(f"eco_cones: cannot read '{statement[:80]}'")
            for a, b in zip(left_bits, right_bits):
                self.join(net_name(a), net_name(b))
        elif keyword != "wire":
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"eco_cones: cannot read '{statement[:80]}'")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
                bits = split_concatenation(pin.group(2))
                if len(bits) == 1:
                    pins[pin.group(1)] = net_name(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net_name(bit)
            self.instances[net_name(match.group(2))] = (match.group(1), pins)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # ports and constants stay the representative
        if a in self.ports or constant(a):
            a, b = b, a
        self.parent[a] = b

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        return pins.get(pin, pins.get(pin.split("[")[0], "input"))

    def combinational(self, name):
        return self.cells[self.instances[name][0]]["combinational"]

    def registers(self):
        return {name for name in self.instances if not self.combinational(name)}


# random words on the register outputs and ports, the same in both netlists
class Simulation:
    def __init__(self, netlist, seed=1):
        self.netlist = netlist
        self.seed = seed
        self.values = {}

    def source_value(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(PATTERNS)

    def value(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            bit = constant(net)
            if bit is not None:
                self.values[net] = MASK if bit == "1" else 0
            elif net not in self.netlist.driver:
                self.values[net] = self.source_value("port " + net)
            else:
                name, pin = self.netlist.driver[net]
                master, pins = self.netlist.instances[name]
                function = self.netlist.cells[master]["functions"].get(pin)
                if not self.netlist.combinational(name) or function is None:
                    self.values[net] = self.source_value(f"register {name}/{pin}")
                else:
                    inputs = {p: n for p, n in pins.items() if self.netlist.direction(master, p) != "output"}
                    missing = [n for n in inputs.values() if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    scope = {p: self.values[n] for p, n in inputs.items()}
                    scope["MASK"] = MASK
                    self.values[net] = eval(compiled(function), {"__builtins__": {}}, scope) & MASK
            stack.pop()
        return self.values[net]


def compiled(function, cache={}):
    if function not in cache:
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        cache[function] = compile(re.sub(r"\b1\b", "MASK", expression), function, "eval")
    return cache[function]


def is_buffer(master):
    return re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", master) is not None


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) else text


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of an ECO netlist as Tcl lists for flow/eco_spares.tcl")
    parser.add_argument("eco_netlist")
    parser.add_argument("base_netlist", help="the routed base, whose nets the cones may read")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--new", action="append", required=True, help="glob of the new registers")
    parser.add_argument("--kept", action="append", default=[], help="a kept net whose cone is imported too")
    parser.add_argument("--held", action="append", default=[],
                        help="glob of registers whose readers the ECO changes; base nets after them are not read")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    eco = Netlist(arguments.eco_netlist, cells)
    base = Netlist(arguments.base_netlist, cells)
    eco_only = sorted(eco.registers() - base.registers())
    new_registers = [name for name in eco_only if any(fnmatch.fnmatchcase(name, glob) for glob in arguments.new)]
    renamed = sorted(set(eco_only) - set(new_registers))
    for glob in arguments.new:
        if not any(fnmatch.fnmatchcase(name, glob) for name in new_registers):
            sys.exit(f"eco_cones: no new register matches {glob}")

    # base nets that the cones may read: driven by logic, and not after a held register
    held = [name for name in base.registers() if any(fnmatch.fnmatchcase(name, glob) for glob in arguments.held)]
    for glob in arguments.held:
        if not any(fnmatch.fnmatchcase(name, glob) for name in held):
            sys.exit(f"eco_cones: no base register matches {glob}")
    loads = {}
    for name, (master, pins) in base.instances.items():
        for pin, net in pins.items():
            if base.direction(master, pin) != "output":
                loads.setdefault(net, []).append(name)
    after_held = set()
    pending = [net for name in held for pin, net in base.instances[name][1].items()
               if base.direction(base.instances[name][0], pin) == "output"]
    while pending:
        net = pending.pop()
        if net in after_held:
            continue
        after_held.add(net)
        for name in loads.get(net, []):
            if base.combinational(name):
                master, pins = base.instances[name]
                pending.extend(n for p, n in pins.items() if base.direction(master, p) == "output")
    base_simulation = Simulation(base)
    by_value = {}
    for net, (name, pin) in base.driver.items():
        if net in after_held or not base.combinational(name) or is_buffer(base.instances[name][0]):
            continue
        value = base_simulation.value(net)
        # Values that are nearly constant over the patterns say little about the function, so they are not matched.
        ones = bin(value).count("1")
        if PATTERNS // 64 < ones < PATTERNS - PATTERNS // 64:
            by_value.setdefault(value, net)
    eco_simulation = Simulation(eco)

    # walk back from the new D pins and the kept nets
    def source_of(net):
        while True:
            bit = constant(net)
            if bit is not None:
                return net, ("constant", bit)
            if net not in eco.driver:
                if net in eco.ports:
                    return net, ("port", net)
                sys.exit(f"eco_cones: net {net} has no driver")
            name, pin = eco.driver[net]
            master, pins = eco.instances[name]
            if not cells[master]["combinational"]:
                return net, ("register", name, pin)
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                return net, ("constant", "1" if master == "sg13g2_tiehi" else "0")
            if is_buffer(master):
                net = pins["A"]
                continue
            value = eco_simulation.value(net)
            if value in by_value:
                return net, ("net", by_value[value])
            return net, ("cell", name)

    roots = []
    for name in new_registers:
        master, pins = eco.instances[name]
        if "D" not in pins:
            sys.exit(f"eco_cones: new register {name} ({master}) has no D pin")
        roots.append(pins["D"])
    for net in arguments.kept:
        if eco.find(net) not in eco.driver:
            sys.exit(f"eco_cones: kept net {net} is not driven in the ECO netlist")
        roots.append(eco.find(net))
    sources = {}
    cone = {}
    pending = list(roots)
    while pending:
        driven, source = source_of(pending.pop())
        if driven in sources:
            continue
        sources[driven] = source
        if source[0] == "cell":
            master, pins = eco.instances[source[1]]
            cone[source[1]] = (master, pins)
            pending.extend(net for pin, net in pins.items() if eco.direction(master, pin) != "output")
    for driven, source in sources.items():
        if source[0] == "register" and source[1] not in base.instances and source[1] not in new_registers:
            sys.exit(f"eco_cones: the cones read {source[1]}, which the base netlist lacks")

    def key(net):
        return source_of(net)[0]

    lines = [f"# generated by scripts/eco_cones.py from {arguments.eco_netlist} against {arguments.base_netlist}", ""]
    for name in renamed:
        lines.append(f"# not imported, a base register under a new name: {name}")
    if renamed:
        lines.append("")
    lines.append("# cone cells: name, master, pins and net keys")
    lines.append("set cone_cells {")
    for name in sorted(cone):
        master, pins = cone[name]
        pairs = " ".join(f"{pin} {tcl_word(key(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{{tcl_word(name)} {master} {{{pairs}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# cone inputs: net key, then the register output, base net, port or constant that drives it")
    lines.append("set cone_inputs {")
    for net in sorted(sources):
        if sources[net][0] != "cell":
            lines.append("    {" + " ".join(tcl_word(item) for item in (net,) + sources[net]) + "}")
    lines.append("}")
    lines.append("")
    lines.append("# new registers: name, master, D net key, and the group of base registers of the same module, clock")
    lines.append("# and reset")
    groups = {}
    lines.append("set cone_registers {")
    for name in new_registers:
        master, pins = eco.instances[name]
        module = name.split(".")[0]
        peers = tuple(sorted(other for other in base.registers()
                             if other.startswith(module + ".") and other in eco.instances
                             and eco.instances[other][1].get("CLK") == pins.get("CLK")
                             and eco.instances[other][1].get("RESET_B") == pins.get("RESET_B")))
        if not peers:
            sys.exit(f"eco_cones: no base register shares the clock and reset of {name}")
        group = groups.setdefault(peers, f"{module}_{len(groups)}")
        lines.append(f"    {{{tcl_word(name)} {master} {tcl_word(key(pins['D']))} {group}}}")
    lines.append("}")
    lines.append("")
    lines.append("# groups of base registers")
    for peers, group in groups.items():
        lines.append(f"set cone_peers({group}) {{")
        for index in range(0, len(peers), 4):
            lines.append("    " + " ".join(tcl_word(peer) for peer in peers[index:index + 4]))
        lines.append("}")
    lines.append("")
    lines.append("# kept nets and their keys")
    lines.append("set cone_kept {")
    for net in arguments.kept:
        lines.append(f"    {{{tcl_word(net)} {tcl_word(key(eco.find(net)))}}}")
    lines.append("}")
    lines.append("")
    lines.append("# registers whose readers the ECO changes")
    lines.append("set cone_held {" + " ".join(tcl_word(name) for name in sorted(held)) + "}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")

    counts = {}
    for source in sources.values():
        counts[source[0]] = counts.get(source[0], 0) + 1
    print(f"eco_cones: {len(new_registers)} new registers, {len(cone)} cone cells; inputs: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()) if kind != "cell"))
    for name in renamed:
        print(f"eco_cones: {name} is new in the ECO netlist and not imported")


if __name__ == "__main__":
    main()
