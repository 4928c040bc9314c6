#!/usr/bin/env python3
# ============================================================================
# sdf_icarus.py
# SDF and netlists rewritten for Icarus annotation
# ============================================================================

import argparse
import re
import sys

PATH = re.compile(r"^\s*\(IOPATH ((?:\([^()]*\))|\S+) (\S+)((?: \([^()]*\))+)\)\)?\s*$")
WIRE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+)((?: \([^()]*\))+)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(\S*)\)\s*$")
TRIPLET = re.compile(r"\(([^()]*)\)")
BUS_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\[\d+\]$")
SDF_TOKEN = re.compile(r"(?<=[\s(])((?:[^\s()\\]|\\.)*\\(?:[^\s()\\]|\\.)*)")
NETLIST_ESCAPED = re.compile(r"\\(\S+)")
NETLIST_PLAIN = re.compile(r"(?<![\\\w$])[A-Za-z_][A-Za-z0-9_$]*")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# Icarus splits an SDF path at every divider, escaped or not, so escaped
# names become plain ones by one fixed rule in the netlists and the SDF.
def plain_name(name):
    if PLAIN.fullmatch(name):
        return name
    text = "".join(c if c.isalnum() or c == "_" else f"_{ord(c):02x}_" for c in name)
    return text if text[0].isalpha() or text[0] == "_" else "n_" + text


def sdf_path(token):
    parts = re.split(r"(?<!\\)/", token)
    return "/".join(plain_name(re.sub(r"\\(.)", r"\1", part)) if "\\" in part else part for part in parts)


def rename_line(line):
    if "\\" not in line:
        return line
    return SDF_TOKEN.sub(lambda match: sdf_path(match.group(1)), line)


INSTANCE_STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+([A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


# Spare cells have every input on their cluster's tie net. Icarus cannot match
# the paths of a cell whose inputs share one net, and a tied cell has no path
# to time, so such cells are found here and left out of the SDF.
def read_hierarchy(text, hierarchy):
    for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        instances, tied = {}, set()
        for cell, name, connections in INSTANCE_STATEMENT.findall(module.group(2)):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instances[name] = cell
            nets = {net.strip() for _, net in CONNECTION.findall(connections) if net.strip()}
            if name.startswith("spare_") and len(nets) == 1:
                tied.add(name)
        hierarchy[module.group(1)] = (instances, tied)


def top_module(hierarchy):
    children = {cell for instances, _ in hierarchy.values() for cell in instances.values()}
    return next(name for name in hierarchy if name not in children)


def tied_spare(path, hierarchy, top):
    module = top
    parts = path.split("/")
    for part in parts[:-1]:
        module = hierarchy[module][0].get(part)
        if module not in hierarchy:
            return False
    return parts[-1] in hierarchy[module][1]


def rewrite_netlist(source_name, target_name):
    with open(source_name) as source:
        text = source.read()

    escaped = set(NETLIST_ESCAPED.findall(text))
    plain = set(NETLIST_PLAIN.findall(NETLIST_ESCAPED.sub(" ", text)))
    renamed = {}
    for name in escaped:
        new_name = plain_name(name)
        if new_name in plain or new_name in renamed.values():
            raise ValueError(f"{source_name}: {name} and another name both become {new_name}")
        renamed[name] = new_name

    text = NETLIST_ESCAPED.sub(lambda match: renamed[match.group(1)], text)
    with open(target_name, "w") as target:
        target.write(text)
    return len(renamed), text


# ----------------------------------------------------------------------------
# Delay values
# ----------------------------------------------------------------------------

def values(text):
    return [[float(field) if field else None for field in triplet.split(":")] for triplet in TRIPLET.findall(text)]


def combine(old, new, operation):
    if old is None:
        return new
    result = []
    for old_triplet, new_triplet in zip(old, new):
        fields = []
        for old_value, new_value in zip(old_triplet, new_triplet):
            if old_value is None or new_value is None:
                fields.append(old_value if new_value is None else new_value)
            else:
                fields.append(operation(old_value, new_value))
        result.append(fields)
    return result


def text_of(delays):
    return " ".join("(" + ":".join("" if value is None else f"{value:.4f}" for value in triplet) + ")"
                    for triplet in delays)


def worst_edge(delays):
    # A wire's rise and fall can reach either output edge of the cell behind it
    if len(delays) == 1:
        return delays
    merged = combine(delays[0:1], delays[1:2], max)
    return merged + merged


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

# Icarus annotates about 20 interconnect delays a second, eight hours for
# the 562,000 of the top, and cannot place those that cross into a tile. Each
# wire delay is therefore added to the paths of the cell input it ends on. A
# wire that ends on a pin without a path (a flop's data, scan or scan enable
# input, a clock gate's enable, a macro input) is left out and counted.
def read_wires(source_name, counts):
    wires = {}
    with open(source_name) as source:
        for line in source:
            if "(INTERCONNECT" not in line:
                continue
            match = WIRE.match(rename_line(line))
            if match:
                _, load, delays = match.groups()
                wires[load] = worst_edge(values(delays))
                counts["wires"] += 1
    return wires


def rewrite_sdf(source_name, target_name, counts, hierarchy):
    wires = read_wires(source_name, counts)
    counts["tied"] = 0
    top = top_module(hierarchy)
    used = set()

    with open(source_name) as source, open(target_name, "w") as target:
        depth = 0
        cell = None
        for line in source:
            line = rename_line(line)
            stripped = line.strip()
            level = depth
            depth += line.count("(") - line.count(")")

            if cell is None:
                if level == 1 and stripped == "(CELL":
                    cell = {"lines": [line], "instance": "", "paths": 0, "block": None, "skip": None}
                else:
                    target.write(line)
                continue

            # Timing checks, which Icarus does not run
            if cell["skip"] is not None:
                if depth <= cell["skip"]:
                    cell["skip"] = None
                continue
            if stripped == "(TIMINGCHECK":
                cell["skip"] = level
                counts["checks"] += 1
                continue

            match = INSTANCE.match(line)
            if match:
                cell["instance"] = match.group(1)

            if stripped == "(ABSOLUTE":
                cell["lines"].append(line)
                cell["block"] = {"level": level, "paths": {}, "condition": False}
                continue

            block = cell["block"]
            if block is not None and depth > block["level"]:
                collect_path(line, stripped, block, counts)
                continue
            if block is not None:
                cell["paths"] += write_paths(cell, wires, used)
                cell["block"] = None

            cell["lines"].append(line)
            if depth == 1:
                if cell["paths"] > 0 and tied_spare(cell["instance"], hierarchy, top):
                    counts["tied"] += 1
                elif cell["paths"] > 0:
                    target.writelines(cell["lines"])
                cell = None

    dropped = [wire for load, wire in wires.items() if load not in used]
    counts["folded"] = len(used)
    counts["dropped"] = len(dropped)
    counts["dropped_max"] = max((value for wire in dropped for triplet in wire for value in triplet
                                 if value is not None), default=0.0)


def collect_path(line, stripped, block, counts):
    if stripped.startswith("(INTERCONNECT"):
        return
    if stripped.startswith("(COND "):
        block["condition"] = True
        counts["conditions"] += 1
        return
    match = PATH.match(line)
    if not match:
        raise ValueError(f"unexpected line in a delay block: {stripped}")
    source_port, sink, delays = match.groups()
    bit = BUS_BIT.match(sink)
    if bit:
        sink = bit.group(1)
        counts["bits"] += 1
    entry = block["paths"].setdefault((source_port, sink), {"plain": None, "conditional": None})
    kind = "conditional" if block["condition"] else "plain"
    entry[kind] = combine(entry[kind], values(delays), max)
    block["condition"] = False


# Icarus rejects COND and matches a path only to a whole vector port, so each
# arc keeps its unconditional delay, or the largest of its conditional ones,
# and the bits of a bus share the largest delay of any bit.
def write_paths(cell, wires, used):
    written = 0
    for (source_port, sink), entry in cell["block"]["paths"].items():
        delays = entry["plain"] or entry["conditional"]
        pin = re.sub(r"^\((?:pos|neg)edge (\S+)\)$", r"\1", source_port)
        load = f"{cell['instance']}/{pin}" if cell["instance"] else pin
        wire = wires.get(load)
        if wire is not None:
            delays = combine(delays, wire, lambda path, extra: path + extra)
            used.add(load)
        cell["lines"].append(f"    (IOPATH {source_port} {sink} {text_of(delays)})\n")
        written += 1
    return written


def main():
    parser = argparse.ArgumentParser(description="SDF and netlists rewritten for Icarus annotation")
    parser.add_argument("--sdf", nargs=2, metavar=("IN", "OUT"), required=True)
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"), action="append", default=[])
    options = parser.parse_args()

    try:
        hierarchy = {}
        for source_name, target_name in options.netlist:
            names, text = rewrite_netlist(source_name, target_name)
            read_hierarchy(text, hierarchy)
            print(f"{source_name}: {names} escaped names made plain")
        counts = {"wires": 0, "checks": 0, "conditions": 0, "bits": 0}
        rewrite_sdf(*options.sdf, counts, hierarchy)
    except ValueError as error:
        print(f"SDF ICARUS FAIL: {error}")
        return 1

    print(f"{options.sdf[0]}: {counts['folded']} of {counts['wires']} wire delays added to the paths of "
          f"their load, {counts['dropped']} left out (largest {counts['dropped_max']:.1f} ps), "
          f"{counts['conditions']} conditional paths merged, {counts['bits']} bus bit paths merged, "
          f"{counts['checks']} timing check blocks dropped, {counts['tied']} tied spare cells left out")
    if counts["wires"] == 0 or counts["bits"] == 0:
        print("SDF ICARUS FAIL: no wire delays or no bus paths, so this is not the expected file")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
