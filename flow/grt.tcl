source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT)
design_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
file mkdir $reports
set summary $reports/grt_timing.rpt
file delete $summary
set congestion $reports/grt_congestion.rpt
file delete $congestion

# LAYER ADJUSTMENTS
# Metal2 and Metal3 carry the pin access of every row, and Metal5 is the only signal layer over the
# macros, with a fifth of its tracks under the grid's straps. A tighter Metal2 keeps the detailed router's
# pin access free. Metal3 is the pin channels' main east-west layer, where the capture cells need little
# pin access, so it keeps 70% of its tracks (region adjustments would serve better, but this router's
# resource count overflows with them). Metal4 and Metal5 keep every track: at 0.15 the first route of run
# s39 ended with 90 overflow markers after 50 iterations, 85 of them Metal4 drops over the edges of the
# macros beside channels B and D, where the pin channels' nets escaped onto Metal5 over the macros. At 0 it
# ended with none after 13 iterations on the same database (trial g7), at 0.05 with one (g1). The tracks
# (0.48 um across, 0.42 um along the rows on Metal1 to Metal5) were made at the floorplan.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# With Metal5 as its top layer the global router also takes Metal5 away over the macros (541,445 Metal5
# resources against 833,878 with a layer above it). TopMetal1 is therefore given to it with no capacity,
# which keeps Metal5 over the macros. No guide may land on TopMetal1, which is checked below, and detailed
# routing stops at Metal5.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment TopMetal1 1.0

proc top_metal_guides {file} {
  write_guides $file
  set channel [open $file]
  set count [llength [regexp -all -inline {TopMetal1} [read $channel]]]
  close $channel
  return $count
}

# GLOBAL ROUTE
# A congested result is kept so that its report and timing can be read, and the stage then fails. With
# ALLOW_OVERFLOW=1 it goes on, so that a first pass reaches a routed database with every miss known. Timing
# and antenna repair still run when only a few markers are left (3 in run t2), since their incremental
# routes are then short. Above that they are skipped: on run m4's 795 markers the antenna repair alone
# rerouted 1,538 nets through the congestion iterations for over 40 minutes.
set max_repair_markers 50
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose

proc overflow_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set markers [llength [regexp -all -inline {violation type} [read $channel]]]
  close $channel
  return $markers
}

set allow_overflow [expr {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW) == 1}]
estimate_parasitics -global_routing
report_corners $summary
set markers [overflow_markers $congestion]
if {$markers > 0} {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $summary
  write_db $::env(OUTPUT).congested
  if {!$allow_overflow} {
    error "global route left $markers overflow markers (see $congestion)"
  }
  puts "global route left $markers overflow markers; ALLOW_OVERFLOW=1 goes on"
}
set repair [expr {$markers <= $max_repair_markers}]

# GRT_MAX_WIRE_UM also splits every wire longer than that in the electrical repair (run s10: 1000, 685
# buffers on 609 nets). Off by default until a signed-off run shows its worth.
set max_wire {}
if {[info exists ::env(GRT_MAX_WIRE_UM)] && $::env(GRT_MAX_WIRE_UM) ne ""} {
  set max_wire [list -max_wire_length $::env(GRT_MAX_WIRE_UM)]
}
if {$repair} {
  # REPAIR
  # Timing repair with global-route parasitics, then an incremental route of the nets that it changed.
  # One setup pass only: removing rebuffer chains inside the incremental route crashes the router (signal
  # 11 in removeNet, trial t2), and t2's single pass ended at +0.005 ns.
  # The mouth pass after the clock tree adds buffers with up to 32 loads and long branches, which run
  # d2 showed over the fanout, slew and capacitance limits, so the electrical repair comes first, in the
  # setup repair's route. A parasitics estimate inside an incremental route fails (EST-0005, run s4), so it
  # runs after each route has ended. The incremental route gets 5 congestion iterations: 50 went over the
  # same 3 markers that the full route left.
  # -start_incremental without -allow_congestion clears it for the router's own incremental routes inside
  # the repairs as well. With overflow left, an incremental route can still stop with GRT-0232 (run s5 at
  # -end_incremental, run s7 inside repair_design, one to four markers at macro pin rows). The repaired
  # placement is then legalized and routed again in full, which keeps the overflow and goes on.
  # The setup and the hold repair run in incremental routes of their own. In run s10 the first stopped with
  # GRT-0229 (an edge usage of 65535) after the setup repair, and the full route that followed left the hold
  # repair out: 26 endpoints missed hold at the fast corner in sign-off.
  proc repair_in_route {name body} {
    global congestion
    if {[catch {
      global_route -start_incremental -allow_congestion
      uplevel #0 $body
      detailed_placement
      global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $congestion
    } message]} {
      puts "grt: incremental route of the $name repair stopped ($message); full global route of the repaired placement"
      set_case_analysis 0 [get_ports {scan_en scan_mode}]
      detailed_placement
      global_route -congestion_iterations 20 -congestion_report_file $congestion -allow_congestion -verbose
    }
    estimate_parasitics -global_routing
  }
  repair_in_route setup {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 20 -cap_margin 20 {*}$max_wire
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin 0.0 -verbose
  }
  # The setup repair takes buffers out (6 in run s12), and left sample-buffer request registers driving
  # the mouth buffers of three channels over 3 mm of wire (4.5 ns of slew, 588 fF in sign-off), so the
  # electrical repair runs again ahead of the hold repair.
  repair_in_route hold {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 20 -cap_margin 20 {*}$max_wire
    repair_timing -hold -hold_margin 0.05 -verbose
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
}

# ANTENNAS
# A congested first pass leaves antennas to the detailed route stage.
if {$repair} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
  check_placement -verbose
}
check_antennas -report_file $reports/grt_antennas.rpt

# TIMING
# This report is the stage's own; sign-off times the extracted layout. Should the router hold no routes
# after the antenna repair (EST-0005, run s4), the report uses placement parasitics and says so.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "grt: $message; the timing report below uses placement parasitics"
  set channel [open $summary a]
  puts $channel "grt: no global-route parasitics after the antenna repair; placement parasitics below"
  close $channel
  estimate_parasitics -placement
}
report_corners $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $summary
report_checks -path_delay min -group_path_count 5 -digits 3 >> $summary
report_design_area

# OVERFLOW
# Detailed routing starts only from a global route without overflow and with nothing on TopMetal1.
set markers [overflow_markers $congestion]
if {$markers > 0 && !$allow_overflow} {
  write_db $::env(OUTPUT).congested
  error "global route left $markers overflow markers after repair (see $congestion)"
}
set top_guides [top_metal_guides $reports/grt.guide]
if {$top_guides > 0} {
  write_db $::env(OUTPUT).congested
  error "global route put $top_guides guides on TopMetal1"
}
write_db $::env(OUTPUT)
