// ============================================================================
// sram_probe.vlt
// Trace scope of the probe: top and lane 0's tile
// ============================================================================

`verilator_config

tracing_off -scope "sram_probe.bench.dut.g_lane?1?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?2?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?3?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?4?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?5?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?6?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?7?.u_tile*"
