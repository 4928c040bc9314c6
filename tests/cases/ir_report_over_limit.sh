#!/bin/sh
# ============================================================================
# ir_report_over_limit.sh
# Deliberate bad input: the tile's drops at twice its power
# ============================================================================

# At twice the virus power the tile's drop (0.27% in run 32) passes its
# 0.5% limit, so the report with limits must name the rail and stop.
# IR_SIGNOFF names the folder of the whole sign-off runs.
cd "$(dirname "$0")/../.." || exit 1
signoff=${IR_SIGNOFF:-build/signoff}
work=build/ir_scaled/over_limit
mkdir -p $work

python3 scripts/ir_report.py --supply 0.7 --rst $work/report.rst --limits signoff --scale oit_tile 2 \
    --level "$signoff/oit_tile" $work/oit_tile_drop.png "doubled" > $work/report.log 2>&1
status=$?
cat $work/report.log

if [ $status -ne 0 ] && grep -q "^IR oit_tile V[DS][DS] .*: FAIL" $work/report.log; then
    echo "ir_report_over_limit: the report stopped as it must (exit $status)"
    exit 0
fi
echo "ir_report_over_limit: a drop over its limit was not refused (exit $status)"
exit 1
