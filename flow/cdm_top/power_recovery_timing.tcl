# POWER RECOVERY, TIMING, AT THE TOP
# The partitions' session (flow/common/power_recovery_timing.tcl) with the
# view margin on every read of the SDC (view_margin.tcl).
source $::env(VIEW_MARGIN_TCL)
source $::env(POWER_RECOVERY_COMMON_TCL)
