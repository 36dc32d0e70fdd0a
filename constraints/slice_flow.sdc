# Slice, layout flow: the tighter grade, 1000, which holds grade 900 too
set core_period 1000
set east_budget 602
set scan_mode flow
source [file join [file dirname [info script]] slice.sdc]
