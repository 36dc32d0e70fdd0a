# Slice, functional mode, grade 1000
set core_period 1000
set east_budget 602
set scan_mode func
source [file join [file dirname [info script]] slice.sdc]
