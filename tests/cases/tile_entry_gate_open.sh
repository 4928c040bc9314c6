#!/bin/sh
# ============================================================================
# tile_entry_gate_open.sh
# Deliberate bad input: entry 7's clock gate held open
# ============================================================================

# Tile mutant 91 in a copy of the RTL. Only entry 7's enable is held at 1,
# which holds the gate's ENA (enable | in_reset) at 1 as the mutant does. The
# tile test must build, run to its end and report TILE TEST FAIL.
cd "$(dirname "$0")/../.." || exit 1
out=${1:-build/tile_test_fault}
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"

# Mutant
file="$out/rtl/oit_insert.sv"
if [ "$(grep -c '\.enable   (entry_load\[i\]),' "$file")" != 1 ]; then
    echo "tile_entry_gate_open: the enable of the entry gates is not in oit_insert.sv once"
    exit 1
fi
sed -i 's/\.enable   (entry_load\[i\]),/.enable   (entry_load[i] | (i == 7)),/' "$file"
if [ "$(grep -c 'entry_load\[i\] | (i == 7)' "$file")" != 1 ]; then
    echo "tile_entry_gate_open: the mutant was not applied"
    exit 1
fi
diff rtl/oit_insert.sv "$out/rtl/oit_insert.sv"

# Tile test on the copy
make --no-print-directory tile-test TILE_TEST_RTL="$out/rtl" TILE_TEST_OUT="$out" > "$out/make.log" 2>&1
status=$?
grep "^TILE TEST" "$out/run.log" 2>/dev/null | grep -v "^TILE TEST ERROR"
last=$(grep -v '^- ' "$out/run.log" 2>/dev/null | tail -n 1)

if [ $status -ne 0 ] && [ -x "$out/obj/tile_test" ] && [ "$(cat "$out/exit_status" 2>/dev/null)" = 0 ] &&
   expr "$last" : 'TILE TEST FAIL ' > /dev/null; then
    echo "tile_entry_gate_open: the tile test failed on the mutant, as it must"
    exit 0
fi
echo "tile_entry_gate_open: the tile test did not fail on the mutant (make exit $status, last line: $last)"
exit 1
