#!/bin/sh
# ============================================================================
# ir_window_power_doubled.sh
# Deliberate bad input: the virus window at twice its power
# ============================================================================

# At twice the virus power every instance draws twice its current, and the
# top's solved drop (1.27% in run 32) passes its 1.9% limit, so the solve
# must name the rail and stop. POWER_BUILD, PERIOD_NS, IR_WINDOW_WORK,
# IR_WINDOW_TILE_WORK and IR_WINDOW_SIGNOFF are those of 'make ir-window'.
cd "$(dirname "$0")/../.." || exit 1
work=build/ir_window/power_doubled
mkdir -p $work

make --no-print-directory ir-window IR_WINDOW_FLAGS="--scale 2 --out $work" > $work/solve.out 2>&1
status=$?
cat $work/solve.out

if [ $status -ne 0 ] && grep -q "^IR WINDOW oit_top  *V[DS][DS] .*: FAIL" $work/solve.out \
    && grep -q "^IR WINDOW FAIL" $work/solve.out; then
    echo "ir_window_power_doubled: the solve stopped as it must (exit $status)"
    exit 0
fi
echo "ir_window_power_doubled: a drop over its limit was not refused (exit $status)"
exit 1
