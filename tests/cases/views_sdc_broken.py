#!/usr/bin/env python3
"""Writes a copy of standalone constraints broken in one way: the report inputs without their
maximum delay, a delay on a port that the block lacks, or two clocks with each other's
reference pin."""

import re
import sys

source, target, case = sys.argv[1:4]
with open(source) as file:
    text = file.read()

if case == "drop-delay":
    text, count = re.subn(r"(?m)^set_input_delay .*-max .*\$report_inputs\n", "", text)
elif case == "unknown-port":
    text += "set_input_delay 1.0 -clock core_clk [get_ports no_such_port]\n"
    count = 1
elif case == "swap-reference":
    pattern = r"(-clock {} -reference_pin \[get_pins \{{)([^}}]*)(\}}\])"
    pins = {}
    for clock in ("core_clk", "fabric_clk"):
        match = re.search(pattern.format(clock), text)
        pins[clock] = match.group(2) if match else None
    count = 0
    if all(pins.values()):
        for clock, other in (("core_clk", "fabric_clk"), ("fabric_clk", "core_clk")):
            text, found = re.subn(pattern.format(clock), lambda match: match.group(1) + pins[other] + match.group(3), text)
            count += found
else:
    sys.exit("views_sdc_broken: the case is drop-delay, unknown-port or swap-reference")
if not count:
    sys.exit(f"views_sdc_broken: {case} changed nothing in {source}")
with open(target, "w") as file:
    file.write(text)
print(f"views_sdc_broken: {case}, {count} changes")
