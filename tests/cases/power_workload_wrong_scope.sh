#!/bin/sh
# ============================================================================
# power_workload_wrong_scope.sh
# Deliberate bad input: the power script given the wrong lane
# ============================================================================

# The gate-level dump carries lane 0's tile and nothing inside the other
# tiles. Both the driver, on the simulator's dump, and the OpenSTA script, on
# the translated dump of a good run, must stop when pointed at lane 1.
# POWER_BUILD, PERIOD_NS, POWER_VIRUS_DUMP and POWER_THREADS override the
# build folder, the core period, the good run's dump and the thread count.
cd "$(dirname "$0")/../.." || exit 1
build=${POWER_BUILD:-build}
stages=$build/oit_tile/stages
threads=${POWER_THREADS:-4}
dump=${POWER_VIRUS_DUMP:-build/power_workload/tile_test_virus.vcd}
work=build/power_passes/wrong_scope
mkdir -p $work

# Core period
period=$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import sram_accesses
print(sram_accesses.core_period_ns(float(sys.argv[1]) if sys.argv[1] else None)[0])' "${PERIOD_NS:-}") || exit 1

# Driver
python3 scripts/power_workload.py --level tile --plusargs "+test=virus" --build "$build" --period-ns "$period" \
    --scope "sram_probe/bench/dut/g_lane[1]/u_tile" --threads "$threads" --work $work > $work/driver.log 2>&1
driver=$?
cat $work/driver.log

# OpenSTA script, on the dump that the good virus run translated
if [ ! -f "$dump" ]; then
    echo "power_workload_wrong_scope: $dump is missing, run the tile's virus measurement first"
    exit 1
fi
POWER_DESIGN=oit_tile POWER_ODB=$stages/8_final.odb POWER_SPEF=$stages/8_final.spef POWER_PERIOD_NS=$period \
POWER_VCD=$dump POWER_SCOPE="sram_probe/bench/dut/g_lane[1]/u_tile" POWER_MIN_FLOPS=90 POWER_MIN_PINS=99 \
    openroad -threads "$threads" -no_init -exit scripts/power_workload.tcl > $work/openroad.log 2>&1
script=$?
grep "^ANNOTATED\|^POWER" $work/openroad.log

if [ $driver -ne 0 ] && grep -q "no signal under scope" $work/driver.log &&
   [ $script -ne 0 ] && grep -q "annotated from scope" $work/openroad.log; then
    echo "power_workload_wrong_scope: both stopped as they must (exit $driver and $script)"
    exit 0
fi
echo "power_workload_wrong_scope: a wrong scope was not refused (exit $driver and $script)"
exit 1
