# Classifier top, functional mode, grade 1000
set core_period 1000
set scan_mode func
source [file join [file dirname [info script]] top.sdc]
