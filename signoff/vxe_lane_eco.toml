include = "signoff/vxe_lane.limits.toml"
design = "designs/vxe_lane.json"
name = "vxe_lane_eco"

# the lane after the kit update ECO
[vars]
stage = "6_final"

[files]
synth = "build/vxe_lane_eco/results/asap7/vxe_lane/base/1_2_yosys.v"
odb = "build/vxe_lane_eco/results/asap7/vxe_lane/base/$stage.odb"
gds = "build/vxe_lane_eco/results/asap7/vxe_lane/base/6_final.gds"

# The frozen routed database as the ECO's start.
[frozen]
start = "build/vxe_lane_eco/results/asap7/vxe_lane/base/5_eco_frozen.odb"
# The interface is what the ECO may not touch: ports, pin shapes and their
# order on the edges, and the die and core outline.
# Left out:
# - logic, since an AOI or OAI split into an AO or OA cell and an inverter is
#   neither a size, a buffer, an inverter pair, a clone nor a pin swap; the
#   function is proved by equiv instead, and registers keep their names
#   because flops and latches only change Vt in place.
# - clock_tree, since an x1 inverter of the tree (a load cell on a leaf) is swapped
#   for an x2 and may move.
# - netlist, placement and base_layers, since cells are swapped and added,
#   new and grown cells are legalized and every signal wire is routed again.
keep = ["ports", "pins", "pin_order", "outline"]

# updated Liberty and extraction rules of the kit update
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"
lib = [
    "build/kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/kit/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "build/kit/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"
lib = [
    "build/kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/kit/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "build/kit/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"
lib = [
    "build/kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/kit/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "build/kit/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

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
