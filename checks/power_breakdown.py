#!/usr/bin/env python3
"""Power by kind and by unit for each workload window, by the own check and by sign-off's method."""

import argparse
import csv
import math
import sys
from pathlib import Path

KINDS = [
    "clock_always_on",
    "clock_gated",
    "gate_root",
    "gate_nested",
    "flop_bare",
    "flop_gated",
    "combinational",
    "repair",
    "hold",
    "port_buffer",
    "macro",
    "spare",
    "physical",
]
KINDS_HEADER = ["instance", "cell", "kind", "unit"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
METHODS = ["own", "signoff"]


class BreakdownError(Exception):
    pass


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def read_rows(path, header):
    if not path.is_file():
        raise BreakdownError(f"no file {path}")
    with path.open(newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        first = next(reader, None)
        if first != header:
            raise BreakdownError(f"{path}: header {first}, expected {header}")
        for row in reader:
            if len(row) != len(header):
                raise BreakdownError(f"{path}, line {reader.line_num}: {len(row)} fields, expected {len(header)}")
            yield reader.line_num, row


def read_kinds(path):
    kinds = {}
    for line, (instance, cell, kind, unit) in read_rows(path, KINDS_HEADER):
        if instance in kinds:
            raise BreakdownError(f"{path}, line {line}: {instance} listed twice")
        if kind not in KINDS:
            raise BreakdownError(f"{path}, line {line}: unknown kind '{kind}' for {instance}")
        if not unit:
            raise BreakdownError(f"{path}, line {line}: no unit for {instance}")
        kinds[instance] = (cell, kind, unit)
    if not kinds:
        raise BreakdownError(f"{path}: no instances")
    return kinds


def read_power(path, kinds):
    power = {}
    for line, row in read_rows(path, POWER_HEADER):
        instance, cell = row[0], row[1]
        try:
            internal, switching, leakage, total = (float(value) for value in row[2:])
        except ValueError:
            raise BreakdownError(f"{path}, line {line}: unparsed power values {row[2:]}") from None
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise BreakdownError(f"{path}, line {line}: power of {instance} is not finite")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise BreakdownError(f"{path}, line {line}: total of {instance} is not the sum of its parts")
        if instance in power:
            raise BreakdownError(f"{path}, line {line}: {instance} listed twice")
        if instance in kinds and kinds[instance][0] != cell:
            raise BreakdownError(f"{path}, line {line}: {instance} is {cell} here, {kinds[instance][0]} in the kinds table")
        power[instance] = total
    missing = kinds.keys() - power.keys()
    extra = power.keys() - kinds.keys()
    if missing:
        raise BreakdownError(f"{path}: {len(missing)} instances of the kinds table missing: {sample(missing)}")
    if extra:
        raise BreakdownError(f"{path}: {len(extra)} instances not in the kinds table: {sample(extra)}")
    return power


def read_figure(path, key):
    if not path.is_file():
        raise BreakdownError(f"no file {path}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["FIGURE"]:
            fields = fields[1:]
        if len(fields) == 2 and fields[0] == key:
            return float(fields[1])
    raise BreakdownError(f"{path}: no {key}")


def close(a, b):
    return abs(a - b) <= 1e-9 * max(abs(a), abs(b)) + 1e-18


def breakdown(window, kinds, tables, figures):
    """Sums by kind and by unit and kind, each checked against the table's own total."""
    count_by_kind = {}
    count_by_unit = {}
    by_kind = {method: {} for method in METHODS}
    by_unit = {method: {} for method in METHODS}
    for instance, (_, kind, unit) in kinds.items():
        count_by_kind[kind] = count_by_kind.get(kind, 0) + 1
        count_by_unit[unit, kind] = count_by_unit.get((unit, kind), 0) + 1
        for method in METHODS:
            value = tables[method][instance]
            by_kind[method].setdefault(kind, []).append(value)
            by_unit[method].setdefault((unit, kind), []).append(value)

    result = {"window": window, "instances": len(kinds), "kinds": [], "units": [], "total": {}, "macro": {}}
    for method in METHODS:
        by_kind[method] = {key: math.fsum(values) for key, values in by_kind[method].items()}
        by_unit[method] = {key: math.fsum(values) for key, values in by_unit[method].items()}
        total = math.fsum(tables[method].values())
        kind_sum = math.fsum(by_kind[method].values())
        unit_sum = math.fsum(by_unit[method].values())
        if not (close(total, kind_sum) and close(total, unit_sum)):
            raise BreakdownError(
                f"{window}, {method}: table total {total} W, by kind {kind_sum} W, by unit and kind {unit_sum} W")
        if method in figures:
            path, reported = figures[method]
            if abs(1000.0 * total - reported) > 0.001 * reported + 0.0005:
                raise BreakdownError(
                    f"{window}, {method}: instances add up to {1000.0 * total:.3f} mW, {path} gives {reported:.3f} mW")
        result["total"][method] = total
        result["macro"][method] = by_kind[method].get("macro", 0.0)

    for kind in KINDS:
        if kind in count_by_kind:
            result["kinds"].append((kind, count_by_kind[kind], by_kind["own"][kind], by_kind["signoff"][kind]))
    units = [(unit, kind, count, by_unit["signoff"][unit, kind], by_unit["own"][unit, kind])
             for (unit, kind), count in count_by_unit.items()]
    units.sort(key=lambda row: (-row[3], -row[4], row[0], row[1]))
    result["units"] = units
    return result


def milliwatts(value):
    return f"{1000.0 * value:.3f}"


def kind_rows(result):
    rows = [[kind, f"{count:,}", milliwatts(own), milliwatts(signoff)]
            for kind, count, own, signoff in result["kinds"]]
    rows.append(["total", f"{result['instances']:,}", milliwatts(result["total"]["own"]),
                 milliwatts(result["total"]["signoff"])])
    return ["Kind", "Instances", "Own (mW)", "Sign-off (mW)"], rows, 1


def unit_rows(result, limit):
    shown = result["units"] if limit <= 0 else result["units"][:limit]
    rest = result["units"][len(shown):]
    rows = [[unit, kind, f"{count:,}", milliwatts(signoff), milliwatts(own)]
            for unit, kind, count, signoff, own in shown]
    if rest:
        rows.append([f"{len(rest)} others", "", f"{sum(row[2] for row in rest):,}",
                     milliwatts(math.fsum(row[3] for row in rest)), milliwatts(math.fsum(row[4] for row in rest))])
    rows.append(["total", "", f"{result['instances']:,}", milliwatts(result["total"]["signoff"]),
                 milliwatts(result["total"]["own"])])
    return ["Unit", "Kind", "Instances", "Sign-off (mW)", "Own (mW)"], rows, 2


# The last row of each table is its total. Name columns are set left,
# figures right.
def layout(header, rows, names, border):
    sizes = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]

    def line(cells):
        return "  ".join(cell.ljust(size) if column < names else cell.rjust(size)
                         for column, (cell, size) in enumerate(zip(cells, sizes))).rstrip()

    return line, "  ".join(border * size for size in sizes)


def text_table(header, rows, names):
    line, rule = layout(header, rows, names, "-")
    return [line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1])]


def rst_table(caption, header, rows, names):
    line, rule = layout(header, rows, names, "=")
    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [f".. table:: {caption}", ""] + ["   " + text for text in body] + [""]


def summary(result):
    own = result["total"]["own"]
    signoff = result["total"]["signoff"]
    return (f"{result['instances']:,} instances, total {milliwatts(own)} mW own and {milliwatts(signoff)} mW "
            f"sign-off, standard cells {milliwatts(own - result['macro']['own'])} mW own and "
            f"{milliwatts(signoff - result['macro']['signoff'])} mW sign-off")


def write_text(results, limit, stream):
    for result in results:
        print(f"Window {result['window']}: {summary(result)}", file=stream)
        print("", file=stream)
        print("\n".join(text_table(*kind_rows(result))), file=stream)
        print("", file=stream)
        print("\n".join(text_table(*unit_rows(result, limit))), file=stream)
        print("", file=stream)


def write_rst(results, limit, path):
    lines = []
    for result in results:
        window = result["window"]
        lines += [f"Window {window}: {summary(result)}.", ""]
        lines += rst_table(f"Power by kind, {window} window", *kind_rows(result))
        lines += rst_table(f"Power by unit and kind, {window} window", *unit_rows(result, limit))
    path.write_text("\n".join(lines))


def write_csv(results, path):
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["window", "table", "unit", "kind", "instances", "own_mw", "signoff_mw"])
        for result in results:
            window = result["window"]
            for kind, count, own, signoff in result["kinds"]:
                writer.writerow([window, "kind", "", kind, count, milliwatts(own), milliwatts(signoff)])
            writer.writerow([window, "kind", "", "total", result["instances"],
                             milliwatts(result["total"]["own"]), milliwatts(result["total"]["signoff"])])
            for unit, kind, count, signoff, own in result["units"]:
                writer.writerow([window, "unit", unit, kind, count, milliwatts(own), milliwatts(signoff)])
            writer.writerow([window, "unit", "total", "", result["instances"],
                             milliwatts(result["total"]["own"]), milliwatts(result["total"]["signoff"])])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kinds", type=Path, help="instance, cell, kind and unit table")
    parser.add_argument("--windows", default="full quarter idle quiet")
    parser.add_argument("--own", default="build/checks/power/{window}.instances.tsv",
                        help="own instance table, {window} replaced by the window's name")
    parser.add_argument("--signoff", default="build/checks/power_signoff/{window}/run/power/instances.tsv",
                        help="sign-off's instance table, {window} replaced by the window's name")
    parser.add_argument("--own-figures", help="own figures, whose {window}_total_mw the table must match")
    parser.add_argument("--signoff-figures", help="sign-off's figures, whose {window}_total_mw the table must match")
    parser.add_argument("--unit-rows", type=int, default=0,
                        help="rows of the unit and kind table in the text and rst, the rest summed (0: all)")
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--rst", type=Path)
    args = parser.parse_args()

    windows = args.windows.replace(",", " ").split()
    if not windows:
        parser.error("no windows")
    try:
        kinds = read_kinds(args.kinds)
        results = []
        for window in windows:
            tables = {
                "own": read_power(Path(args.own.format(window=window)), kinds),
                "signoff": read_power(Path(args.signoff.format(window=window)), kinds),
            }
            figures = {}
            for method, pattern in (("own", args.own_figures), ("signoff", args.signoff_figures)):
                if pattern:
                    path = Path(pattern.format(window=window))
                    figures[method] = (path, read_figure(path, f"{window}_total_mw"))
            results.append(breakdown(window, kinds, tables, figures))
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1

    write_text(results, args.unit_rows, sys.stdout)
    if args.csv:
        write_csv(results, args.csv)
    if args.rst:
        write_rst(results, args.unit_rows, args.rst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
