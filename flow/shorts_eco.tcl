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
# u_tail_canceller.result[36], on Metal5 over SB4's north edge, where no other net had a wire within 2 um.
# Rerouted again on their old guides, the two nets met there once more, and a third time made 4 markers
# (run s16). Each further round therefore gives the nets of the markers left new guides first: an
# incremental global route with the global route stage's layers and adjustments, the nets marked by
# reconnecting one load, their wires destroyed. On run s14's database that cleared the last short in one
# round. A round's database and reports replace the output only when it leaves fewer markers.
proc new_guides {block names} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
  set_global_routing_layer_adjustment TopMetal1 1.0
  global_route -start_incremental -allow_congestion
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "short on net $name, which the database does not hold"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set load {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} {
      error "short on net $name, which has no load to reconnect"
    }
    $load disconnect
    $load connect $net
  }
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
}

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
  new_guides $block $names
  detailed_route -output_drc $reports/drt_drc.rpt -droute_end_iter 12 -verbose 1
  set count [marker_count [markers $reports/drt_drc.rpt]]
  puts "shorts: round $round: $count markers after new guides and routes for [llength $names] nets: $names"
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
