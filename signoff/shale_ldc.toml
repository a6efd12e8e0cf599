# Sign-off of the top level
include = ["signoff/shale_ldc.limits.toml", "signoff/shale_ldc.bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/shale_ldc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/shale_ldc/eco/6_final.odb"
gds = "build/flow/results/asap7/shale_ldc/eco/6_final.gds"

# Ports that the specification's limits leave open
[[timing.port]]
name = ["ctrl_irq"]
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["flow/shale_ldc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shale_ldc.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "ldc_partition"
lef = "build/flow/views/ldc_partition/ldc_partition.lef"
gds = "build/flow/results/asap7/ldc_partition/eco/6_final.gds"
lib = { slow = "build/flow/views/ldc_partition/ldc_partition_slow.lib", typical = "build/flow/views/ldc_partition/ldc_partition_typical.lib", fast = "build/flow/views/ldc_partition/ldc_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through synchronizers"

# Register port bits that the interface specification leaves unused
# (registers: address bits [1:0] are ignored, and every writable field lies
# in bits [15:0]; a response is OKAY or SLVERR, whose low bit is 0)
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "address bits [1:0] are ignored and no writable register field lies above bit 15 (interface specification, registers)"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "every response is OKAY (00) or SLVERR (10), so the low bit is always 0 (interface specification, registers)"
