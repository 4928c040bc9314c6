#!/usr/bin/env python3
# ============================================================================
# eco_mutant.py
# Deliberate test bug: one mutant of the release 1.1 register lines
# ============================================================================

# Each mutant rewrites one line of the register block that release 1.1
# changed, so the top's bench must fail.
import pathlib
import sys

MUTANTS = {
    "bist_fail_stuck_low": ("assign bist_fail = |{head_fail, node_fail};",
                            "assign bist_fail = 1'b0;"),
    "bist_fail_node_banks_only": ("assign bist_fail = |{head_fail, node_fail};",
                                  "assign bist_fail = |node_fail;"),
    "bist_fail_in_bit_10": ("{22'd0, bist_fail, command_error_q, 2'd0,",
                            "{21'd0, bist_fail, 1'b0, command_error_q, 2'd0,"),
    "revision_0x01": ("{16'h4F49, 8'h02, 8'(SORT_DEPTH)}",
                      "{16'h4F49, 8'h01, 8'(SORT_DEPTH)}"),
}

path = pathlib.Path("rtl/oit_registers.sv")
before, after = MUTANTS[sys.argv[1]]
text = path.read_text()
if text.count(before) != 1:
    sys.exit(f"{path}: the line of mutant {sys.argv[1]} is not there once")
path.write_text(text.replace(before, after))
print(f"{sys.argv[1]}: {before} -> {after}")
