# Trial of the interface ECO's register move, on a copy of the routed base top
include = ["signoff/shale_ldc.limits.toml", "signoff/shale_ldc.bumps.toml", "build/eco-trial/results/asap7/shale_ldc/$variant/frozen.toml"]
design = "design.json"

[vars]
variant = "eco_trial"

[files]
synth = "build/flow/results/asap7/shale_ldc/base/1_2_yosys.v"
odb = "build/eco-trial/results/asap7/shale_ldc/$variant/6_eco_trial.odb"

# The frozen check compares the moved database with the trial's own copy of
# the base database. Its table is written by the trial itself
# (flow/tcl/eco_move_trial.tcl), since besides the moved registers it lists
# the clock buffers that the move leaves with nothing to clock, whose names
# come from the base run's tree. Every other cell, clock buffers included,
# must stay as it was.

# The top's own settings, as in its sign-off configuration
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
