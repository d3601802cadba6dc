#!/usr/bin/env python3
# Instances, area and power of a layout by class
"""Counts the instances of a final DEF by class, with their area and, where a per-instance power table
is given, their power.

Usage: layout_breakdown.py DEF [--power INSTANCES.tsv] [--lef-dir DIR] [--clock-port clk]

The DEF's COMPONENTS give each instance and its master, its NETS give the connections (routing geometry
is skipped; SPECIALNETS are not read). Cell areas and pin directions come from the LEF files of the kit,
read at run time from DIR (default $FLOW_HOME/platforms/asap7/lef). The power table is sign-off's
power/instances.tsv: instance, cell, internal_w, switching_w, leakage_w, total_w.

Classes, in the order a cell is given its class:
  SRAM macros (fakeram*), taps (TAPCELL*), fill and decap (FILLER*, DECAP*, FILL*);
  flops (SDF*, DFF*, latches), ICGs (ICG*);
  hold repair: instances named hold* and any delay cell HB*, by the pin class at the end of their chain;
  clock tree: every buffer and inverter on a clock net, the clock nets traced from the clock port
    through buffers, inverters and ICG clock outputs;
  port buffers (input*, output*, port_buffer_*), scan enable and scan out buffers;
  other repair buffers and inverters: BUF*/INV* named rebuffer*, split*, load_slew*, wire*, max_*, remap*,
    and any other BUF*/INV* whose name is not a synthesis name (_N_ or a hierarchical name), by prefix;
  logic rebuilt by repair: remap* cells other than buffers and inverters;
  logic: the rest of the standard cells.

A chain of hold cells is a tree of hold cells, each driven by the one before; its loads are the pins
of other cells (or output ports) on the nets its cells drive. A load is of class SI (flop scan input),
D (any other flop input), SRAM (an SRAM input), port (an output port, or the input of a port buffer or
scan out buffer, which drives one) or other. A chain counts once
under each class among its loads; its cells count once, under the first of its load classes in the
order SI, D, SRAM, port, other.

Exit 0 with the table; 1 with a line starting 'FAIL' on a missing file, a missing DEF section, an
unparsed COMPONENTS or NETS line, an unknown cell master or pin, an unparsed power-table line, a power
instance missing from the DEF, or a DEF instance other than fill and decap missing from the power table.
"""
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
ICG = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
DELAY = re.compile(r"^HB\d")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP|FILL)")
SRAM = re.compile(r"^fakeram")
# Names that synthesis gives: _123_ or a hierarchical name from the RTL
SYNTH_NAME = re.compile(r"^_\d+_$|\.")
PORT_BUFFER = re.compile(r"^(input\d|output\d|port_buffer_)")
REPAIR_PREFIXES = ("rebuffer", "split", "load_slew", "wire", "max_", "remap")
CLOCK_NAMES = ("clkbuf_", "clock_sram_buffer_", "clock_tap_")
HOLD_CLASSES = ("SI", "D", "SRAM", "port", "other")


class Fail(Exception):
    pass


def base_of(master):
    return SUFFIX.sub("", master)


def read_lef(directory):
    """Masters of the kit: name -> (area um2, CLASS, {pin: direction})."""
    files = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not files:
        raise Fail(f"no LEF files in {directory}")
    masters = {}
    for path in files:
        name = pin = None
        size = kind = None
        pins = {}
        in_definitions = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if name is None:
                    # Property definitions name MACRO as an object type, not a cell
                    if key == "PROPERTYDEFINITIONS":
                        in_definitions = True
                    elif key == "END" and len(words) > 1 and words[1] == "PROPERTYDEFINITIONS":
                        in_definitions = False
                    elif key == "MACRO" and len(words) > 1 and not in_definitions:
                        name, size, kind, pins, pin = words[1], None, None, {}, None
                    continue
                if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                    if size is None:
                        raise Fail(f"{path}: macro {name} has no SIZE")
                    record = (size, kind, pins)
                    if name in masters and masters[name][0] != size:
                        raise Fail(f"{path}: macro {name} given again with another size")
                    masters[name] = record
                    name = None
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[pin] = "INPUT"
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "DIRECTION" and pin is not None and len(words) > 1:
                    pins[pin] = words[1]
                elif key == "SIZE" and pin is None:
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise Fail(f"{path}: can't parse: {line.strip()}")
                    size = float(match.group(1)) * float(match.group(2))
                elif key == "CLASS" and pin is None and kind is None and len(words) > 1:
                    kind = words[1]
        if name is not None:
            raise Fail(f"{path}: macro {name} not closed")
    return masters, len(files)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_def(path, masters):
    """Instances (name -> master) and nets (name -> list of (instance or PIN, pin)) of a DEF."""
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = ""
    state = "idle"
    net_name = None
    conns = None
    seen = set()
    try:
        handle = open(path, buffering=1 << 20)
    except OSError as error:
        raise Fail(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            # Routing of a net, the bulk of the file: checked for its form only
            if state == "rest":
                text = line.strip()
                if text.startswith("NEW ") or not text:
                    pass
                elif text.startswith("+ "):
                    if text.startswith("+ SUBNET"):
                        raise Fail(f"{path}:{number}: SUBNET not supported: {text[:80]}")
                else:
                    raise Fail(f"{path}:{number}: unparsed line in NETS: {text[:80]}")
                if text.endswith(";"):
                    state = "idle"
                continue
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS"):
                    if len(words) < 2 or not words[1].isdigit():
                        raise Fail(f"{path}:{number}: can't parse: {line.strip()[:80]}")
                    section = words[0]
                    declared[section] = int(words[1])
                    seen.add(section)
                elif words[0] in ("SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                                  "NONDEFAULTRULES", "STYLES", "PINPROPERTIES", "SCANCHAINS", "SLOTS",
                                  "PROPERTYDEFINITIONS"):
                    section = "skip " + words[0]
                continue
            if section.startswith("skip "):
                if line.startswith("END ", len(line) - len(line.lstrip())) and line.split()[1] == section[5:]:
                    section = None
                continue
            text = line.strip()
            if section == "COMPONENTS":
                if not statement:
                    if not text:
                        continue
                    if text.startswith("END COMPONENTS"):
                        section = None
                        continue
                    if not text.startswith("- "):
                        raise Fail(f"{path}:{number}: unparsed line in COMPONENTS: {text[:80]}")
                    first = number
                statement = statement + " " + text if statement else text
                if not statement.endswith(";"):
                    continue
                # - NAME MASTER { + KEYWORD ... } ;
                words = statement[:-1].split()
                if len(words) < 3 or words[0] != "-" or (len(words) > 3 and words[3] != "+"):
                    raise Fail(f"{path}:{first}: unparsed component: {statement[:80]}")
                name, master = words[1], words[2]
                if master not in masters:
                    raise Fail(f"{path}:{first}: unknown cell master {master} of {name}")
                if name in components:
                    raise Fail(f"{path}:{first}: instance {name} given twice")
                components[name] = master
                statement = ""
                continue
            # NETS: '- NAME ( INST PIN ) ...' on one or more lines, then '+ ...' properties and routing
            if state == "idle":
                if not text:
                    continue
                if text.startswith("END NETS"):
                    section = None
                    continue
                words = text.split()
                if words[0] != "-" or len(words) < 2:
                    raise Fail(f"{path}:{number}: unparsed line in NETS: {text[:80]}")
                net_name = words[1]
                conns = []
                index = 2
                state = "conn"
            else:
                words = text.split()
                index = 0
            count = len(words)
            while index < count:
                word = words[index]
                if word == "(":
                    if index + 3 >= count or words[index + 3] != ")":
                        raise Fail(f"{path}:{number}: unparsed connection in NETS: {text[:80]}")
                    conns.append((words[index + 1], words[index + 2]))
                    index += 4
                elif word == "+":
                    if "SUBNET" in words[index:]:
                        raise Fail(f"{path}:{number}: SUBNET not supported: {text[:80]}")
                    state = "rest"
                    break
                elif word == ";":
                    state = "idle"
                    break
                else:
                    raise Fail(f"{path}:{number}: unparsed line in NETS: {text[:80]}")
            if state != "conn":
                if net_name in nets:
                    raise Fail(f"{path}:{number}: net {net_name} given twice")
                nets[net_name] = conns
                if state == "rest" and text.endswith(";"):
                    state = "idle"
    for key in ("COMPONENTS", "NETS"):
        if key not in seen:
            raise Fail(f"{path}: no {key} section")
    if section is not None or statement or state != "idle":
        raise Fail(f"{path}: ends inside {section or 'a statement'}")
    if declared["COMPONENTS"] != len(components):
        raise Fail(f"{path}: COMPONENTS declares {declared['COMPONENTS']} instances, {len(components)} read")
    if declared["NETS"] != len(nets):
        raise Fail(f"{path}: NETS declares {declared['NETS']} nets, {len(nets)} read")
    return components, nets


def read_power(path):
    """Per-instance power: name -> (cell, switching W, total W)."""
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Fail(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        needed = ("instance", "cell", "switching_w", "total_w")
        if any(column not in header for column in needed):
            raise Fail(f"{path}: header lacks one of {', '.join(needed)}: {' '.join(header)[:80]}")
        at = [header.index(column) for column in needed]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                record = (fields[at[1]], float(fields[at[2]]), float(fields[at[3]]))
            except ValueError:
                raise Fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if fields[at[0]] in power:
                raise Fail(f"{path}:{number}: instance {fields[at[0]]} given twice")
            power[fields[at[0]]] = record
    return power


def prefix_of(name):
    match = re.match(r"^([A-Za-z_]*?[A-Za-z])_?\d", name)
    return match.group(1) if match else name


def short_label(key):
    """Name of a class in the notes under the table."""
    if key.startswith("repair:"):
        return f"repair buffers {key[7:]}*"
    return {"flop": "flops", "icg": "ICGs", "clock": "clock buffers", "port": "port buffers",
            "scan_enable": "scan enable buffers", "scan_out": "scan out buffers",
            "rebuilt": "logic rebuilt by repair", "logic": "logic"}.get(key, key)


def classify(components, nets, masters, clock_port):
    """Class of each instance, the hold chains and the clock trace."""
    # Kind of each master, then of each instance: a hold* name makes any buffer or gate a hold cell
    master_kind = {}
    for master in set(components.values()):
        base = base_of(master)
        if SRAM.match(master):
            master_kind[master] = "sram"
        elif masters[master][1] == "BLOCK":
            raise Fail(f"macro {master} is no SRAM")
        elif TAP.match(base):
            master_kind[master] = "tap"
        elif FILL.match(base):
            master_kind[master] = "fill"
        elif FLOP.match(base):
            master_kind[master] = "flop"
        elif ICG.match(base):
            master_kind[master] = "icg"
        elif DELAY.match(base):
            master_kind[master] = "hold"
        elif BUFFER.match(base):
            master_kind[master] = "buffer"
        else:
            master_kind[master] = "cell"
    kind = {}
    for name, master in components.items():
        what = master_kind[master]
        if what in ("buffer", "cell") and name.startswith("hold"):
            what = "hold"
        kind[name] = what

    # Drivers and loads of each net; an output port is a load, an input port a driver
    pins_of = {master: record[2] for master, record in masters.items()}
    driven = defaultdict(list)   # instance -> nets it drives
    loads_of = {}                # net -> [(instance or PIN, pin)]
    for net, conns in nets.items():
        loads = []
        ports = []
        has_driver = False
        for inst, pin in conns:
            if inst == "PIN":
                ports.append((inst, pin))
                continue
            master = components.get(inst)
            if master is None:
                raise Fail(f"net {net}: instance {inst} not in COMPONENTS")
            direction = pins_of[master].get(pin)
            if direction is None:
                raise Fail(f"net {net}: pin {pin} not in the LEF of {master} ({inst})")
            if direction == "OUTPUT":
                driven[inst].append(net)
                has_driver = True
            else:
                loads.append((inst, pin))
        if has_driver:
            loads.extend(ports)
        loads_of[net] = loads

    # Clock nets: from the clock port through buffers, inverters and ICG clock outputs
    start = [net for net, conns in nets.items() if ("PIN", clock_port) in conns]
    if not start:
        raise Fail(f"no net on the clock port {clock_port}")
    clock_nets = {start[0]: False}   # net -> behind an ICG
    queue = [start[0]]
    clock_cells = set()
    other_clock_loads = Counter()
    gated_flops = 0
    clocked_flops = 0
    while queue:
        net = queue.pop()
        gated = clock_nets[net]
        for inst, pin in loads_of[net]:
            if inst == "PIN":
                other_clock_loads["output port"] += 1
                continue
            what = kind[inst]
            if what == "buffer":
                clock_cells.add(inst)
                behind_icg = gated
            elif what == "icg" and pin == "CLK":
                behind_icg = True
            else:
                if what == "flop" and pin == "CLK":
                    clocked_flops += 1
                    gated_flops += gated
                elif what != "sram":
                    other_clock_loads[f"{what} {base_of(components[inst])}/{pin}"] += 1
                continue
            for out in driven[inst]:
                if out not in clock_nets:
                    clock_nets[out] = behind_icg
                    queue.append(out)

    klass = {}
    for name, what in kind.items():
        if what in ("sram", "tap", "fill", "flop", "icg", "hold"):
            klass[name] = what
        elif what == "buffer" and name in clock_cells:
            klass[name] = "clock"
        elif PORT_BUFFER.match(name):
            klass[name] = "port"
        elif name.startswith("scan_enable_buffer_"):
            klass[name] = "scan_enable"
        elif name.startswith("scan_out_buffer_"):
            klass[name] = "scan_out"
        elif what == "buffer":
            repair = next((p for p in REPAIR_PREFIXES if name.startswith(p)), None)
            if repair:
                klass[name] = "repair:" + repair
            elif SYNTH_NAME.search(name):
                klass[name] = "logic"
            else:
                klass[name] = "repair:" + prefix_of(name)
        elif name.startswith("remap"):
            klass[name] = "rebuilt"
        else:
            klass[name] = "logic"

    # Hold chains: trees of hold cells, each rooted at a hold cell that no hold cell drives
    children = {}
    has_parent = set()
    end_loads = {}
    for name, what in kind.items():
        if what != "hold":
            continue
        kids = []
        ends = []
        for net in driven[name]:
            for inst, pin in loads_of[net]:
                if inst != "PIN" and kind[inst] == "hold":
                    kids.append(inst)
                    has_parent.add(inst)
                else:
                    ends.append((inst, pin))
        children[name] = kids
        end_loads[name] = ends

    def load_class(inst, pin):
        # An output port, directly or through its port buffer
        if inst == "PIN" or klass[inst] in ("port", "scan_out"):
            return "port"
        what = kind[inst]
        if what == "flop":
            return "SI" if pin == "SI" else "D"
        if what == "sram":
            return "SRAM"
        return "other"

    chains = Counter()
    chain_cells = {}
    mixed = 0
    no_load = 0
    other_loads = Counter()
    for root in children:
        if root in has_parent:
            continue
        cells = []
        classes = set()
        stack = [root]
        while stack:
            cell = stack.pop()
            cells.append(cell)
            stack.extend(children[cell])
            for inst, pin in end_loads[cell]:
                found = load_class(inst, pin)
                classes.add(found)
                if found == "other":
                    other_loads[short_label(klass[inst])] += 1
        if not classes:
            no_load += 1
            classes.add("other")
        mixed += len(classes) > 1
        for found in classes:
            chains[found] += 1
        first = next(c for c in HOLD_CLASSES if c in classes)
        for cell in cells:
            chain_cells[cell] = first
    loose = [name for name in children if name not in chain_cells]
    if loose:
        raise Fail(f"hold cells in a loop, not reached from a chain start: {', '.join(loose[:5])}")
    for name, first in chain_cells.items():
        klass[name] = "hold:" + first

    clock_named = [n for n in kind if n.startswith(CLOCK_NAMES)]
    trace = {
        "port": clock_port,
        "nets": len(clock_nets),
        "cells": len(clock_cells),
        "named_off_tree": sum(1 for n in clock_named if n not in clock_cells and kind[n] != "icg"),
        "on_tree_by_prefix": Counter(next((p for p in CLOCK_NAMES if n.startswith(p)), prefix_of(n) + "*")
                                     for n in clock_cells),
        "other_loads": other_clock_loads,
        "flops": clocked_flops,
        "gated_flops": gated_flops,
        "hold_on_clock": sum(1 for net in clock_nets for inst, _ in loads_of[net]
                             if inst != "PIN" and kind[inst] == "hold"),
    }
    hold = {"chains": chains, "mixed": mixed, "no_load": no_load, "other_loads": other_loads}
    return klass, trace, hold


def row_names(klass):
    """Rows of the table: (key, label, indent); a group row sums the rows under it."""
    repair = [p for p in REPAIR_PREFIXES]
    repair += sorted({k[7:] for k in klass.values() if k.startswith("repair:")} - set(REPAIR_PREFIXES))
    rows = [
        ("flop", "flops (SDF*, DFF*, latches)", 0),
        ("group:clock", "ICGs and clock tree", 0),
        ("icg", "ICGs (ICG*)", 1),
        ("clock", "buffers and inverters on clock nets", 1),
        ("group:hold", "hold repair (hold*, HB*), by end of chain", 0),
    ]
    rows += [("hold:" + c, {"SI": "at flop scan inputs (SI)", "D": "at other flop inputs (D, SE)",
                            "SRAM": "at SRAM inputs", "port": "at output ports and their buffers",
                            "other": "at other pins (clock gate enables, logic)"}[c], 1) for c in HOLD_CLASSES]
    rows += [("group:repair", "other repair buffers and inverters (BUF*/INV*)", 0)]
    rows += [("repair:" + p, p + "*", 1) for p in repair]
    rows += [
        ("rebuilt", "logic rebuilt by repair (remap*, not BUF/INV)", 0),
        ("port", "port buffers (input*, output*, port_buffer_*)", 0),
        ("scan_enable", "scan enable buffers (scan_enable_buffer_*)", 0),
        ("scan_out", "scan out buffers (scan_out_buffer_*)", 0),
        ("logic", "logic (the rest of the standard cells)", 0),
        ("total:std", "standard cells, taps and fill left out", 0),
        ("sram", "SRAM macros (fakeram*)", 0),
        ("tap", "taps (TAPCELL*: TAP*, PHY_EDGE_ROW*)", 0),
        ("fill", "fill and decap (FILLER*, DECAP*, FILL*)", 0),
        ("total:all", "all instances", 0),
    ]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the layout")
    parser.add_argument("--power", help="sign-off's per-instance power table (power/instances.tsv)")
    parser.add_argument("--lef-dir", help="folder of the kit's LEF files (default $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--clock-port", default="clk", help="port the clock nets are traced from")
    args = parser.parse_args()

    try:
        lef_dir = args.lef_dir
        if not lef_dir:
            if not os.environ.get("FLOW_HOME"):
                raise Fail("no --lef-dir given and FLOW_HOME not set")
            lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        masters, lef_files = read_lef(lef_dir)
        components, nets = read_def(args.def_file, masters)
        klass, trace, hold = classify(components, nets, masters, args.clock_port)
        power = None
        if args.power:
            table = read_power(args.power)
            names = {unescape(name): name for name in components}
            extra = [name for name in table if name not in names]
            if extra:
                raise Fail(f"{args.power}: {len(extra)} instances not in the DEF, first {extra[0]}")
            missing = [names[n] for n in names if n not in table and klass[names[n]] != "fill"]
            if missing:
                raise Fail(f"{args.power}: {len(missing)} DEF instances (not fill or decap) missing, "
                           f"first {unescape(missing[0])}")
            other_cell = [n for n, rec in table.items() if rec[0] != components[names[n]]]
            if other_cell:
                raise Fail(f"{args.power}: {len(other_cell)} instances with another cell than in the DEF, "
                           f"first {other_cell[0]}")
            power = {names[n]: rec for n, rec in table.items()}
    except Fail as error:
        print(f"FAIL: layout breakdown: {error}")
        return 1

    # Sums by class
    count = Counter()
    area = defaultdict(float)
    total_w = defaultdict(float)
    switch_w = defaultdict(float)
    for name, master in components.items():
        key = klass[name]
        count[key] += 1
        area[key] += masters[master][0]
        if power is not None and name in power:
            switch_w[key] += power[name][1]
            total_w[key] += power[name][2]

    rows = row_names(klass)

    def keys_of(key):
        if key.startswith("group:"):
            prefix = {"group:clock": ("icg", "clock"), "group:hold": ("hold:",), "group:repair": ("repair:",)}[key]
            return [k for k in count if k in prefix or any(p.endswith(":") and k.startswith(p) for p in prefix)]
        if key == "total:std":
            return [k for k in count if k not in ("sram", "tap", "fill")]
        if key == "total:all":
            return list(count)
        return [key]

    std_keys = keys_of("total:std")
    std_count = sum(count[k] for k in std_keys)
    std_area = sum(area[k] for k in std_keys)
    print("# layout breakdown by class, written by scripts/layout_breakdown.py")
    print(f"def: {args.def_file}: {len(components)} components, {len(nets)} nets")
    print(f"lef: {lef_dir}: {lef_files} files, {len(masters)} masters")
    print(f"power: {args.power}: {len(power)} instances" if power is not None else "power: no table given")
    header = f"{'class':<50} {'instances':>9} {'inst_%':>6} {'area_um2':>10} {'area_%':>6}"
    if power is not None:
        header += f" {'power_mW':>9} {'switch_mW':>9}"
    print(header)
    for key, label, indent in rows:
        keys = keys_of(key)
        n = sum(count[k] for k in keys)
        a = sum(area[k] for k in keys)
        in_std = key not in ("sram", "tap", "fill", "total:all")
        share_n = f"{100.0 * n / std_count:6.1f}" if in_std and std_count else f"{'-':>6}"
        share_a = f"{100.0 * a / std_area:6.1f}" if in_std and std_area else f"{'-':>6}"
        line = f"{'  ' * indent + label:<50} {n:>9} {share_n} {a:>10.2f} {share_a}"
        if power is not None:
            line += f" {1000 * sum(total_w[k] for k in keys):>9.3f} {1000 * sum(switch_w[k] for k in keys):>9.3f}"
        print(line)

    hold_keys = keys_of("group:hold")
    hold_count = sum(count[k] for k in hold_keys)
    hold_area = sum(area[k] for k in hold_keys)
    hold_masters = Counter(components[n] for n in components if klass[n].startswith("hold:"))
    print(f"standard-cell area, taps, fill and SRAMs left out: {std_area:.2f} um2")
    print(f"logic instances (standard cells less taps and fill): {std_count}")
    print(f"hold repair: {hold_count} cells, {hold_area:.2f} um2 "
          f"({100.0 * hold_area / std_area if std_area else 0:.1f}% of the standard-cell area, "
          f"{100.0 * hold_count / std_count if std_count else 0:.1f}% of the logic instances); by master: "
          + (", ".join(f"{m} {c}" for m, c in sorted(hold_masters.items())) or "none"))
    print("hold chains by end-pin class (a chain with loads of several classes counts under each): "
          + ", ".join(f"{c} {hold['chains'][c]}" for c in HOLD_CLASSES)
          + f"; chains with loads of several classes {hold['mixed']}, chains without a load {hold['no_load']}")
    print("hold cells of a chain count under the first of its load classes in the order " + ", ".join(HOLD_CLASSES))
    print("hold chain loads of class other, by class of the load: "
          + (", ".join(f"{k} {v}" for k, v in sorted(hold["other_loads"].items())) or "none"))
    print(f"clock nets traced from port {trace['port']}: {trace['nets']} nets, {trace['cells']} buffers and inverters "
          "(" + ", ".join(f"{p} {c}" for p, c in sorted(trace["on_tree_by_prefix"].items())) + ")"
          f"; clock-named cells off those nets {trace['named_off_tree']}; hold cells on them {trace['hold_on_clock']}")
    print(f"clock net loads other than buffers, inverters, ICG, flop and SRAM clock pins: "
          + (", ".join(f"{k} {v}" for k, v in sorted(trace["other_loads"].items())) or "none"))
    print(f"flops on the clock nets {trace['flops']} of {count['flop']}, of them behind an ICG {trace['gated_flops']}")
    if power is not None:
        print(f"power of all instances {1000 * sum(total_w.values()):.3f} mW, standard cells "
              f"{1000 * sum(total_w[k] for k in std_keys):.3f} mW, SRAMs {1000 * total_w['sram']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
