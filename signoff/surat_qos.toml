include = ["signoff/surat_qos.limits.toml", "flow/surat_qos/power_sources.toml"]
design = "designs/surat_qos.json"
patience = 3

[files]
synth = "build/surat_qos/results/asap7/surat_qos/base/1_2_yosys.v"
odb = "build/surat_qos/results/asap7/surat_qos/base/6_final.odb"
gds = "build/surat_qos/results/asap7/surat_qos/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/surat_qos.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/surat_qos.shift.sdc"]

[[macro]]
name = "qos_part"
lef = "build/surat_qos/views/qos_part.lef"
gds = "build/qos_part/results/asap7/qos_part/base/6_final.gds"
lib = { slow = "build/surat_qos/views/qos_part_slow.lib", typical = "build/surat_qos/views/qos_part_typ.lib", fast = "build/surat_qos/views/qos_part_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# RESET PINS
# Both reset pins are asynchronous at the die and enter their own three-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["lrst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized by three flops of their own clock"

# In shift mode test_mode bypasses both synchronizers, so scan drives the resets directly.
[[crossing]]
scheme = "other"
from = ["lrst_n", "rrst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and scan drives both resets"
