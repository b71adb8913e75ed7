#!/usr/bin/env python3
"""Breaks one link of a scan chain in a written netlist, for scan-shift-bad.

The fifth flop of chain 3 gets its scan input tied low, so the chain can no
longer shift past it."""

import re
import sys

netlist_path, chains_path = sys.argv[1:3]
chain = None
members = []
for line in open(chains_path):
    header = re.match(r"chain (\d+) ", line)
    if header:
        chain = int(header.group(1))
    elif chain == 3:
        members.append(line.strip())
if len(members) < 5:
    sys.exit("scan_break_link: chain 3 has fewer than five flops")
name = members[4].replace("\\", "")

text = open(netlist_path).read()
identifier = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
found = re.search(r"\s" + re.escape(identifier) + r"\s*\(", text)
if not found:
    sys.exit(f"scan_break_link: {name} is not in the netlist")
start = found.start()
end = text.index(";", start)
instance = text[start:end]
broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance)
if count != 1:
    sys.exit(f"scan_break_link: {name} has {count} SI connections")
open(netlist_path, "w").write(text[:start] + broken + text[end:])
print(f"scan_break_link: tied the scan input of {name} (chain 3, flop 5) low")
