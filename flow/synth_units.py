#!/usr/bin/env python3
"""Cells and cell area by unit from a hierarchical Yosys stat of pqs."""
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = [f"{PLATFORM}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]

# Rows of the table, in the order of runs/synth_lanes.rst
ROWS = [
    ("projection (6 units)", ("gen_projection",)),
    ("lanes (2)", ("gen_lane",)),
    ("visibility and projected-query buffer", ("u_visibility",)),
    ("sampler", ("u_sampler",)),
    ("pager", ("u_pager",)),
    ("configuration", ("u_config",)),
    ("crossbar", ("u_crossbar",)),
    ("refill and bank ports", ("u_refill", "gen_bank")),
    ("result", ("u_result",)),
    ("through bus", ("u_through_bus",)),
    ("queue, ingress, AHB slave", ("u_queue", "u_ingress", "u_ahb_slave")),
    ("reset synchronizers", ("u_clk_reset_sync", "u_hclk_reset_sync")),
    ("top level", ("",)),
    ("clock gates", ("clock_gate",)),
]


def lef_areas():
    areas = {}
    for path in LEFS:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                areas[name] = float(match.group(1)) * float(match.group(2))
    return areas


def modules(stat):
    """Local cell counts by type for every module section."""
    result = {}
    name = None
    for line in open(stat):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            result[name] = defaultdict(int) if name != "design hierarchy" else None
            continue
        if name is None or result.get(name) is None:
            continue
        cell = re.match(r"\s+(\d+)\s+\S+\s{3}(\S+_ASAP7_75t_\S+|fakeram\S*)\s*$", line)
        if cell:
            result[name][cell.group(2)] += int(cell.group(1))
    return {key: value for key, value in result.items() if value is not None}


def row_of(module):
    if module.startswith("pqs_clock_gate$"):
        return "clock gates"
    path = module.split("$", 1)[1] if "$" in module else "pqs"
    first = path.split(".")[1] if "." in path else ""
    first = re.sub(r"\[\d+\]$", "", first)
    for label, prefixes in ROWS:
        if first in prefixes:
            return label
    sys.exit(f"units: no row for {module}")


def main():
    stat = sys.argv[1]
    areas = lef_areas()
    totals = {label: defaultdict(float) for label, _ in ROWS}
    for module, cells in modules(stat).items():
        row = totals[row_of(module)]
        for master, count in cells.items():
            if master.startswith("fakeram"):
                row["macros"] += count
                continue
            if master not in areas:
                sys.exit(f"units: {master} is in no LEF")
            scan = master
            flop = re.match(r"DFFHQNx(\d)_(ASAP7_75t_\w+)$", master)
            if flop:
                scan = f"SDFHx{flop.group(1)}_{flop.group(2)}"
                row["flops"] += count
            elif re.match(r"(DFF|SDF|ASYNC|DHL|DLL)", master):
                sys.exit(f"units: {master} has no scan twin in the swap")
            if master.startswith("ICG"):
                row["gates"] += count
            row["cells"] += count
            row["area"] += count * areas[master]
            row["scan_area"] += count * areas[scan]
    print(f"{'unit':40s} {'cells':>7s} {'flops':>6s} {'area':>9s} {'scan area':>9s}")
    total = defaultdict(float)
    for label, _ in ROWS:
        row = totals[label]
        for key, value in row.items():
            total[key] += value
        print(f"{label:40s} {int(row['cells']):7d} {int(row['flops']):6d} {row['area']:9.1f} {row['scan_area']:9.1f}")
    print(f"{'total':40s} {int(total['cells']):7d} {int(total['flops']):6d} {total['area']:9.1f} {total['scan_area']:9.1f}")
    print(f"macros {int(total['macros'])}, clock gates {int(total['gates'])}")


main()
