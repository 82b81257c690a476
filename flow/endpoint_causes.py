#!/usr/bin/env python3
"""Setup endpoints below a slack, by unit and by cause, from a JSON path report."""

import argparse
import collections
import json
import re
import sys

SRAM_MASTERS = ("fakeram_", "fakeregfile_")


def unit_of(instance):
    match = re.match(r"g_lane\[(\d+)\]\.", instance)
    if match:
        return "lane" + match.group(1)
    if "." not in instance:
        return "top"
    head = instance.split(".")[0]
    if head == "u_solver":
        return "solver"
    return head[2:] if head.startswith("u_") else head


def pico(seconds):
    return seconds * 1e12


def cause_of(path, limits):
    points = path["source_path"]
    cells = [point.get("cell", "") for point in points]
    if any(cell.startswith(SRAM_MASTERS) for cell in cells):
        return "SRAM arc"

    # Skew: the capture clock reaches its register before the launch clock reaches its own
    launch_clock = path.get("source_clock_path") or []
    capture_clock = path.get("target_clock_path") or []
    if launch_clock and capture_clock:
        launch = pico(launch_clock[-1]["arrival"])
        capture = pico(capture_clock[-1]["arrival"])
        if launch - capture > limits.skew_ps:
            return "skew"

    # Launch fanout: the first register's clock to output, which the path starts with
    launch_clock_arrival = pico(launch_clock[-1]["arrival"]) if launch_clock else 0.0
    if pico(points[0]["arrival"]) - launch_clock_arrival > limits.launch_ps:
        return "launch fanout"

    # Wire: delay from each driver's output to the next cell's input
    wire = 0.0
    for before, after in zip(points, points[1:]):
        if "capacitance" in before and "capacitance" not in after:
            wire += pico(after["arrival"] - before["arrival"])
    total = pico(points[-1]["arrival"] - points[0]["arrival"])
    if total > 0 and wire / total > limits.wire_share:
        return "wire"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--launch-ps", type=float, default=90.0)
    parser.add_argument("--skew-ps", type=float, default=20.0)
    parser.add_argument("--wire-share", type=float, default=0.25)
    parser.add_argument("--below-ps", type=float, default=0.0, help="count endpoints with less slack than this")
    parser.add_argument("--tsv")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    paths = report.get("checks")
    if paths is None:
        sys.exit(f"endpoint causes: no 'checks' list in {arguments.report}")

    table = collections.defaultdict(collections.Counter)
    worst = {}
    total = collections.Counter()
    rows = []
    for path in paths:
        slack = pico(path["slack"])
        if slack >= arguments.below_ps:
            continue
        endpoint = path["endpoint"]
        unit = unit_of(endpoint.split("/")[0])
        cause = cause_of(path, arguments)
        table[unit][cause] += 1
        worst[unit] = min(worst.get(unit, slack), slack)
        total[unit] += min(slack, 0.0)
        rows.append((unit, cause, slack, path["startpoint"], endpoint))

    causes = ["logic depth", "launch fanout", "SRAM arc", "wire", "skew"]
    print("unit\tendpoints\t" + "\t".join(causes) + "\tworst ps\tTNS ps")
    for unit in sorted(table, key=lambda name: worst[name]):
        counts = table[unit]
        print(f"{unit}\t{sum(counts.values())}\t" + "\t".join(str(counts[cause]) for cause in causes)
              + f"\t{worst[unit]:.1f}\t{total[unit]:.1f}")
    if not rows:
        print(f"all\t0\t" + "\t".join("0" for cause in causes) + f"\tnone below {arguments.below_ps:.1f} ps\t0.0")
        return
    print(f"all\t{len(rows)}\t" + "\t".join(str(sum(table[unit][cause] for unit in table)) for cause in causes)
          + f"\t{min(worst.values(), default=0.0):.1f}\t{sum(total.values()):.1f}")
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("unit\tcause\tslack_ps\tstartpoint\tendpoint\n")
            for row in sorted(rows, key=lambda row: row[2]):
                handle.write("%s\t%s\t%.1f\t%s\t%s\n" % row)


if __name__ == "__main__":
    main()
