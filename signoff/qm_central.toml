include = "signoff/qm_central.limits.toml"
design = "designs/qm_central.json"
# The constraint audit reads the central partition's 1.6 MB effective SDC (about 3,000 pins) and
# took 52 minutes of the 60 allowed in run 22; in run 23, with other runs on the machine, it ran out.
patience = 2

[files]
synth = "build/synth/qm_central/synth.v"
def = "build/qm_central/results/asap7/qm_central/base/6_final.def"
gds = "build/qm_central/results/asap7/qm_central/base/6_final.gds"

# memories of the port partitions, which the tile bench holds as RTL
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/qm_central.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_central.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by place after global placement"

# Budgets at the mean clock arrival of the partition's registers.
[[timing.port]]
name = "*"
input_ns = [-0.020, 0.614]
output_ns = [-0.020, 0.614]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[power]
workload = "+test=workload"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the central partition's registers are 10 bits wide at most, so the upper write data is not read"

[[allow]]
what = "unread_input"
names = ["tx0_msg[0]", "tx0_msg[1]", "tx0_msg[2]", "tx0_msg[3]", "tx0_msg[4]", "tx0_msg[5]", "tx0_msg[6]", "tx0_msg[7]", "tx0_msg[8]", "tx0_msg[9]", "tx0_msg[10]", "tx0_msg[11]", "tx0_msg[12]", "tx0_msg[13]", "tx0_msg[14]", "tx0_msg[15]", "tx0_msg[16]", "tx0_msg[17]", "tx0_msg[18]", "tx0_msg[19]", "tx0_msg[20]", "tx0_msg[21]", "tx0_msg[22]", "tx0_msg[23]", "tx0_msg[24]", "tx1_msg[0]", "tx1_msg[1]", "tx1_msg[2]", "tx1_msg[3]", "tx1_msg[4]", "tx1_msg[5]", "tx1_msg[6]", "tx1_msg[7]", "tx1_msg[8]", "tx1_msg[9]", "tx1_msg[10]", "tx1_msg[11]", "tx1_msg[12]", "tx1_msg[13]", "tx1_msg[14]", "tx1_msg[15]", "tx1_msg[16]", "tx1_msg[17]", "tx1_msg[18]", "tx1_msg[19]", "tx1_msg[20]", "tx1_msg[21]", "tx1_msg[22]", "tx1_msg[23]", "tx1_msg[24]", "tx2_msg[0]", "tx2_msg[1]", "tx2_msg[2]", "tx2_msg[3]", "tx2_msg[4]", "tx2_msg[5]", "tx2_msg[6]", "tx2_msg[7]", "tx2_msg[8]", "tx2_msg[9]", "tx2_msg[10]", "tx2_msg[11]", "tx2_msg[12]", "tx2_msg[13]", "tx2_msg[14]", "tx2_msg[15]", "tx2_msg[16]", "tx2_msg[17]", "tx2_msg[18]", "tx2_msg[19]", "tx2_msg[20]", "tx2_msg[21]", "tx2_msg[22]", "tx2_msg[23]", "tx2_msg[24]", "tx3_msg[0]", "tx3_msg[1]", "tx3_msg[2]", "tx3_msg[3]", "tx3_msg[4]", "tx3_msg[5]", "tx3_msg[6]", "tx3_msg[7]", "tx3_msg[8]", "tx3_msg[9]", "tx3_msg[10]", "tx3_msg[11]", "tx3_msg[12]", "tx3_msg[13]", "tx3_msg[14]", "tx3_msg[15]", "tx3_msg[16]", "tx3_msg[17]", "tx3_msg[18]", "tx3_msg[19]", "tx3_msg[20]", "tx3_msg[21]", "tx3_msg[22]", "tx3_msg[23]", "tx3_msg[24]"]
reason = "bits 24:0 of a downstream message are zero by its format and are not stored in the message buffers"
