# Shale-LDC top (shale_ldc): limits from the specification

kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 3.0 }

# Core clock, 1.06 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# Control clock, 530 MHz, divided from the core clock
[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Tag-pipeline channels
[[timing.port]]
name = ["tp_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# MRAM bank-group interfaces
[[timing.port]]
name = ["mram*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.33]

# AXI4-Lite control port, on the control clock
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

# Control clock phase, from the chip's clock controller
[[timing.port]]
name = ["ctrl_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["*"]
load_ff = 4.0

# Sustained throughput and clean-read latency, from the workload run
[[goal]]
figure = "bench_write_beats_per_cycle"
min = 0.98

[[goal]]
figure = "bench_read_beats_per_cycle"
min = 0.98

[[goal]]
figure = "bench_clean_read_latency_cycles"
max = 7
