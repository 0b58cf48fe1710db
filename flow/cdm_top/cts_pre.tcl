# The view margin applies to every read of the SDC in this session, the
# one after the tree included (view_margin.tcl).
source $::env(VIEW_MARGIN_TCL)
source $::env(CTS_PRE_COMMON_TCL)
source $::env(CLOCK_TRUNK_TCL)
