#!/usr/bin/env python3
# ============================================================================
# derive.py
# Functional patch from the base and new cones
# ============================================================================

import argparse
import gzip
import pathlib
import re
import subprocess
import sys

PORT = re.compile(r"^\s*(input|output)\s+\\(\S+)\s*,?\s*$")


def ports(path):
    inputs, outputs = [], []
    for line in pathlib.Path(path).read_text().splitlines():
        match = PORT.match(line)
        if match:
            (inputs if match.group(1) == "input" else outputs).append(match.group(2))
    return inputs, outputs


CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)


def restricted(path, allowed, out):
    """Copy of a Liberty file that holds only the allowed cells, or None."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [match for match in CELL.finditer(text)]
    if not starts:
        return None
    kept = [text[:starts[0].start()]]
    for match in starts:
        if match.group(1) not in allowed:
            continue
        depth, position = 0, text.index("{", match.end())
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        kept.append(text[match.start():position + 1] + "\n")
    if len(kept) == 1:
        return None
    out.write_text("".join(kept) + "}\n")
    return out


NET = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|1'h[01])"
GATE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*" + NET + r"\s*\)")
ASSIGN = re.compile(r"assign\s+" + NET + r"\s*=\s*" + NET + r"\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return {"1'h0": "0", "1'h1": "1"}.get(text, text)


def read_patch(text):
    """Gates as (name, master, [(pin, net)]) and each assigned name's net."""
    body = text[text.index(");") + 2:]
    gates = []
    for master, name, connections in GATE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = [(pin, net_name(net)) for pin, net in PIN.findall(connections)]
        gates.append((net_name(name), master, pins))
    drivers = {net_name(target): net_name(source) for target, source in ASSIGN.findall(body)}
    return gates, drivers


def escaped(name):
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="models of every cell in the cones")
    parser.add_argument("--map", nargs="+", required=True, help="the Liberty that holds the spare cell types")
    parser.add_argument("--cells", nargs="+", required=True, help="cell types the patch may use")
    parser.add_argument("--out", required=True, help="the patch as a netlist")
    parser.add_argument("--list", required=True, help="the patch as a list for the apply stage")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    base_inputs, base_outputs = ports(options.base)
    new_inputs, new_outputs = ports(options.new)
    if sorted(base_outputs) != sorted(new_outputs):
        sys.exit("derive: the base and new cones judge different points")
    inputs = sorted(set(base_inputs) | set(new_inputs))
    points = base_outputs

    # Wrapper: one difference output per point
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = ["module eco_difference ("]
    lines.append(",\n".join([f"  input {escaped(name)}" for name in inputs] +
                            [f"  output {escaped('difference/' + name)}" for name in points]))
    lines.append(");")
    for design, design_inputs in (("base", base_inputs), ("new", new_inputs)):
        for name in points:
            lines.append(f"  wire {escaped(design + '/' + name)};")
        connections = [f".{escaped(name)}({escaped(name)})" for name in design_inputs]
        connections += [f".{escaped(name)}({escaped(design + '/' + name)})" for name in points]
        lines.append(f"  cones_{design} {design} (" + ", ".join(connections) + ");")
    for name in points:
        lines.append(f"  assign {escaped('difference/' + name)} = "
                     f"{escaped('base/' + name)} ^ {escaped('new/' + name)};")
    lines.append("endmodule")
    (work / "difference.v").write_text("\n".join(lines) + "\n")

    # The patch is mapped onto the spare cell types only.
    # ABC's -dont_use fails here, so it reads copies with only these cells.
    allowed = set(options.cells)
    maps = [restricted(path, allowed, work / f"spare_types_{index}.lib") for index, path in enumerate(options.map)]
    liberty = " ".join(f"-liberty {path}" for path in maps if path)
    script = [
        *[f"read_liberty -ignore_miss_func {path}" for path in options.liberty],
        f"read_verilog {options.base} {options.new} {work / 'difference.v'}",
        "hierarchy -top eco_difference",
        "flatten",
        "opt -full",
        "freduce",
        "opt -full",
        "opt_clean -purge",
        "techmap",
        "opt",
        f"abc {liberty}",
        "opt_clean -purge",
        "tee -o " + str(work / "stat.txt") + " stat",
        f"write_verilog -noattr {options.out}",
    ]
    (work / "derive.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "derive.log"), "-s", str(work / "derive.ys")])
    if result.returncode != 0:
        sys.exit(f"derive: yosys failed, see {work / 'derive.log'}")

    # A point whose difference is constant zero is unchanged.
    gates, drivers = read_patch(pathlib.Path(options.out).read_text())
    driven = {net for _, _, pins in gates for _, net in pins}
    for name in points:
        if "difference/" + name in driven:
            drivers["difference/" + name] = "difference/" + name
    changed = [name for name in points if drivers.get("difference/" + name, "0") != "0"]
    with open(options.list, "w") as handle:
        handle.write("# Written by eco/derive.py: gates of the patch and the difference of each changed point\n")
        for name, master, pins in gates:
            handle.write(" ".join(["gate", name, master] + [f"{pin}={net}" for pin, net in pins]) + "\n")
        for name in changed:
            handle.write(f"point {name} {drivers['difference/' + name]}\n")
    print(f"derive: {len(points)} points, {len(changed)} changed, {len(gates)} gates")
    for name in changed:
        print(f"  changed {name}")
    print((work / "stat.txt").read_text())


if __name__ == "__main__":
    main()
