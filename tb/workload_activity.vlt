`verilator_config
// Only the chip is traced: tracing the bench's processes stops the simulator's build
tracing_off -scope "workload_activity_tb.bench" -levels 1
tracing_on -scope "workload_activity_tb.bench.dut.*"
