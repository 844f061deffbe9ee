#!/usr/bin/env python3
import csv
import json
import sys
from collections import defaultdict

UNIT_ORDER = ["ingress", "packer", "hash", "filter", "policer", "record_queue", "type_buffer",
              "dma_tx", "reg_port", "top", "clock_tree", "other", "no unit"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
KINDS = ["internal", "switching", "leakage"]


def fail(message):
    print(f"power split: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: power_split.py REPORT_JSON INSTANCES_TSV UNIT_NAMES")
    report_path, instances_path, names_path = sys.argv[1:]
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        with open(names_path) as stream:
            units = dict(line.rsplit(" ", 1) for line in stream.read().split("\n") if line)
        with open(instances_path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except (OSError, ValueError) as error:
        fail(str(error))
    figures = report.get("figures", {})
    needed = ["power_mw", "macro_power_mw"] + [f"{name}_power_mw" for name in GROUPS + KINDS]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"the report has no {', '.join(missing)}")
    if not rows or set(rows[0]) != {"instance", "cell", "internal_w", "switching_w", "leakage_w",
                                    "total_w"}:
        fail(f"{instances_path} has no instance rows of the expected columns")

    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    liberty_macro = 0.0
    for row in rows:
        unit = units.get(row["instance"], "no unit")
        try:
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w",
                                                         "total_w")]
        except (TypeError, ValueError):
            fail(f"unreadable row of {row.get('instance')} in {instances_path}")
        if row["cell"].startswith("fakeregfile"):
            liberty_macro += values[3]
            unit = "macros"
        entry = by_unit[unit]
        for index, value in enumerate(values):
            entry[index] += value
        entry[4] += 1
    instance_total = sum(entry[3] for entry in by_unit.values())
    allowance = figures["macro_power_mw"] - liberty_macro
    total = instance_total + allowance
    print(f"power split of {report.get('name', report_path)}, TT workload power in mW")
    print("group " + " ".join(f"{name} {figures[name + '_power_mw']:.3f}" for name in GROUPS))
    print("kind " + " ".join(f"{name} {figures[name + '_power_mw']:.3f}" for name in KINDS))
    print(f"{'unit':14s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
          f"{'total':>9s}")
    for unit in UNIT_ORDER + ["macros"]:
        if unit not in by_unit:
            continue
        internal, switching, leakage, unit_total, count = by_unit[unit]
        print(f"{unit:14s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} "
              f"{unit_total:9.3f}")
    print(f"macros' allowance beyond Liberty {allowance:.3f} mW")
    print(f"logic (power less the macros' share) {figures['power_mw'] - figures['macro_power_mw']:.3f} mW")
    print(f"sum of instances and allowance {total:.3f} mW, sign-off {figures['power_mw']:.3f} mW")
    group_sum = sum(figures[name + "_power_mw"] for name in GROUPS)
    if abs(total - figures["power_mw"]) > 0.01 or abs(group_sum - figures["power_mw"]) > 0.01:
        fail("the parts do not add up to sign-off's power")
    if by_unit.get("no unit", [0, 0, 0, 0, 0])[3] > 0.001:
        fail("instances with power have no unit")
    print("power split: PASS")


if __name__ == "__main__":
    main()
