# SETUP REPAIR
# Synthesis maps to LVT and RVT only. Setup is repaired once the cells are
# placed, so SLVT comes in only on the paths that need it. The margin covers
# what detailed placement takes back: 7 ps on the cancellation without it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
report_worst_slack -max
report_tns

# SUPPLIES
# Buffers and cells that placement and repair added have no supply pins
# connected until the rules of the grid are applied again.
global_connect
