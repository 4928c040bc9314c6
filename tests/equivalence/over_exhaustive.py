#!/usr/bin/env python3
# ============================================================================
# over_exhaustive.py
# Over unit against one mutant over every operand
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

TRIPLES = 1 << 24
SECONDS = 600


def verdict(name, passed, text):
    print(f"OVER EXHAUSTIVE {name} {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


def run(name, command, log, cwd=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        verdict(name, False, f"{command[0]} did not finish: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        verdict(name, False, f"{command[0]} failed, see {log}")
    return result.stdout


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--mode", required=True, choices=["const0", "const1", "inv"])
parser.add_argument("--wire", required=True)
parser.add_argument("--bit", required=True, type=int)
parser.add_argument("--expect", required=True, choices=["equal", "differ"])
args = parser.parse_args()

root = Path(__file__).resolve().parents[2]
source = root / "rtl" / "oit_over.sv"
bench = root / "tests" / "equivalence" / "over_exhaustive_tb.sv"
out = Path(args.out).resolve() / args.name
out.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# Yosys names the mutated cell, so the mutation is looked up by the wire bit
# that the cell drives and then applied to a second copy of the module.
read = f"read_slang {source} --top oit_over; proc; opt_clean"
selection = out / "mutation.ys"
run(args.name, ["yosys", "-q", "-p",
                f"{read}; mutate -list 1 -mode {args.mode} -port Y -wire {args.wire} -wirebit {args.bit} "
                f"-ctrl mutant_on 1 1 -o {selection}"], out / "list.log")
if not selection.exists() or "-cell" not in selection.read_text():
    verdict(args.name, False, f"no cell drives bit {args.bit} of {args.wire}")

mutant = out / "oit_over_mutant.v"
run(args.name, ["yosys", "-q", "-p",
                f"{read}; script {selection}; rename oit_over oit_over_mutant; write_verilog -noattr {mutant}"],
    out / "mutate.log")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

run(args.name, ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                "--Mdir", str(out / "obj"), "--top-module", "over_exhaustive_tb", "-o", "over",
                str(source), str(mutant), str(bench)], out / "build.log")
output = run(args.name, [str(out / "obj" / "over")], out / "run.log")

found = re.search(r"OVER EXHAUSTIVE (\d+) of (\d+) operand triples differ", output)
if not found or int(found.group(2)) != TRIPLES:
    verdict(args.name, False, f"no count of differing triples in {out / 'run.log'}")

differ = int(found.group(1))
text = f"{differ} of {TRIPLES} operand triples differ with {args.wire} bit {args.bit} {args.mode}"
verdict(args.name, (differ == 0) == (args.expect == "equal"), f"{text}, {args.expect} expected")
