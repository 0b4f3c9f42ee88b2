include = "signoff/clf_fitter.limits.toml"
design = "designs/clf_fitter.json"

# Where the level was built.
[vars]
build = "build"

[files]
synth = "$build/clf_fitter/synth.v"
def = "$build/clf_fitter/final.def"
gds = "$build/clf_fitter/final.gds"

# MODES
# The constraints pick the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/clf_fitter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clf_fitter.sdc"]

# PORT BUDGETS
# Every port is registered on both sides of the boundary, and the top owns 60%
# of the period between those registers, in both modes.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The bench builds the whole top around the partition, so it needs the top's SRAM too.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the partition catches the asynchronous core reset in its own reset synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held at 0 in func and at 1 in shift, never changed within a mode"

# DECKS
# The extra rules run on one core and take hours at this size; a release over
# 10,000 cells leaves them out too.
[decks]
extra_rules = false
