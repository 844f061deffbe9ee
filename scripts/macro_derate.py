#!/usr/bin/env python3
"""Corner ratios of the kit's own cells, from which the macro's derates are taken.

Usage: macro_derate.py LIB_DIR

Reads the first entry (smallest input slew and load) of cell_rise and cell_fall for the
arcs below at TT, SS and FF, and prints each ratio to TT. The late SS derate is the largest
SS ratio and the early FF derate the smallest FF ratio, each with the 5% OCV on top.
"""
import gzip
import re
import sys

ARCS = [
    ("asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_L", "CLK"),
    ("asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_R", "CLK"),
    ("asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz", "BUFx2_ASAP7_75t_L", "A"),
    ("asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz", "BUFx2_ASAP7_75t_R", "A"),
]
CORNERS = ["TT", "SS", "FF"]
OCV = 0.05


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def first_delays(text, cell, related):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"cell {cell} not found")
    end = text.find("\n  cell (", start + 10)
    body = text[start:end if end > 0 else len(text)]
    delays = {}
    for group in re.finditer(r"timing \(\) \{(.*?)\n      \}", body, re.S):
        timing = group.group(1)
        pin = re.search(r'related_pin : "?(\w+)"?', timing)
        if pin is None or pin.group(1) != related:
            continue
        for table in ("cell_rise", "cell_fall"):
            match = re.search(table + r' \(\w+\) \{.*?values \(\s*\\?\s*"([^",]+)', timing, re.S)
            if match:
                delays[table] = float(match.group(1))
    if set(delays) != {"cell_rise", "cell_fall"}:
        raise SystemExit(f"{cell}: no cell_rise and cell_fall from {related}")
    return delays


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    library_dir = sys.argv[1]
    ratios = {"SS": [], "FF": []}
    print(f"{'cell':24s} {'arc':9s} {'TT ps':>8s} {'SS ps':>8s} {'FF ps':>8s} {'SS/TT':>6s} {'FF/TT':>6s}")
    for pattern, cell, related in ARCS:
        delays = {corner: first_delays(read_library(f"{library_dir}/{pattern.format(corner=corner)}"), cell, related)
                  for corner in CORNERS}
        for table in ("cell_rise", "cell_fall"):
            typical = delays["TT"][table]
            slow = delays["SS"][table] / typical
            fast = delays["FF"][table] / typical
            ratios["SS"].append(slow)
            ratios["FF"].append(fast)
            print(f"{cell:24s} {table:9s} {typical:8.2f} {delays['SS'][table]:8.2f} {delays['FF'][table]:8.2f} "
                  f"{slow:6.3f} {fast:6.3f}")
    slow = max(ratios["SS"])
    fast = min(ratios["FF"])
    print(f"largest SS/TT {slow:.3f}, late SS derate {slow * (1 + OCV):.3f}")
    print(f"smallest FF/TT {fast:.3f}, early FF derate {fast * (1 - OCV):.3f}")


if __name__ == "__main__":
    main()
