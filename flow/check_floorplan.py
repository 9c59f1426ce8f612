#!/usr/bin/env python3
"""Holds the floorplan and placed DEF of brx, and the flow's settings, to the floorplan and scan targets."""
import argparse
import re
import sys
from pathlib import Path

DIE = (0.0, 0.0, 2250.72, 1421.28)
CORE = (10.08, 11.34, 2240.64, 1409.94)
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
MACRO_SPACING = 40.0
HALO = 10.0
SCAN_CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

SOUTH_ROW = ["u_feedback_bank", "u_capture_bank0", "u_capture_bank1"]
NORTH_ROW = ["u_permutation_table", "u_extrinsic_bank0", "u_extrinsic_bank1"]

PIN_SIDES = [
    ("cmd_in_", "west"),
    ("cmd_out_", "east"),
    ("s_axis_", "south"),
    ("clk_core", "south"),
    ("rst_core_n", "south"),
    ("scan_en", "south"),
    ("test_mode", "south"),
    ("scan_in", "south"),
    ("m_axis_", "north"),
    ("scan_out", "north"),
]


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text().replace("\\", "")
        self.path = path
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
            self.rows.append((x / self.scale, y / self.scale, count_x * step_x / self.scale))
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s+\+ [A-Z]+(?: [^+;]*)?)*)\s*;", self.section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
            location = None
            if placed:
                location = (float(placed.group(1)) / self.scale, float(placed.group(2)) / self.scale, placed.group(3))
            self.components[name] = (master, location)
        self.pins = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
            use = re.search(r"\+ USE (\S+)", block)
            shape = [float(v) / self.scale for v in layer.groups()[1:]] if layer else None
            location = (float(placed.group(1)) / self.scale, float(placed.group(2)) / self.scale) if placed else None
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "location": location,
                "use": use.group(1) if use else "SIGNAL",
                "centre": (location[0] + (shape[0] + shape[2]) / 2, location[1] + (shape[1] + shape[3]) / 2)
                if shape and location else None,
                "size": (shape[2] - shape[0], shape[3] - shape[1]) if shape else None,
            }
        self.nets = {}
        for block in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT( \+ SOFT)? RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", self.section(text, "BLOCKAGES")):
            soft = bool(match.group(1))
            box = tuple(float(v) / self.scale for v in match.groups()[1:])
            self.blockages.append((soft, box))
        self.regions = {}
        for match in re.finditer(r"- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", self.section(text, "REGIONS")):
            self.regions[match.group(1)] = tuple(float(v) / self.scale for v in match.groups()[1:])
        self.groups = {}
        for block in re.split(r"\n\s*- ", self.section(text, "GROUPS"))[1:]:
            words = block.replace(";", " ").split()
            region = words[words.index("REGION") + 1] if "REGION" in words else words[0]
            members = [w for w in words[1:words.index("+")] if w != "+"] if "+" in words else words[1:]
            self.groups[words[0]] = (region, members)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self):
        left = min(x for x, y, width in self.rows)
        right = max(x + width for x, y, width in self.rows)
        bottom = min(y for x, y, width in self.rows)
        top = max(y for x, y, width in self.rows) + self.row_height
        return left, bottom, right, top


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1
        return condition


def box_of(design, sizes, name):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def inside(inner, outer, tolerance=0.01):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def overlaps(a, b):
    return a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001


def check_floorplan(design, placed, sizes, checks):
    design.row_height = sizes["sg13g2_inv_1"][1]
    core = design.core()
    checks.expect(all(abs(a - b) < 0.005 for a, b in zip(design.die, DIE)),
                  "die %s um, frozen outline %s" % (design.die, list(DIE)))
    checks.expect(all(abs(a - b) < 0.005 for a, b in zip(core, CORE)),
                  "core %s um, frozen outline %s" % (list(core), list(CORE)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(sizes[master][0] * sizes[master][1] for master, location in design.components.values())
    spares = [master for name, (master, location) in placed.components.items() if name.startswith("spare_")]
    spare_area = sum(sizes[master][0] * sizes[master][1] for master in spares)
    checks.expect(bool(spares), f"{len(spares)} spare cells placed, {spare_area:.0f} um2")
    utilization = 100 * (area + spare_area) / core_area
    checks.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization at the floorplan {utilization:.1f}% with the spare cells (sized at {UTILIZATION}%)")
    width, height = core[2] - core[0], core[3] - core[1]
    checks.expect(1.45 <= width / height <= 1.75, f"core {width:.1f} x {height:.1f} um, aspect {width / height:.2f}")
    return core


def find_macros(design, sizes):
    macros = {}
    for name, (master, location) in design.components.items():
        if master.startswith("RM_IHPSG13"):
            macros[name.split(".")[0]] = name
    return macros


def check_macros(design, sizes, core, checks):
    macros = find_macros(design, sizes)
    checks.expect(sorted(macros) == sorted(SOUTH_ROW + NORTH_ROW), f"six macros in their wrappers: {sorted(macros)}")
    if sorted(macros) != sorted(SOUTH_ROW + NORTH_ROW):
        return
    boxes = {wrapper: box_of(design, sizes, name) for wrapper, name in macros.items()}
    for row, orient, edge in ((SOUTH_ROW, "FS", 1), (NORTH_ROW, "N", 3)):
        for wrapper in row:
            actual = design.components[macros[wrapper]][1][2]
            checks.expect(actual == orient, f"{wrapper} orientation {actual} (wanted {orient})")
            checks.expect(abs(boxes[wrapper][edge] - core[edge]) < 0.01,
                          f"{wrapper} flush with the core's {'south' if edge == 1 else 'north'} edge")
        order = sorted(row, key=lambda wrapper: boxes[wrapper][0])
        checks.expect(order == row, f"row order west to east: {', '.join(order)}")
    checks.expect(abs(boxes["u_feedback_bank"][0] - core[0]) < 0.01, "feedback bank flush with the west edge")
    checks.expect(abs(boxes["u_permutation_table"][0] - core[0]) < 0.01, "permutation table flush with the west edge")
    checks.expect(abs(boxes["u_capture_bank1"][2] - core[2]) < 0.01, "capture bank 1 flush with the east edge")
    for left, right in (("u_feedback_bank", "u_capture_bank0"), ("u_permutation_table", "u_extrinsic_bank0"),
                        ("u_extrinsic_bank0", "u_extrinsic_bank1")):
        gap = boxes[right][0] - boxes[left][2]
        checks.expect(abs(gap - MACRO_SPACING) < 0.01, f"{left} to {right}: {gap:.2f} um apart")
    south_gap = boxes["u_capture_bank1"][0] - boxes["u_capture_bank0"][2]
    checks.expect(south_gap >= 100, f"south pin gap {south_gap:.1f} um")

    hard = [box for soft, box in design.blockages if not soft]
    soft = [box for soft, box in design.blockages if soft]
    for wrapper, box in boxes.items():
        halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        checks.expect(any(inside(halo, blockage) for blockage in hard), f"{wrapper} keeps a {HALO:.0f} um hard halo")
    for left, right in (("u_feedback_bank", "u_capture_bank0"), ("u_permutation_table", "u_extrinsic_bank0"),
                        ("u_extrinsic_bank0", "u_extrinsic_bank1")):
        channel = (boxes[left][2] + HALO, boxes[left][1], boxes[right][0] - HALO, boxes[left][3])
        checks.expect(any(inside(channel, blockage) for blockage in soft), f"soft blockage between {left} and {right}")
    return boxes


def check_pins(design, checks, boxes):
    die = design.die
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["location"]
        side = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
        wanted = next((edge for prefix, edge in PIN_SIDES if name.startswith(prefix)), None)
        if wanted is None or side != wanted:
            wrong.append(f"{name} on the {side} edge (wanted {wanted})")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    checks.expect(not wrong, "pins by prefix on their edges and signal layers" + ("".join("\n      " + w for w in wrong[:10])))
    if boxes:
        clock_x = design.pins["clk_core"]["location"][0]
        gap = (boxes["u_capture_bank0"][2], boxes["u_capture_bank1"][0])
        checks.expect(gap[0] < clock_x < gap[1], f"clk_core at x {clock_x:.1f} um, between the capture banks")
    power = [name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")]
    checks.expect(sorted(power) == ["VDD", "VSS"] and all(design.pins[n]["layer"] == "TopMetal1" for n in power),
                  "supply pins VDD and VSS on TopMetal1")


def check_pin_table(design, table, checks):
    rows = {}
    for line in open(table):
        if line.startswith("#") or line.startswith("port,") or not line.strip():
            continue
        port, layer, edge, x, y, width, height = line.strip().split(",")
        rows[port] = (layer, float(x), float(y), float(width), float(height))
    signals = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = [f"{name} is not in the table" for name in sorted(set(signals) - set(rows))]
    wrong += [f"{name} is in the table but not in the layout" for name in sorted(set(rows) - set(signals))]
    for name in sorted(set(rows) & set(signals)):
        layer, x, y, width, height = rows[name]
        pin = signals[name]
        if pin["centre"] is None:
            wrong.append(f"{name} is not placed")
            continue
        placed = (pin["layer"], *pin["centre"], *pin["size"])
        if placed[0] != layer or any(abs(a - b) > 0.0005 for a, b in zip(placed[1:], (x, y, width, height))):
            wrong.append(f"{name} at {placed[0]} ({placed[1]:.3f}, {placed[2]:.3f}) size {placed[3]:.3f} x {placed[4]:.3f},"
                         f" table {layer} ({x:.3f}, {y:.3f}) size {width:.3f} x {height:.3f}")
    checks.expect(not wrong, f"{len(signals)} signal pins as the frozen pin table gives them"
                  + "".join("\n      " + w for w in wrong[:10]))


def check_grid(design, checks):
    checks.expect("TopMetal2" not in design.special_layers, f"grid layers {sorted(design.special_layers)}, none on TopMetal2")
    checks.expect("Metal5" in design.special_layers and "TopMetal1" in design.special_layers, "grid has Metal5 and TopMetal1 stripes")


def check_regions(design, sizes, checks):
    core = design.core()
    for side, group in (("west", "command_west"), ("east", "command_east")):
        if not checks.expect(group in design.groups, f"region {group} exists"):
            continue
        region_name, members = design.groups[group]
        box = design.regions[region_name]
        near = abs(box[0] - core[0]) < 1 if side == "west" else abs(box[2] - core[2]) < 1
        checks.expect(near, f"region {group} at the {side} edge")
        stage = "west_" if side == "west" else "east_"
        expected = [name for name in design.components if name.startswith("u_command_pipe." + stage)]
        checks.expect(sorted(members) == sorted(expected) and len(expected) == 73,
                      f"{group} holds the {len(expected)} flops of its stage")
        outside = [name for name in expected if not inside(box_of(design, sizes, name), box)]
        checks.expect(not outside, f"{group} flops placed inside the region" + (f": {outside[:3]}" if outside else ""))


def trace_chains(design, checks):
    readers = {}
    drivers = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            readers.setdefault(net, []).append((inst, pin))
            if pin in ("Q", "X") or inst == "PIN" and pin.startswith("scan_in"):
                drivers[(inst, pin)] = net
    output_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            output_net.setdefault(inst, {})[pin] = net

    def follow(net):
        found = []
        for inst, pin in readers.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((inst, pin))
            elif pin == "A" and design.components.get(inst, ("",))[0].startswith("sg13g2_buf"):
                found.extend(follow(output_net[inst].get("X")))
        return found

    flops = {name for name, (master, location) in design.components.items()
             if master.startswith("sg13g2_sdf") and not name.startswith("spare_")}
    plain = [name for name, (master, location) in design.components.items() if re.match(r"sg13g2_df", master)]
    checks.expect(not plain, f"every flop is a scan flop ({len(flops)} scan flops, {len(plain)} others)")
    seen = set()
    lengths = []
    problems = []
    for chain in range(SCAN_CHAINS):
        net = next((net for net, pins in design.nets.items() if ("PIN", f"scan_in[{chain}]") in pins), None)
        order = []
        while net is not None:
            step = follow(net)
            if len(step) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(order)} flops ({len(step)} successors)")
                break
            inst, pin = step[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if inst in seen:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            seen.add(inst)
            order.append(inst)
            net = output_net[inst].get("Q")
        lengths.append(len(order))
        if order and "reset_sync.stage1" in order[-1]:
            problems.append(f"chain {chain} ends on the synchronizer's first stage {order[-1]}")
    checks.expect(not problems, "chains from scan_in[i] to scan_out[i]" + "".join("\n      " + p for p in problems))
    checks.expect(seen == flops, f"chains cover all {len(flops)} scan flops ({len(seen)} stitched)")
    checks.expect(max(lengths) - min(lengths) <= 1, f"eight balanced chains: {lengths}")


def check_settings(flow, checks):
    layers = []
    for script in sorted(Path(flow).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+(.*)", script.read_text()):
            layers.extend(re.findall(r"-(?:signal|clock)\s+(\S+)-(\S+)", match.group(1)))
    checks.expect(bool(layers), "the flow sets its routing layers")
    for low, high in layers:
        checks.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"signal and clock routing on {low} to {high}")
    pdn = (Path(flow) / "pdn.tcl").read_text()
    checks.expect("TopMetal2" not in re.sub(r"#.*", "", pdn), "power grid script draws nothing on TopMetal2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--pins", default="flow/brx_pins.csv", help="frozen pin table")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    checks = Checks()

    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    placed.row_height = sizes["sg13g2_inv_1"][1]
    print(f"floorplan {args.floorplan}")
    core = check_floorplan(floorplan, placed, sizes, checks)

    print(f"placed {args.placed}")
    boxes = check_macros(placed, sizes, core, checks)
    check_pins(placed, checks, boxes)
    check_pin_table(placed, args.pins, checks)
    check_grid(placed, checks)
    check_regions(placed, sizes, checks)
    trace_chains(placed, checks)
    check_settings(args.flow, checks)

    print(f"{checks.failures} failed" if checks.failures else "all passed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
