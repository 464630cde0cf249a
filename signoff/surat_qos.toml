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

# CONSTANT ADAPTER OUTPUTS
# 200 of each module's 256 TX data bits are fixed by the flit format, and the top ties them in
# the strip with tie cells of its own.
[[allow]]
what = "constant_output"
names = [
  "ucie*_tx_data[0]", "ucie*_tx_data[1]", "ucie*_tx_data[2]", "ucie*_tx_data[3]",
  "ucie*_tx_data[12]", "ucie*_tx_data[13]", "ucie*_tx_data[14]", "ucie*_tx_data[15]",
  "ucie*_tx_data[21]", "ucie*_tx_data[22]", "ucie*_tx_data[23]", "ucie*_tx_data[24]",
  "ucie*_tx_data[25]", "ucie*_tx_data[26]", "ucie*_tx_data[27]", "ucie*_tx_data[28]",
  "ucie*_tx_data[29]", "ucie*_tx_data[30]", "ucie*_tx_data[31]", "ucie*_tx_data[32]",
  "ucie*_tx_data[33]", "ucie*_tx_data[34]", "ucie*_tx_data[35]", "ucie*_tx_data[36]",
  "ucie*_tx_data[80]", "ucie*_tx_data[81]", "ucie*_tx_data[82]", "ucie*_tx_data[83]",
  "ucie*_tx_data[84]", "ucie*_tx_data[85]", "ucie*_tx_data[86]", "ucie*_tx_data[87]",
  "ucie*_tx_data[88]", "ucie*_tx_data[89]", "ucie*_tx_data[90]", "ucie*_tx_data[91]",
  "ucie*_tx_data[92]", "ucie*_tx_data[93]", "ucie*_tx_data[94]", "ucie*_tx_data[95]",
  "ucie*_tx_data[96]", "ucie*_tx_data[97]", "ucie*_tx_data[98]", "ucie*_tx_data[99]",
  "ucie*_tx_data[100]", "ucie*_tx_data[101]", "ucie*_tx_data[102]", "ucie*_tx_data[103]",
  "ucie*_tx_data[104]", "ucie*_tx_data[105]", "ucie*_tx_data[106]", "ucie*_tx_data[107]",
  "ucie*_tx_data[108]", "ucie*_tx_data[109]", "ucie*_tx_data[110]", "ucie*_tx_data[111]",
  "ucie*_tx_data[112]", "ucie*_tx_data[113]", "ucie*_tx_data[114]", "ucie*_tx_data[115]",
  "ucie*_tx_data[116]", "ucie*_tx_data[117]", "ucie*_tx_data[118]", "ucie*_tx_data[119]",
  "ucie*_tx_data[120]", "ucie*_tx_data[121]", "ucie*_tx_data[122]", "ucie*_tx_data[123]",
  "ucie*_tx_data[124]", "ucie*_tx_data[125]", "ucie*_tx_data[126]", "ucie*_tx_data[127]",
  "ucie*_tx_data[128]", "ucie*_tx_data[129]", "ucie*_tx_data[130]", "ucie*_tx_data[131]",
  "ucie*_tx_data[132]", "ucie*_tx_data[133]", "ucie*_tx_data[134]", "ucie*_tx_data[135]",
  "ucie*_tx_data[136]", "ucie*_tx_data[137]", "ucie*_tx_data[138]", "ucie*_tx_data[139]",
  "ucie*_tx_data[140]", "ucie*_tx_data[141]", "ucie*_tx_data[142]", "ucie*_tx_data[143]",
  "ucie*_tx_data[144]", "ucie*_tx_data[145]", "ucie*_tx_data[146]", "ucie*_tx_data[147]",
  "ucie*_tx_data[148]", "ucie*_tx_data[149]", "ucie*_tx_data[150]", "ucie*_tx_data[151]",
  "ucie*_tx_data[152]", "ucie*_tx_data[153]", "ucie*_tx_data[154]", "ucie*_tx_data[155]",
  "ucie*_tx_data[156]", "ucie*_tx_data[157]", "ucie*_tx_data[158]", "ucie*_tx_data[159]",
  "ucie*_tx_data[160]", "ucie*_tx_data[161]", "ucie*_tx_data[162]", "ucie*_tx_data[163]",
  "ucie*_tx_data[164]", "ucie*_tx_data[165]", "ucie*_tx_data[166]", "ucie*_tx_data[167]",
  "ucie*_tx_data[168]", "ucie*_tx_data[169]", "ucie*_tx_data[170]", "ucie*_tx_data[171]",
  "ucie*_tx_data[172]", "ucie*_tx_data[173]", "ucie*_tx_data[174]", "ucie*_tx_data[175]",
  "ucie*_tx_data[176]", "ucie*_tx_data[177]", "ucie*_tx_data[178]", "ucie*_tx_data[179]",
  "ucie*_tx_data[180]", "ucie*_tx_data[181]", "ucie*_tx_data[182]", "ucie*_tx_data[183]",
  "ucie*_tx_data[184]", "ucie*_tx_data[185]", "ucie*_tx_data[186]", "ucie*_tx_data[187]",
  "ucie*_tx_data[188]", "ucie*_tx_data[189]", "ucie*_tx_data[190]", "ucie*_tx_data[191]",
  "ucie*_tx_data[192]", "ucie*_tx_data[193]", "ucie*_tx_data[194]", "ucie*_tx_data[195]",
  "ucie*_tx_data[196]", "ucie*_tx_data[197]", "ucie*_tx_data[198]", "ucie*_tx_data[199]",
  "ucie*_tx_data[200]", "ucie*_tx_data[201]", "ucie*_tx_data[202]", "ucie*_tx_data[203]",
  "ucie*_tx_data[204]", "ucie*_tx_data[205]", "ucie*_tx_data[206]", "ucie*_tx_data[207]",
  "ucie*_tx_data[208]", "ucie*_tx_data[209]", "ucie*_tx_data[210]", "ucie*_tx_data[211]",
  "ucie*_tx_data[212]", "ucie*_tx_data[213]", "ucie*_tx_data[214]", "ucie*_tx_data[215]",
  "ucie*_tx_data[216]", "ucie*_tx_data[217]", "ucie*_tx_data[218]", "ucie*_tx_data[219]",
  "ucie*_tx_data[220]", "ucie*_tx_data[221]", "ucie*_tx_data[222]", "ucie*_tx_data[223]",
  "ucie*_tx_data[224]", "ucie*_tx_data[225]", "ucie*_tx_data[226]", "ucie*_tx_data[227]",
  "ucie*_tx_data[228]", "ucie*_tx_data[229]", "ucie*_tx_data[230]", "ucie*_tx_data[231]",
  "ucie*_tx_data[232]", "ucie*_tx_data[233]", "ucie*_tx_data[234]", "ucie*_tx_data[235]",
  "ucie*_tx_data[236]", "ucie*_tx_data[237]", "ucie*_tx_data[238]", "ucie*_tx_data[239]",
  "ucie*_tx_data[240]", "ucie*_tx_data[241]", "ucie*_tx_data[242]", "ucie*_tx_data[243]",
  "ucie*_tx_data[244]", "ucie*_tx_data[245]", "ucie*_tx_data[246]", "ucie*_tx_data[247]",
  "ucie*_tx_data[248]", "ucie*_tx_data[249]", "ucie*_tx_data[250]", "ucie*_tx_data[251]",
  "ucie*_tx_data[252]", "ucie*_tx_data[253]", "ucie*_tx_data[254]", "ucie*_tx_data[255]"
]
reason = "fixed by the interface: the flit's opcode 4'h1, its zero fields and ARADDR[4:0] of a 32-byte aligned read"

