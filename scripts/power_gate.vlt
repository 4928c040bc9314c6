// ============================================================================
// power_gate.vlt
// Trace scope of the gate probe: lane 0's tile nets
// ============================================================================

`verilator_config

tracing_off -file "*/asap7_cells.v"
tracing_off -file "*/asap7_sequential_cells.sv"
tracing_off -scope "sram_probe.bench.dut.g_lane?1?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?2?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?3?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?4?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?5?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?6?.u_tile*"
tracing_off -scope "sram_probe.bench.dut.g_lane?7?.u_tile*"
