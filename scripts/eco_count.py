#!/usr/bin/env python3
"""Changed-instance count of a timing ECO: compares the COMPONENTS of two DEF files.

Usage: eco_count.py START.def END.def [--limit-pct 4.0] [--report FILE]

Each instance of END that is added (not in START), resized (another master of another
footprint), Vt-swapped (the same cell in another Vt flavour) or moved (another place or
orientation) counts once, whatever the rounds between the two did; instances of START that
END lacks are counted as removed. The basis is the standard-cell logic instances of START:
macros (masters without the kit's cell suffix), taps, end caps, fill and decaps left out.
The count on that basis is held against LIMIT-PCT percent of it; a second count takes in the
taps, end caps and fill too, for the record.

Exit 0 within the limit, 1 over it, 2 when a file can't be read or a COMPONENTS line can't be
parsed (a check that can't run fails).
"""
import argparse
import re
import sys

# Physical-only cells: taps and end caps (TAPCELL), fill (FILLER) and decaps (DECAP)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# A standard cell of the kit: NAME_ASAP7_75t_VT with VT one of L, R, SL, SRAM
CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>L|R|SL|SRAM)$")
# One component: - NAME MASTER [+ SOURCE S] [+ WEIGHT W] + PLACED|FIXED|COVER ( X Y ) ORIENT ;
HEAD = re.compile(r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(?P<rest>.*)$")
PLACE = re.compile(r"\+\s*(?P<status>PLACED|FIXED|COVER)\s*\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s*(?P<orient>[NSEW]|F[NSEW])\b")
UNPLACED = re.compile(r"\+\s*UNPLACED\b")


class ParseError(Exception):
    pass


def read_components(path):
    """Instances of a DEF: name -> (master, x, y, orientation); x is None when unplaced."""
    components = {}
    declared = None
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    with handle:
        inside = False
        statement = ""
        first_line = 0
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    inside = True
                    declared = int(match.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise ParseError(f"{path}:{first_line}: statement not closed before END COMPONENTS")
                break
            if not text:
                continue
            if not statement:
                if not text.startswith("-"):
                    raise ParseError(f"{path}:{number}: not a component: {text[:80]}")
                first_line = number
            statement = (statement + " " + text).strip()
            if not statement.endswith(";"):
                continue
            head = HEAD.match(statement)
            if not head:
                raise ParseError(f"{path}:{first_line}: can't parse: {statement[:80]}")
            place = PLACE.search(head.group("rest"))
            if place:
                record = (head.group("master"), int(place.group("x")), int(place.group("y")), place.group("orient"))
            elif UNPLACED.search(head.group("rest")):
                record = (head.group("master"), None, None, None)
            else:
                raise ParseError(f"{path}:{first_line}: no placement in: {statement[:80]}")
            if head.group("name") in components:
                raise ParseError(f"{path}:{first_line}: instance {head.group('name')} given twice")
            components[head.group("name")] = record
            statement = ""
        else:
            raise ParseError(f"{path}: no END COMPONENTS" if inside else f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise ParseError(f"{path}: COMPONENTS declares {declared} instances, {len(components)} read")
    return components


def kind_of(master):
    """physical, cell or macro"""
    if PHYSICAL.match(master):
        return "physical"
    if CELL.match(master):
        return "cell"
    return "macro"


def change_of(before, after):
    """None, or the one kind of change that counts for an instance: resized, vt_swap or moved."""
    if before[0] != after[0]:
        old = CELL.match(before[0])
        new = CELL.match(after[0])
        if old and new and old.group("base") == new.group("base"):
            return "vt_swap"
        return "resized"
    if before[1:] != after[1:]:
        return "moved"
    return None


BEGIN = "# begin: what the rounds moved or added, written by scripts/eco_count.py (make b0-frozen); do not edit"
END = "# end: what the rounds moved or added"


def write_frozen_list(path, names):
    """Writes the names between the two marker lines of the configuration, as TOML strings."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    starts = [index for index, line in enumerate(lines) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(lines) if line.strip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ParseError(f"{path}: the marker lines of the moved cells are not there once each")
    indent = lines[starts[0]][: len(lines[starts[0]]) - len(lines[starts[0]].lstrip())]
    quoted = [indent + '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '",' for name in names]
    lines[starts[0] + 1: ends[0]] = quoted
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the start (the routed A0 layout)")
    parser.add_argument("end", help="DEF after the ECO rounds")
    parser.add_argument("--limit-pct", type=float, default=4.0, help="the specification's share of changed instances")
    parser.add_argument("--report", help="file that gets the list of changed instances")
    parser.add_argument("--frozen-toml", help="sign-off configuration whose [frozen] list of moved cells is written anew")
    args = parser.parse_args()

    try:
        start = read_components(args.start)
        end = read_components(args.end)
    except ParseError as error:
        print(f"FAIL: eco count: {error}")
        return 2

    counts = {"logic": {}, "all": {}}
    changed = []
    for name, after in end.items():
        before = start.get(name)
        change = "added" if before is None else change_of(before, after)
        if change is None:
            continue
        kind = kind_of(after[0])
        changed.append((change, name, before[0] if before else "-", after[0]))
        counts["all"][change] = counts["all"].get(change, 0) + 1
        if kind == "cell":
            counts["logic"][change] = counts["logic"].get(change, 0) + 1
    for name, before in start.items():
        if name not in end:
            changed.append(("removed", name, before[0], "-"))
            counts["all"]["removed"] = counts["all"].get("removed", 0) + 1
            if kind_of(before[0]) == "cell":
                counts["logic"]["removed"] = counts["logic"].get("removed", 0) + 1

    basis = sum(1 for record in start.values() if kind_of(record[0]) == "cell")
    everything = sum(1 for record in start.values() if kind_of(record[0]) != "macro")
    if basis == 0:
        print("FAIL: eco count: the start DEF has no standard-cell logic instances")
        return 2
    if args.report:
        with open(args.report, "w") as report:
            report.write("# change instance start_master end_master; written by scripts/eco_count.py\n")
            for change, name, old, new in sorted(changed):
                report.write(f"{change} {name} {old} {new}\n")

    if args.frozen_toml:
        # Start cells of the logic whose place changed (moved, or resized and moved by legalization)
        moved = sorted(name for name, before in start.items()
                       if name in end and kind_of(before[0]) == "cell" and before[1:] != end[name][1:])
        # Cells that the rounds added carry the round's prefix: one pattern for each round that added some
        prefixes = sorted({match.group(1) for name, record in end.items()
                           if name not in start and kind_of(record[0]) == "cell"
                           for match in [re.match(r"^(eco\d+_)", name)] if match})
        try:
            write_frozen_list(args.frozen_toml, moved + [prefix + "*" for prefix in prefixes])
        except ParseError as error:
            print(f"FAIL: eco count: {error}")
            return 2
        print(f"eco count: {len(moved)} moved start cells and {len(prefixes)} patterns of added cells "
              f"listed under [frozen] except in {args.frozen_toml}")

    kinds = ("added", "resized", "vt_swap", "moved", "removed")
    logic_total = sum(counts["logic"].values())
    all_total = sum(counts["all"].values())
    limit = args.limit_pct / 100.0 * basis
    print("eco count: " + ", ".join(f"{kind} {counts['logic'].get(kind, 0)}" for kind in kinds) + " (logic instances)")
    print(f"eco count: changed logic instances {logic_total} of {basis} standard-cell logic instances of the start "
          f"(taps, end caps, fill, decaps and macros left out): {100.0 * logic_total / basis:.2f}%, "
          f"limit {args.limit_pct:g}% = {limit:.0f}")
    print("eco count: " + ", ".join(f"{kind} {counts['all'].get(kind, 0)}" for kind in kinds) + " (taps, end caps and fill included)")
    print(f"eco count: changed instances with taps, end caps and fill {all_total} of {everything} "
          f"standard-cell instances of the start: {100.0 * all_total / everything:.2f}%")
    if logic_total > limit:
        print(f"FAIL: eco count: {logic_total} changed logic instances, over {args.limit_pct:g}% ({limit:.0f})")
        return 1
    print(f"PASS: eco count: {logic_total} changed logic instances, within {args.limit_pct:g}% ({limit:.0f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
