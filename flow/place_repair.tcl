# SETUP REPAIR
# Setup is repaired once at placement, so that the clock tree starts from a
# placement that can close; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
