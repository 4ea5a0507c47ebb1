#!/usr/bin/env python3

import csv
import sys


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"crossing_compare FAIL empty table {path}")
    for row in rows:
        row["latency_ps"] = float(row["latency_ps"])
    return {row["register"]: row for row in rows}


def side(table, clock):
    return [row for row in table.values() if row["clock"] == clock]


def unit(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0] == "u_fir" else parts[0]


def summary(label, table):
    core = side(table, "core_clk")
    ing = side(table, "ing_clk")
    if not core or not ing:
        sys.exit(f"crossing_compare FAIL {label}: a side has no registers")
    values = {clock: [row["latency_ps"] for row in rows] for clock, rows in (("core_clk", core), ("ing_clk", ing))}
    means = {clock: sum(v) / len(v) for clock, v in values.items()}
    late_core = max(core, key=lambda row: row["latency_ps"])
    early_ing = min(ing, key=lambda row: row["latency_ps"])
    late_ing = max(ing, key=lambda row: row["latency_ps"])
    early_core = min(core, key=lambda row: row["latency_ps"])
    if late_core["latency_ps"] - early_ing["latency_ps"] >= late_ing["latency_ps"] - early_core["latency_ps"]:
        pair = (late_core, early_ing)
    else:
        pair = (late_ing, early_core)
    skew = pair[0]["latency_ps"] - pair[1]["latency_ps"]
    print(f"{label}")
    print(f"  skew {skew:.1f} ps, gap of means (ing - core) {means['ing_clk'] - means['core_clk']:+.1f} ps")
    for clock in ("core_clk", "ing_clk"):
        v = values[clock]
        print(f"  {clock}: {len(v)} registers, {min(v):.1f} to {max(v):.1f} ps (spread {max(v) - min(v):.1f}), "
              f"mean {means[clock]:.1f} ps")
    for role, row in zip(("late", "early"), pair):
        print(f"  {role}: {row['register']} ({row['clock']}) {row['latency_ps']:.1f} ps, leaf {row['leaf_net']} "
              f"driven by {row['leaf_driver']} ({row['driver_cell']}), at {float(row['x_um']):.1f}, {float(row['y_um']):.1f} um")
    return pair


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: crossing_compare.py LABEL_A TABLE_A LABEL_B TABLE_B")
    label_a, path_a, label_b, path_b = sys.argv[1:]
    first = read_table(path_a)
    second = read_table(path_b)
    summary(label_a, first)
    summary(label_b, second)
    shared = [name for name in first if name in second]
    if not shared:
        sys.exit("crossing_compare FAIL no register in both tables")
    print(f"moves from {label_a} to {label_b}, by unit")
    print(f"  {'unit':28s} {'clock':9s} {'registers':>9s} {'mean':>7s} {'least':>7s} {'most':>7s} {'same leaf':>9s}")
    groups = {}
    for name in shared:
        groups.setdefault((unit(name), first[name]["clock"]), []).append(name)
    for (unit_name, clock), names in sorted(groups.items()):
        moves = [second[name]["latency_ps"] - first[name]["latency_ps"] for name in names]
        same = sum(1 for name in names if first[name]["leaf_net"] == second[name]["leaf_net"])
        print(f"  {unit_name:28s} {clock:9s} {len(names):9d} {sum(moves) / len(moves):+7.1f} {min(moves):+7.1f} "
              f"{max(moves):+7.1f} {same:9d}")


if __name__ == "__main__":
    main()
