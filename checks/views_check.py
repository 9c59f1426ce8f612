"""Interface slacks of brx from its hand-off views and constraints, against the block's own, group by group."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

GROUPS = ["sample_data", "sample_ready", "decoded_data", "decoded_ready", "through_in", "through_out", "scan_in", "scan_out"]
CORNERS = ["slow", "fast"]
HANDOFF_GROUPS = GROUPS + ["reset"]
MODES = ["func", "shift"]
GROUP_LINE = re.compile(r"^GROUP (\w+) setup (-?[0-9.]+) hold (-?[0-9.]+|none)$")
REFERENCE_LINE = re.compile(r"^REFERENCE (\S+) early (-?[0-9.]+) late (-?[0-9.]+)$")


def fail(message):
    sys.exit(f"views check: {message}")


def run_sta(script, log, variables, threads):
    """Start one OpenSTA session; its log holds everything that it printed."""
    environment = dict(os.environ, **variables)
    with open(log, "w") as handle:
        session = subprocess.Popen(["sta", "-no_splash", "-threads", str(threads), "-exit", script],
                                   stdout=handle, stderr=subprocess.STDOUT, env=environment)
    session.log = log
    return session


def wait_all(sessions):
    """A session that ends with an error fails the check, whatever it printed."""
    for session in sessions:
        if session.wait() != 0:
            fail(f"{' '.join(session.args)} ended with {session.returncode}; see {session.log}")


def read_groups(path, groups=GROUPS):
    """{group: (setup, hold)} in ns, hold None where no hold check exists; a GROUP line that does not parse or a
    missing group fails."""
    found = {}
    for line in path.read_text().splitlines():
        if line.startswith("GROUP"):
            match = GROUP_LINE.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            found[match[1]] = (float(match[2]), None if match[3] == "none" else float(match[3]))
    missing = [group for group in groups if group not in found or (group in GROUPS and found[group][1] is None)]
    if missing:
        fail(f"{path} has no figures for {', '.join(missing)}; its last lines:\n" + "\n".join(path.read_text().splitlines()[-5:]))
    return found


def read_reference(path):
    for line in path.read_text().splitlines():
        match = REFERENCE_LINE.match(line)
        if match:
            return match[1], match[2], match[3]
    fail(f"no reference arrival in {path}; its last lines:\n" + "\n".join(path.read_text().splitlines()[-5:]))


def view_figures(path):
    """Insertion delays and the longest rising clock-to-output (late) of a Liberty view, at zero clock slew and the least load."""
    text = Path(path).read_text()
    figures = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(kind + r';\s*cell_rise\(\w+\) \{\s*values\("([-0-9.e]+)', text)
        if not match:
            fail(f"no {kind} in {path}")
        figures[kind] = float(match[1])
    outputs = re.findall(r"timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*values\(\"([-0-9.e]+)", text)
    if not outputs:
        fail(f"no clock-to-output arc in {path}")
    figures["clock_to_output"] = max(float(value) for value in outputs)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, help="the block's constraints, driving cells included")
    parser.add_argument("--ideal-sdc", required=True, help="the same without driving cells, as the views were written")
    parser.add_argument("--shift-sdc", required=True, help="the block's scan shift constraints")
    parser.add_argument("--handoff-sdc", required=True,
                        help="hand-off constraints with MODE and CORNER in place of the mode's and corner's names")
    parser.add_argument("--handoff-netlist", required=True, help="the delivered netlist")
    parser.add_argument("--handoff-tolerance-ps", type=float, required=True)
    parser.add_argument("--drive", required=True, help="driving cell of the constraints")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--slow-view", required=True)
    parser.add_argument("--fast-view", required=True)
    parser.add_argument("--spef", required=True, help="parasitics with CORNER in place of the corner's name")
    parser.add_argument("--tolerance-ps", type=float, required=True, help="with ideal inputs")
    parser.add_argument("--driven-tolerance-ps", type=float, required=True, help="with driving cells")
    parser.add_argument("--pessimism-ps", type=float, required=True,
                        help="how much lower than the block's a view's slack may read")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    libs = {"slow": args.slow_libs.split(), "fast": args.fast_libs.split()}
    views = {"slow": args.slow_view, "fast": args.fast_view}
    spefs = {corner: args.spef.replace("CORNER", corner) for corner in CORNERS}
    cases = {"ideal": (args.ideal_sdc, "", args.tolerance_ps), "driven": (args.sdc, args.drive, args.driven_tolerance_ps)}
    sources = {"func": args.sdc, "shift": args.shift_sdc}
    handoff = {(mode, corner): args.handoff_sdc.replace("MODE", mode).replace("CORNER", corner)
               for mode in MODES for corner in CORNERS}
    for path in [args.netlist, args.handoff_netlist, args.sdc, args.ideal_sdc, args.shift_sdc, "tests/views_top.v", *views.values(),
                 *spefs.values(), *handoff.values(), *libs["slow"], *libs["fast"]]:
        if not Path(path).is_file():
            fail(f"no {path}")
    # The fast view must be the faster one throughout.
    slow, fast = view_figures(views["slow"]), view_figures(views["fast"])
    for kind in slow:
        print(f"views check: {kind} {slow[kind]:.3f} ns slow, {fast[kind]:.3f} ns fast")
        if fast[kind] >= slow[kind]:
            fail(f"the fast view's {kind} is not below the slow view's")

    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("*.log"):
        old.unlink()

    # the block, one session a corner and case
    sessions = []
    for case, (sdc, _, _) in cases.items():
        for corner in CORNERS:
            print(f"views check: block at the {corner} corner ({case} inputs) from {spefs[corner]}")
            sessions.append(run_sta("checks/views_block.tcl", args.out / f"block_{case}_{corner}.log", {
                "CHECK_LIBS": " ".join(libs[corner]), "CHECK_NETLIST": args.netlist, "TOP": args.top,
                "CHECK_SPEF": spefs[corner], "CHECK_SDC": sdc}, args.threads))
    wait_all(sessions)
    sessions = []
    for corner in CORNERS:
        print(f"views check: block at the {corner} corner (shift mode) from {spefs[corner]}")
        sessions.append(run_sta("checks/views_block.tcl", args.out / f"block_shift_{corner}.log", {
            "CHECK_LIBS": " ".join(libs[corner]), "CHECK_NETLIST": args.netlist, "TOP": args.top,
            "CHECK_SPEF": spefs[corner], "CHECK_SDC": args.shift_sdc}, args.threads))

    # the block from its hand-off files alone
    for (mode, corner), sdc in handoff.items():
        print(f"views check: block at the {corner} corner ({mode} mode) from {sdc}")
        sessions.append(run_sta("checks/views_handoff.tcl", args.out / f"handoff_{mode}_{corner}.log", {
            "CHECK_LIBS": " ".join(libs[corner]), "CHECK_NETLIST": args.handoff_netlist, "TOP": args.top,
            "CHECK_SPEF": spefs[corner], "CHECK_SDC": sdc}, 1))
    wait_all(sessions)

    # the wrapper from the views, with the block's reference arrival
    sessions = []
    for case, (_, drive, _) in cases.items():
        for corner in CORNERS:
            pin, early, late = read_reference(args.out / f"block_{case}_{corner}.log")
            print(f"views check: wrapper at the {corner} corner ({case} inputs) from {views[corner]}, reference {pin} {early} to {late} ns")
            sessions.append(run_sta("checks/views_top.tcl", args.out / f"top_{case}_{corner}.log", {
                "CELL_LIB": libs[corner][0], "VIEW_LIB": views[corner], "VIEW_DRIVE": drive,
                "REFERENCE_EARLY": early, "REFERENCE_LATE": late}, 1))
    wait_all(sessions)

    # comparison
    rows = []
    misses = 0
    for case, (_, _, tolerance) in cases.items():
        for corner in CORNERS:
            block = read_groups(args.out / f"block_{case}_{corner}.log")
            wrapper = read_groups(args.out / f"top_{case}_{corner}.log")
            for group in GROUPS:
                for index, check in enumerate(("setup", "hold")):
                    # A view that reads better than the block hides misses at
                    # the chip; one that reads worse only costs margin.
                    difference = (wrapper[group][index] - block[group][index]) * 1000
                    if -tolerance <= difference <= tolerance:
                        verdict = "ok"
                    elif -args.pessimism_ps <= difference < 0:
                        verdict = "lower"
                    else:
                        verdict = "MISS"
                    misses += verdict == "MISS"
                    rows.append((case, corner, group, check, f"{block[group][index]:.4f}", f"{wrapper[group][index]:.4f}",
                                 f"{difference:+.1f}", f"+-{tolerance:g}, -{args.pessimism_ps:g}", verdict))

    # The hand-off constraints must give the block's own slack, ideally to
    # the rounding of their numbers (0.05 ps).
    for mode in MODES:
        for corner in CORNERS:
            block = read_groups(args.out / f"block_{'driven' if mode == 'func' else mode}_{corner}.log", HANDOFF_GROUPS)
            files = read_groups(args.out / f"handoff_{mode}_{corner}.log", HANDOFF_GROUPS)
            for group in HANDOFF_GROUPS:
                for index, check in enumerate(("setup", "hold")):
                    if block[group][index] is None and files[group][index] is None:
                        continue
                    if block[group][index] is None or files[group][index] is None:
                        verdict, difference = "MISS", "-"
                    else:
                        difference = (files[group][index] - block[group][index]) * 1000
                        verdict = "ok" if abs(difference) <= args.handoff_tolerance_ps else "MISS"
                        difference = f"{difference:+.1f}"
                    misses += verdict == "MISS"
                    rows.append((f"hand-off {mode}", corner, group, check, f"{block[group][index]}",
                                 f"{files[group][index]}", difference, f"+-{args.handoff_tolerance_ps:g}", verdict))

    header = ("inputs", "corner", "group", "check", "block (ns)", "views (ns)", "diff (ps)", "limit", "verdict")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"views check: {len(rows) - misses} passed, {misses} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
