include = ["signoff/vxe_top.limits.toml", "signoff/vxe_top_bumps.toml"]
design = "designs/vxe_top.json"
name = "vxe_top_eco"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

# the top after the kit update ECO
[vars]
stage = "6_final"

[files]
synth = "build/vxe_top_eco/results/asap7/vxe_top/base/1_2_yosys.v"
odb = "build/vxe_top_eco/results/asap7/vxe_top/base/$stage.odb"
gds = "build/vxe_top_eco/results/asap7/vxe_top/base/6_final.gds"

# The frozen routed database as the ECO's start.
[frozen]
start = "build/vxe_top_eco/results/asap7/vxe_top/base/5_eco_frozen.odb"
# The interface is what the ECO may not touch: ports, pin shapes and their
# order on the edges, and the die and core outline.
# Left out:
# - logic, since an AOI or OAI split into an AO or OA cell and an inverter is
#   neither a size, a buffer, an inverter pair, a clone nor a pin swap; the
#   function is proved by equiv instead, and registers keep their names
#   because flops and latches only change Vt in place.
# - clock_tree, since an SLVT scan flop among the tree's sinks moves to LVT.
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

# the ECO lane's hand-off views, on which the ECO top is built
[[macro]]
name = "vxe_lane"
lef = "build/vxe_lane_eco/abstract/vxe_lane.lef"
gds = "build/vxe_lane_eco/results/asap7/vxe_lane/base/6_final.gds"
lib = { slow = "build/vxe_lane_eco/abstract/vxe_lane_slow.lib", typical = "build/vxe_lane_eco/abstract/vxe_lane_typ.lib", fast = "build/vxe_lane_eco/abstract/vxe_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# structure
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset is ignored (interface, register map)"

[[allow]]
what = "unread_input"
names = ["pts_tkeep[1]", "pts_tkeep[2]", "pts_tkeep[3]", "pts_tkeep[4]", "pts_tkeep[5]", "pts_tkeep[6]", "pts_tkeep[7]", "pts_tkeep[9]", "pts_tkeep[10]", "pts_tkeep[11]", "pts_tkeep[12]", "pts_tkeep[13]", "pts_tkeep[14]", "pts_tkeep[15]"]
reason = "a point's eight keep bits are all set or all clear, so only bits 0 and 8 are read (interface, point stream)"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "responses are OKAY or SLVERR only, whose low bit is 0"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
modes = ["func"]
reason = "core reset asserts asynchronously and leaves through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_sync_cfg.stage1", "u_reset_sync_cfg.stage2"]
modes = ["func"]
reason = "configuration reset asserts asynchronously and leaves through a two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan inputs carry data only in shift; in the functional mode scan_en is held low and they reach only SI pins, through the lanes' scan inputs (false path in the constraints, proved by tests/scan_ports.sh)"

# the project's own checks, each shown failing on a planted fault
[[fault]]
name = "four_state_reset"
patch = "tests/faults/skid_valid_reset.patch"
command = "tests/four_state.sh"
says = "four_state: FAIL"

# the bump feed points are generated from the final database
[[rebuilt]]
committed = "signoff/vxe_top_bumps.toml"
built = "build/vxe_top/bumps/vxe_top_bumps.toml"
