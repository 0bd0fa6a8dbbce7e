include = "signoff/vxe_lane.limits.toml"
design = "designs/vxe_lane.json"

# the database checked; -D stage=3_place reads the placed one while working
[vars]
stage = "6_final"

[files]
synth = "build/vxe_lane/results/asap7/vxe_lane/base/1_2_yosys.v"
odb = "build/vxe_lane/results/asap7/vxe_lane/base/$stage.odb"
gds = "build/vxe_lane/results/asap7/vxe_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxe_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vxe_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The top drives every lane input from a flop and captures every output in a
# flop over a short wire, and keeps 45% of the cycle on each side.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"
