#!/bin/sh
# ============================================================================
# register_port_faults.sh
# Deliberate bad inputs: known faults of the register port
# ============================================================================

# A fault counts as caught only when the test builds, runs and then fails. A
# build error or a time-out does not count.
cd "$(dirname "$0")/../.." || exit 1
out=${1:-build/register_port_test_fault}
rm -rf "$out"
mkdir -p "$out"
failed=0

# fault NAME FILE LINE SED, where FILE must hold the fixed string LINE once
fault() {
    mkdir -p "$out/$1/rtl"
    cp rtl/*.sv "$out/$1/rtl/"
    if [ "$(grep -cF "$3" "$out/$1/rtl/$2")" != 1 ]; then
        echo "register_port_faults: $1: '$3' is not in $2 once"
        return 1
    fi
    sed -i "$4" "$out/$1/rtl/$2"
}

# changed NAME FILE
changed() {
    if cmp -s "rtl/$2" "$out/$1/rtl/$2"; then
        echo "register_port_faults: $1: $2 was not changed"
        return 1
    fi
    diff "rtl/$2" "$out/$1/rtl/$2"
    return 0
}

# run NAME PATTERN, where PATTERN matches the failure line
run() {
    make --no-print-directory register-port-test REGISTER_PORT_TEST_RTL="$out/$1/rtl" \
        REGISTER_PORT_TEST_OUT="$out/$1" > "$out/$1/make.log" 2>&1
    status=$?
    code=$(cat "$out/$1/exit_status" 2>/dev/null)
    line=$(grep -m 1 "$2" "$out/$1/run.log" 2>/dev/null)
    if [ $status -ne 0 ] && [ -x "$out/$1/obj/register_port_test" ] && [ -n "$code" ] &&
       [ "$code" != 0 ] && [ "$code" != 124 ] && [ -n "$line" ]; then
        echo "register_port_faults: $1: the test failed, as it must: $line"
        return 0
    fi
    echo "register_port_faults: $1: the test did not fail as it must (make exit $status, run exit ${code:-none})"
    return 1
}

caught='^REGISTER PORT TEST FAIL \|register port data changed while clk_core can sample it'

# Held write made twice
fault write_twice oit_registers.sv \
    'assign repeated_write = resumed & write & write_made_q;' \
    "s/assign repeated_write = resumed & write & write_made_q;/assign repeated_write = 1'b0;/" &&
changed write_twice oit_registers.sv &&
run write_twice "$caught" || failed=1

# Access cleared by the register port reset
fault access_cleared oit_register_port.sv \
    'if (!rst_access_n) begin' \
    's/if (!rst_access_n) begin/if (!rst_access_n || !rst_n) begin/' &&
changed access_cleared oit_register_port.sv &&
run access_cleared "$caught" || failed=1

# The same without the RTL's check of the crossing data
quiet="$out/access_cleared_quiet/rtl/oit_registers.sv"
fault access_cleared_quiet oit_register_port.sv \
    'if (!rst_access_n) begin' \
    's/if (!rst_access_n) begin/if (!rst_access_n || !rst_n) begin/' &&
changed access_cleared_quiet oit_register_port.sv &&
if [ "$(grep -c '^`ifndef SYNTHESIS' "$quiet")" != 1 ]; then
    echo "register_port_faults: access_cleared_quiet: oit_registers.sv has not one ifndef SYNTHESIS block"
    false
else
    sed -i '/^`ifndef SYNTHESIS/,/^`endif/d' "$quiet"
    ! grep -q 'SYNTHESIS\|\$error' "$quiet"
fi &&
changed access_cleared_quiet oit_registers.sv &&
run access_cleared_quiet '^REGISTER PORT TEST FAIL ' || failed=1

# Read data loaded in every cycle but that of the access
fault read_late oit_registers.sv \
    'end else if (made_q && !write) begin' \
    's/end else if (made_q \&\& !write) begin/end else if (!(made_q \&\& !write)) begin/' &&
changed read_late oit_registers.sv &&
run read_late '^REGISTER PORT TEST FAIL ' || failed=1

if [ $failed -ne 0 ]; then
    echo "register_port_faults: FAIL"
    exit 1
fi
echo "register_port_faults: PASS, the test failed on every fault"
exit 0
