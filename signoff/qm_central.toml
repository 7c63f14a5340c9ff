include = "signoff/qm_central.limits.toml"
design = "designs/qm_central.json"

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

# The workload run stays a listed miss (its same-output victim phase), and a
# failing run gives no activity, so power is taken from the random-traffic
# run until the workload run passes.
[power]
workload = "test=order,seed=1"
