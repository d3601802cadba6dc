#!/usr/bin/env python3
"""Hold slack of the flow's repair views against sign-off's, endpoint by endpoint, by endpoint class.

Usage: hold_margin.py SIGNOFF_DIR HOLD_DIR [--max-unmatched N] [--run TEXT]

SIGNOFF_DIR is a sign-off output folder with timing/<mode>/<corner>/sta.tsv for the modes func and shift and the
corners FF, TT and SS. HOLD_DIR holds the tables of flow/hold_compare.tcl: cts_func.tsv and cts_shift.tsv (the
database after the clock tree on placement estimates) and grt_func.tsv and grt_shift.tsv (the database after the global
route stage on global route estimates), each with the slow and the fast corner.

For each endpoint the flow's slack is the worse of its two corners, which is what the flow's hold repair works on. The
difference is sign-off's slack minus the flow's: a negative difference is slack that sign-off's extraction takes away
from what the flow repaired to, so the repair margin of a class has to cover the class's most negative difference.

Endpoint classes: SI with both flops on the same clock net (leaf), SI across clock leaves, D from a register (a flop's
data pin launched by a flop), D from SRAM (a flop's data pin launched by SRAM read data), a flop pin launched by an input
port (D, or SI at a chain's first flop), SRAM input pin, output port, clock-gate enable (ENA or SE of an ICG), other.
The startpoint is sign-off's; cell masters and the same-leaf mark come from the flow's table.

Exits non-zero on a missing file or corner, a line it cannot parse, or more unmatched endpoints than --max-unmatched.
"""

import argparse
import math
import os
import sys

MODES = ("func", "shift")
CORNERS = ("FF", "TT", "SS")
VIEWS = (("cts", "after the clock tree, placement estimates (flow/post_cts.tcl repair)"),
         ("grt", "after the global route stage, global route estimates (global route stage repair)"))
FLOW_CORNERS = ("fast", "slow")
# Endpoints whose flow slack is under this (twice the flow's 25 ps margin) are the ones a margin acts on: "near"
NEAR_PS = 50.0
CLASSES = ("SI, same clock leaf", "SI, across clock leaves", "D from register", "D from SRAM", "from input port", "SRAM input", "output port", "clock-gate enable",
           "other")


class Fault(Exception):
    pass


def normalise(name):
    """One spelling of a pin or port name: escapes taken out."""
    return name.replace("\\", "")


def read_flow(path):
    """{endpoint: slack_ps}, {instance: master}, {endpoint: same_leaf}, from a table of flow/hold_compare.tcl."""
    if not os.path.isfile(path):
        raise Fault(f"missing file {path}")
    slacks, masters, leaves = {}, {}, {}
    header_seen = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header_seen:
                if fields != ["corner", "endpoint", "master", "pin", "startpoint", "start_kind", "slack_ps", "same_leaf"]:
                    raise Fault(f"{path}:{number}: unparsed header: {line}")
                header_seen = True
                continue
            if len(fields) != 8 or fields[0] not in FLOW_CORNERS or fields[7] not in ("0", "1", "-"):
                raise Fault(f"{path}:{number}: unparsed line: {line}")
            corner, endpoint, master, pin = fields[0], normalise(fields[1]), fields[2], fields[3]
            try:
                slack = float(fields[6])
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed slack: {line}")
            if not math.isfinite(slack):
                raise Fault(f"{path}:{number}: slack is not a number: {line}")
            slacks.setdefault(endpoint, {})[corner] = slack
            if fields[7] != "-":
                leaves[endpoint] = fields[7] == "1"
            if master != "port":
                masters[endpoint.rsplit("/", 1)[0]] = master
    if not header_seen:
        raise Fault(f"{path}: empty table")
    for corner in FLOW_CORNERS:
        if not any(corner in row for row in slacks.values()):
            raise Fault(f"{path}: missing corner {corner}")
    missing = [endpoint for endpoint, row in slacks.items() if len(row) != len(FLOW_CORNERS)]
    if missing:
        raise Fault(f"{path}: {len(missing)} endpoints lack a corner, first {missing[0]}")
    return {endpoint: min(row.values()) for endpoint, row in slacks.items()}, masters, leaves


def read_signoff(path):
    """{endpoint: (slack_ps, startpoint)} from the hold rows of a sign-off sta.tsv."""
    if not os.path.isfile(path):
        raise Fault(f"missing file {path} (missing corner)")
    rows = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
                raise Fault(f"{path}:{number}: unparsed hold row: {line.rstrip()}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed slack: {line.rstrip()}")
            if not math.isfinite(slack):
                raise Fault(f"{path}:{number}: slack is not a number: {line.rstrip()}")
            rows[normalise(fields[5])] = (slack, normalise(fields[6]))
    if not rows:
        raise Fault(f"{path}: no hold rows")
    if not ended:
        raise Fault(f"{path}: no end row; the sign-off table is cut short")
    return rows


def classify(endpoint, startpoint, masters, leaves):
    if "/" not in endpoint:
        return "output port"
    instance, pin = endpoint.rsplit("/", 1)
    master = masters.get(instance, "")
    if master.startswith("fakeram"):
        return "SRAM input"
    if master.startswith("ICG") and pin in ("ENA", "SE"):
        return "clock-gate enable"
    if master.startswith(("SDF", "DFF")):
        if "/" not in startpoint:
            return "from input port"
        if pin == "SI":
            if endpoint not in leaves:
                raise Fault(f"{endpoint}: scan input without a same-leaf mark in the flow table")
            return "SI, same clock leaf" if leaves[endpoint] else "SI, across clock leaves"
        if pin in ("D", "SE"):
            if masters.get(startpoint.rsplit("/", 1)[0], "").startswith("fakeram"):
                return "D from SRAM"
            return "D from register"
    return "other"


def percentile_low(values, share):
    """The value that a share (0.999) of the values are at or above: nearest rank from the low end."""
    ordered = sorted(values)
    rank = max(1, math.ceil((1.0 - share) * len(ordered)))
    return ordered[rank - 1]


def compare(flow, masters, leaves, signoff, max_unmatched, label):
    only_signoff = sorted(set(signoff) - set(flow))
    only_flow = sorted(set(flow) - set(signoff))
    unmatched = only_signoff + only_flow
    if len(unmatched) > max_unmatched:
        shown = "\n".join(f"  sign-off only: {name}" for name in only_signoff[:20]) + "\n" + \
                "\n".join(f"  flow only: {name}" for name in only_flow[:20])
        raise Fault(f"{label}: {len(only_signoff)} sign-off endpoints and {len(only_flow)} flow endpoints unmatched "
                    f"(at most {max_unmatched} allowed):\n{shown}")
    rows = []
    for endpoint, (slack, startpoint) in signoff.items():
        if endpoint not in flow:
            continue
        rows.append((classify(endpoint, startpoint, masters, leaves), endpoint, startpoint, flow[endpoint], slack,
                     slack - flow[endpoint]))
    return rows, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("signoff_dir")
    parser.add_argument("hold_dir")
    parser.add_argument("--max-unmatched", type=int, default=5)
    parser.add_argument("--run", default="", help="the run that made the inputs, for the header")
    parser.add_argument("--ports", type=int, default=20, help="input port paths listed one by one")
    args = parser.parse_args()

    print("# generated by scripts/hold_margin.py from flow/hold_compare.tcl tables")
    if args.run:
        print(f"# run: {args.run}")
    print(f"# sign-off: {args.signoff_dir}; flow tables: {args.hold_dir}")
    print("# flow slack: the worse of the flow's slow and fast corners at the endpoint; diff = sign-off - flow (ps);")
    print("# p99.9 diff: 99.9% of the class's endpoints have a difference at or above it")
    print(f"# near: endpoints whose flow slack is under {NEAR_PS:.0f} ps; near diff: the worst difference among them")

    for view, description in VIEWS:
        for mode in MODES:
            flow, masters, leaves = read_flow(os.path.join(args.hold_dir, f"{view}_{mode}.tsv"))
            for corner in CORNERS:
                signoff = read_signoff(os.path.join(args.signoff_dir, "timing", mode, corner, "sta.tsv"))
                label = f"{view} {mode} {corner}"
                rows, unmatched = compare(flow, masters, leaves, signoff, args.max_unmatched, label)
                print()
                print(f"== view {view}: {description}; mode {mode}; sign-off corner {corner}; "
                      f"{len(rows)} endpoints matched, {len(unmatched)} unmatched")
                for name in unmatched:
                    print(f"   unmatched: {name}")
                print(f"{'class':<24} {'count':>6} {'flow worst':>10} {'s/o worst':>10} {'worst diff':>10} "
                      f"{'p99.9 diff':>10} {'near':>6} {'near diff':>10}  endpoint of the worst diff (sign-off startpoint)")
                for name in CLASSES:
                    members = [row for row in rows if row[0] == name]
                    if not members:
                        print(f"{name:<24} {0:>6}")
                        continue
                    worst = min(members, key=lambda row: row[5])
                    near = [row[5] for row in members if row[3] < NEAR_PS]
                    near_text = f"{min(near):>10.1f}" if near else f"{'-':>10}"
                    print(f"{name:<24} {len(members):>6} {min(r[3] for r in members):>10.1f} "
                          f"{min(r[4] for r in members):>10.1f} {worst[5]:>10.1f} "
                          f"{percentile_low([r[5] for r in members], 0.999):>10.1f} {len(near):>6} {near_text}  "
                          f"{worst[1]} ({worst[2]})")
                ports = sorted((row for row in rows if row[0] == "from input port"), key=lambda row: row[5])
                print(f"-- from input port, the {min(args.ports, len(ports))} worst differences: "
                      f"diff, flow, sign-off, endpoint, port")
                for row in ports[:args.ports]:
                    print(f"   {row[5]:7.1f} {row[3]:7.1f} {row[4]:7.1f}  {row[1]}  {row[2]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"hold-margin: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
