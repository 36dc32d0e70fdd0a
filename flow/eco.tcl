# Routed ECO stage, before the fillers
# The level's clock ECO, where it has one, then the router's routed timing repair
if {[info exists ::env(ECO_CLOCK_TCL)]} {
  source $::env(ECO_CLOCK_TCL)
}
source $::env(ECO_REPAIR_TCL)
