# Sign-off of the hardened partition
include = "signoff/ldc_partition.limits.toml"
design = "designs/ldc_partition.json"

[files]
synth = "build/flow/results/asap7/ldc_partition/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ldc_partition/eco/6_final.odb"
gds = "build/flow/results/asap7/ldc_partition/eco/6_final.gds"

# Port budgets, derived in the constraints document from the top's floorplan
[[timing.port]]
name = ["mram_rdata*", "mram_rvalid"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = ["mram_cmd*", "mram_wdata*"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["flow/ldc_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ldc_partition.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
