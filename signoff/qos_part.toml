include = "signoff/qos_part.limits.toml"
design = "designs/qos_part.json"

[files]
synth = "build/qos_part/results/asap7/qos_part/base/1_2_yosys.v"
odb = "build/qos_part/results/asap7/qos_part/base/6_final.odb"
gds = "build/qos_part/results/asap7/qos_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/qos_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/qos_part.shift.sdc"]

# PORT BUDGETS
# The adapter pins take the die's budgets plus 20 ps for the stub through the south margin. The
# other pins face top registers next to the boundary.
[[timing.port]]
name = "ucie_rx*"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ucie_tx*"
modes = ["func"]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The bench's top holds the statistics macros, which the partition does not.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
