#!/usr/bin/env python3
import argparse
import math
import sys

from stack_tables import InputError, number, percentile, table_lines

COLUMNS = ["net", "driver", "master", "kind", "driver_slew", "driver_slew_limit", "load_slew", "load_slew_limit",
           "load_pin", "loads", "capacitance", "max_capacitance", "load_pins"]
NUMBERS = ["driver_slew", "driver_slew_limit", "load_slew", "load_slew_limit", "capacitance", "max_capacitance"]
PERCENTILES = [50, 90, 99]
MARGINS = [0, 5, 10, 15, 20]


# TABLES FROM REPAIR_STACK.TCL
def read_table(path):
    lines = table_lines(path)
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}:1: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{line_number}: {len(fields)} fields in place of {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for column in NUMBERS:
            row[column] = number(row[column], path, line_number, least=0.0)
        for column in ("load_slew_limit", "max_capacitance"):
            if row[column] == 0.0:
                raise InputError(f"{path}:{line_number}: {column} is zero")
        row["load_pins"] = frozenset(row["load_pins"].split(" "))
        if not row["loads"].isdigit() or int(row["loads"]) != len(row["load_pins"]):
            raise InputError(f"{path}:{line_number}: {row['loads']} loads, {len(row['load_pins'])} load pins listed")
        if row["load_pin"] not in row["load_pins"]:
            raise InputError(f"{path}:{line_number}: the worst load pin {row['load_pin']} is not among the loads")
        if row["net"] in rows:
            raise InputError(f"{path}:{line_number}: {row['net']} is listed twice")
        rows[row["net"]] = row
    if not rows:
        raise InputError(f"{path}: no nets")
    return rows


# STATISTICS
def print_distribution(groups):
    print(f"{'group':<34}{'count':>7}" + "".join(f"{'p' + str(p):>8}" for p in PERCENTILES) + f"{'max':>8}")
    for name, values in groups:
        if not values:
            print(f"{name:<34}{0:>7}")
            continue
        ordered = sorted(values)
        line = f"{name:<34}{len(ordered):>7}"
        line += "".join(f"{percentile(ordered, p):>8.3f}" for p in PERCENTILES)
        print(line + f"{ordered[-1]:>8.3f}")


def driver_instance(row):
    return row["driver"].rsplit("/", 1)[0]


# FIGURES
# Each figure is a share of its own limit, so a load pin on a macro (227 ps)
# and one on a cell (320 ps) are held to the same scale.
def slew_share(row):
    return row["load_slew"] / row["load_slew_limit"]


def load_share(row):
    return row["capacitance"] / row["max_capacitance"]


FIGURES = [("load capacitance", load_share), ("worst load-pin slew", slew_share)]


def main():
    parser = argparse.ArgumentParser(description="Slew and load at placement against sign-off's extraction, net by net.")
    parser.add_argument("placement", help="table from repair_stack.tcl on 3_place.odb with the placement estimate")
    parser.add_argument("signoff", help="table from repair_stack.tcl on 6_final.odb with sign-off's slow-corner SPEF")
    parser.add_argument("--near", type=float, default=40.0, help="percent of the limit that counts as near it at placement")
    parser.add_argument("--reserve", type=float, default=5.0, help="points of margin kept over the measured growth")
    parser.add_argument("--sample", type=int, default=10, help="largest growths listed for the nets near a limit")
    arguments = parser.parse_args()

    placement = read_table(arguments.placement)
    signoff = read_table(arguments.signoff)

    # JOIN
    # A net is kept where both tables have it with the same driving instance
    # and the same load pins, so nets that the clock tree, the hold repair or
    # a later repair rewired are dropped.
    joined = []
    dropped = {"placement only": 0, "sign-off only": 0, "other driver": 0, "other loads": 0}
    for net, before in placement.items():
        after = signoff.get(net)
        if after is None:
            dropped["placement only"] += 1
        elif driver_instance(before) != driver_instance(after):
            dropped["other driver"] += 1
        elif before["load_pins"] != after["load_pins"]:
            dropped["other loads"] += 1
        else:
            joined.append((net, before, after))
    dropped["sign-off only"] = sum(1 for net in signoff if net not in placement)
    if not joined:
        raise InputError("no net has the same driver and loads in both tables")
    resized = sum(1 for _, before, after in joined if before["master"] != after["master"])
    print(f"nets: placement {len(placement)}, sign-off {len(signoff)}, joined {len(joined)} "
          f"({resized} with the driver resized)")
    print("dropped: " + ", ".join(f"{label} {count}" for label, count in dropped.items()))

    near_share = 1.0 - arguments.near / 100.0
    advice = {}
    for label, share in FIGURES:
        # GROWTH
        ratios = []
        near = []
        near_same = []
        zero = 0
        for net, before, after in joined:
            if share(before) == 0.0:
                zero += 1
                continue
            ratio = share(after) / share(before)
            ratios.append(ratio)
            if share(before) >= near_share:
                near.append((ratio, net, before, after))
                if before["master"] == after["master"]:
                    near_same.append(ratio)
        print()
        print(f"{label}: growth = sign-off share of limit / placement share of limit"
              + (f" ({zero} nets at zero at placement left out)" if zero else ""))
        print_distribution([("all joined", ratios),
                            (f"within {arguments.near:.0f}% of the limit", [r for r, _, _, _ in near]),
                            ("  of which driver not resized", near_same)])

        # CROSSINGS
        over_placement = sum(1 for _, before, _ in joined if share(before) > 0.8)
        print(f"over 80% of the limit at placement: {over_placement}")
        print(f"{'margin':>8}{'over (1-m) at sign-off':>26}{'of which within it at placement':>34}")
        for margin in MARGINS:
            bound = 1.0 - margin / 100.0
            over = [(net, before) for net, before, after in joined if share(after) > bound]
            inside = sum(1 for _, before in over if share(before) <= bound)
            print(f"{margin:>7}%{len(over):>26}{inside:>34}")

        near.sort(key=lambda item: item[0], reverse=True)
        if near:
            print(f"largest growths within {arguments.near:.0f}% of the limit")
            print(f"{'growth':>7}{'place':>8}{'signoff':>8}  driver, masters")
            for ratio, net, before, after in near[:arguments.sample]:
                masters = before["master"] if before["master"] == after["master"] else f"{before['master']} -> {after['master']}"
                print(f"{ratio:>7.3f}{share(before):>8.3f}{share(after):>8.3f}  {before['driver']} {masters}")

        # MARGIN
        # A net repaired to exactly (1 - m) of its limit ends at sign-off at
        # (1 - m) times its growth, so the margin must cover the largest growth
        # seen near the limit.
        if near:
            largest = near[0][0]
            needed = 100.0 * (1.0 - 1.0 / largest) if largest > 1.0 else 0.0
            advice[label] = (largest, needed)
            print(f"largest growth near the limit {largest:.3f}, so a margin of {needed:.1f}% "
                  f"just holds it, {needed + arguments.reserve:.1f}% with {arguments.reserve:.0f} points of reserve")

    # ADVICE
    if len(advice) != len(FIGURES):
        raise InputError(f"no net lies within {arguments.near:.0f}% of a limit at placement")
    needed = max(margin for _, margin in advice.values()) + arguments.reserve
    print()
    print(f"placement margin that alone covers the largest growth near a limit: {math.ceil(needed / 5.0) * 5:.0f}% "
          f"({needed - arguments.reserve:.1f}% plus {arguments.reserve:.0f} points of reserve, rounded up to 5)")
    print("nets rewired after placement, among them those that the global-route repair buffered, are not measured")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"repair_stack_compare: {error}", file=sys.stderr)
        sys.exit(1)
