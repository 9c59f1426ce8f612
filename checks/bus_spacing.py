#!/usr/bin/env python3
"""Through-bus nets of a routed DEF against their spacing rule."""
import argparse
import re
import sys
from pathlib import Path

FIRST_STAGE = re.compile(r"^u_command_pipe[./]west_(.+)\$_[A-Z0-9_]+$")
SECOND_STAGE = re.compile(r"^u_command_pipe[./]east_(.+)\$_[A-Z0-9_]+$")
FLOP_CELL = re.compile(r"^sg13g2_s?df")
REPEATER_OUTPUT = {"sg13g2_buf": "X", "sg13g2_inv": "Y"}


def fail(message):
    print(f"bus-spacing: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name, path, required=True):
    start = re.search(rf"^{name} \d+ ;[ \t]*$", text, re.M)
    end = re.search(rf"^END {name}[ \t]*$", text[start.end():] if start else "", re.M)
    if start is None or end is None:
        if required or start is not None:
            fail(f"{path}: no complete {name} section")
        return None
    return text[start.end():start.end() + end.start()]


def read_lef_spacing(path, layers):
    """Smallest spacing of each routing layer in um, from SPACING or the first SPACINGTABLE entry."""
    spacing = {}
    layer = None
    table = False
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            table = False
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer in layers and words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
            spacing[layer] = min(float(words[1]), spacing.get(layer, float("inf")))
        elif layer in layers and words[0] == "SPACINGTABLE":
            table = True
        elif layer in layers and table and words[0] == "WIDTH" and len(words) >= 3:
            spacing[layer] = min(float(words[2]), spacing.get(layer, float("inf")))
            table = False
    for name in layers:
        if name not in spacing:
            fail(f"{path}: no spacing for {name}")
    return spacing


def read_rule(text, rule, path):
    """Per layer (width, spacing) in database units of one rule of NONDEFAULTRULES."""
    body = section(text, "NONDEFAULTRULES", path, required=False)
    if body is None:
        return None
    for entry in body.split(";"):
        words = entry.split()
        if words[:2] != ["-", rule]:
            continue
        layers = {}
        for part in " ".join(words[2:]).split("+")[1:]:
            fields = part.split()
            if fields[:1] != ["LAYER"]:
                continue
            values = dict(zip(fields[2::2], fields[3::2]))
            if "WIDTH" not in values:
                fail(f"{path}: rule {rule} layer {fields[1]} without WIDTH")
            layers[fields[1]] = (int(values["WIDTH"]), int(values["SPACING"]) if "SPACING" in values else None)
        return layers
    return None


def read_components(text, path):
    cells = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component {entry.strip()[:80]!r}")
        cells[words[1]] = words[2]
    return cells


def read_nets(text, path):
    """Each net's connections, its text (for rule and wires), and each pin's net."""
    body = section(text, "NETS", path)
    nets = {}
    pin_nets = {}
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        header = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
        name = header.split(None, 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
        if header.count("(") != len(connections) or header.count(")") != len(connections):
            fail(f"{path}: unparsed connections of net {name}")
        nets[name] = (connections, entry)
        for component, pin in connections:
            pin_nets[(component, pin)] = name
    if not nets:
        fail(f"{path}: no nets")
    return nets, pin_nets


def repeater_output(cell):
    for prefix, pin in REPEATER_OUTPUT.items():
        if cell.startswith(prefix):
            return pin
    return None


def trace(flop, cells, nets, pin_nets):
    """Nets from the flop's Q through repeaters to each second-stage D, and the nets off that path."""
    start = pin_nets.get((flop, "Q"))
    if start is None:
        return None, [], []
    parent = {start: None}
    queue = [start]
    endpoints = []
    while queue:
        net = queue.pop(0)
        for component, pin in nets[net][0]:
            cell = cells.get(component, "")
            output = repeater_output(cell)
            if output and pin == "A":
                following = pin_nets.get((component, output))
                if following is None:
                    endpoints.append((net, f"{component} {output} unconnected"))
                elif following not in parent:
                    parent[following] = net
                    queue.append(following)
            elif pin == "D" and FLOP_CELL.match(cell) and SECOND_STAGE.match(unescape(component)):
                endpoints.append((net, component))
    paths = []
    for net, end in endpoints:
        chain = []
        while net is not None:
            chain.append(net)
            net = parent[net]
        paths.append((end, chain[::-1]))
    on_path = {net for end, chain in paths for net in chain}
    return start, paths, sorted(set(parent) - on_path)


def wires(entry, layers):
    """Number of wire segments of a net on the given layers."""
    routing = re.split(r"\+\s*ROUTED\b", entry, maxsplit=1)
    if len(routing) == 1:
        return 0
    statements = re.findall(r"(?:^|\bNEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?((?:\s*\([^)]*\))+)",
                            routing[1])
    return sum(1 for layer, points in statements if layer in layers and points.count("(") >= 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--rule", default="bus_spacing", help="non-default rule of the through-bus")
    parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5", help="layers with twice the spacing")
    parser.add_argument("--flops", type=int, default=73, help="first-stage flops (72 data and valid)")
    args = parser.parse_args()
    layers = args.layers.split()

    for path in (args.def_file, args.lef):
        if not Path(path).is_file():
            fail(f"no file {path}")
    text = Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if units is None:
        fail(f"{args.def_file}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    faults = []

    # rule against the technology
    lef_spacing = read_lef_spacing(args.lef, layers)
    rule = read_rule(text, args.rule, args.def_file)
    if rule is None:
        faults.append(f"rule {args.rule} not defined in NONDEFAULTRULES")
    else:
        for layer in layers:
            wanted = round(2 * lef_spacing[layer] * units)
            spacing = rule.get(layer, (None, None))[1]
            if spacing != wanted:
                faults.append(f"rule {args.rule} {layer} spacing {spacing}, twice the LEF's {lef_spacing[layer]} um is {wanted}")

    # paths from the first stage to the second
    cells = read_components(text, args.def_file)
    nets, pin_nets = read_nets(text, args.def_file)
    flops = sorted(name for name, cell in cells.items() if FLOP_CELL.match(cell) and FIRST_STAGE.match(unescape(name)))
    if len(flops) != args.flops:
        faults.append(f"{len(flops)} first-stage flops, expected {args.flops}")
    bus_nets = set()
    side_nets = set()
    complete = 0
    for flop in flops:
        bit = FIRST_STAGE.match(unescape(flop)).group(1)
        start, paths, side = trace(flop, cells, nets, pin_nets)
        if start is None:
            faults.append(f"{flop}: no net on Q")
            continue
        reached = [(end, chain) for end, chain in paths if end in cells and SECOND_STAGE.match(unescape(end))]
        matching = [chain for end, chain in reached if SECOND_STAGE.match(unescape(end)).group(1) == bit]
        for end, chain in paths:
            if end not in cells:
                faults.append(f"{flop}: repeater {end} after net {chain[-1]}")
            elif SECOND_STAGE.match(unescape(end)).group(1) != bit:
                faults.append(f"{flop}: reaches {end} D")
        if len(matching) == 1:
            complete += 1
        else:
            faults.append(f"{flop}: {len(matching)} paths to the second-stage flop of {bit}")
        for chain in matching:
            bus_nets.update(chain)
        side_nets.update(side)

    # rule and wires on every path net
    untagged = []
    unrouted = []
    for net in sorted(bus_nets):
        entry = nets[net][1]
        tag = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
        if tag is None or tag.group(1) != args.rule:
            untagged.append(f"{net} ({tag.group(1) if tag else 'no rule'})")
        if wires(entry, layers + ["Metal1"]) == 0:
            unrouted.append(net)
    tagged = sum(1 for connections, entry in nets.values()
                 if re.search(rf"\+\s*NONDEFAULTRULE\s+{re.escape(args.rule)}\s", entry))
    faults += [f"net without {args.rule}: {net}" for net in untagged]
    faults += [f"net without wires: {net}" for net in unrouted]

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"FIGURE bus_spacing_flops {len(flops)}")
    print(f"FIGURE bus_spacing_paths {complete}")
    print(f"FIGURE bus_spacing_nets {len(bus_nets)}")
    print(f"FIGURE bus_spacing_untagged {len(untagged)}")
    print(f"FIGURE bus_spacing_tagged {tagged}")
    if side_nets:
        print(f"bus-spacing: {len(side_nets)} nets off the paths, not checked: {' '.join(sorted(side_nets)[:5])}")
    layer_span = f"{layers[0]}-{layers[-1]}"
    if faults:
        print(f"bus-spacing: FAIL {complete} paths from {len(flops)} flops, {len(bus_nets)} nets, {len(untagged)} without {args.rule},"
              f" {len(faults)} faults")
        sys.exit(1)
    print(f"bus-spacing: {complete} paths, {len(bus_nets)} nets, all routed with {args.rule}"
          f" (2x spacing on {layer_span})")


if __name__ == "__main__":
    main()
