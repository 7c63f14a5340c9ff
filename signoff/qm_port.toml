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

# The workload run stays a listed miss (its same-output victim phase), and a
# failing run gives no activity, so power is taken from the random-traffic
# run until the workload run passes.
[power]
workload = "test=order,seed=1"
