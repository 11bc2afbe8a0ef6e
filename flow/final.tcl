source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT)
design_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
file mkdir $reports
set summary $reports/final_timing.rpt
file delete $summary

# FILL
# Plain fill only: the kit's decap cells can break M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# SUPPLY CONNECTIONS
# The same rules as the power grid stage, for the fill and every cell added since.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# PARASITICS
set spef [file rootname $::env(OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $spef
# The extraction is nominal. Each corner reads a copy with sign-off's capacitance scale in its C_UNIT: read
# unscaled at both, run s16's last hold miss read -0.112 ns where sign-off read -0.004.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "final: no C_UNIT line in $spef"
  }
  set channel [open [file rootname $spef]_$corner.spef w]
  puts -nonewline $channel $text
  close $channel
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}

# REPORTS
report_corners $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $summary
report_checks -path_delay min -group_path_count 10 -digits 3 >> $summary
report_clock_skew >> $summary
report_design_area

set markers 0
if {[file exists $reports/drt_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [read [open $reports/drt_drc.rpt]]]]
}
set out [open $summary a]
puts $out "detailed route DRC markers: $markers"
close $out

# PICTURE
# Drawn offscreen, as in the placement stage, with the TopMetal1 straps left out.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -area [ord::get_die_area] -resolution 2.5 -display_option {Layers/TopMetal1 false} $reports/routed.png
