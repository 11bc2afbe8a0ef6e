set core_period 40.0
set ahb_period 40.0
set scan_value 1

source [file join [file dirname [info script]] common.sdc]
