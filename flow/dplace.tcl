source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/repair.tcl
read_db $::env(INPUT)
design_settings
set reports $::env(REPORTS)
file mkdir $reports

# CONSTRAINTS
# The 5% derates come first, so that the SDC's own derates take precedence.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_sdc $::env(SDC_FUNC)

# REPAIR
# The SDC holds scan_en and scan_mode at 0 for the functional mode, which would leave their nets of several
# thousand loads unbuffered. They are released for repair and held again for the timing report.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# SETUP REPAIR
# Placed timing is judged against the functional mode at the slow corner; the tree is still ideal.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 20 -max_passes 5
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 20 -max_passes 5

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# PLACED TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/dplace_timing.rpt
report_tns -digits 3 >> $reports/dplace_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/dplace_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $reports/dplace_timing.rpt

write_db $::env(OUTPUT)

# PICTURE
# The image is drawn without a display, which Qt allows on its offscreen platform. The TopMetal1 and
# Metal5 straps are left out, so that the cells show.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -area [ord::get_die_area] -resolution 1.5 -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} $reports/placed.png
