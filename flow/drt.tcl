source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT)
design_settings
set reports $::env(REPORTS)
file mkdir $reports

if {![grt::have_routes]} {
  error "[file tail $::env(INPUT)] holds no global route"
}

# DETAILED ROUTE
# Signal routing stays on Metal1 to Metal5. This build of the router takes its layers from
# set_routing_layers only (DRT-0509). The thread count is pinned by set_thread_count.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
# A congested first pass would spend hours on its last markers: in run d1 rounds 0 to 7 took 38 minutes
# and left 1,336 markers, round 8 took 3.4 and round 9 over 10. Run z1, from a global route with 3 markers,
# still had 18 after round 9, shorts among them, at a few minutes a round. The router stops after 20 rounds.
detailed_route -output_drc $reports/drt_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1

# ANTENNAS
# Each repair that adds diodes costs another detailed route, so at most two rounds are run. A round's route
# also works on every marker left by the first, so it is bounded at 12 rounds of its own.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route -output_drc $reports/drt_drc.rpt -droute_end_iter 12 -verbose 1
}
check_antennas -report_file $reports/drt_antennas.rpt

write_db $::env(OUTPUT)
