# Classifier top, layout flow: the tighter grade, 1000, which holds grade 900 too
set core_period 1000
set scan_mode flow
source [file join [file dirname [info script]] top.sdc]
