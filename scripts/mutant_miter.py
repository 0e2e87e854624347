#!/usr/bin/env python3
"""Write a miter of a unit and its mutated copy, for a property check of the open tools."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import mutant_copy  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True, help="folder for the mutated copy, wrappers and miter")
    parser.add_argument("--reset-steps", type=int, default=4, help="steps of the first reset")
    args = parser.parse_args()

    try:
        rows = mutant_copy.read_table(args.table)
        row = next((row for row in rows if row["name"] == args.name), None)
        if row is None:
            raise ValueError(f"{args.table} has no row {args.name}")
        unit = row["unit"]
        source, copy = mutant_copy.write_copy(row, args.output)

        # MUTATED UNIT
        # The copy gets a module name of its own, so that both units can stand in one design.
        text = copy.read_text()
        renamed, count = re.subn(r"\bmodule\s+" + re.escape(unit) + r"\b", f"module {unit}_mutated", text)
        if count != 1:
            raise ValueError(f"{copy} declares {unit} {count} times")
        copy.write_text(renamed)
        files = [str(copy)]

        # WRAPPERS
        tops = {"golden": unit, "mutated": f"{unit}_mutated"}
        if row["wrapper"]:
            top, wrapper = mutant_copy.write_wrapper(row, args.output)
            mutated = args.output / f"{top}_mutated.sv"
            mutated.write_text(wrapper.read_text().replace(f"module {top} (", f"module {top}_mutated (", 1)
                               .replace(f"  {unit} u_unit (", f"  {unit}_mutated u_unit ("))
            files += [str(wrapper), str(mutated)]
            tops = {"golden": top, "mutated": f"{top}_mutated"}

        # MITER
        ports = mutant_copy.ports_of(files[1], tops["golden"]) if row["wrapper"] else mutant_copy.ports_of(row["file"], unit)
        inputs = [(width, name) for direction, width, name in ports if direction == "input"]
        outputs = [(width, name) for direction, width, name in ports if direction == "output"]
        clocks, resets, held = row["clocks"].split(), row["resets"].split(), row["held"].split()
        lines = [f"module miter ({', '.join(name for _, name in inputs)}, bad);"]
        lines += [f"  input {width + ' ' if width else ''}{name};" for width, name in inputs]
        lines += ["  output bad;"]
        lines += [f"  wire {width + ' ' if width else ''}{name}_golden, {name}_mutated;" for width, name in outputs]
        for side, top in tops.items():
            connections = [f".{name}({name})" for _, name in inputs] + [f".{name}({name}_{side})" for _, name in outputs]
            lines += [f"  {top} u_{side} ({', '.join(connections)});"]
        lines += ["  wire differ = " + " | ".join(f"({name}_golden != {name}_mutated)" for _, name in outputs) + ";"]

        # ENVIRONMENT
        # Every reset is held low for the first steps, and the held ports stay low. With two clocks,
        # one or two rises of the first lie between two rises of the second, as at 78 and 48 MHz.
        last = args.reset_steps
        terms = [f"!{port}" for port in held]
        terms += [f"(step == 3'd{last} || ({' && '.join('!' + reset for reset in resets)}))"]
        lines += ["  reg [2:0] step = 0;", "  reg valid = 1;"]
        steps = [f"    if (step != 3'd{last}) step <= step + 3'd1;", "    valid <= valid_now;"]
        if len(clocks) == 2:
            fast, slow = clocks
            lines += [f"  reg {fast}_before = 0;", f"  reg {slow}_before = 0;", "  reg [1:0] fast_rises = 2'd1;",
                      f"  wire fast_rise = {fast} & !{fast}_before;", f"  wire slow_rise = {slow} & !{slow}_before;",
                      "  wire [1:0] fast_count = fast_rises + (fast_rise && fast_rises != 2'd3 ? 2'd1 : 2'd0);"]
            terms += ["(!slow_rise || (fast_count >= 2'd1 && fast_count <= 2'd2))"]
            steps += [f"    {fast}_before <= {fast};", f"    {slow}_before <= {slow};",
                      "    fast_rises <= slow_rise ? 2'd0 : fast_count;"]
        elif len(clocks) != 1:
            raise ValueError("the miter takes one clock or two")
        lines += [f"  wire valid_now = valid & {' & '.join(terms)};", "  always @($global_clock) begin"] + steps + ["  end"]
        lines += ["  assign bad = valid_now & differ;", "endmodule", ""]
        miter = args.output / "miter.v"
        miter.write_text("\n".join(lines))
        print(" ".join(files))
    except (OSError, ValueError, KeyError) as error:
        print(f"mutant miter: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
