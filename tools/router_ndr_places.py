#!/usr/bin/env python3
"""Reconciles the clock spacing count with the router's own rule check.

Reads the log of scripts/eco_clock_spacing.tcl, in which the router's drt::check_drc ran on the
same database after the count. The router names the places where metal lies inside the spacing
of a non-default rule, by the ruled net's shapes, in one warning (DRT-9801) with their number,
and prints no such warning where there are none. Its number must equal the count's clock shapes
(FIGURE respin_clock_spacing_clock_shapes). A log without the check's closing line (DRT-9903),
or without the count's figure, fails.
"""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: router_ndr_places.py LOG")
text = open(sys.argv[1]).read()
if not re.search(r"^\[INFO DRT-9903\] check_drc: \d+ violations\.$", text, re.M):
    print(f"MISS the router's rule check did not end in {sys.argv[1]}")
    sys.exit(1)
warnings = re.findall(r"^\[WARNING DRT-9801\] Metal lies inside the spacing of a non-default rule at (\d+) places;"
                      r" the first is of net (\S+)\.$", text, re.M)
if len(warnings) > 1:
    print(f"MISS {len(warnings)} warnings of the router's rule check on non-default spacing, where one is read")
    sys.exit(1)
if re.search(r"DRT-9801", text) and not warnings:
    print("MISS an unread line of the router's rule check on non-default spacing")
    sys.exit(1)
router = int(warnings[0][0]) if warnings else 0
first = f", the first of net {warnings[0][1]}" if warnings else ""
counted = re.findall(r"^FIGURE respin_clock_spacing_clock_shapes (\d+)$", text, re.M)
if len(counted) != 1:
    print(f"MISS no count of clock shapes in {sys.argv[1]}")
    sys.exit(1)
shapes = int(counted[0])
print(f"eco_clock_spacing: the router's rule check names {router} places of metal inside a non-default"
      f" rule's spacing{first}; the count has {shapes} clock shapes with new or rerouted metal inside it")
if router != shapes:
    print(f"MISS the router names {router} places and the count {shapes} clock shapes")
    sys.exit(1)
