#!/bin/sh
# ============================================================================
# power_passes_no_pass.sh
# Deliberate bad input: a pass table over a test without passes
# ============================================================================

# The register test sends no fragment, so it has no resolve window and no
# pass to measure. The table must stop after the virus instead of leaving
# the run out. POWER_BUILD, PERIOD_NS and POWER_THREADS are passed on.
cd "$(dirname "$0")/../.." || exit 1
work=build/power_passes/no_pass
mkdir -p $work

python3 scripts/power_passes.py --level tile --build "${POWER_BUILD:-build}" --tests registers --seeds 1 \
    --threads "${POWER_THREADS:-4}" --work $work ${PERIOD_NS:+--period-ns $PERIOD_NS} > $work/table.log 2>&1
status=$?
cat $work/table.log

if [ $status -ne 0 ] && grep -q "^POWER PASSES FAIL" $work/table.log &&
   grep -q "+test=registers +seed=1' was not measured" $work/table.log; then
    echo "power_passes_no_pass: the table stopped as it must (exit $status)"
    exit 0
fi
echo "power_passes_no_pass: a run without a pass was not refused (exit $status)"
exit 1
