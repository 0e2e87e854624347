#!/usr/bin/env python3
"""Write the mutated copy of an RTL file from a row of a mutant table."""

import argparse
import csv
import os
import pathlib
import re
import sys

COLUMNS = ["name", "unit", "wrapper", "file", "line", "original", "mutated", "clocks", "resets", "held", "change"]
OPTIONAL = ("wrapper", "held")
WRAPPERS = ("reset_rule", "answer_rule")
ANSWER_PORTS = ("acc_request", "acc_write", "acc_done", "acc_error")


def read_table(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader(line for line in source if not line.startswith("#")))
    if not rows:
        raise ValueError(f"{path} lists no mutant")
    for number, row in enumerate(rows, 2):
        missing = [column for column in COLUMNS if row.get(column) is None or (column not in OPTIONAL and not row[column].strip())]
        if missing:
            raise ValueError(f"{path}: row {number} lacks {', '.join(missing)}")
    names = [row["name"] for row in rows]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a name is used twice")
    return rows


def write_copy(row, output):
    source = pathlib.Path(row["file"])
    lines = source.read_text().split("\n")
    number = int(row["line"])
    if number < 1 or number > len(lines):
        raise ValueError(f"{source} has no line {number}")
    found = lines[number - 1].count(row["original"])
    if found != 1:
        raise ValueError(f"{source}:{number} holds '{row['original']}' {found} times, not once; "
                         f"the line reads '{lines[number - 1].strip()}'")
    lines[number - 1] = lines[number - 1].replace(row["original"], row["mutated"])
    output.mkdir(parents=True, exist_ok=True)
    target = output / source.name
    target.write_text("\n".join(lines))
    return source, target


def ports_of(path, module):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError(f"{path} has no module {module} with a port list")
    ports = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(1))
    if not ports:
        raise ValueError(f"no ports found in the header of {module}")
    return ports


# The wrapper passes every port through. Under reset_rule each reset of the row goes through the
# reset rule. Under answer_rule the core's answer comes from the inputs answer and answer_error,
# and is taken only as the sequencer and the weight and position unit give it: once for each
# access, at a clock edge after the one that took the access, and with an error for writes alone.
def write_wrapper(row, output):
    rules = row["wrapper"].split()
    unknown = [rule for rule in rules if rule not in WRAPPERS]
    if unknown or not rules:
        raise ValueError(f"unknown wrapper '{row['wrapper']}'")
    clocks = row["clocks"].split()
    resets = row["resets"].split() if "reset_rule" in rules else []
    if len(clocks) != 2:
        raise ValueError("the wrapper needs the unit's two clocks, the core clock first")
    ports = ports_of(row["file"], row["unit"])
    names = [name for _, _, name in ports]
    needed = clocks + row["resets"].split() + (list(ANSWER_PORTS) if "answer_rule" in rules else [])
    for name in needed:
        if name not in names:
            raise ValueError(f"{row['unit']} has no port {name}")
    answered = ("acc_done", "acc_error") if "answer_rule" in rules else ()
    top = f"{row['unit']}_wrapped"
    outer = [(direction, width, name) for direction, width, name in ports if name not in answered]
    if answered:
        outer += [("input", "", "answer"), ("input", "", "answer_error")]
    lines = [f"// {row['unit']} under the rules {', '.join(rules)}.", f"module {top} ("]
    lines += [f"  {direction} logic {width + ' ' if width else ''}{name}," for direction, width, name in outer]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for reset in resets:
        lines += [f"  logic {reset}_held;", "",
                  f"  sdd_reset_rule u_{reset}_rule (",
                  f"    .clk       ({clocks[0]}),", f"    .hclk      ({clocks[1]}),",
                  f"    .request_n ({reset}),", f"    .rst_n     ({reset}_held)", "  );", ""]
    if answered:
        core_reset = row["resets"].split()[0]
        core_reset = f"{core_reset}_held" if resets else core_reset
        lines += ["  logic acc_done;", "  logic acc_error;", "  logic answer_pending;", "",
                  f"  always_ff @(posedge {clocks[0]} or negedge {core_reset}) begin",
                  f"    if (!{core_reset}) begin", "      answer_pending <= 1'b0;", "    end else begin",
                  "      answer_pending <= (answer_pending & ~acc_done) | acc_request;", "    end", "  end", "",
                  "  assign acc_done = answer & answer_pending;",
                  "  assign acc_error = acc_done & answer_error & acc_write;", ""]
    connections = [f"    .{name} ({name}_held)" if name in resets else f"    .{name} ({name})" for name in names]
    lines += [f"  {row['unit']} u_unit ("] + [line + "," for line in connections[:-1]] + [connections[-1], "  );", "", "endmodule", ""]
    output.mkdir(parents=True, exist_ok=True)
    target = output / f"{top}.sv"
    target.write_text("\n".join(lines))
    return top, target


# A run names a file of a patched tree by the real path of the build folder, so changes are
# compared with their file paths resolved from the project's root.
def change_key(change):
    path, separator, rest = change.partition(":")
    return (os.path.realpath(path), rest) if separator else (change, "")


# Survivors of a sign-off run that the table does not cover, and rows that are no survivor there.
def compare_survivors(rows, mutants_csv):
    with open(mutants_csv, newline="") as source:
        survived = {change_key(row["change"]): row["change"] for row in csv.DictReader(source) if row["verdict"] == "survived"}
    listed = {change_key(row["change"]) for row in rows}
    misses = [f"survivor not in the table: {survived[key]}" for key in sorted(survived.keys() - listed)]
    misses += [f"row {row['name']} is no survivor of that run: {row['change']}" for row in rows if change_key(row["change"]) not in survived]
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="CSV of mutants, one a row")
    parser.add_argument("--names", action="store_true", help="print the names of the rows")
    parser.add_argument("--name", help="the row to use")
    parser.add_argument("--field", choices=COLUMNS, help="print one field of the row")
    parser.add_argument("--output", type=pathlib.Path, help="folder for the mutated copy")
    parser.add_argument("--files", nargs="*", default=[], help="RTL files; printed with the mutated copy in place of its original")
    parser.add_argument("--wrapper", type=pathlib.Path, help="folder for the row's wrapper; prints its top and file, or the unit alone")
    parser.add_argument("--survivors", help="mutants.csv of a sign-off run, whose survivors the table must list exactly")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        if args.names:
            print(" ".join(row["name"] for row in rows))
            return 0
        if args.survivors:
            misses = compare_survivors(rows, args.survivors)
            for miss in misses:
                print(f"mutant table: MISS {miss}")
            print(f"mutant table: {'FAIL' if misses else 'PASS'} {len(rows)} rows against {args.survivors}")
            return 1 if misses else 0
        row = next((row for row in rows if row["name"] == args.name), None)
        if row is None:
            raise ValueError(f"{args.table} has no row {args.name}")
        if args.field:
            print(row[args.field])
            return 0
        if args.wrapper:
            if row["wrapper"]:
                top, target = write_wrapper(row, args.wrapper)
                print(top, target)
            else:
                print(row["unit"])
            return 0
        if args.output is None:
            raise ValueError("--output is needed to write a copy")
        source, target = write_copy(row, args.output)
        files = [str(target) if pathlib.Path(path).resolve() == source.resolve() else path for path in args.files]
        if args.files and str(target) not in files:
            raise ValueError(f"{source} is not among the RTL files")
        print(" ".join(files))
    except (OSError, ValueError, KeyError) as error:
        print(f"mutant table: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
