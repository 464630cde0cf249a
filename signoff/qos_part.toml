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

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = [
  "brk_rpt_bytes[14]", "brk_rpt_bytes[15]",
  "noc_r_resp[0]",
  "reg_rsp_rdata[18]", "reg_rsp_rdata[19]", "reg_rsp_rdata[20]", "reg_rsp_rdata[21]",
  "reg_rsp_rdata[22]", "reg_rsp_rdata[23]", "reg_rsp_rdata[24]", "reg_rsp_rdata[25]",
  "reg_rsp_rdata[26]", "reg_rsp_rdata[27]", "reg_rsp_rdata[28]", "reg_rsp_rdata[29]",
  "reg_rsp_rdata[30]", "reg_rsp_rdata[31]",
  "ucie_tx_data[0]", "ucie_tx_data[1]", "ucie_tx_data[2]", "ucie_tx_data[3]", "ucie_tx_data[12]",
  "ucie_tx_data[13]", "ucie_tx_data[14]", "ucie_tx_data[15]", "ucie_tx_data[21]",
  "ucie_tx_data[22]", "ucie_tx_data[23]", "ucie_tx_data[24]", "ucie_tx_data[25]",
  "ucie_tx_data[26]", "ucie_tx_data[27]", "ucie_tx_data[28]", "ucie_tx_data[29]",
  "ucie_tx_data[30]", "ucie_tx_data[31]", "ucie_tx_data[32]", "ucie_tx_data[33]",
  "ucie_tx_data[34]", "ucie_tx_data[35]", "ucie_tx_data[36]", "ucie_tx_data[80]",
  "ucie_tx_data[81]", "ucie_tx_data[82]", "ucie_tx_data[83]", "ucie_tx_data[84]",
  "ucie_tx_data[85]", "ucie_tx_data[86]", "ucie_tx_data[87]", "ucie_tx_data[88]",
  "ucie_tx_data[89]", "ucie_tx_data[90]", "ucie_tx_data[91]", "ucie_tx_data[92]",
  "ucie_tx_data[93]", "ucie_tx_data[94]", "ucie_tx_data[95]", "ucie_tx_data[96]",
  "ucie_tx_data[97]", "ucie_tx_data[98]", "ucie_tx_data[99]", "ucie_tx_data[100]",
  "ucie_tx_data[101]", "ucie_tx_data[102]", "ucie_tx_data[103]", "ucie_tx_data[104]",
  "ucie_tx_data[105]", "ucie_tx_data[106]", "ucie_tx_data[107]", "ucie_tx_data[108]",
  "ucie_tx_data[109]", "ucie_tx_data[110]", "ucie_tx_data[111]", "ucie_tx_data[112]",
  "ucie_tx_data[113]", "ucie_tx_data[114]", "ucie_tx_data[115]", "ucie_tx_data[116]",
  "ucie_tx_data[117]", "ucie_tx_data[118]", "ucie_tx_data[119]", "ucie_tx_data[120]",
  "ucie_tx_data[121]", "ucie_tx_data[122]", "ucie_tx_data[123]", "ucie_tx_data[124]",
  "ucie_tx_data[125]", "ucie_tx_data[126]", "ucie_tx_data[127]", "ucie_tx_data[128]",
  "ucie_tx_data[129]", "ucie_tx_data[130]", "ucie_tx_data[131]", "ucie_tx_data[132]",
  "ucie_tx_data[133]", "ucie_tx_data[134]", "ucie_tx_data[135]", "ucie_tx_data[136]",
  "ucie_tx_data[137]", "ucie_tx_data[138]", "ucie_tx_data[139]", "ucie_tx_data[140]",
  "ucie_tx_data[141]", "ucie_tx_data[142]", "ucie_tx_data[143]", "ucie_tx_data[144]",
  "ucie_tx_data[145]", "ucie_tx_data[146]", "ucie_tx_data[147]", "ucie_tx_data[148]",
  "ucie_tx_data[149]", "ucie_tx_data[150]", "ucie_tx_data[151]", "ucie_tx_data[152]",
  "ucie_tx_data[153]", "ucie_tx_data[154]", "ucie_tx_data[155]", "ucie_tx_data[156]",
  "ucie_tx_data[157]", "ucie_tx_data[158]", "ucie_tx_data[159]", "ucie_tx_data[160]",
  "ucie_tx_data[161]", "ucie_tx_data[162]", "ucie_tx_data[163]", "ucie_tx_data[164]",
  "ucie_tx_data[165]", "ucie_tx_data[166]", "ucie_tx_data[167]", "ucie_tx_data[168]",
  "ucie_tx_data[169]", "ucie_tx_data[170]", "ucie_tx_data[171]", "ucie_tx_data[172]",
  "ucie_tx_data[173]", "ucie_tx_data[174]", "ucie_tx_data[175]", "ucie_tx_data[176]",
  "ucie_tx_data[177]", "ucie_tx_data[178]", "ucie_tx_data[179]", "ucie_tx_data[180]",
  "ucie_tx_data[181]", "ucie_tx_data[182]", "ucie_tx_data[183]", "ucie_tx_data[184]",
  "ucie_tx_data[185]", "ucie_tx_data[186]", "ucie_tx_data[187]", "ucie_tx_data[188]",
  "ucie_tx_data[189]", "ucie_tx_data[190]", "ucie_tx_data[191]", "ucie_tx_data[192]",
  "ucie_tx_data[193]", "ucie_tx_data[194]", "ucie_tx_data[195]", "ucie_tx_data[196]",
  "ucie_tx_data[197]", "ucie_tx_data[198]", "ucie_tx_data[199]", "ucie_tx_data[200]",
  "ucie_tx_data[201]", "ucie_tx_data[202]", "ucie_tx_data[203]", "ucie_tx_data[204]",
  "ucie_tx_data[205]", "ucie_tx_data[206]", "ucie_tx_data[207]", "ucie_tx_data[208]",
  "ucie_tx_data[209]", "ucie_tx_data[210]", "ucie_tx_data[211]", "ucie_tx_data[212]",
  "ucie_tx_data[213]", "ucie_tx_data[214]", "ucie_tx_data[215]", "ucie_tx_data[216]",
  "ucie_tx_data[217]", "ucie_tx_data[218]", "ucie_tx_data[219]", "ucie_tx_data[220]",
  "ucie_tx_data[221]", "ucie_tx_data[222]", "ucie_tx_data[223]", "ucie_tx_data[224]",
  "ucie_tx_data[225]", "ucie_tx_data[226]", "ucie_tx_data[227]", "ucie_tx_data[228]",
  "ucie_tx_data[229]", "ucie_tx_data[230]", "ucie_tx_data[231]", "ucie_tx_data[232]",
  "ucie_tx_data[233]", "ucie_tx_data[234]", "ucie_tx_data[235]", "ucie_tx_data[236]",
  "ucie_tx_data[237]", "ucie_tx_data[238]", "ucie_tx_data[239]", "ucie_tx_data[240]",
  "ucie_tx_data[241]", "ucie_tx_data[242]", "ucie_tx_data[243]", "ucie_tx_data[244]",
  "ucie_tx_data[245]", "ucie_tx_data[246]", "ucie_tx_data[247]", "ucie_tx_data[248]",
  "ucie_tx_data[249]", "ucie_tx_data[250]", "ucie_tx_data[251]", "ucie_tx_data[252]",
  "ucie_tx_data[253]", "ucie_tx_data[254]", "ucie_tx_data[255]"
]
reason = "fixed by the interface: the flit's opcode 4'h1, its zero fields and ARADDR[4:0] of a 32-byte aligned read, register read data above bit 17, byte reports above bit 13 and RRESP bit 0, which OKAY and SLVERR leave at 0"
