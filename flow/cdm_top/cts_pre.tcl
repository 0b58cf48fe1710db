source $::env(CTS_PRE_COMMON_TCL)
source $::env(CLOCK_TRUNK_TCL)
