include = "signoff/clf_top.limits.toml"
design = "$build/eco/clf_top.json"

# The functional ECO of release 1.2 on the routed top of release 1.1. Its own
# sources are the released ones with eco/*.patch applied, in $build/eco/source.
[vars]
build = "build"
fitter_report = "build/signoff/clf_fitter/report.json"

[files]
synth = "$build/eco/synth.v"
def = "$build/eco/final.def"
gds = "$build/eco/final.gds"

# RELEASED LAYOUT
# Only the new cells are placed, and only their nets and the nets whose pins
# changed are routed again; the rest of the release 1.1 top stays as it was.
# The excepted cells are the gates that the patched logic replaces and the
# repair buffers that drove only them, which the ECO takes out.
[frozen]
start = "$build/clf_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_052478_", "_052483_", "_052556_", "_052558_", "_052559_", "_052682_", "_052905_", "_052935_", "_052941_",
  "_053028_", "_053029_", "_053108_", "_053111_", "_053183_", "_053184_", "_053185_", "_053186_", "_053187_", "_053188_",
  "_053192_", "_053193_", "load_slew36172", "rebuffer19312", "rebuffer19317", "rebuffer32990", "rebuffer37339", "rebuffer37340"]
reason = "release 1.2 replaces the clearing logic of the counters and frame flags by ECO on the routed top of release 1.1; the excepted cells are the replaced gates and their repair buffers, which the ECO removes"

# ECO SIZE
# From the patched cone: 39 gates added, 21 removed and 106 nets changed in
# the synthesized netlist. The layout adds the buffers that the repair of the
# touched nets needs, removes the repair buffers of the replaced logic, and
# routes again the wires that the router moves beside the new ones.
[[goal]]
figure = "cells_added"
max = 65

[[goal]]
figure = "cells_removed"
max = 32

[[goal]]
figure = "nets_rerouted"
max = 200

# MODES
# The constraints pick the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/clf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clf_top.sdc"]

# PORT BUDGETS
# The specification's budgets on pix_, evt_ and apb_ are written for func; the
# constraints keep the same delays in shift. The tester gets 40% of the shift
# period on each side of a scan pin; in func the scan pins get a nominal 0.1 ns.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "clf_fitter"
lef = "$build/clf_fitter/views/clf_fitter.lef"
gds = "$build/clf_fitter/final.gds"
report = "$fitter_report"
lib = { slow = "$build/clf_fitter/views/clf_fitter_slow.lib", typical = "$build/clf_fitter/views/clf_fitter_typ.lib", fast = "$build/clf_fitter/views/clf_fitter_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and table words are 32 bits wide and word aligned, so the byte address bits are not decoded"

# CROSSINGS
# Each partition catches rst_n in its own reset synchronizer, which the
# partition's own sign-off checks; at the top its pin is the end of the path.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_fitter0.rst_n", "u_fitter1.rst_n", "u_fitter2.rst_n", "u_fitter3.rst_n"]
reason = "the partitions synchronize rst_n inside, checked as a reset crossing in their own sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asynchronous pins, caught in each domain by its own reset synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held at 0 in func and at 1 in shift, never changed within a mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_pclk.req_toggle"]
to = ["u_apb_bridge.u_req_sync.stage"]
reason = "APB request toggle from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_core.ack_toggle"]
to = ["u_apb_bridge.u_ack_sync.stage"]
reason = "APB answer toggle from clk into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_pclk.held_write", "u_apb_bridge.u_pclk.held_addr", "u_apb_bridge.u_pclk.held_wdata"]
reason = "request held stable in pclk while the request toggle differs from the answer toggle; the core samples it only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_core.answer_error", "u_apb_bridge.u_core.answer_rdata"]
reason = "answer held stable in clk while the toggles differ; the pclk half samples it only after the answer toggle has passed its synchronizer"

# DECKS
# The extra rules run on one core and take hours at this size; a release over
# 10,000 cells leaves them out too.
[decks]
extra_rules = false
