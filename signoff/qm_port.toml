include = "signoff/qm_port.limits.toml"
design = "designs/qm_port.json"

[files]
synth = "build/synth/qm_port/synth.v"
def = "build/qm_port/results/asap7/qm_port/base/6_final.def"
gds = "build/qm_port/results/asap7/qm_port/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/qm_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_port.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by place after global placement"

# Budgets at the mean clock arrival of the partition's registers.
[[timing.port]]
name = "*"
input_ns = [-0.020, 0.460]
output_ns = [-0.020, 0.512]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "xq_*"
input_ns = [-0.020, 0.614]
output_ns = [-0.020, 0.614]

[[timing.port]]
name = "cfg_*"
input_ns = [-0.020, 0.614]
output_ns = [-0.020, 0.614]

[[timing.port]]
name = "scan_*"
input_ns = [-0.020, 0.614]
output_ns = [-0.020, 0.614]

[[timing.port]]
name = "rst_core_n"
input_ns = [-0.020, 0.614]

[power]
workload = "+test=workload"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the port's registers are 16 bits wide at most, so the upper half of the write data is not read"

[[allow]]
what = "unread_input"
names = ["xq_msg[0]", "xq_msg[1]", "xq_msg[2]", "xq_msg[3]", "xq_msg[4]", "xq_msg[5]", "xq_msg[6]", "xq_msg[7]", "xq_msg[8]", "xq_msg[9]", "xq_msg[10]", "xq_msg[11]", "xq_msg[12]", "xq_msg[13]", "xq_msg[14]", "xq_msg[15]", "xq_msg[16]", "xq_msg[17]", "xq_msg[18]", "xq_msg[19]", "xq_msg[20]", "xq_msg[21]", "xq_msg[22]", "xq_msg[23]", "xq_msg[24]", "xq_msg[33]", "xq_msg[34]", "xq_msg[35]", "xq_msg[36]", "xq_msg[37]", "xq_msg[38]", "xq_msg[58]", "xq_msg[59]"]
reason = "bits 24:0 of a message are zero by its format, bits 38:33 hold a downstream key's third hop, which a port never takes because a three-hop key is not propagated, and bits 59:58 name the port, which the central partition has already used to route the message"
