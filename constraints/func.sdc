set core_period 8.333
set ahb_period 20.0
set scan_value 0

source [file join [file dirname [info script]] common.sdc]
