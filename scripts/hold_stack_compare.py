#!/usr/bin/env python3
import argparse
import os
import sys

from stack_tables import InputError, number, percentile, table_lines

TREE_COLUMNS = ["endpoint", "role", "slack", "startpoint", "launch_clock", "capture_clock",
                "arrival", "required", "hold_time"]
PERCENTILES = [1, 5, 10, 50, 90, 99]
NEAR_ZERO = 30.0


# TABLES FROM HOLD_STACK.TCL
def read_tree(path):
    lines = table_lines(path)
    if not lines or lines[0].split("\t") != TREE_COLUMNS:
        raise InputError(f"{path}:1: the header is not {' '.join(TREE_COLUMNS)}")
    rows = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TREE_COLUMNS):
            raise InputError(f"{path}:{line_number}: {len(fields)} fields in place of {len(TREE_COLUMNS)}")
        row = dict(zip(TREE_COLUMNS, fields))
        for column in ["slack", "capture_clock", "arrival", "required", "hold_time"]:
            row[column] = number(row[column], path, line_number)
        row["launch_clock"] = number(row["launch_clock"], path, line_number) if row["launch_clock"] else None
        if row["endpoint"] in rows:
            raise InputError(f"{path}:{line_number}: {row['endpoint']} is listed twice")
        rows[row["endpoint"]] = row
    if not rows:
        raise InputError(f"{path}: no endpoints")
    return rows


# SIGN-OFF FACTS
# Each line is a record kind and its fields. The hold rows are
# "slack min ROLE PORT SLACK_NS ENDPOINT STARTPOINT", and the file ends with an
# "end" record, so a cut file is refused.
def read_signoff(path):
    lines = table_lines(path)
    rows = {}
    ended = False
    for line_number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        kind = fields[0]
        if not kind or not kind.replace("_", "").isalpha():
            raise InputError(f"{path}:{line_number}: no record kind in '{line[:60]}'")
        if ended:
            raise InputError(f"{path}:{line_number}: a record after the end record")
        if kind == "end":
            ended = True
            continue
        if kind != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("min", "max"):
            raise InputError(f"{path}:{line_number}: a slack row with {len(fields)} fields, side '{fields[1] if len(fields) > 1 else ''}'")
        if fields[1] != "min":
            continue
        endpoint = fields[5]
        if endpoint in rows:
            raise InputError(f"{path}:{line_number}: {endpoint} is listed twice")
        rows[endpoint] = {"role": fields[2], "slack": 1000.0 * number(fields[4], path, line_number),
                          "startpoint": fields[6]}
    if not ended:
        raise InputError(f"{path}: no end record, the file is cut short")
    if not rows:
        raise InputError(f"{path}: no hold rows")
    return rows


# STATISTICS
def is_scan_input(endpoint):
    return endpoint.endswith("/SI")


def print_distribution(groups):
    header = f"{'group':<22}{'count':>7}{'min':>8}" + "".join(f"{'p' + str(p):>8}" for p in PERCENTILES)
    print(header)
    for name, values in groups:
        if not values:
            print(f"{name:<22}{0:>7}")
            continue
        ordered = sorted(values)
        line = f"{name:<22}{len(ordered):>7}{ordered[0]:>8.1f}"
        line += "".join(f"{percentile(ordered, p):>8.1f}" for p in PERCENTILES)
        print(line)


def margin(values, share):
    return max(0.0, -percentile(sorted(values), 100.0 - share))


# CLOCK AND DATA PARTS
# slack = (arrival - launch) - (capture - launch) - (required - capture), so
# the change in slack is the change in the data path (clock to output
# included) less the change in skew and in the check (uncertainty, common
# path credit and library hold time).
def parts(row):
    if row["launch_clock"] is None:
        return None
    return (row["arrival"] - row["launch_clock"], row["capture_clock"] - row["launch_clock"],
            row["required"] - row["capture_clock"])


def main():
    parser = argparse.ArgumentParser(description="Hold slack at the clock tree stage against sign-off at FF.")
    parser.add_argument("tree", help="directory with func.tsv and shift.tsv from hold_stack.tcl on 4_cts.odb")
    parser.add_argument("signoff", help="sign-off timing directory with func/FF/sta.tsv and shift/FF/sta.tsv")
    parser.add_argument("--routed", help="directory with func.tsv and shift.tsv from hold_stack.tcl on the "
                        "routed database with its FF parasitics, to split the difference")
    parser.add_argument("--sample", type=int, default=20, help="worst differences listed with their parts")
    arguments = parser.parse_args()

    tree = {mode: read_tree(os.path.join(arguments.tree, f"{mode}.tsv")) for mode in ("func", "shift")}
    signoff = {mode: read_signoff(os.path.join(arguments.signoff, mode, "FF", "sta.tsv")) for mode in ("func", "shift")}
    routed = None
    if arguments.routed:
        routed = {mode: read_tree(os.path.join(arguments.routed, f"{mode}.tsv")) for mode in ("func", "shift")}

    # COVERAGE BY MODE
    print("hold endpoints by mode")
    print(f"{'mode':<8}{'source':<10}{'SI':>8}{'other':>8}")
    for mode in ("func", "shift"):
        for source, rows in (("tree", tree[mode]), ("sign-off", signoff[mode])):
            scan = sum(1 for endpoint in rows if is_scan_input(endpoint))
            print(f"{mode:<8}{source:<10}{scan:>8}{len(rows) - scan:>8}")
    both = [endpoint for endpoint in tree["shift"] if is_scan_input(endpoint)
            and endpoint in tree["func"] and endpoint in signoff["func"] and endpoint in signoff["shift"]]
    if both:
        spread_tree = max(abs(tree["func"][e]["slack"] - tree["shift"][e]["slack"]) for e in both)
        spread_signoff = max(abs(signoff["func"][e]["slack"] - signoff["shift"][e]["slack"]) for e in both)
        print(f"SI endpoints in both modes at both stages: {len(both)}, largest func to shift change "
              f"{spread_tree:.1f} ps at the tree stage, {spread_signoff:.1f} ps at sign-off")

    # JOIN
    # Scan inputs are taken from shift mode wherever both stages report them
    # there, and every other endpoint from functional mode.
    joined = []
    modes = {"func": 0, "shift": 0}
    for endpoint in sorted(set(tree["func"]) | set(tree["shift"])):
        mode = "func"
        if is_scan_input(endpoint) and endpoint in tree["shift"] and endpoint in signoff["shift"]:
            mode = "shift"
        if endpoint not in tree[mode] or endpoint not in signoff[mode]:
            continue
        modes[mode] += 1
        joined.append((endpoint, mode, tree[mode][endpoint], signoff[mode][endpoint]))
    if not joined:
        raise InputError("no endpoint is in both the tree-stage and the sign-off tables")

    matched = {endpoint for endpoint, _, _, _ in joined}
    tree_only = sorted((set(tree["func"]) | set(tree["shift"])) - matched)
    signoff_only = sorted((set(signoff["func"]) | set(signoff["shift"])) - matched)
    print()
    print(f"matched {len(joined)} ({modes['func']} from func, {modes['shift']} from shift), "
          f"tree stage only {len(tree_only)}, sign-off only {len(signoff_only)}")
    for label, names in (("tree stage only", tree_only), ("sign-off only", signoff_only)):
        if names:
            print(f"  {label}, first: {' '.join(names[:4])}")

    # DIFFERENCE
    difference = {endpoint: so["slack"] - tr["slack"] for endpoint, _, tr, so in joined}
    scan = [difference[e] for e, _, _, _ in joined if is_scan_input(e)]
    other = [difference[e] for e, _, _, _ in joined if not is_scan_input(e)]
    near = [difference[e] for e, _, tr, _ in joined if abs(tr["slack"]) <= NEAR_ZERO]
    near_scan = [difference[e] for e, _, tr, _ in joined if abs(tr["slack"]) <= NEAR_ZERO and is_scan_input(e)]
    near_other = [difference[e] for e, _, tr, _ in joined if abs(tr["slack"]) <= NEAR_ZERO and not is_scan_input(e)]
    everything = list(difference.values())
    print()
    print("difference = sign-off FF slack - tree-stage slack (ps)")
    print_distribution([("all", everything), ("SI", scan), ("other", other),
                        (f"tree within {NEAR_ZERO:.0f} ps", near),
                        ("  of which SI", near_scan), ("  of which other", near_other)])

    print()
    print("margin M with the share of endpoints whose difference is at least -M")
    print(f"{'group':<22}{'99%':>8}{'99.9%':>8}")
    for name, values in (("all", everything), ("SI", scan), ("other", other),
                         (f"tree within {NEAR_ZERO:.0f} ps", near)):
        if values:
            print(f"{name:<22}{margin(values, 99.0):>8.1f}{margin(values, 99.9):>8.1f}")

    # SPLIT
    if routed is None:
        return 0
    print()
    checked = [(e, mode, tr) for e, mode, tr, _ in joined if e in routed[mode]]
    agreement = [abs(routed[mode][e]["slack"] - signoff[mode][e]["slack"]) for e, mode, _ in checked]
    if not agreement:
        raise InputError("no endpoint of the routed tables is in the join")
    print(f"routed tables against sign-off: {len(agreement)} endpoints, slack agrees within "
          f"{sorted(agreement)[len(agreement) // 2]:.2f} ps (median), {max(agreement):.2f} ps (largest)")

    split = []
    for endpoint, mode, tr in checked:
        before = parts(tr)
        after = parts(routed[mode][endpoint])
        if before is None or after is None:
            continue
        data, skew, check = (a - b for a, b in zip(after, before))
        split.append((routed[mode][endpoint]["slack"] - tr["slack"], data, skew, check, endpoint, mode,
                      abs(tr["slack"]) <= NEAR_ZERO))
    split.sort()
    print(f"{len(split)} endpoints launched by a register, routed minus tree stage (ps), slack = data - skew - check")
    for label, chosen in (("worst", split), (f"worst with tree slack within {NEAR_ZERO:.0f} ps,", [s for s in split if s[6]])):
        if not chosen:
            continue
        print(f"{label} {min(arguments.sample, len(chosen))}")
        print(f"{'slack':>7}{'data':>7}{'skew':>7}{'check':>7}  mode   endpoint")
        for total, data, skew, check, endpoint, mode, _ in chosen[:arguments.sample]:
            print(f"{total:>7.1f}{data:>7.1f}{skew:>7.1f}{check:>7.1f}  {mode:<6} {endpoint}")
    print(f"{'mean over':<30}{'count':>7}{'slack':>7}{'data':>7}{'skew':>7}{'check':>7}")
    near = [s for s in split if s[6]]
    for label, chosen in (("worst 1%", split[:max(1, len(split) // 100)]),
                          (f"worst 1% within {NEAR_ZERO:.0f} ps", near[:max(1, len(near) // 100)]),
                          ("all", split)):
        if chosen:
            means = [sum(s[k] for s in chosen) / len(chosen) for k in range(4)]
            print(f"{label:<30}{len(chosen):>7}" + "".join(f"{mean:>7.1f}" for mean in means))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"hold_stack_compare: {error}", file=sys.stderr)
        sys.exit(1)
