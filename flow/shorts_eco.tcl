# SHORTS AFTER THE ROUTE ECO
# The route ECO's incremental routes end with shorts at SB4's north edge too (run s14: 8 markers, all on
# sb_rd_data[35], one of the nets that the ECO buffered). The shorts stage runs once more on them, in a
# report folder of its own that starts from the ECO's last marker report.
set eco_reports $::env(REPORTS)
set ::env(REPORTS) $eco_reports/eco_shorts
file mkdir $::env(REPORTS)
file copy -force $eco_reports/eco_timing_drc.rpt $::env(REPORTS)/drt_drc.rpt
source [file dirname [info script]]/shorts.tcl
