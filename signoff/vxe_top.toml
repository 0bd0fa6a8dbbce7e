include = "signoff/vxe_top.limits.toml"
design = "designs/vxe_top.json"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/vxe_top/results/asap7/vxe_top/base/1_2_yosys.v"
odb = "build/vxe_top/results/asap7/vxe_top/base/6_final.odb"
gds = "build/vxe_top/results/asap7/vxe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxe_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vxe_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan ports, timed like the lane's in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In shift the functional ports keep the delays they have in use, which the
# 10 ns scan clock meets easily; only the scan ports get a shift budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "vxe_lane"
lef = "build/vxe_lane/abstract/vxe_lane.lef"
gds = "build/vxe_lane/results/asap7/vxe_lane/base/6_final.gds"
lib = { slow = "build/vxe_lane/abstract/vxe_lane_slow.lib", typical = "build/vxe_lane/abstract/vxe_lane_typ.lib", fast = "build/vxe_lane/abstract/vxe_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"
