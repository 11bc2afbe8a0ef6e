source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT)
design_settings
set block [ord::get_db_block]

# SHORTS IN A SESSION OF THEIR OWN
# Run s14's post-ECO shorts stage left 1 Metal5 short over SB4's north edge (net11805, a hold buffer's
# net, with u_tail_canceller.result[36]). Further rounds on those two nets inside that stage's session
# made 1, 1 and 4 markers (run s16's first tries), with the same guides each time; the same round in an
# openroad session of its own, read from the stage's database, made 0 at 4 and at 6 threads. Why the
# session matters was not found. This stage runs that round: the nets of the shorts left, in name order,
# an incremental global route with the global route stage's layers and adjustments (each net marked by
# reconnecting one load; in run s16 it gave the same guides back), their wires destroyed, and the
# detailed route. The output keeps the round only when it leaves fewer markers.
set input_reports $::env(REPORTS)/eco_shorts
set reports $::env(REPORTS)/eco_shorts_session
file mkdir $reports
proc markers {file} {
  if {![file exists $file]} {
    error "no marker report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
proc marker_count {text} {
  return [llength [regexp -all -inline {violation type} $text]]
}
proc short_nets {text} {
  set names {}
  foreach {match sources} [regexp -all -inline {violation type: Short\s+srcs: ([^\n]*)} $text] {
    foreach source [split $sources " "] {
      if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return [lsort $names]
}

set text [markers $input_reports/drt_drc.rpt]
set before [marker_count $text]
set names [short_nets $text]
file copy -force $input_reports/drt_drc.rpt $reports/before_drc.rpt
puts "shorts: $before markers after the post-ECO shorts stage, [llength $names] nets in shorts: $names"
if {[llength $names] == 0} {
  file copy -force $input_reports/drt_drc.rpt $reports/drt_drc.rpt
  write_db $::env(OUTPUT)
  # A return outside a procedure is an error in the script openroad runs (run s24).
  exit 0
}

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.0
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
detailed_route -output_drc $reports/drt_drc.rpt -droute_end_iter 12 -verbose 1
set after [marker_count [markers $reports/drt_drc.rpt]]
puts "shorts: $after markers after rerouting [llength $names] nets"
if {$after < $before} {
  check_antennas -report_file $reports/shorts_antennas.rpt
  write_db $::env(OUTPUT)
} else {
  puts "shorts: the round kept its input"
  file copy -force $reports/before_drc.rpt $reports/drt_drc.rpt
  file copy -force $::env(INPUT) $::env(OUTPUT)
}
