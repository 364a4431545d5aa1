include = "signoff/rxbf_quad.limits.toml"
design = "designs/rxbf_quad.json"

[vars]
layout = "build/layout/results/ihp-sg13g2/rxbf_quad/base"
final = "6_final"

[files]
synth = "build/rxbf_quad/synth.v"
def = "$layout/$final.def"
gds = "$layout/$final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# DECKS
# The kit's extra rules are left out, as a release run leaves them out over
# 10,000 cells. They took 95 minutes here and passed on the same layout in run
# full-pass; the main rules run on every sign-off.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxbf_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_quad.shift.sdc"]

# PORT BUDGETS
# Derived from the top's floorplan and kept in shift mode, but for the ring's shorter shift budget.
[[timing.port]]
name = "smp_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "rec_start"
input_ns = [0.0, 1.5]

[[timing.port]]
name = "rep_*"
input_ns = [0.0, 1.5]

[[timing.port]]
name = "cg_*"
input_ns = [0.0, 1.5]

[[timing.port]]
name = "psum_*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.held"]
to = ["u_regs.u_commit_sync.u_core_running_sync.meta"]
reason = "the core domain's reset state, seen by the commit logic in clk_cfg"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.held"]
modes = ["func"]
reason = "the configuration reset clears the clk_core synchronizer of the commit request, so no request outlives it; the acknowledge, which only the core reset clears, keeps its value, so the two clears cannot open a copy"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.held"]
modes = ["func"]
reason = "the core reset enters clk_cfg only through a reset synchronizer that it clears, which catches a reset of any length, and the commit logic reads that synchronizer through a second one"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_commit_sync.request", "u_regs.u_commit_sync.acknowledge"]
reason = "commit request and acknowledge between clk_cfg and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_commit_sync.core_cleared"]
reason = "the core reset as the commit logic in clk_cfg has caught it, sent back so that the core side copies no request raised before that"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_clamps_sync.request", "u_regs.u_clamps_sync.acknowledge"]
reason = "status snapshot request and acknowledge between clk_cfg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow"]
reason = "shadow weights are copied only at the synchronized commit request, while shadow writes are refused"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_clamps_sync.held"]
reason = "the held status word is captured only after its acknowledge has been synchronized"

[[crossing]]
scheme = "static"
from = ["quad_id"]
reason = "tied at the top to the quadrant number"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
