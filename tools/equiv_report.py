#!/usr/bin/env python3
"""Judge an eqcheck run from its exit status, its JSON report and its log."""

import argparse
import json
import re
import sys


def output_bits(reference, top):
    with open(reference) as source:
        text = source.read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise ValueError(f"no module {top} in {reference}")
    bits = 0
    for width in re.findall(r"^\s*output\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*[\w\\$.\[\]]+\s*;", module.group(1), re.M):
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bits += abs(high - low) + 1
        else:
            bits += 1
    return bits


def instances_of(netlist, cells):
    if not cells:
        return 0
    pattern = re.compile(r"^\s*(?:" + "|".join(re.escape(cell) for cell in cells) + r")\s+\S+\s*\(", re.M)
    with open(netlist) as source:
        return len(pattern.findall(source.read()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name used in the messages")
    parser.add_argument("--exit-code", type=int, required=True, help="exit status of eqcheck")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ignored-cell", action="append", default=[])
    parser.add_argument("--expect", choices=["equivalent", "different"], required=True)
    parser.add_argument("--suspect", help="instance that a failing run must name as the suspect")
    args = parser.parse_args()

    misses = []

    def need(condition, message):
        if not condition:
            misses.append(message)

    # REPORT
    try:
        with open(args.report) as source:
            report = json.load(source)
        with open(args.log) as source:
            log = source.read()
        verdict = report["verdict"]
        comparison = report["comparison"]
        counted = report["counted"]
        resources = report["resources"]
        designs = report["designs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{args.run}: FAIL the report cannot be read ({error})")
        return 1

    # EQUIVALENT RUNS
    if args.expect == "equivalent":
        need(args.exit_code == 0, f"eqcheck exited with {args.exit_code}, not 0")
        need(report.get("exit_code") == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass",
             f"verdict {verdict}, end {report.get('end')}")
        need(comparison.get("differences_found") == 0, f"{comparison.get('differences_found')} differences")
        need(comparison.get("compare_points_compared") == comparison.get("compare_points_comparable"),
             "not every comparable point was compared")
        for design in designs:
            points = design["compare_points"]
            for key in ("one_sided", "open", "broken", "cell_mismatch", "pass_through"):
                need(points.get(key) == 0, f"{design['role']}: {points.get(key)} compare points {key}")
            for key, count in points["skipped"].items():
                need(count == 0, f"{design['role']}: {count} compare points skipped as {key}")
            need(design["free_variables"].get("one_sided") == 0,
                 f"{design['role']}: {design['free_variables'].get('one_sided')} one-sided inputs or registers")
        expected_outputs = output_bits(args.reference, args.top)
        need(counted.get("outputs_compared") == expected_outputs,
             f"{counted.get('outputs_compared')} outputs compared, the reference has {expected_outputs}")
        expected_dropped = [0, instances_of(args.netlist, args.ignored_cell)]
        need(counted.get("instances_dropped") == expected_dropped,
             f"instances dropped {counted.get('instances_dropped')}, expected {expected_dropped} (the ignored cells alone)")

    # RUNS THAT MUST FAIL
    # Only a proven difference counts, because exit 2 (no answer) would also be non-zero.
    else:
        need(args.exit_code == 1, f"eqcheck exited with {args.exit_code}, not 1")
        need(report.get("exit_code") == 1 and verdict == "NOT-EQUIVALENT", f"verdict {verdict}")
        need((comparison.get("differences_found") or 0) >= 1, "no difference was reported")
        # Where the checker names suspects, the flipped gate must be one of them. On some
        # netlists it names only the points that differ, which are then printed.
        suspects = re.findall(r"suspect: (\S+) ", log)
        differing = re.search(r"diagnosis: points that differ[^:]*: (.*)", log)
        if args.suspect and suspects:
            need(args.suspect in suspects, f"{args.suspect} is not among the suspects {', '.join(suspects)}")
        elif args.suspect:
            need(differing is not None, "neither a suspect nor a differing point was named")

    # SUMMARY
    stores = counted.get("stores", [None, None])
    summary = (f"verdict {verdict} (exit {args.exit_code}), {comparison.get('compare_points_compared')} compare points, "
               f"{counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} macro pins, "
               f"registers {stores[0]} in the RTL and {stores[1]} in the netlist, "
               f"wall {resources.get('wall_s', 0):.0f} s, peak {resources.get('peak_rss_mb')} MB")
    if misses:
        for miss in misses:
            print(f"{args.run}: MISS {miss}")
        print(f"{args.run}: FAIL {summary}")
        return 1
    print(f"{args.run}: PASS {summary}")
    if args.expect == "equivalent":
        print(f"{args.run}: claim: {report.get('claim')}")
    elif args.suspect and suspects:
        print(f"{args.run}: the flipped gate {args.suspect} was named as the suspect")
    elif args.suspect:
        print(f"{args.run}: no suspect named; points that differ: {differing.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
