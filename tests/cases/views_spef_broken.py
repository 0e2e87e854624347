#!/usr/bin/env python3
"""Writes a copy of a SPEF file in which one net has no parasitics, or lacks one connection."""

import sys

source, target, case, net = sys.argv[1:5]
if case not in ("drop", "unconnect"):
    sys.exit("views_spef_broken: the case is drop or unconnect")

names = {}
inside = False
connections = False
changed = 0
with open(source) as file, open(target, "w") as out:
    for line in file:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]
        if words[:1] == ["*D_NET"]:
            inside = names.get(words[1], words[1]).replace("\\", "") == net
        if inside and case == "drop":
            changed += 1
            if words[:1] == ["*END"]:
                inside = False
            continue
        if inside and words[:1] == ["*CONN"]:
            connections = True
        elif inside and connections and words[:1] == ["*I"] and changed == 0:
            changed += 1
            continue
        elif words[:1] in (["*CAP"], ["*RES"], ["*END"]):
            connections = False
        out.write(line)
if not changed:
    sys.exit(f"views_spef_broken: net {net} not found or has no instance connection")
print(f"views_spef_broken: {case} {net}, {changed} lines left out")
