`verilator_config

// Only the chip is traced. Tracing the testbench's forked tasks stops Verilator 5.046 with an
// internal error in V3Localize, and the SAIF needs the chip alone.
tracing_off -scope "*"
tracing_on -scope "power_window.bench.dut*"
