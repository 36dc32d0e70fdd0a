# Supply check after the power grid

source $::env(FLOW_HOOKS)/checks.tcl
check_supplies
