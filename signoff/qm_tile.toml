include = "signoff/qm_tile.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/qm_tile/1_synth.v"
def = "build/qm_tile/6_eco.def"
gds = "build/qm_tile/6_eco.gds"

# PORTS
# The locked budgets cover the functional mode. Scan ports and the shift mode are bounded here
# by the tightest functional budget, and every port gets the SDC's driver and load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# HARDENED PARTITIONS
[[macro]]
name = "qm_port"
lef = "build/qm_port/views/qm_port.lef"
gds = "build/qm_port/results/asap7/qm_port/base/6_final.gds"
lib = { slow = "build/qm_port/views/qm_port_SS.lib", typical = "build/qm_port/views/qm_port_TT.lib", fast = "build/qm_port/views/qm_port_FF.lib" }

[[macro]]
name = "qm_central"
lef = "build/qm_central/views/qm_central.lef"
gds = "build/qm_central/results/asap7/qm_central/base/6_final.gds"
lib = { slow = "build/qm_central/views/qm_central_SS.lib", typical = "build/qm_central/views/qm_central_TT.lib", fast = "build/qm_central/views/qm_central_FF.lib" }

# memories inside the port partition
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_tile.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after placement, and the partitions' chains pass through the top"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_config_bus.acknowledge_level"]
reason = "request and acknowledge levels of the register port handshake, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_wdata", "u_config_bus.held_rdata"]
reason = "held for the whole handshake and captured only after the synchronized request or acknowledge level changes"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through the reset synchronizer of its own clock domain"

# POWER
[power]
mode = "func"
workload = "+test=workload"
sources.VDD = [["M9", 26.200, 17.000], ["M9", 26.200, 19.000], ["M9", 26.200, 21.000], ["M9", 26.200, 23.000], ["M9", 26.200, 25.000], ["M9", 26.200, 27.000], ["M9", 26.200, 29.000], ["M9", 26.200, 31.000], ["M9", 26.200, 33.000], ["M9", 26.200, 67.000], ["M9", 26.200, 69.000], ["M9", 26.200, 71.000], ["M9", 26.200, 73.000], ["M9", 26.200, 75.000], ["M9", 26.200, 77.000], ["M9", 26.200, 79.000], ["M9", 26.200, 81.000], ["M9", 26.200, 83.000], ["M9", 26.200, 117.000], ["M9", 26.200, 119.000], ["M9", 26.200, 121.000], ["M9", 26.200, 123.000], ["M9", 26.200, 125.000], ["M9", 26.200, 127.000], ["M9", 26.200, 129.000], ["M9", 26.200, 131.000], ["M9", 26.200, 133.000], ["M9", 26.200, 167.000], ["M9", 26.200, 169.000], ["M9", 26.200, 171.000], ["M9", 26.200, 173.000], ["M9", 26.200, 175.000], ["M9", 26.200, 177.000], ["M9", 26.200, 179.000], ["M9", 26.200, 181.000], ["M9", 26.200, 183.000], ["M9", 26.200, 217.000], ["M9", 26.200, 219.000], ["M9", 26.200, 221.000], ["M9", 26.200, 223.000], ["M9", 26.200, 225.000], ["M9", 26.200, 227.000], ["M9", 26.200, 229.000], ["M9", 26.200, 231.000], ["M9", 26.200, 233.000], ["M9", 26.200, 267.000], ["M9", 26.200, 269.000], ["M9", 26.200, 271.000], ["M9", 26.200, 273.000], ["M9", 26.200, 275.000], ["M9", 26.200, 277.000], ["M9", 26.200, 279.000], ["M9", 26.200, 281.000], ["M9", 26.200, 283.000], ["M9", 26.200, 317.000], ["M9", 26.200, 319.000], ["M9", 26.200, 321.000], ["M9", 26.200, 323.000], ["M9", 26.200, 325.000], ["M9", 26.200, 327.000], ["M9", 26.200, 329.000], ["M9", 26.200, 331.000], ["M9", 26.200, 333.000], ["M9", 26.200, 367.000], ["M9", 26.200, 369.000], ["M9", 26.200, 371.000], ["M9", 26.200, 373.000], ["M9", 26.200, 375.000], ["M9", 26.200, 377.000], ["M9", 26.200, 379.000], ["M9", 26.200, 381.000], ["M9", 26.200, 383.000], ["M9", 76.200, 17.000], ["M9", 76.200, 19.000], ["M9", 76.200, 21.000], ["M9", 76.200, 23.000], ["M9", 76.200, 25.000], ["M9", 76.200, 27.000], ["M9", 76.200, 29.000], ["M9", 76.200, 31.000], ["M9", 76.200, 33.000], ["M9", 76.200, 67.000], ["M9", 76.200, 69.000], ["M9", 76.200, 71.000], ["M9", 76.200, 73.000], ["M9", 76.200, 75.000], ["M9", 76.200, 77.000], ["M9", 76.200, 79.000], ["M9", 76.200, 81.000], ["M9", 76.200, 83.000], ["M9", 76.200, 117.000], ["M9", 76.200, 119.000], ["M9", 76.200, 121.000], ["M9", 76.200, 123.000], ["M9", 76.200, 125.000], ["M9", 76.200, 127.000], ["M9", 76.200, 129.000], ["M9", 76.200, 131.000], ["M9", 76.200, 133.000], ["M9", 76.200, 167.000], ["M9", 76.200, 169.000], ["M9", 76.200, 171.000], ["M9", 76.200, 173.000], ["M9", 76.200, 175.000], ["M9", 76.200, 177.000], ["M9", 76.200, 179.000], ["M9", 76.200, 181.000], ["M9", 76.200, 183.000], ["M9", 76.200, 217.000], ["M9", 76.200, 219.000], ["M9", 76.200, 221.000], ["M9", 76.200, 223.000], ["M9", 76.200, 225.000], ["M9", 76.200, 227.000], ["M9", 76.200, 229.000], ["M9", 76.200, 231.000], ["M9", 76.200, 233.000], ["M9", 76.200, 267.000], ["M9", 76.200, 269.000], ["M9", 76.200, 271.000], ["M9", 76.200, 273.000], ["M9", 76.200, 275.000], ["M9", 76.200, 277.000], ["M9", 76.200, 279.000], ["M9", 76.200, 281.000], ["M9", 76.200, 283.000], ["M9", 76.200, 317.000], ["M9", 76.200, 319.000], ["M9", 76.200, 321.000], ["M9", 76.200, 323.000], ["M9", 76.200, 325.000], ["M9", 76.200, 327.000], ["M9", 76.200, 329.000], ["M9", 76.200, 331.000], ["M9", 76.200, 333.000], ["M9", 76.200, 367.000], ["M9", 76.200, 369.000], ["M9", 76.200, 371.000], ["M9", 76.200, 373.000], ["M9", 76.200, 375.000], ["M9", 76.200, 377.000], ["M9", 76.200, 379.000], ["M9", 76.200, 381.000], ["M9", 76.200, 383.000], ["M9", 126.200, 17.000], ["M9", 126.200, 19.000], ["M9", 126.200, 21.000], ["M9", 126.200, 23.000], ["M9", 126.200, 25.000], ["M9", 126.200, 27.000], ["M9", 126.200, 29.000], ["M9", 126.200, 31.000], ["M9", 126.200, 33.000], ["M9", 126.200, 67.000], ["M9", 126.200, 69.000], ["M9", 126.200, 71.000], ["M9", 126.200, 73.000], ["M9", 126.200, 75.000], ["M9", 126.200, 77.000], ["M9", 126.200, 79.000], ["M9", 126.200, 81.000], ["M9", 126.200, 83.000], ["M9", 126.200, 117.000], ["M9", 126.200, 119.000], ["M9", 126.200, 121.000], ["M9", 126.200, 123.000], ["M9", 126.200, 125.000], ["M9", 126.200, 127.000], ["M9", 126.200, 129.000], ["M9", 126.200, 131.000], ["M9", 126.200, 133.000], ["M9", 126.200, 167.000], ["M9", 126.200, 169.000], ["M9", 126.200, 171.000], ["M9", 126.200, 173.000], ["M9", 126.200, 175.000], ["M9", 126.200, 177.000], ["M9", 126.200, 179.000], ["M9", 126.200, 181.000], ["M9", 126.200, 183.000], ["M9", 126.200, 217.000], ["M9", 126.200, 219.000], ["M9", 126.200, 221.000], ["M9", 126.200, 223.000], ["M9", 126.200, 225.000], ["M9", 126.200, 227.000], ["M9", 126.200, 229.000], ["M9", 126.200, 231.000], ["M9", 126.200, 233.000], ["M9", 126.200, 267.000], ["M9", 126.200, 269.000], ["M9", 126.200, 271.000], ["M9", 126.200, 273.000], ["M9", 126.200, 275.000], ["M9", 126.200, 277.000], ["M9", 126.200, 279.000], ["M9", 126.200, 281.000], ["M9", 126.200, 283.000], ["M9", 126.200, 317.000], ["M9", 126.200, 319.000], ["M9", 126.200, 321.000], ["M9", 126.200, 323.000], ["M9", 126.200, 325.000], ["M9", 126.200, 327.000], ["M9", 126.200, 329.000], ["M9", 126.200, 331.000], ["M9", 126.200, 333.000], ["M9", 126.200, 367.000], ["M9", 126.200, 369.000], ["M9", 126.200, 371.000], ["M9", 126.200, 373.000], ["M9", 126.200, 375.000], ["M9", 126.200, 377.000], ["M9", 126.200, 379.000], ["M9", 126.200, 381.000], ["M9", 126.200, 383.000], ["M9", 176.200, 17.000], ["M9", 176.200, 19.000], ["M9", 176.200, 21.000], ["M9", 176.200, 23.000], ["M9", 176.200, 25.000], ["M9", 176.200, 27.000], ["M9", 176.200, 29.000], ["M9", 176.200, 31.000], ["M9", 176.200, 33.000], ["M9", 176.200, 67.000], ["M9", 176.200, 69.000], ["M9", 176.200, 71.000], ["M9", 176.200, 73.000], ["M9", 176.200, 75.000], ["M9", 176.200, 77.000], ["M9", 176.200, 79.000], ["M9", 176.200, 81.000], ["M9", 176.200, 83.000], ["M9", 176.200, 117.000], ["M9", 176.200, 119.000], ["M9", 176.200, 121.000], ["M9", 176.200, 123.000], ["M9", 176.200, 125.000], ["M9", 176.200, 127.000], ["M9", 176.200, 129.000], ["M9", 176.200, 131.000], ["M9", 176.200, 133.000], ["M9", 176.200, 167.000], ["M9", 176.200, 169.000], ["M9", 176.200, 171.000], ["M9", 176.200, 173.000], ["M9", 176.200, 175.000], ["M9", 176.200, 177.000], ["M9", 176.200, 179.000], ["M9", 176.200, 181.000], ["M9", 176.200, 183.000], ["M9", 176.200, 217.000], ["M9", 176.200, 219.000], ["M9", 176.200, 221.000], ["M9", 176.200, 223.000], ["M9", 176.200, 225.000], ["M9", 176.200, 227.000], ["M9", 176.200, 229.000], ["M9", 176.200, 231.000], ["M9", 176.200, 233.000], ["M9", 176.200, 267.000], ["M9", 176.200, 269.000], ["M9", 176.200, 271.000], ["M9", 176.200, 273.000], ["M9", 176.200, 275.000], ["M9", 176.200, 277.000], ["M9", 176.200, 279.000], ["M9", 176.200, 281.000], ["M9", 176.200, 283.000], ["M9", 176.200, 317.000], ["M9", 176.200, 319.000], ["M9", 176.200, 321.000], ["M9", 176.200, 323.000], ["M9", 176.200, 325.000], ["M9", 176.200, 327.000], ["M9", 176.200, 329.000], ["M9", 176.200, 331.000], ["M9", 176.200, 333.000], ["M9", 176.200, 367.000], ["M9", 176.200, 369.000], ["M9", 176.200, 371.000], ["M9", 176.200, 373.000], ["M9", 176.200, 375.000], ["M9", 176.200, 377.000], ["M9", 176.200, 379.000], ["M9", 176.200, 381.000], ["M9", 176.200, 383.000], ["M9", 226.200, 17.000], ["M9", 226.200, 19.000], ["M9", 226.200, 21.000], ["M9", 226.200, 23.000], ["M9", 226.200, 25.000], ["M9", 226.200, 27.000], ["M9", 226.200, 29.000], ["M9", 226.200, 31.000], ["M9", 226.200, 33.000], ["M9", 226.200, 67.000], ["M9", 226.200, 69.000], ["M9", 226.200, 71.000], ["M9", 226.200, 73.000], ["M9", 226.200, 75.000], ["M9", 226.200, 77.000], ["M9", 226.200, 79.000], ["M9", 226.200, 81.000], ["M9", 226.200, 83.000], ["M9", 226.200, 117.000], ["M9", 226.200, 119.000], ["M9", 226.200, 121.000], ["M9", 226.200, 123.000], ["M9", 226.200, 125.000], ["M9", 226.200, 127.000], ["M9", 226.200, 129.000], ["M9", 226.200, 131.000], ["M9", 226.200, 133.000], ["M9", 226.200, 167.000], ["M9", 226.200, 169.000], ["M9", 226.200, 171.000], ["M9", 226.200, 173.000], ["M9", 226.200, 175.000], ["M9", 226.200, 177.000], ["M9", 226.200, 179.000], ["M9", 226.200, 181.000], ["M9", 226.200, 183.000], ["M9", 226.200, 217.000], ["M9", 226.200, 219.000], ["M9", 226.200, 221.000], ["M9", 226.200, 223.000], ["M9", 226.200, 225.000], ["M9", 226.200, 227.000], ["M9", 226.200, 229.000], ["M9", 226.200, 231.000], ["M9", 226.200, 233.000], ["M9", 226.200, 267.000], ["M9", 226.200, 269.000], ["M9", 226.200, 271.000], ["M9", 226.200, 273.000], ["M9", 226.200, 275.000], ["M9", 226.200, 277.000], ["M9", 226.200, 279.000], ["M9", 226.200, 281.000], ["M9", 226.200, 283.000], ["M9", 226.200, 317.000], ["M9", 226.200, 319.000], ["M9", 226.200, 321.000], ["M9", 226.200, 323.000], ["M9", 226.200, 325.000], ["M9", 226.200, 327.000], ["M9", 226.200, 329.000], ["M9", 226.200, 331.000], ["M9", 226.200, 333.000], ["M9", 226.200, 367.000], ["M9", 226.200, 369.000], ["M9", 226.200, 371.000], ["M9", 226.200, 373.000], ["M9", 226.200, 375.000], ["M9", 226.200, 377.000], ["M9", 226.200, 379.000], ["M9", 226.200, 381.000], ["M9", 226.200, 383.000], ["M9", 276.200, 17.000], ["M9", 276.200, 19.000], ["M9", 276.200, 21.000], ["M9", 276.200, 23.000], ["M9", 276.200, 25.000], ["M9", 276.200, 27.000], ["M9", 276.200, 29.000], ["M9", 276.200, 31.000], ["M9", 276.200, 33.000], ["M9", 276.200, 67.000], ["M9", 276.200, 69.000], ["M9", 276.200, 71.000], ["M9", 276.200, 73.000], ["M9", 276.200, 75.000], ["M9", 276.200, 77.000], ["M9", 276.200, 79.000], ["M9", 276.200, 81.000], ["M9", 276.200, 83.000], ["M9", 276.200, 117.000], ["M9", 276.200, 119.000], ["M9", 276.200, 121.000], ["M9", 276.200, 123.000], ["M9", 276.200, 125.000], ["M9", 276.200, 127.000], ["M9", 276.200, 129.000], ["M9", 276.200, 131.000], ["M9", 276.200, 133.000], ["M9", 276.200, 167.000], ["M9", 276.200, 169.000], ["M9", 276.200, 171.000], ["M9", 276.200, 173.000], ["M9", 276.200, 175.000], ["M9", 276.200, 177.000], ["M9", 276.200, 179.000], ["M9", 276.200, 181.000], ["M9", 276.200, 183.000], ["M9", 276.200, 217.000], ["M9", 276.200, 219.000], ["M9", 276.200, 221.000], ["M9", 276.200, 223.000], ["M9", 276.200, 225.000], ["M9", 276.200, 227.000], ["M9", 276.200, 229.000], ["M9", 276.200, 231.000], ["M9", 276.200, 233.000], ["M9", 276.200, 267.000], ["M9", 276.200, 269.000], ["M9", 276.200, 271.000], ["M9", 276.200, 273.000], ["M9", 276.200, 275.000], ["M9", 276.200, 277.000], ["M9", 276.200, 279.000], ["M9", 276.200, 281.000], ["M9", 276.200, 283.000], ["M9", 276.200, 317.000], ["M9", 276.200, 319.000], ["M9", 276.200, 321.000], ["M9", 276.200, 323.000], ["M9", 276.200, 325.000], ["M9", 276.200, 327.000], ["M9", 276.200, 329.000], ["M9", 276.200, 331.000], ["M9", 276.200, 333.000], ["M9", 276.200, 367.000], ["M9", 276.200, 369.000], ["M9", 276.200, 371.000], ["M9", 276.200, 373.000], ["M9", 276.200, 375.000], ["M9", 276.200, 377.000], ["M9", 276.200, 379.000], ["M9", 276.200, 381.000], ["M9", 276.200, 383.000], ["M9", 326.200, 17.000], ["M9", 326.200, 19.000], ["M9", 326.200, 21.000], ["M9", 326.200, 23.000], ["M9", 326.200, 25.000], ["M9", 326.200, 27.000], ["M9", 326.200, 29.000], ["M9", 326.200, 31.000], ["M9", 326.200, 33.000], ["M9", 326.200, 67.000], ["M9", 326.200, 69.000], ["M9", 326.200, 71.000], ["M9", 326.200, 73.000], ["M9", 326.200, 75.000], ["M9", 326.200, 77.000], ["M9", 326.200, 79.000], ["M9", 326.200, 81.000], ["M9", 326.200, 83.000], ["M9", 326.200, 117.000], ["M9", 326.200, 119.000], ["M9", 326.200, 121.000], ["M9", 326.200, 123.000], ["M9", 326.200, 125.000], ["M9", 326.200, 127.000], ["M9", 326.200, 129.000], ["M9", 326.200, 131.000], ["M9", 326.200, 133.000], ["M9", 326.200, 167.000], ["M9", 326.200, 169.000], ["M9", 326.200, 171.000], ["M9", 326.200, 173.000], ["M9", 326.200, 175.000], ["M9", 326.200, 177.000], ["M9", 326.200, 179.000], ["M9", 326.200, 181.000], ["M9", 326.200, 183.000], ["M9", 326.200, 217.000], ["M9", 326.200, 219.000], ["M9", 326.200, 221.000], ["M9", 326.200, 223.000], ["M9", 326.200, 225.000], ["M9", 326.200, 227.000], ["M9", 326.200, 229.000], ["M9", 326.200, 231.000], ["M9", 326.200, 233.000], ["M9", 326.200, 267.000], ["M9", 326.200, 269.000], ["M9", 326.200, 271.000], ["M9", 326.200, 273.000], ["M9", 326.200, 275.000], ["M9", 326.200, 277.000], ["M9", 326.200, 279.000], ["M9", 326.200, 281.000], ["M9", 326.200, 283.000], ["M9", 326.200, 317.000], ["M9", 326.200, 319.000], ["M9", 326.200, 321.000], ["M9", 326.200, 323.000], ["M9", 326.200, 325.000], ["M9", 326.200, 327.000], ["M9", 326.200, 329.000], ["M9", 326.200, 331.000], ["M9", 326.200, 333.000], ["M9", 326.200, 367.000], ["M9", 326.200, 369.000], ["M9", 326.200, 371.000], ["M9", 326.200, 373.000], ["M9", 326.200, 375.000], ["M9", 326.200, 377.000], ["M9", 326.200, 379.000], ["M9", 326.200, 381.000], ["M9", 326.200, 383.000], ["M9", 376.200, 17.000], ["M9", 376.200, 19.000], ["M9", 376.200, 21.000], ["M9", 376.200, 23.000], ["M9", 376.200, 25.000], ["M9", 376.200, 27.000], ["M9", 376.200, 29.000], ["M9", 376.200, 31.000], ["M9", 376.200, 33.000], ["M9", 376.200, 67.000], ["M9", 376.200, 69.000], ["M9", 376.200, 71.000], ["M9", 376.200, 73.000], ["M9", 376.200, 75.000], ["M9", 376.200, 77.000], ["M9", 376.200, 79.000], ["M9", 376.200, 81.000], ["M9", 376.200, 83.000], ["M9", 376.200, 117.000], ["M9", 376.200, 119.000], ["M9", 376.200, 121.000], ["M9", 376.200, 123.000], ["M9", 376.200, 125.000], ["M9", 376.200, 127.000], ["M9", 376.200, 129.000], ["M9", 376.200, 131.000], ["M9", 376.200, 133.000], ["M9", 376.200, 167.000], ["M9", 376.200, 169.000], ["M9", 376.200, 171.000], ["M9", 376.200, 173.000], ["M9", 376.200, 175.000], ["M9", 376.200, 177.000], ["M9", 376.200, 179.000], ["M9", 376.200, 181.000], ["M9", 376.200, 183.000], ["M9", 376.200, 217.000], ["M9", 376.200, 219.000], ["M9", 376.200, 221.000], ["M9", 376.200, 223.000], ["M9", 376.200, 225.000], ["M9", 376.200, 227.000], ["M9", 376.200, 229.000], ["M9", 376.200, 231.000], ["M9", 376.200, 233.000], ["M9", 376.200, 267.000], ["M9", 376.200, 269.000], ["M9", 376.200, 271.000], ["M9", 376.200, 273.000], ["M9", 376.200, 275.000], ["M9", 376.200, 277.000], ["M9", 376.200, 279.000], ["M9", 376.200, 281.000], ["M9", 376.200, 283.000], ["M9", 376.200, 317.000], ["M9", 376.200, 319.000], ["M9", 376.200, 321.000], ["M9", 376.200, 323.000], ["M9", 376.200, 325.000], ["M9", 376.200, 327.000], ["M9", 376.200, 329.000], ["M9", 376.200, 331.000], ["M9", 376.200, 333.000], ["M9", 376.200, 367.000], ["M9", 376.200, 369.000], ["M9", 376.200, 371.000], ["M9", 376.200, 373.000], ["M9", 376.200, 375.000], ["M9", 376.200, 377.000], ["M9", 376.200, 379.000], ["M9", 376.200, 381.000], ["M9", 376.200, 383.000]]
sources.VSS = [["M9", 47.200, 42.000], ["M9", 47.200, 44.000], ["M9", 47.200, 46.000], ["M9", 47.200, 48.000], ["M9", 47.200, 50.000], ["M9", 47.200, 52.000], ["M9", 47.200, 54.000], ["M9", 47.200, 56.000], ["M9", 47.200, 58.000], ["M9", 47.200, 92.000], ["M9", 47.200, 94.000], ["M9", 47.200, 96.000], ["M9", 47.200, 98.000], ["M9", 47.200, 100.000], ["M9", 47.200, 102.000], ["M9", 47.200, 104.000], ["M9", 47.200, 106.000], ["M9", 47.200, 108.000], ["M9", 47.200, 142.000], ["M9", 47.200, 144.000], ["M9", 47.200, 146.000], ["M9", 47.200, 148.000], ["M9", 47.200, 150.000], ["M9", 47.200, 152.000], ["M9", 47.200, 154.000], ["M9", 47.200, 156.000], ["M9", 47.200, 158.000], ["M9", 47.200, 192.000], ["M9", 47.200, 194.000], ["M9", 47.200, 196.000], ["M9", 47.200, 198.000], ["M9", 47.200, 200.000], ["M9", 47.200, 202.000], ["M9", 47.200, 204.000], ["M9", 47.200, 206.000], ["M9", 47.200, 208.000], ["M9", 47.200, 242.000], ["M9", 47.200, 244.000], ["M9", 47.200, 246.000], ["M9", 47.200, 248.000], ["M9", 47.200, 250.000], ["M9", 47.200, 252.000], ["M9", 47.200, 254.000], ["M9", 47.200, 256.000], ["M9", 47.200, 258.000], ["M9", 47.200, 292.000], ["M9", 47.200, 294.000], ["M9", 47.200, 296.000], ["M9", 47.200, 298.000], ["M9", 47.200, 300.000], ["M9", 47.200, 302.000], ["M9", 47.200, 304.000], ["M9", 47.200, 306.000], ["M9", 47.200, 308.000], ["M9", 47.200, 342.000], ["M9", 47.200, 344.000], ["M9", 47.200, 346.000], ["M9", 47.200, 348.000], ["M9", 47.200, 350.000], ["M9", 47.200, 352.000], ["M9", 47.200, 354.000], ["M9", 47.200, 356.000], ["M9", 47.200, 358.000], ["M9", 47.200, 392.000], ["M9", 97.200, 42.000], ["M9", 97.200, 44.000], ["M9", 97.200, 46.000], ["M9", 97.200, 48.000], ["M9", 97.200, 50.000], ["M9", 97.200, 52.000], ["M9", 97.200, 54.000], ["M9", 97.200, 56.000], ["M9", 97.200, 58.000], ["M9", 97.200, 92.000], ["M9", 97.200, 94.000], ["M9", 97.200, 96.000], ["M9", 97.200, 98.000], ["M9", 97.200, 100.000], ["M9", 97.200, 102.000], ["M9", 97.200, 104.000], ["M9", 97.200, 106.000], ["M9", 97.200, 108.000], ["M9", 97.200, 142.000], ["M9", 97.200, 144.000], ["M9", 97.200, 146.000], ["M9", 97.200, 148.000], ["M9", 97.200, 150.000], ["M9", 97.200, 152.000], ["M9", 97.200, 154.000], ["M9", 97.200, 156.000], ["M9", 97.200, 158.000], ["M9", 97.200, 192.000], ["M9", 97.200, 194.000], ["M9", 97.200, 196.000], ["M9", 97.200, 198.000], ["M9", 97.200, 200.000], ["M9", 97.200, 202.000], ["M9", 97.200, 204.000], ["M9", 97.200, 206.000], ["M9", 97.200, 208.000], ["M9", 97.200, 242.000], ["M9", 97.200, 244.000], ["M9", 97.200, 246.000], ["M9", 97.200, 248.000], ["M9", 97.200, 250.000], ["M9", 97.200, 252.000], ["M9", 97.200, 254.000], ["M9", 97.200, 256.000], ["M9", 97.200, 258.000], ["M9", 97.200, 292.000], ["M9", 97.200, 294.000], ["M9", 97.200, 296.000], ["M9", 97.200, 298.000], ["M9", 97.200, 300.000], ["M9", 97.200, 302.000], ["M9", 97.200, 304.000], ["M9", 97.200, 306.000], ["M9", 97.200, 308.000], ["M9", 97.200, 342.000], ["M9", 97.200, 344.000], ["M9", 97.200, 346.000], ["M9", 97.200, 348.000], ["M9", 97.200, 350.000], ["M9", 97.200, 352.000], ["M9", 97.200, 354.000], ["M9", 97.200, 356.000], ["M9", 97.200, 358.000], ["M9", 97.200, 392.000], ["M9", 147.200, 42.000], ["M9", 147.200, 44.000], ["M9", 147.200, 46.000], ["M9", 147.200, 48.000], ["M9", 147.200, 50.000], ["M9", 147.200, 52.000], ["M9", 147.200, 54.000], ["M9", 147.200, 56.000], ["M9", 147.200, 58.000], ["M9", 147.200, 92.000], ["M9", 147.200, 94.000], ["M9", 147.200, 96.000], ["M9", 147.200, 98.000], ["M9", 147.200, 100.000], ["M9", 147.200, 102.000], ["M9", 147.200, 104.000], ["M9", 147.200, 106.000], ["M9", 147.200, 108.000], ["M9", 147.200, 142.000], ["M9", 147.200, 144.000], ["M9", 147.200, 146.000], ["M9", 147.200, 148.000], ["M9", 147.200, 150.000], ["M9", 147.200, 152.000], ["M9", 147.200, 154.000], ["M9", 147.200, 156.000], ["M9", 147.200, 158.000], ["M9", 147.200, 192.000], ["M9", 147.200, 194.000], ["M9", 147.200, 196.000], ["M9", 147.200, 198.000], ["M9", 147.200, 200.000], ["M9", 147.200, 202.000], ["M9", 147.200, 204.000], ["M9", 147.200, 206.000], ["M9", 147.200, 208.000], ["M9", 147.200, 242.000], ["M9", 147.200, 244.000], ["M9", 147.200, 246.000], ["M9", 147.200, 248.000], ["M9", 147.200, 250.000], ["M9", 147.200, 252.000], ["M9", 147.200, 254.000], ["M9", 147.200, 256.000], ["M9", 147.200, 258.000], ["M9", 147.200, 292.000], ["M9", 147.200, 294.000], ["M9", 147.200, 296.000], ["M9", 147.200, 298.000], ["M9", 147.200, 300.000], ["M9", 147.200, 302.000], ["M9", 147.200, 304.000], ["M9", 147.200, 306.000], ["M9", 147.200, 308.000], ["M9", 147.200, 342.000], ["M9", 147.200, 344.000], ["M9", 147.200, 346.000], ["M9", 147.200, 348.000], ["M9", 147.200, 350.000], ["M9", 147.200, 352.000], ["M9", 147.200, 354.000], ["M9", 147.200, 356.000], ["M9", 147.200, 358.000], ["M9", 147.200, 392.000], ["M9", 197.200, 42.000], ["M9", 197.200, 44.000], ["M9", 197.200, 46.000], ["M9", 197.200, 48.000], ["M9", 197.200, 50.000], ["M9", 197.200, 52.000], ["M9", 197.200, 54.000], ["M9", 197.200, 56.000], ["M9", 197.200, 58.000], ["M9", 197.200, 92.000], ["M9", 197.200, 94.000], ["M9", 197.200, 96.000], ["M9", 197.200, 98.000], ["M9", 197.200, 100.000], ["M9", 197.200, 102.000], ["M9", 197.200, 104.000], ["M9", 197.200, 106.000], ["M9", 197.200, 108.000], ["M9", 197.200, 142.000], ["M9", 197.200, 144.000], ["M9", 197.200, 146.000], ["M9", 197.200, 148.000], ["M9", 197.200, 150.000], ["M9", 197.200, 152.000], ["M9", 197.200, 154.000], ["M9", 197.200, 156.000], ["M9", 197.200, 158.000], ["M9", 197.200, 192.000], ["M9", 197.200, 194.000], ["M9", 197.200, 196.000], ["M9", 197.200, 198.000], ["M9", 197.200, 200.000], ["M9", 197.200, 202.000], ["M9", 197.200, 204.000], ["M9", 197.200, 206.000], ["M9", 197.200, 208.000], ["M9", 197.200, 242.000], ["M9", 197.200, 244.000], ["M9", 197.200, 246.000], ["M9", 197.200, 248.000], ["M9", 197.200, 250.000], ["M9", 197.200, 252.000], ["M9", 197.200, 254.000], ["M9", 197.200, 256.000], ["M9", 197.200, 258.000], ["M9", 197.200, 292.000], ["M9", 197.200, 294.000], ["M9", 197.200, 296.000], ["M9", 197.200, 298.000], ["M9", 197.200, 300.000], ["M9", 197.200, 302.000], ["M9", 197.200, 304.000], ["M9", 197.200, 306.000], ["M9", 197.200, 308.000], ["M9", 197.200, 342.000], ["M9", 197.200, 344.000], ["M9", 197.200, 346.000], ["M9", 197.200, 348.000], ["M9", 197.200, 350.000], ["M9", 197.200, 352.000], ["M9", 197.200, 354.000], ["M9", 197.200, 356.000], ["M9", 197.200, 358.000], ["M9", 197.200, 392.000], ["M9", 247.200, 42.000], ["M9", 247.200, 44.000], ["M9", 247.200, 46.000], ["M9", 247.200, 48.000], ["M9", 247.200, 50.000], ["M9", 247.200, 52.000], ["M9", 247.200, 54.000], ["M9", 247.200, 56.000], ["M9", 247.200, 58.000], ["M9", 247.200, 92.000], ["M9", 247.200, 94.000], ["M9", 247.200, 96.000], ["M9", 247.200, 98.000], ["M9", 247.200, 100.000], ["M9", 247.200, 102.000], ["M9", 247.200, 104.000], ["M9", 247.200, 106.000], ["M9", 247.200, 108.000], ["M9", 247.200, 142.000], ["M9", 247.200, 144.000], ["M9", 247.200, 146.000], ["M9", 247.200, 148.000], ["M9", 247.200, 150.000], ["M9", 247.200, 152.000], ["M9", 247.200, 154.000], ["M9", 247.200, 156.000], ["M9", 247.200, 158.000], ["M9", 247.200, 192.000], ["M9", 247.200, 194.000], ["M9", 247.200, 196.000], ["M9", 247.200, 198.000], ["M9", 247.200, 200.000], ["M9", 247.200, 202.000], ["M9", 247.200, 204.000], ["M9", 247.200, 206.000], ["M9", 247.200, 208.000], ["M9", 247.200, 242.000], ["M9", 247.200, 244.000], ["M9", 247.200, 246.000], ["M9", 247.200, 248.000], ["M9", 247.200, 250.000], ["M9", 247.200, 252.000], ["M9", 247.200, 254.000], ["M9", 247.200, 256.000], ["M9", 247.200, 258.000], ["M9", 247.200, 292.000], ["M9", 247.200, 294.000], ["M9", 247.200, 296.000], ["M9", 247.200, 298.000], ["M9", 247.200, 300.000], ["M9", 247.200, 302.000], ["M9", 247.200, 304.000], ["M9", 247.200, 306.000], ["M9", 247.200, 308.000], ["M9", 247.200, 342.000], ["M9", 247.200, 344.000], ["M9", 247.200, 346.000], ["M9", 247.200, 348.000], ["M9", 247.200, 350.000], ["M9", 247.200, 352.000], ["M9", 247.200, 354.000], ["M9", 247.200, 356.000], ["M9", 247.200, 358.000], ["M9", 247.200, 392.000], ["M9", 297.200, 42.000], ["M9", 297.200, 44.000], ["M9", 297.200, 46.000], ["M9", 297.200, 48.000], ["M9", 297.200, 50.000], ["M9", 297.200, 52.000], ["M9", 297.200, 54.000], ["M9", 297.200, 56.000], ["M9", 297.200, 58.000], ["M9", 297.200, 92.000], ["M9", 297.200, 94.000], ["M9", 297.200, 96.000], ["M9", 297.200, 98.000], ["M9", 297.200, 100.000], ["M9", 297.200, 102.000], ["M9", 297.200, 104.000], ["M9", 297.200, 106.000], ["M9", 297.200, 108.000], ["M9", 297.200, 142.000], ["M9", 297.200, 144.000], ["M9", 297.200, 146.000], ["M9", 297.200, 148.000], ["M9", 297.200, 150.000], ["M9", 297.200, 152.000], ["M9", 297.200, 154.000], ["M9", 297.200, 156.000], ["M9", 297.200, 158.000], ["M9", 297.200, 192.000], ["M9", 297.200, 194.000], ["M9", 297.200, 196.000], ["M9", 297.200, 198.000], ["M9", 297.200, 200.000], ["M9", 297.200, 202.000], ["M9", 297.200, 204.000], ["M9", 297.200, 206.000], ["M9", 297.200, 208.000], ["M9", 297.200, 242.000], ["M9", 297.200, 244.000], ["M9", 297.200, 246.000], ["M9", 297.200, 248.000], ["M9", 297.200, 250.000], ["M9", 297.200, 252.000], ["M9", 297.200, 254.000], ["M9", 297.200, 256.000], ["M9", 297.200, 258.000], ["M9", 297.200, 292.000], ["M9", 297.200, 294.000], ["M9", 297.200, 296.000], ["M9", 297.200, 298.000], ["M9", 297.200, 300.000], ["M9", 297.200, 302.000], ["M9", 297.200, 304.000], ["M9", 297.200, 306.000], ["M9", 297.200, 308.000], ["M9", 297.200, 342.000], ["M9", 297.200, 344.000], ["M9", 297.200, 346.000], ["M9", 297.200, 348.000], ["M9", 297.200, 350.000], ["M9", 297.200, 352.000], ["M9", 297.200, 354.000], ["M9", 297.200, 356.000], ["M9", 297.200, 358.000], ["M9", 297.200, 392.000], ["M9", 347.200, 42.000], ["M9", 347.200, 44.000], ["M9", 347.200, 46.000], ["M9", 347.200, 48.000], ["M9", 347.200, 50.000], ["M9", 347.200, 52.000], ["M9", 347.200, 54.000], ["M9", 347.200, 56.000], ["M9", 347.200, 58.000], ["M9", 347.200, 92.000], ["M9", 347.200, 94.000], ["M9", 347.200, 96.000], ["M9", 347.200, 98.000], ["M9", 347.200, 100.000], ["M9", 347.200, 102.000], ["M9", 347.200, 104.000], ["M9", 347.200, 106.000], ["M9", 347.200, 108.000], ["M9", 347.200, 142.000], ["M9", 347.200, 144.000], ["M9", 347.200, 146.000], ["M9", 347.200, 148.000], ["M9", 347.200, 150.000], ["M9", 347.200, 152.000], ["M9", 347.200, 154.000], ["M9", 347.200, 156.000], ["M9", 347.200, 158.000], ["M9", 347.200, 192.000], ["M9", 347.200, 194.000], ["M9", 347.200, 196.000], ["M9", 347.200, 198.000], ["M9", 347.200, 200.000], ["M9", 347.200, 202.000], ["M9", 347.200, 204.000], ["M9", 347.200, 206.000], ["M9", 347.200, 208.000], ["M9", 347.200, 242.000], ["M9", 347.200, 244.000], ["M9", 347.200, 246.000], ["M9", 347.200, 248.000], ["M9", 347.200, 250.000], ["M9", 347.200, 252.000], ["M9", 347.200, 254.000], ["M9", 347.200, 256.000], ["M9", 347.200, 258.000], ["M9", 347.200, 292.000], ["M9", 347.200, 294.000], ["M9", 347.200, 296.000], ["M9", 347.200, 298.000], ["M9", 347.200, 300.000], ["M9", 347.200, 302.000], ["M9", 347.200, 304.000], ["M9", 347.200, 306.000], ["M9", 347.200, 308.000], ["M9", 347.200, 342.000], ["M9", 347.200, 344.000], ["M9", 347.200, 346.000], ["M9", 347.200, 348.000], ["M9", 347.200, 350.000], ["M9", 347.200, 352.000], ["M9", 347.200, 354.000], ["M9", 347.200, 356.000], ["M9", 347.200, 358.000], ["M9", 347.200, 392.000]]
