#!/usr/bin/env python3
"""Patched netlist for a functional ECO: the routed netlist with the changed registers' fan-in cones of a new synthesis."""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"GCLK", "L_HI", "L_LO", "Q", "Q_N", "X", "Y", "Z", "A_DOUT"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|slgcp|lgcp)|^RM_IHPSG13")
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    """A flat structural Verilog netlist: ports, instances and their pin connections, bit by bit."""

    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.escaped = set()
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.order = []
        self.assigns = []
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare_port(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((self.bits(left)[0], self.bits(right)[0]))
            else:
                self.add_instance(statement)

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(character)

    def declare_port(self, direction, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.+)", rest)
        if match:
            high, low, name = int(match[1]), int(match[2]), clean(match[3])
            bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)]
        else:
            bits = [clean(rest)]
        for bit in bits:
            self.ports[bit] = direction
            self.port_order.append(bit)

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = []
            for part in self.split_concat(expression[1:-1]):
                parts.extend(self.bits(part))
            return parts
        if expression.startswith("1'b"):
            return ["1'b" + expression[3:]]
        name = clean(expression)
        if expression.startswith("\\"):
            self.escaped.add(name)
        return [name]

    @staticmethod
    def split_concat(text):
        parts = []
        current = []
        escaped = False
        for character in text:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ",":
                parts.append("".join(current))
                current = []
            else:
                current.append(character)
        parts.append("".join(current))
        return [part for part in parts if part.strip()]

    def add_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_netlist: unparsed statement: {statement[:200]}")
        cell, name, connections = match[1], clean(match[2]), match[3]
        if match[2].startswith("\\"):
            self.escaped.add(name)
        pins = {}
        for pin, expression in self.pin_connections(connections):
            pins[pin] = self.bits(expression) if expression.strip() else []
        self.instances[name] = (cell, pins)
        self.order.append(name)

    @staticmethod
    def pin_connections(text):
        index = 0
        while True:
            start = text.find(".", index)
            if start < 0:
                return
            open_at = text.index("(", start)
            pin = text[start + 1:open_at].strip()
            depth = 0
            escaped = False
            for position in range(open_at, len(text)):
                character = text[position]
                if escaped:
                    if character.isspace():
                        escaped = False
                    continue
                if character == "\\":
                    escaped = True
                elif character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                    if depth == 0:
                        break
            yield pin, text[open_at + 1:position]
            index = position + 1

    def drivers(self):
        """{net bit: (instance, pin, bit index)} for every driven bit; input ports drive themselves."""
        found = {}
        for port, direction in self.ports.items():
            if direction == "input":
                found[port] = ("PORT", port, 0)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for index, net in enumerate(reversed(nets)):
                        found[net] = (name, pin, index)
        return found

    def is_sink(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))


WIDTH = 256
MASK = (1 << WIDTH) - 1


def cell_functions(liberty_paths):
    """{cell: {output pin: compiled function of the input pins}} from the Liberty 'function' attributes."""
    functions = {}
    for path in liberty_paths:
        text = open(path).read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = cell_match[1]
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_match[2])
                if function and pin_match[1] in OUTPUT_PINS:
                    expression = function[1].replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions.setdefault(cell, {})[pin_match[1]] = compile(expression, cell, "eval")
    return functions


def leaf_value(key):
    """The same random word for the same leaf name in every netlist."""
    digest = hashlib.shake_256(key.encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


class Signatures:
    """Random-simulation signatures of every net, cut at sinks, ports and ties. Two cones with the same
    signature compute the same function of the same leaves, barring a chance of 2^-256."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.driver = netlist.drivers()
        self.memo = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.memo[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"eco_netlist: net {current} has no driver")
            name, pin, index = source
            if name == "PORT":
                self.memo[current] = leaf_value(f"port {pin}")
                stack.pop()
                continue
            cell, pins = self.netlist.instances[name]
            if self.netlist.is_sink(name):
                self.memo[current] = leaf_value(f"sink {name} {pin} {index}")
                stack.pop()
                continue
            if cell not in self.functions or pin not in self.functions[cell]:
                sys.exit(f"eco_netlist: no function for {cell} {pin}")
            inputs = {p: nets[0] for p, nets in pins.items() if p not in OUTPUT_PINS and nets}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            v = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(self.functions[cell][pin], {}, {"v": v}) & MASK
            stack.pop()
        return self.memo[net]

    def clock(self, net):
        """A clock pin's signature: the enable of the gate behind it, through buffers, or the port."""
        while True:
            name, pin, _ = self.driver[net]
            if name == "PORT":
                return f"port {pin}"
            cell, pins = self.netlist.instances[name]
            if cell == "sg13g2_slgcp_1":
                return f"gate {self.value(pins['GATE'][0]):x}"
            if cell.startswith(("sg13g2_buf", "sg13g2_inv")):
                net = pins["A"][0]
                continue
            return f"logic {cell}"

    def sink_inputs(self, name):
        cell, pins = self.netlist.instances[name]
        found = {}
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin in ("SCD", "SCE"):
                continue
            if pin in ("CLK", "A_CLK", "B_CLK"):
                found[pin] = [self.clock(net) for net in nets]
            else:
                found[pin] = [self.value(net) for net in nets]
        return re.sub(r"^sg13g2_s(?=df)|_\d+$", "", cell), found


def changed_sinks(base, patched, functions):
    """Sinks of the patched synthesis that are new or whose inputs compute otherwise than in the base."""
    base_values, patched_values = Signatures(base, functions), Signatures(patched, functions)
    changed, new = [], []
    for name in patched.order:
        if not patched.is_sink(name):
            continue
        if name not in base.instances or not base.is_sink(name):
            new.append(name)
        elif base_values.sink_inputs(name) != patched_values.sink_inputs(name):
            changed.append(name)
    removed = [name for name in base.order if base.is_sink(name) and name not in patched.instances]
    ports = [port for port, direction in patched.ports.items()
             if direction == "output" and base_values.value(port) != patched_values.value(port)]
    return changed, new, removed, ports


def tcl_name(name):
    return "{" + name + "}"


def escape_brackets(name):
    """The database's form of a name that was an escaped identifier: its brackets are no bus index."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Transplant:
    """Edits that give the routed netlist the patched synthesis's cones for the changed and new sinks."""

    def __init__(self, layout, base, patched, functions, prefix):
        self.layout = layout
        self.patched = patched
        self.prefix = prefix
        self.base_values = Signatures(base, functions)
        self.patched_values = Signatures(patched, functions)
        self.patched_driver = patched.drivers()
        self.layout_driver = layout.drivers()
        self.loads = defaultdict(list)
        for name, (cell, pins) in layout.instances.items():
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    for net in nets:
                        self.loads[net].append((name, pin))
        self.mapped = {}
        self.new_cells = {}
        self.new_nets = set()
        self.reconnect = []

    def layout_port_net(self, port):
        """An input port's net past its input buffer, as the layout has it."""
        loads = self.loads.get(port, [])
        if len(loads) == 1:
            cell, pins = self.layout.instances[loads[0][0]]
            if cell.startswith("sg13g2_buf") and loads[0][1] == "A":
                return pins["X"][0]
        return port

    def layout_output(self, name, pin, index):
        cell, pins = self.layout.instances[name]
        nets = list(reversed(pins[pin]))
        return nets[index]

    def map_net(self, net, new_sinks):
        """The layout net that carries the patched netlist's net, with the cone cells it needs."""
        if net in self.mapped:
            return self.mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            source = self.patched_driver.get(current)
            if source is None:
                sys.exit(f"eco_netlist: patched net {current} has no driver")
            name, pin, index = source
            if name == "PORT":
                self.mapped[current] = self.layout_port_net(pin)
                stack.pop()
                continue
            cell, pins = self.patched.instances[name]
            if self.patched.is_sink(name):
                if name in new_sinks:
                    self.mapped[current] = f"{self.prefix}{name}_{pin}"
                    self.new_nets.add(self.mapped[current])
                elif name in self.layout.instances:
                    self.mapped[current] = self.layout_output(name, pin, index)
                else:
                    sys.exit(f"eco_netlist: sink {name} is in neither the layout nor the new sinks")
                stack.pop()
                continue
            inputs = [n for p, nets in pins.items() if p not in OUTPUT_PINS for n in nets]
            missing = [n for n in inputs if n not in self.mapped]
            if missing:
                stack.extend(missing)
                continue
            cell_name = f"{self.prefix}{name}"
            connections = {}
            for p, nets in pins.items():
                if p in OUTPUT_PINS:
                    out = f"{self.prefix}{nets[0]}"
                    connections[p] = out
                    self.new_nets.add(out)
                    for n in nets:
                        self.mapped.setdefault(n, out)
                elif nets:
                    connections[p] = self.mapped[nets[0]]
            self.new_cells[cell_name] = (cell, connections)
            stack.pop()
        return self.mapped[net]



def bit_pins(pin, nets):
    """(pin name as the layout database has it, net) for each bit; bus pins count from bit 0."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{index}]", net) for index, net in enumerate(reversed(nets))]


class Plan(Transplant):
    """Which cells to add, which pins to reconnect, which cells die, and the scan chain's new links."""

    CLOCK_PINS = ("CLK", "A_CLK", "B_CLK")

    def build(self, changed, new, removed):
        new_set = set(new)
        for name in changed:
            base_cell, base_pins = self.base_values.sink_inputs(name)
            patched_cell, patched_pins = self.patched_values.sink_inputs(name)
            cell, pins = self.patched.instances[name]
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or pin in ("SCD", "SCE"):
                    continue
                if pin in self.CLOCK_PINS:
                    if base_pins[pin] != patched_pins[pin]:
                        sys.exit(f"eco_netlist: the clock of {name} changes, which this ECO does not handle")
                    continue
                if pin in ("D", "GATE") or base_pins.get(pin) != patched_pins.get(pin):
                    for bit_pin, net in bit_pins(pin, nets):
                        self.reconnect.append((name, bit_pin, self.map_net(net, new_set)))
        self.added_sinks = {}
        for name in new:
            cell, pins = self.patched.instances[name]
            sibling = self.sibling(name)
            sibling_pins = self.layout.instances[sibling][1]
            master = SCAN_TWINS.get(cell)
            if master is None:
                sys.exit(f"eco_netlist: new sink {name} is a {cell}, which has no scan twin here")
            connections = {"CLK": sibling_pins["CLK"][0], "SCE": sibling_pins["SCE"][0]}
            for pin, nets in pins.items():
                if pin == "CLK":
                    continue
                if pin in OUTPUT_PINS:
                    connections[pin] = self.map_net(nets[0], new_set)
                elif pin == "RESET_B" and self.same_reset(name, sibling):
                    connections[pin] = sibling_pins["RESET_B"][0]
                else:
                    connections[pin] = self.map_net(nets[0], new_set)
            self.added_sinks[name] = (master, connections, sibling)
        self.removed = list(removed)

    def sibling(self, name):
        """A layout flop on the same gated clock and reset as the new one, whose clock, reset and scan
        enable nets the new flop shares."""
        cell, pins = self.patched.instances[name]
        clock = self.patched_values.clock(pins["CLK"][0])
        reset = self.patched_values.value(pins["RESET_B"][0]) if "RESET_B" in pins else None
        fallback = None
        for other in self.patched.order:
            if other == name or other not in self.layout.instances or not other.endswith("_"):
                continue
            other_cell, other_pins = self.patched.instances[other]
            if "CLK" not in other_pins or not self.patched.is_sink(other) or "slgcp" in other_cell:
                continue
            if "SCE" not in self.layout.instances[other][1]:
                continue
            if self.patched_values.clock(other_pins["CLK"][0]) != clock:
                continue
            if reset is not None and "RESET_B" in other_pins and self.patched_values.value(other_pins["RESET_B"][0]) == reset:
                return other
            fallback = fallback or other
        if fallback is None:
            sys.exit(f"eco_netlist: no layout flop shares the clock of {name}")
        return fallback

    def same_reset(self, name, sibling):
        mine = self.patched.instances[name][1].get("RESET_B")
        theirs = self.patched.instances[sibling][1].get("RESET_B")
        return bool(mine and theirs) and self.patched_values.value(mine[0]) == self.patched_values.value(theirs[0])

    def stitch(self, chains):
        """New flops go onto the ends of the chains in turn, between the last flop and the scan_out buffer."""
        self.links = []
        ends = {}
        for chain in range(chains):
            port = f"scan_out[{chain}]"
            source = self.layout_driver.get(port)
            if source is None or not self.layout.instances[source[0]][0].startswith("sg13g2_buf"):
                sys.exit(f"eco_netlist: {port} is not driven by a buffer in the layout")
            buffer = source[0]
            ends[chain] = (buffer, self.layout.instances[buffer][1]["A"][0])
        for index, name in enumerate(sorted(self.added_sinks)):
            chain = index % chains
            buffer, last = ends[chain]
            master, connections, sibling = self.added_sinks[name]
            connections["SCD"] = last
            ends[chain] = (buffer, connections["Q"])
        for chain, (buffer, last) in ends.items():
            if last != self.layout.instances[buffer][1]["A"][0]:
                self.reconnect.append((buffer, "A", last))

    def dead_cells(self):
        """Layout cells whose outputs drive nothing once the edits are made, swept to a fixed point."""
        loads = defaultdict(set)
        for net, pins in self.loads.items():
            for load in pins:
                loads[net].add(load)
        for name, pin, net in self.reconnect:
            cell, pins = self.layout.instances[name]
            base_pin = pin.split("[")[0]
            nets = pins[base_pin]
            old = nets[0] if len(nets) == 1 else list(reversed(nets))[int(pin.split("[")[1][:-1])]
            loads[old].discard((name, pin if len(nets) == 1 else base_pin))
            loads[old].discard((name, base_pin))
        dead = set(self.removed)
        for name in self.removed:
            for pin, nets in self.layout.instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    for net in nets:
                        loads[net].discard((name, pin))
        ports = set(self.layout.ports)
        changed = True
        while changed:
            changed = False
            for name, (cell, pins) in self.layout.instances.items():
                if name in dead or self.layout.is_sink(name) or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                    continue
                outputs = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
                if not outputs or any(net in ports or loads.get(net) for net in outputs):
                    continue
                dead.add(name)
                changed = True
                for pin, nets in pins.items():
                    if pin not in OUTPUT_PINS:
                        for net in nets:
                            loads[net].discard((name, pin))
        return sorted(dead)

    def odb_name(self, name):
        """Names of the layout keep the database's form; new names were all escaped identifiers."""
        if name in self.layout.instances or name in self.layout_nets:
            return escape_brackets(name) if name in self.layout.escaped else name
        return escape_brackets(name)

    def net_word(self, net):
        """A net in the edit script: a layout net must be found, a new one is made on first use."""
        if net in self.layout_nets:
            return f"[eco_old_net {tcl_name(self.odb_name(net))}]"
        return tcl_name(self.odb_name(net))

    def write_tcl(self, path, dead, header):
        self.layout_nets = set(self.layout.ports)
        for cell, pins in self.layout.instances.values():
            for nets in pins.values():
                self.layout_nets.update(nets)
        name = self.odb_name
        with open(path, "w") as out:
            out.write(header)
            out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
            out.write("proc eco_net {name} {\n    set net [$::block findNet $name]\n"
                      "    if {$net eq \"NULL\"} {\n        set net [odb::dbNet_create $::block $name]\n    }\n"
                      "    return $net\n}\n\n")
            out.write("proc eco_connect {inst pin net} {\n    set iterm [$inst findITerm $pin]\n"
                      "    if {$iterm eq \"NULL\"} {\n        error \"eco: [$inst getName] has no pin $pin\"\n    }\n"
                      "    $iterm disconnect\n    $iterm connect [eco_net $net]\n}\n\n")
            out.write("proc eco_cell {name master} {\n    set cell [$::db findMaster $master]\n"
                      "    if {$cell eq \"NULL\"} {\n        error \"eco: no master $master\"\n    }\n"
                      "    return [odb::dbInst_create $::block $cell $name]\n}\n\n")
            out.write("proc eco_old_net {name} {\n    set net [$::block findNet $name]\n"
                      "    if {$net eq \"NULL\"} {\n        error \"eco: no net $name\"\n    }\n"
                      "    return [$net getName]\n}\n\n")
            out.write("proc eco_find {name} {\n    set inst [$::block findInst $name]\n"
                      "    if {$inst eq \"NULL\"} {\n        error \"eco: no instance $name\"\n    }\n"
                      "    return $inst\n}\n\n")
            out.write("# cells of the new cones\nset eco_added {}\n")
            for cell_name, (cell, connections) in sorted(self.new_cells.items()):
                out.write(f"set inst [eco_cell {tcl_name(name(cell_name))} {cell}]\nlappend eco_added $inst\n")
                for pin, net in sorted(connections.items()):
                    out.write(f"eco_connect $inst {pin} {self.net_word(net)}\n")
            out.write("\n# new flops, on the clock, reset and scan enable nets of a neighbour\n")
            for sink, (master, connections, sibling) in sorted(self.added_sinks.items()):
                out.write(f"set inst [eco_cell {tcl_name(name(sink))} {master}]\nlappend eco_added $inst\n")
                for pin, net in sorted(connections.items()):
                    out.write(f"eco_connect $inst {pin} {self.net_word(net)}\n")
            out.write("\n# changed registers and chain ends\n")
            for cell_name, pin, net in self.reconnect:
                out.write(f"eco_connect [eco_find {tcl_name(name(cell_name))}] {pin} {self.net_word(net)}\n")
            out.write("\n# cells left without loads\nset eco_removed 0\n")
            for cell_name in dead:
                out.write(f"odb::dbInst_destroy [eco_find {tcl_name(name(cell_name))}]\nincr eco_removed\n")
            out.write("\n# nets left without terminals\nforeach net [$block getNets] {\n"
                      "    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n"
                      "        odb::dbNet_destroy $net\n    }\n}\n")
            out.write(f"puts \"eco: [llength $eco_added] cells added, $eco_removed removed, {len(self.reconnect)} pins reconnected\"\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", help="netlist of the routed database")
    parser.add_argument("--registers", help="file of the registers that the patch changes, one name pattern a line")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--prefix", default="eco_", help="prefix of added cells and nets")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tcl", help="edit script to write")
    args = parser.parse_args()

    functions = cell_functions(args.liberty)
    base, patched = Netlist(args.base), Netlist(args.patched)
    changed, new, removed, ports = changed_sinks(base, patched, functions)
    print(f"eco_netlist: {len(changed)} sinks compute otherwise, {len(new)} new, {len(removed)} removed, "
          f"{len(ports)} outputs changed")
    for label, names in (("changed", changed), ("new", new), ("removed", removed), ("output", ports)):
        for name in names[:40]:
            print(f"  {label} {name}")
    if not args.layout:
        return

    # Random simulation cannot see every change (a comparison that differs at one value), so the
    # patch names the registers it changes, and every one of those is rebuilt too.
    named = set()
    if args.registers:
        patterns = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
        for name in patched.order:
            if patched.is_sink(name) and name in base.instances and any(fnmatch.fnmatchcase(name, p) for p in patterns):
                named.add(name)
        unmatched = [p for p in patterns if not any(fnmatch.fnmatchcase(n, p) for n in patched.order)]
        if unmatched:
            sys.exit(f"eco_netlist: register patterns that match nothing: {unmatched}")
    unnamed = [name for name in changed if name not in named]
    if args.registers and unnamed:
        sys.exit(f"eco_netlist: sinks that compute otherwise but are not named by the patch: {unnamed[:10]}")
    rebuild = sorted(set(changed) | named)
    print(f"eco_netlist: {len(rebuild)} sinks rebuilt")

    layout = Netlist(args.layout)
    plan = Plan(layout, base, patched, functions, args.prefix)
    plan.build(rebuild, new, removed)
    plan.stitch(args.chains)
    dead = plan.dead_cells()
    header = (f"# ECO edits of the routed brx database. Generated by flow/eco_netlist.py from\n"
              f"# {args.patched} against {args.base}; do not edit.\n\n")
    plan.write_tcl(args.tcl, dead, header)
    print(f"eco_netlist: {len(plan.new_cells) + len(plan.added_sinks)} cells to add, {len(dead)} to remove, "
          f"{len(plan.reconnect)} pins to reconnect; edits in {args.tcl}")


if __name__ == "__main__":
    main()
