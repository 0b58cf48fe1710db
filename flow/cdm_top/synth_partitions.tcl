# The partitions are black boxes here, and slang leaves their parameter values
# on the instances (GENERATORS, and the generate loop's g). Their views have
# no parameters, and no netlist reader after synthesis accepts them.
setparam -unset GENERATORS -unset g t:cdm_cancel
