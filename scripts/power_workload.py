#!/usr/bin/env python3
# ============================================================================
# power_workload.py
# Layout power of one bench run from simulated activity
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_accesses  # noqa: E402

ROOT = sram_accesses.ROOT
LEVELS = {
    "tile": {"design": "oit_tile", "scope": "sram_probe/bench/dut/g_lane[0]/u_tile", "gate": True,
             "min_pins": 99.0, "stage": "oit_tile/stages/8_final"},
    "top": {"design": "oit_top", "scope": "sram_probe/bench/dut", "gate": False, "min_pins": 0.0,
            "stage": "oit_top/stages/8_final"},
}
TILE_LIB = "oit_tile/views/oit_tile_typical.lib"
OPENROAD_SECONDS = 1800
GATE_TRACE_SCOPE = ROOT / "scripts" / "power_gate.vlt"
GATE_CELLS = ROOT / "build" / "gatesim" / "asap7_cells.v"


def fail(message):
    print(f"power_workload: {message}", file=sys.stderr)
    sys.exit(1)


def normal(path):
    """A name with every hierarchy step as '/', so RTL scopes meet flattened netlist names."""
    return path.replace("\\", "").replace(".", "/")


# ----------------------------------------------------------------------------
# Netlist names
# ----------------------------------------------------------------------------

def read_listing(listing):
    """Ports as (name, net) and cell pins as (kind, instance, pin, net)."""
    ports, pins = [], []
    for line in listing.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            ports.append((fields[1], fields[2]))
        elif fields[0] in ("pin", "flop") and len(fields) == 4:
            pins.append(tuple(fields))
        else:
            fail(f"unparsed line in {listing}: {line}")
    return ports, pins


def register_names(listing):
    """RTL bit path to ([netlist pin], inverted). Flops by register name, other pins and ports as named."""
    ports, pins = read_listing(listing)
    names = {normal(port): ([port], False) for port, _ in ports}
    for kind, instance, pin, _ in pins:
        if kind == "pin":
            names.setdefault(normal(f"{instance}/{pin}"), ([f"{instance}/{pin}"], False))
        else:
            register = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
            names[normal(register)] = ([f"{instance}/{pin}"], pin == "QN")
    return names


def net_names(listing):
    """Netlist net to ([every port and cell pin on it], False), for a gate-level dump."""
    ports, pins = read_listing(listing)
    names = {}
    for port, net in ports:
        if net:
            names.setdefault(normal(net), ([], False))[0].append(port)
    for _, instance, pin, net in pins:
        if net:
            names.setdefault(normal(net), ([], False))[0].append(f"{instance}/{pin}")
    return names


# ----------------------------------------------------------------------------
# Dump translation
# ----------------------------------------------------------------------------

def translate(source, windows, scope, names):
    """Write windows of a dump, each (file, from ns, to ns), under netlist pin names in one
    reading. Returns (pins mapped, bits in scope)."""
    scope_parts = scope.split("/")
    stack = []
    targets = {}
    in_scope = 0

    with open(source) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                stack.append(fields[2])
            elif fields[0] == "$upscope":
                stack.pop()
            elif fields[0] == "$var":
                if stack[:len(scope_parts)] != scope_parts:
                    continue
                width, code, name = int(fields[2]), fields[3], fields[4]
                low = 0
                if len(fields) > 6 and fields[5].startswith("["):
                    bounds = fields[5].strip("[]").split(":")
                    low = min(int(bound) for bound in bounds)
                relative = "/".join(stack[len(scope_parts):] + [name])
                for bit in range(width):
                    in_scope += 1
                    key = normal(relative if width == 1 and len(fields) <= 6 else f"{relative}[{low + bit}]")
                    if key in names:
                        targets.setdefault(code, []).append((bit, key))
            elif fields[0] == "$enddefinitions":
                break

        if not targets:
            fail(f"no signal under scope {scope} matches a netlist pin")

        # One code per matched name, shared by all of its pins. A pin that
        # two names reach keeps the first.
        identifier = {}
        claimed = {}
        for entries in targets.values():
            for _, key in entries:
                if key in identifier:
                    continue
                identifier[key] = f"p{len(identifier)}"
                for pin in names[key][0]:
                    claimed.setdefault(pin, identifier[key])

        header = ["$timescale 1ps $end\n"]
        header += [f"$scope module {part} $end\n" for part in scope_parts]
        header += [f"$var wire 1 {code} {pin} $end\n" for pin, code in claimed.items()]
        header += ["$upscope $end\n" for _ in scope_parts] + ["$enddefinitions $end\n"]

        current = {}
        pending = []
        for target, from_ns, to_ns in windows:
            out = open(target, "w")
            out.writelines(header)
            pending.append({"out": out, "from": round(from_ns * 1000), "to": round(to_ns * 1000),
                            "written": {}})
        active = []

        def emit(window, code, value):
            out, written = window["out"], window["written"]
            for bit, key in targets[code]:
                level = value[-1 - bit] if bit < len(value) else ("0" if value[0] in "01" else value[0])
                if names[key][1] and level in "01":
                    level = "1" if level == "0" else "0"
                if written.get(key) != level:
                    written[key] = level
                    out.write(f"{level}{identifier[key]}\n")

        def begin(window):
            # Values held at the window's start
            window["out"].write("#0\n")
            for code, value in current.items():
                emit(window, code, value)

        def close(window):
            window["out"].write(f"#{window['to'] - window['from']}\n")
            window["out"].close()

        for line in dump:
            if line.startswith("#"):
                time = int(line[1:])
                for window in [window for window in pending if time >= window["from"]]:
                    pending.remove(window)
                    begin(window)
                    active.append(window)
                for window in [window for window in active if time > window["to"]]:
                    active.remove(window)
                    close(window)
                for window in active:
                    if time > window["from"]:
                        window["out"].write(f"#{time - window['from']}\n")
                if not pending and not active:
                    break
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            if code not in targets:
                continue
            value = value.lower()
            for window in active:
                emit(window, code, value)
            current[code] = value

        for window in active:
            close(window)
        if pending:
            for window in pending:
                window["out"].close()
            fail(f"the dump ends before the window starts at {pending[0]['from'] / 1000} ns")
    return len(claimed), in_scope


# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

def gate_probe(work, odb, threads):
    """The RTL bench and top with every tile replaced by the netlist of odb, cells zero-delay."""
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "oit_tile_final.v"

    # The netlist is written again whenever another database is given.
    status = odb.stat()
    origin = f"{odb.resolve()} {status.st_size} {status.st_mtime_ns}\n"
    stamp = work / "oit_tile_final.source"
    if not (netlist.is_file() and stamp.is_file() and stamp.read_text() == origin):
        with open(work / "netlist.log", "w") as log:
            result = subprocess.run(["openroad", "-threads", str(threads), "-no_init", "-exit"], cwd=ROOT,
                                    input=f"read_db {odb}\nwrite_verilog {netlist}.part\n", text=True,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=OPENROAD_SECONDS)
        if result.returncode != 0 or not Path(f"{netlist}.part").is_file():
            fail(f"no netlist written from {odb}, see {work / 'netlist.log'}")
        Path(f"{netlist}.part").rename(netlist)
        stamp.write_text(origin)

    with open(work / "cells.log", "w") as log:
        result = subprocess.run(["make", "-s", str(GATE_CELLS)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not GATE_CELLS.is_file():
        fail(f"no cell models, see {work / 'cells.log'}")

    design = json.loads((ROOT / "designs" / "oit_top.json").read_text())
    rtl = [ROOT / name for name in design["files"] if Path(name).name != "oit_tile.sv"]
    bench = [ROOT / name for name in design["bench"]["files"]]
    sources = [GATE_TRACE_SCOPE, GATE_CELLS, sram_accesses.CELLS, netlist] + rtl + bench + [sram_accesses.PROBE]
    for source in sources:
        if not source.is_file():
            fail(f"missing source {source}")

    binary = work / "obj" / "probe"
    if binary.is_file() and all(binary.stat().st_mtime > source.stat().st_mtime for source in sources):
        return binary
    # Synthesis names many nets with a leading underscore, which Verilator
    # leaves out of the dump unless told otherwise.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "--trace-vcd", "--trace-underscore", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "-Wno-COMBDLY", "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
               "--top-module", "sram_probe", "--Mdir", str(work / "obj"), "-o", "probe"]
    command += [str(source) for source in sources]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                timeout=sram_accesses.BUILD_SECONDS)
    if result.returncode != 0 or not binary.is_file():
        fail(f"verilator build failed, see {work / 'build.log'}")
    return binary


def openroad(environment, log, threads):
    command = ["openroad", "-threads", str(threads), "-no_init", "-exit", str(ROOT / "scripts" / "power_workload.tcl")]
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment},
                                stdout=out, stderr=subprocess.STDOUT, timeout=OPENROAD_SECONDS)
    lines = Path(log).read_text().splitlines()
    for line in lines:
        if line.startswith("POWER FAIL"):
            fail(f"{line[len('POWER FAIL '):]} (see {log})")
    if result.returncode != 0:
        fail(f"openroad stopped with code {result.returncode}, see {log}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of a final layout for one bench run and window")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--plusargs", default="+test=random +seed=1")
    parser.add_argument("--scope", help="the design's scope in the dump, '/' between levels")
    parser.add_argument("--build", default=str(ROOT / "build"),
                        help="build folder that holds the final databases and the tile's views")
    parser.add_argument("--odb", help="final database, else the one in --build")
    parser.add_argument("--spef", help="its parasitics, else the ones in --build")
    parser.add_argument("--tile-lib", help="the tile's typical view for the top, else the one in --build")
    parser.add_argument("--period-ns", type=float, help="core period, else read from constraints/core_period.tcl")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--min-flops", type=float, default=90.0,
                        help="least share of flop outputs annotated from the dump, in percent")
    parser.add_argument("--min-pins", type=float,
                        help="least share of connected cell pins annotated from the dump or clock, in percent")
    parser.add_argument("--per-pass", action="store_true",
                        help="also measure each pass's resolve, from its frag_last to its last pixel, "
                             "and its append, from its first beat to its frag_last")
    parser.add_argument("--json", help="write the run's and the passes' figures here")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=str(ROOT / "build" / "power_workload"))
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    scope = arguments.scope or level["scope"]
    build = Path(arguments.build)
    odb = Path(arguments.odb or build / f"{level['stage']}.odb")
    spef = Path(arguments.spef or build / f"{level['stage']}.spef")
    tile_lib = Path(arguments.tile_lib or build / TILE_LIB)
    for path in (odb, spef) + ((tile_lib,) if arguments.level == "top" else ()):
        if not path.is_file():
            fail(f"missing input {path}")
    period_ns, period_origin = sram_accesses.core_period_ns(arguments.period_ns)
    print(f"core period {period_ns:g} ns ({period_origin}), database {odb}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    name = re.sub(r"[^A-Za-z0-9]+", "_", arguments.plusargs).strip("_")

    # Run and window
    if level["gate"]:
        binary = gate_probe(work.parent / "power_gate", odb, arguments.threads)
    else:
        binary = sram_accesses.build(work.parent / "sram_probe", arguments.threads)
    dump = work / f"{name}_{'gate' if level['gate'] else 'rtl'}.vcd"
    lines = sram_accesses.run(binary, arguments.plusargs, work / f"{name}.log", period_ns, [f"+dump_file={dump}"])
    edges, beats, pixels, figures = sram_accesses.parse(lines)
    from_ns, to_ns, origin = sram_accesses.window(arguments.plusargs, beats, pixels, figures)
    if arguments.from_ns is not None:
        from_ns, origin = arguments.from_ns, "given"
    if arguments.to_ns is not None:
        to_ns, origin = arguments.to_ns, "given"
    if not to_ns > from_ns:
        fail(f"empty window {from_ns} to {to_ns} ns")
    print(f"run {arguments.plusargs}: window {from_ns:.0f} to {to_ns:.0f} ns ({origin})")

    # Netlist names and the translated dump
    environment = {"POWER_DESIGN": level["design"], "POWER_ODB": str(odb), "POWER_TILE_LIB": str(tile_lib),
                   "POWER_PERIOD_NS": f"{period_ns:g}"}
    listing = work / f"{arguments.level}.list"
    openroad({**environment, "POWER_LIST": str(listing)}, work / f"{arguments.level}_list.log", arguments.threads)
    names = net_names(listing) if level["gate"] else register_names(listing)
    minimums = {"POWER_MIN_FLOPS": str(arguments.min_flops),
                "POWER_MIN_PINS": str(level["min_pins"] if arguments.min_pins is None else arguments.min_pins)}

    def measure(label):
        translated = work / f"{arguments.level}_{label}.vcd"
        log = work / f"{arguments.level}_{label}.log"
        lines = openroad({**environment, **minimums, "POWER_SPEF": str(spef), "POWER_VCD": str(translated),
                          "POWER_SCOPE": scope,
                          "POWER_UNANNOTATED": str(work / f"{arguments.level}_{label}_unannotated.txt")},
                         log, arguments.threads)
        results = [line for line in lines if line.startswith(("ANNOTATED", "POWER "))]
        totals = [line.split() for line in results if line.startswith("POWER total_mw")]
        if len(totals) != 1 or "POWER PASS" not in results:
            fail(f"no power figure in {log}")
        figures = {"total_mw": float(totals[0][2])}
        macros = [line.split() for line in results if line.startswith("POWER macro ")]
        if arguments.level == "top":
            if len(macros) != 3:
                fail(f"no macro power in {log}")
            figures["macros_mw"] = sum(float(fields[6]) for fields in macros)
        return results, figures

    # Windows: the run's, then the resolve and append of each pass
    windows = [(name, from_ns, to_ns)]
    spans = []
    if arguments.per_pass:
        spans = sram_accesses.passes(beats, pixels)
        summary = [re.match(r"run \S+ seed \d+: \d+ beats, \d+ pixels, (\d+) passes", line) for line in lines]
        counted = [int(match.group(1)) for match in summary if match]
        if len(counted) != 1:
            fail(f"run '{arguments.plusargs}' printed no single summary line with its passes")
        if not spans:
            fail(f"run '{arguments.plusargs}' has no pass")
        if len(spans) != counted[0]:
            fail(f"run '{arguments.plusargs}' traced {len(spans)} passes where the bench counts {counted[0]}")
        for number, span in enumerate(spans):
            start_ns, end_ns = float(span["last_ps"] // 1000), float(-(-span["end_ps"] // 1000))
            if not end_ns > start_ns:
                fail(f"pass {number} has an empty span")
            windows.append((f"{name}_pass{number}", start_ns, end_ns))
            # A pass of a single beat has no append span.
            if span["beats"] > 1:
                windows.append((f"{name}_append{number}", float(span["first_ps"] // 1000),
                                float(-(-span["last_ps"] // 1000))))
    mapped, in_scope = translate(dump, [(work / f"{arguments.level}_{label}.vcd", start_ns, end_ns)
                                        for label, start_ns, end_ns in windows], scope, names)
    print(f"dump: {in_scope} bits under {scope}, {mapped} netlist pins and ports reached")

    record = {"level": arguments.level, "plusargs": arguments.plusargs, "period_ns": period_ns,
              "odb": str(odb), "spef": str(spef), "passes": []}

    # Power
    results, figures = measure(name)
    for line in results:
        print(line)
    record["run"] = {"from_ns": from_ns, "to_ns": to_ns, "origin": origin, **figures}

    for label, start_ns, end_ns in windows[1:]:
        number = int(re.search(r"\d+$", label).group())
        span = spans[number]
        phase = "resolve" if label == f"{name}_pass{number}" else "append"
        _, figures = measure(label)
        print(f"PASS {number} {phase} fragments {span['fragments']} beats {span['beats']} pixels {span['pixels']} "
              f"window {start_ns:.0f} to {end_ns:.0f} ns total_mw {figures['total_mw']:.4f}")
        record["passes"].append({"number": number, "phase": phase, "fragments": span["fragments"],
                                 "beats": span["beats"], "pixels": span["pixels"],
                                 "from_ns": start_ns, "to_ns": end_ns, **figures})

    if arguments.json:
        Path(arguments.json).write_text(json.dumps(record, indent=1) + "\n")


if __name__ == "__main__":
    main()
