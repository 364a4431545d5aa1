include = "signoff/rxbf.limits.toml"
design = "design.json"

[vars]
# The partition's views whose reset arcs hold its clock insertion delay (make layout-quad-reset-views)
quad_views = "build/layout/views/rxbf_quad_resets"
layout = "build/layout/results/ihp-sg13g2/rxbf/base"
final = "6_final"
# The partition's whole run, which make signoff writes here; -D quad_run=FOLDER names another.
quad_run = "build/signoff/rxbf_quad"

[files]
synth = "build/rxbf/synth.v"
def = "$layout/$final.def"
gds = "$layout/$final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rxbf_quad"
lef = "$quad_views/rxbf_quad.lef"
gds = "build/layout/results/ihp-sg13g2/rxbf_quad/base/6_final.gds"
lib = { slow = "$quad_views/rxbf_quad_slow.lib", typical = "$quad_views/rxbf_quad_typ.lib", fast = "$quad_views/rxbf_quad_fast.lib" }
report = "$quad_run/report.json"

# HAND-OFF VIEWS
# make views writes them from the routed layout and a run of the parasitics check
# alone, ahead of this run; views/ holds the committed copies.
[[rebuilt]]
committed = "views/rxbf*.lef"
built = "build/views/rxbf*.lef"

[[rebuilt]]
committed = "views/rxbf_*.lib"
built = "build/views/rxbf_*.lib"

[[rebuilt]]
committed = "views/rxbf_*.sdc"
built = "build/views/rxbf_*.sdc"

# DECKS
# The kit's extra rules are left out, as a release run leaves them out over 10,000
# cells: on the partition's 1.8 mm2 they ran for 95 minutes, and the top is five
# times its area. The main rules run on the whole merged GDS.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxbf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbf.shift.sdc"]

# PORT BUDGETS IN SHIFT MODE
# The functional budgets hold in shift too, but for the ring, whose path through the nodes must
# fit the 40 ns period.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "pulse_trig"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "raw_in_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "raw_out_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 10.4]
output_ns = [0.0, 10.4]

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
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_quad*.rst_core_n", "u_quad*.rst_cfg_n"]
modes = ["func"]
reason = "each partition releases the resets through synchronizers of its own, which its own crossing check verifies"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sys_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.held"]
to = ["u_top_regs.u_commit_sync.u_core_running_sync.meta"]
reason = "the core domain's reset state, seen by the commit logic in clk_cfg"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.held", "u_sys_reset_sync.held", "u_cfg_reset_sync.held"]
modes = ["func"]
reason = "a domain's synchronized reset enters another domain only through synchronizers that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_res_fifo.write_gray", "u_res_fifo.read_gray"]
stages = 3
gated_by = ["u_res_fifo.core_acknowledged", "u_res_fifo.u_sys_running_sync.q", "u_res_fifo.sys_acknowledged", "u_res_fifo.u_core_running_sync.q"]
reason = "Gray pointers of the result FIFO, one stage longer than the other side's reset level, so that a pointer cleared by a reset never arrives ahead of that level; the last stage holds zero while its side waits"

[[crossing]]
scheme = "synchroniser"
from = ["u_res_fifo.taken_toggle"]
reason = "toggle for each frame taken by the processor, cleared only by the core reset as seen in clk_sys"

[[crossing]]
scheme = "synchroniser"
from = ["u_res_fifo.u_core_running_sync.q", "u_res_fifo.u_sys_running_sync.q"]
reason = "each side's synchronized view of the other side's reset, sent back so that a side leaves its own reset only after the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_res_fifo.g_word*.word"]
reason = "FIFO words are read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_commit_sync.request", "u_top_regs.u_commit_sync.acknowledge"]
reason = "commit request and acknowledge between clk_cfg and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_commit_sync.core_cleared"]
reason = "the core reset as the commit logic in clk_cfg has caught it, sent back so that the core side copies no request raised before that"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_status_sync.request", "u_top_regs.u_status_sync.acknowledge"]
reason = "status snapshot request and acknowledge between clk_cfg and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.commit_open"]
reason = "a commit travelling the ring, seen by the core so that it does not apply meanwhile"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.shadow"]
reason = "shadow registers are copied only at the synchronized commit request, while shadow writes are refused"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_status_sync.held"]
reason = "the held status word is captured only after its acknowledge has been synchronized"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_quad*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, between the scan pins and the partition chains that the RTL joins to them; the stitch rewires the partitions' first scan inputs, which the partitions ignore while scan_en is low"

# COVERAGE
[[coverage.exclude]]
module = "rxbf_seq"
text = ["if (!offsets_pending && offsets_ready && !offsets_start)"]
reason = "a record lasts at least 2,048 cycles and the beam search ends within 134 cycles of the last update before it, so the offsets are ready when the record ends and the sequencer never waits in SETTLE"

[[coverage.exclude]]
module = "rxbf_top_regs"
text = ["end else if (return_index < 3'd3) begin"]
reason = "ring frames come at least one idle cycle apart and every node keeps that gap, so a valid byte never follows byte 3 of a frame directly"
