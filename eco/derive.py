#!/usr/bin/env python3
# ============================================================================
# derive.py
# Functional patch from the base and new cones
# ============================================================================

import argparse
import gzip
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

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


# Yosys and ABC give different but equivalent netlists for the same cones
# when the names of the files that they read change length. Before release
# 1.1.1 the cones were read by their full path in the build folder, so the
# patch followed the folder. Each derivation now runs in a scratch folder of
# its own, whose name always has the same length, on copies of the cones with
# fixed names and without their comment lines, which name the build folder.
# Since the result still follows the lengths of those fixed names, the patch
# is derived under each pair of NAMES, and the smallest result is kept: the
# first in this order among those of equal size.
SCRATCH_PREFIX = "feijoa-eco-derive-"
NAMES = [("cones_base.v", "cones_new.v"), ("base.v", "new.v"),
         ("cones_base_a.v", "cones_new_a.v"), ("cones_base_ab.v", "cones_new_ab.v")]


# Two copies of one netlist carry the same module name, which Yosys would
# reject as defined twice.
MODULE = re.compile(r"^module\s+\S+\s*\(", re.M)


def canonical(path, module):
    """A cone netlist without its comment lines, which name the build folder,
    and with the module name that the wrapper instantiates."""
    lines = pathlib.Path(path).read_text().splitlines(keepends=True)
    text = "".join(line for line in lines if not line.lstrip().startswith("//"))
    text, count = MODULE.subn(f"module {module} (", text, count=1)
    if count != 1:
        sys.exit(f"derive: {path} holds no module")
    return text


def wrapper(inputs, points, base_inputs, new_inputs):
    """Top module with one difference output per point."""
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
    return "\n".join(lines) + "\n"


def start(names, texts, difference, options, allowed):
    """One derivation in a scratch folder of its own, started in the background."""
    scratch = pathlib.Path(tempfile.mkdtemp(prefix=SCRATCH_PREFIX, dir="/tmp"))
    for name, text in zip(names, texts):
        (scratch / name).write_text(text)
    (scratch / "difference.v").write_text(difference)
    # The cell models are read through links of fixed names.
    models = []
    for index, path in enumerate(options.liberty):
        link = f"model_{index}.lib" + (".gz" if str(path).endswith(".gz") else "")
        os.symlink(os.path.abspath(path), scratch / link)
        models.append(link)
    # The patch is mapped onto the spare cell types only.
    # ABC's -dont_use fails here, so it reads copies with only these cells.
    maps = [restricted(path, allowed, scratch / f"spare_types_{index}.lib") for index, path in enumerate(options.map)]
    liberty = " ".join(f"-liberty {path.name}" for path in maps if path)
    script = [
        *[f"read_liberty -ignore_miss_func {name}" for name in models],
        f"read_verilog {names[0]} {names[1]} difference.v",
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
        "tee -o stat.txt stat",
        "write_verilog -noattr patch.v",
    ]
    (scratch / "derive.ys").write_text("\n".join(script) + "\n")
    process = subprocess.Popen(["yosys", "-q", "-l", "derive.log", "-s", "derive.ys"],
                               cwd=scratch, env=ENVIRONMENT, stdout=subprocess.DEVNULL)
    return scratch, process


ENVIRONMENT = {"PATH": os.environ.get("PATH", "/usr/bin:/bin"), "TMPDIR": "/tmp", "LC_ALL": "C"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="models of every cell in the cones")
    parser.add_argument("--map", nargs="+", required=True, help="the Liberty that holds the spare cell types")
    parser.add_argument("--cells", nargs="+", required=True, help="cell types the patch may use")
    parser.add_argument("--out", required=True, help="the patch as a netlist")
    parser.add_argument("--list", required=True, help="the patch as a list for the apply stage")
    parser.add_argument("--work", required=True, help="folder that keeps each derivation's script, log and statistics")
    options = parser.parse_args()

    base_inputs, base_outputs = ports(options.base)
    new_inputs, new_outputs = ports(options.new)
    if sorted(base_outputs) != sorted(new_outputs):
        sys.exit("derive: the base and new cones judge different points")
    inputs = sorted(set(base_inputs) | set(new_inputs))
    points = base_outputs

    work = pathlib.Path(options.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    texts = (canonical(options.base, "cones_base"), canonical(options.new, "cones_new"))
    digests = [hashlib.sha256(text.encode()).hexdigest() for text in texts]
    difference = wrapper(inputs, points, base_inputs, new_inputs)
    allowed = set(options.cells)
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True, env=ENVIRONMENT).stdout.strip()
    if not version:
        sys.exit("derive: yosys -V gave no version")

    # Every derivation runs; any failure stops the stage.
    runs = [start(names, texts, difference, options, allowed) for names in NAMES]
    results, failed = [], []
    for index, (names, (scratch, process)) in enumerate(zip(NAMES, runs)):
        process.wait()
        keep = work / f"derivation_{index}"
        keep.mkdir()
        for name in ("derive.ys", "derive.log", "stat.txt"):
            if (scratch / name).exists():
                shutil.copy(scratch / name, keep / name)
        if process.returncode != 0 or not (scratch / "patch.v").exists():
            failed.append(f"{' '.join(names)}: yosys failed, see {keep / 'derive.log'}")
        else:
            text = (scratch / "patch.v").read_text()
            (keep / "patch.v").write_text(text)
            results.append((len(read_patch(text)[0]), index, text))
        shutil.rmtree(scratch, ignore_errors=True)
    if failed:
        sys.exit("derive: " + "; ".join(failed))
    sizes = ", ".join(f"{size} under {' '.join(NAMES[index])}" for size, index, _ in results)
    size, chosen, text = min(results)
    pathlib.Path(options.out).write_text(text)

    # A point whose difference is constant zero is unchanged.
    gates, drivers = read_patch(pathlib.Path(options.out).read_text())
    driven = {net for _, _, pins in gates for _, net in pins}
    for name in points:
        if "difference/" + name in driven:
            drivers["difference/" + name] = "difference/" + name
    changed = [name for name in points if drivers.get("difference/" + name, "0") != "0"]
    with open(options.list, "w") as handle:
        handle.write("# Change list of the metal-only ECO, written by eco/derive.py; do not edit.\n")
        handle.write("# Gates of the patch, and the difference of each changed point.\n")
        handle.write(f"# Base cones (fan-in cones of the routed base) sha256 {digests[0]}\n")
        handle.write(f"# New cones (fan-in cones of the new synthesis) sha256 {digests[1]}\n")
        handle.write(f"# Mapped by {version}\n")
        handle.write(f"# onto {' '.join(sorted(allowed))}\n")
        handle.write(f"# Gates by file names: {sizes}; kept: {' '.join(NAMES[chosen])}\n")
        for name, master, pins in gates:
            handle.write(" ".join(["gate", name, master] + [f"{pin}={net}" for pin, net in pins]) + "\n")
        for name in changed:
            handle.write(f"point {name} {drivers['difference/' + name]}\n")
    print(f"derive: {len(points)} points, {len(changed)} changed, {len(gates)} gates")
    if not changed:
        print(f"derive: the new cones equal the base in function; {options.list} holds no gate and no point")
    for name in changed:
        print(f"  changed {name}")
    print(f"derive: gates by file names: {sizes}")
    print((work / f"derivation_{chosen}" / "stat.txt").read_text())


if __name__ == "__main__":
    main()
