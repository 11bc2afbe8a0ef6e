source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT)
design_settings
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# SHORTS
# The detailed route's last markers are shorts on Metal5 where nets drop to SB4's pins at its north edge
# (run s9: one short left in sign-off, with its LVS short; run s10: 18 markers among 6 nets). The nets of
# the shorts are routed again alone, with their guides and every other wire kept. On run s10's routed
# database one round took the 18 markers to 3 in 8 minutes; a second round on the 4 nets left made 6, and a
# third kept 6. One round runs, and the stage reports what is left.
proc markers {file} {
  if {![file exists $file]} { return {} }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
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
  return $names
}
proc marker_count {text} {
  return [llength [regexp -all -inline {violation type} $text]]
}

if {[file exists $reports/drt_drc.rpt]} {
  file copy -force $reports/drt_drc.rpt $reports/shorts_before.rpt
}
set text [markers $reports/drt_drc.rpt]
set before [marker_count $text]
set names [short_nets $text]
puts "shorts: $before markers from the detailed route, [llength $names] nets in shorts: $names"
if {[llength $names] > 0} {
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
  set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $reports/drt_drc.rpt -droute_end_iter 12 -verbose 1
  set after [marker_count [markers $reports/drt_drc.rpt]]
  puts "shorts: $after markers after rerouting [llength $names] nets"
}
check_antennas -report_file $reports/shorts_antennas.rpt

write_db $::env(OUTPUT)
