#!/usr/bin/env python3
"""Pass an equivalence report only where it holds a full proof."""
import json
import sys


def main():
    path = sys.argv[1]
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"check_report: no readable report: {error}")

    comparison = report.get("comparison", {})
    compared = comparison.get("compare_points_compared", 0)
    comparable = comparison.get("compare_points_comparable", 0)
    designs = report.get("designs") or [{}]
    collected = designs[0].get("compare_points", {}).get("collected", 0)
    wall = report.get("resources", {}).get("wall_s") or 0
    print(f"{path}: {report.get('verdict')} (exit {report.get('exit_code')}), "
          f"{compared} of {collected} compare points, {wall:.1f} s")

    # eqcheck writes an undecided report when it starts, so a run that was
    # stopped leaves one behind
    faults = []
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        faults.append(f"verdict {report.get('verdict')}: {report.get('why')}")
    if report.get("end") != "pass":
        faults.append(f"end {report.get('end')}")
    if compared == 0 or compared != comparable or comparable != collected:
        faults.append(f"{compared} compared, {comparable} comparable, {collected} collected")
    if comparison.get("differences_found", 0) != 0:
        faults.append(f"{comparison['differences_found']} differences")
    if faults:
        sys.exit("check_report: no proof: " + "; ".join(faults))


if __name__ == "__main__":
    main()
