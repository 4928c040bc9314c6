#!/usr/bin/env python3
# ============================================================================
# power_workload.py
# Layout power of one bench run from RTL activity
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_accesses  # noqa: E402

ROOT = sram_accesses.ROOT
RELEASE = Path("/var/cache/feijoa/rel111/build")
LEVELS = {
    "tile": {"design": "oit_tile", "scope": "sram_probe/bench/dut/g_lane[0]/u_tile",
             "odb": RELEASE / "oit_tile/stages/8_final.odb", "spef": RELEASE / "oit_tile/stages/8_final.spef"},
    "top": {"design": "oit_top", "scope": "sram_probe/bench/dut",
            "odb": RELEASE / "oit_top/stages/9_eco.odb", "spef": RELEASE / "oit_top/stages/9_eco.spef"},
}
TILE_LIB = RELEASE / "oit_tile/views/oit_tile_typical.lib"
OPENROAD_SECONDS = 1800


def fail(message):
    print(f"power_workload: {message}", file=sys.stderr)
    sys.exit(1)


def normal(path):
    """A name with every hierarchy step as '/', so RTL scopes meet flattened netlist names."""
    return path.replace("\\", "").replace(".", "/")


# ----------------------------------------------------------------------------
# Netlist names
# ----------------------------------------------------------------------------

def netlist_names(listing):
    """RTL bit path to (netlist pin, inverted). Flops by register name, other pins and ports as named."""
    names = {}
    for line in listing.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 2:
            names[normal(fields[1])] = (fields[1], False)
        elif fields[0] == "pin" and len(fields) == 3:
            names.setdefault(normal(f"{fields[1]}/{fields[2]}"), (f"{fields[1]}/{fields[2]}", False))
        elif fields[0] == "flop" and len(fields) == 3:
            register = re.sub(r"\$_[A-Z0-9_]+_$", "", fields[1])
            names[normal(register)] = (f"{fields[1]}/{fields[2]}", fields[2] == "QN")
        else:
            fail(f"unparsed line in {listing}: {line}")
    return names


# ----------------------------------------------------------------------------
# Dump translation
# ----------------------------------------------------------------------------

def translate(source, target, scope, names, from_ns, to_ns):
    """Write the window of the RTL dump under netlist pin names. Returns (bits mapped, bits in scope)."""
    scope_parts = scope.split("/")
    stack = []
    targets = {}
    in_scope = 0
    from_ps, to_ps = round(from_ns * 1000), round(to_ns * 1000)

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
                        targets.setdefault(code, []).append((bit, names[key]))
            elif fields[0] == "$enddefinitions":
                break

        if not targets:
            fail(f"no signal under scope {scope} matches a netlist pin")

        # One 1-bit variable per netlist pin
        pins = {}
        for code, entries in targets.items():
            for bit, (pin, inverted) in entries:
                pins.setdefault(pin, len(pins))
        identifier = {pin: f"p{number}" for pin, number in pins.items()}

        current = {}
        written = {}
        with open(target, "w") as out:
            out.write("$timescale 1ps $end\n")
            for part in scope_parts:
                out.write(f"$scope module {part} $end\n")
            for pin, code in identifier.items():
                out.write(f"$var wire 1 {code} {pin} $end\n")
            for _ in scope_parts:
                out.write("$upscope $end\n")
            out.write("$enddefinitions $end\n")

            def emit(code, value):
                for bit, (pin, inverted) in targets[code]:
                    level = value[-1 - bit] if bit < len(value) else ("0" if value[0] in "01" else value[0])
                    if inverted and level in "01":
                        level = "1" if level == "0" else "0"
                    if written.get(pin) != level:
                        written[pin] = level
                        out.write(f"{level}{identifier[pin]}\n")

            time = 0
            started = False
            for line in dump:
                if line.startswith("#"):
                    time = int(line[1:])
                    if time > to_ps:
                        break
                    if time >= from_ps and not started:
                        # Values held at the window's start
                        out.write("#0\n")
                        for code, value in current.items():
                            emit(code, value)
                        started = True
                    if started and time > from_ps:
                        out.write(f"#{time - from_ps}\n")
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
                if started:
                    emit(code, value)
                current[code] = value
            if not started:
                fail(f"the dump ends before the window starts at {from_ns} ns")
            out.write(f"#{to_ps - from_ps}\n")
    return len(pins), in_scope


# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

def openroad(environment, log):
    command = ["openroad", "-threads", "4", "-no_init", "-exit", str(ROOT / "scripts" / "power_workload.tcl")]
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
    parser.add_argument("--odb")
    parser.add_argument("--spef")
    parser.add_argument("--tile-lib", default=str(TILE_LIB))
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--min-flops", type=float, default=90.0,
                        help="least share of flop outputs annotated from the dump, in percent")
    parser.add_argument("--work", default=str(ROOT / "build" / "power_workload"))
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    scope = arguments.scope or level["scope"]
    odb = Path(arguments.odb or level["odb"])
    spef = Path(arguments.spef or level["spef"])
    for path in (odb, spef) + ((Path(arguments.tile_lib),) if arguments.level == "top" else ()):
        if not path.is_file():
            fail(f"missing input {path}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    name = re.sub(r"[^A-Za-z0-9]+", "_", arguments.plusargs).strip("_")

    # Run and window
    binary = sram_accesses.build(work.parent / "sram_probe")
    dump = work / f"{name}.vcd"
    lines = sram_accesses.run(binary, arguments.plusargs, work / f"{name}.log", [f"+dump_file={dump}"])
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
    environment = {"POWER_DESIGN": level["design"], "POWER_ODB": str(odb), "POWER_TILE_LIB": arguments.tile_lib}
    listing = work / f"{arguments.level}.list"
    openroad({**environment, "POWER_LIST": str(listing)}, work / f"{arguments.level}_list.log")
    names = netlist_names(listing)
    translated = work / f"{arguments.level}_{name}.vcd"
    mapped, in_scope = translate(dump, translated, scope, names, from_ns, to_ns)
    print(f"dump: {in_scope} bits under {scope}, {mapped} of them on netlist pins and ports")

    # Power
    log = work / f"{arguments.level}_{name}.log"
    lines = openroad({**environment, "POWER_SPEF": str(spef), "POWER_VCD": str(translated),
                      "POWER_SCOPE": scope, "POWER_MIN_FLOPS": str(arguments.min_flops)}, log)
    results = [line for line in lines if line.startswith(("ANNOTATED", "POWER "))]
    if not any(line.startswith("POWER total_mw") for line in results) or "POWER PASS" not in results:
        fail(f"no power figure in {log}")
    for line in results:
        print(line)


if __name__ == "__main__":
    main()
