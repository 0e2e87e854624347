#!/usr/bin/env python3
"""Writes a copy of a timing model broken on one pin: an arc left out, or hold figures 50 ps low."""

import re
import sys

source, target, case, pin = sys.argv[1:5]
with open(source) as file:
    lines = file.readlines()
start = next((i for i, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
if start is None:
    sys.exit(f"views_liberty_broken: no pin {pin} in {source}")


def timing_groups(lines, start):
    """(first, last) line of each timing group directly in the pin group."""
    depth = 0
    index = start
    while True:
        line = lines[index]
        if line.strip() == "timing() {" and depth == 1:
            end = index
            level = 0
            while True:
                level += lines[end].count("{") - lines[end].count("}")
                if level == 0:
                    break
                end += 1
            yield index, end
            index = end + 1
            continue
        depth += line.count("{") - line.count("}")
        if depth == 0:
            return
        index += 1


def kind(lines, first, last):
    found = [re.search(r"timing_type : (\w+);", line) for line in lines[first:last + 1]]
    return next(match.group(1) for match in found if match)


changed = 0
if case == "drop-setup":
    for first, last in reversed(list(timing_groups(lines, start))):
        if kind(lines, first, last) == "setup_rising":
            del lines[first:last + 1]
            changed += 1
elif case == "lower-hold":
    change = -0.050  # ns
    for first, last in timing_groups(lines, start):
        if kind(lines, first, last) != "hold_rising":
            continue
        for index in range(first, last + 1):
            if lines[index].lstrip().startswith(('values(', '"')):
                lines[index] = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) + change:.5f}", lines[index])
                changed += 1
else:
    sys.exit("views_liberty_broken: the case is drop-setup or lower-hold")
if not changed:
    sys.exit(f"views_liberty_broken: {case} changed nothing on {pin}")
with open(target, "w") as file:
    file.writelines(lines)
print(f"views_liberty_broken: {case} on {pin}, {changed} groups or lines changed")
