# Classifier top, layout flow
set core_period 1111
set scan_mode flow
source [file join [file dirname [info script]] top.sdc]
