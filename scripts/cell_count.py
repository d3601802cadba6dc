#!/usr/bin/env python3
# Cell count by unit
"""Counts the standard cells under each instance of the top of a hierarchical netlist.

Usage: cell_count.py NETLIST TOP > table.rst
"""
import re
import sys
from collections import Counter, defaultdict


def read_modules(path):
    modules = {}
    name = None
    body = []
    for line in open(path):
        start = re.match(r"\s*module\s+(\\?\S+?)\s*[(;]", line)
        if start:
            name = start.group(1).lstrip("\\")
            body = []
            continue
        if re.match(r"\s*endmodule", line):
            modules[name] = body
            name = None
            continue
        if name is not None:
            body.append(line)
    return modules


def instances(body):
    found = []
    for line in body:
        match = re.match(r"\s*(\\?[\w$]+)\s+(\\?\S+)\s*\(", line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            found.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return found


def main():
    path, top = sys.argv[1], sys.argv[2]
    modules = read_modules(path)
    if top not in modules:
        sys.exit(f"cell_count: top {top} not found in {path}")
    memo = {}

    def count(module):
        if module in memo:
            return memo[module]
        total = Counter()
        for master, _ in instances(modules[module]):
            if master in modules:
                total.update(count(master))
            elif master.startswith("fakeram"):
                total["macros"] += 1
            else:
                total["cells"] += 1
                if re.match(r"(DFF|SDF)", master):
                    total["registers"] += 1
        memo[module] = total
        return total

    by_unit = defaultdict(lambda: [0, Counter()])
    for master, name in instances(modules[top]):
        if master not in modules:
            by_unit["tme (top-level cells)"][1].update({"cells": 1})
            continue
        unit = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", master)
        by_unit[unit][0] += 1
        by_unit[unit][1].update(count(master))
    grand = Counter()
    rows = []
    for unit, (copies, total) in sorted(by_unit.items(), key=lambda item: -item[1][1]["cells"]):
        rows.append((unit, copies, total["cells"], total["registers"]))
        grand.update(total)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit\n     - Instances\n     - Cells\n     - Registers")
    for unit, copies, cells, registers in rows:
        print(f"   * - ``{unit}``\n     - {copies or '-'}\n     - {cells:,}\n     - {registers:,}")
    print(f"   * - Total\n     - \n     - {grand['cells']:,}\n     - {grand['registers']:,}")


if __name__ == "__main__":
    main()
