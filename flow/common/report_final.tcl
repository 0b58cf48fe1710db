# Picture of a finished level, with its routing and without the supply grid.
# Runs from the ORFS "run" target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {{Misc/Detailed view} true}}
file mkdir $::env(REPORT_DIR)
save_image -width 1600 {*}$options $::env(REPORT_DIR)/final.png
save_image -width 480 {*}$options $::env(REPORT_PNG)
