# SHORTS AFTER THE ROUTE ECO
# The route ECO's incremental routes end with shorts at SB4's north edge too (run s14: 8 markers, all on
# sb_rd_data[35], one of the nets that the ECO buffered). The shorts stage runs once more on them, in a
# report folder of its own that starts from the ECO's last marker report.
set eco_reports $::env(REPORTS)
set ::env(REPORTS) $eco_reports/eco_shorts
file mkdir $::env(REPORTS)
file copy -force $eco_reports/eco_timing_drc.rpt $::env(REPORTS)/drt_drc.rpt
source [file dirname [info script]]/shorts.tcl

# FURTHER ROUNDS
# In run s14 the first round took 2 markers to 1: net11805 (a hold buffer's net) with
# u_tail_canceller.result[36], a net that the round had not rerouted. Up to two more rounds reroute the
# nets of the markers left. A round's database and reports replace the output only when it leaves fewer
# markers, so a worse round (run s10's second round: 4 nets, 3 markers to 6) costs time alone.
set extra_rounds 2
set best [marker_count [markers $reports/drt_drc.rpt]]
file copy -force $reports/drt_drc.rpt $reports/best_drc.rpt
file copy -force $reports/shorts_antennas.rpt $reports/best_antennas.rpt
for {set round 2} {$round <= $extra_rounds + 1 && $best > 0} {incr round} {
  set names [short_nets [markers $reports/drt_drc.rpt]]
  if {[llength $names] == 0} {
    puts "shorts: round $round: the markers left are not shorts"
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "short on net $name, which the database does not hold"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/drt_drc.rpt -droute_end_iter 12 -verbose 1
  set count [marker_count [markers $reports/drt_drc.rpt]]
  puts "shorts: round $round: $count markers after rerouting [llength $names] nets: $names"
  if {$count < $best} {
    set best $count
    check_antennas -report_file $reports/shorts_antennas.rpt
    file copy -force $reports/drt_drc.rpt $reports/best_drc.rpt
    file copy -force $reports/shorts_antennas.rpt $reports/best_antennas.rpt
    write_db $::env(OUTPUT)
  }
}
file copy -force $reports/best_drc.rpt $reports/drt_drc.rpt
file copy -force $reports/best_antennas.rpt $reports/shorts_antennas.rpt
puts "shorts: $best markers in the stage's output"
