source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT)
design_settings
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
read_sdc $::env(SDC_FUNC)

# HOLD PINS
# Each pin gets one sg13g2_dlygate4sd1_1 beside it. The pins are those listed by hand in
# flow/hold_pins.txt, with the run that showed them, and every endpoint whose hold slack is below
# HOLD_MARGIN in any reading of flow/readings.py, as long as its setup slack at the slow corner stays above
# HOLD_SETUP_FLOOR in every reading. The readings cover both corners and modes, the kit's cell Liberty
# (revision 0.1.4) and sign-off's (0.1.3), and at the fast corner the SDC as the constraints give it and
# as the hand-off delivers it, each on the hand-off's extraction in a session of its own. Release 1.0's
# finder read the kit's Liberty with the constraints alone: it put u_eq_store.g_bank[3].u_sram.dout[51]_reg/SCD
# at +0.006 ns in shift, where the delivered SDC, whose port delays count from a register chosen at the slow
# corner, reads -0.003 (run s28).
# Only the new cells are legalized; the other cells are LOCKED. No wire is destroyed: the incremental
# global route gives the changed nets guides, and the detailed route connects the new pins to the old
# wires. In a scratch session on run s16's 17_shorts.odb (3 threads) one such cell left 0 markers after 5
# iterations, with net11805's route kept.
set list_file [file dirname [info script]]/hold_pins.txt
set channel [open $list_file]
set pins {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend pins [lindex [split $line] 0]
}
close $channel
puts "hold pins: [llength $pins] listed in $list_file"

set hold_margin 0.0
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}
set setup_floor 0.5
if {[info exists ::env(HOLD_SETUP_FLOOR)]} {
  set setup_floor $::env(HOLD_SETUP_FLOOR)
}
set flow_dir [file dirname [info script]]
proc readings {database out args} {
  global threads flow_dir
  exec python3 $flow_dir/readings.py $database --out $out --threads $threads {*}$args \
    < /dev/null >@ stdout 2>@ stderr
}
proc read_slacks {file} {
  set slacks [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "hold pins: unparsed line in $file: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $slacks
}
# ROUNDS
# An endpoint can stay below the margin after its delay cell: on run s30's 17_shorts.odb the cell before
# the SCD pin of u_eq_store.g_bank[3].u_sram.dout[51]_reg unloaded the sg13g2_and2_1 ahead of it (0.133 to
# 0.083 pF) and sharpened the slew at the pin, which raised the hold time from -0.147 to -0.092 ns, so
# the endpoint gained 0.009 ns. Each round times the result of the last one, up to HOLD_ROUNDS rounds.
set rounds 3
if {[info exists ::env(HOLD_ROUNDS)]} {
  set rounds $::env(HOLD_ROUNDS)
}
set summary $reports/hold_pins.rpt
set report [open $summary w]
puts $report "round pin hold setup_slow action"
set round 1
set timed $reports/hold_round1
readings $::env(INPUT) $timed --list-min $hold_margin --list-max $setup_floor
while {1} {
  set found [read_slacks $timed/hold.txt]
  set setup [read_slacks $timed/setup.txt]
  set chosen [expr {$round == 1 ? $pins : {}}]
  dict for {name slack} $found {
    set setup_slack [expr {[dict exists $setup $name] ? [dict get $setup $name] : ">$setup_floor"}]
    if {$name in $chosen} {
      set action listed
    } elseif {![dict exists $setup $name]} {
      set action delay
      lappend chosen $name
    } else {
      set action "left: setup below $setup_floor"
    }
    puts $report "$round $name $slack $setup_slack $action"
    puts "hold pins: round $round, $name hold $slack, setup $setup_slack at the slow corner: $action"
  }
  puts "hold pins: round $round, [dict size $found] found below $hold_margin ns, [llength $chosen] to get a delay cell"
  if {[llength $chosen] == 0} break
  if {$round > $rounds} {
    puts "hold pins: [llength $chosen] endpoints still below $hold_margin ns after $rounds rounds"
    break
  }

  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-Metal5 0.0
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
  set_global_routing_layer_adjustment TopMetal1 1.0
  global_route -start_incremental -allow_congestion
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach name $chosen {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "hold pins: no single pin $name"
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_hold_buf -net_name eco_hold_net
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts "hold pins: round $round, [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
  }
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $reports/hold_pins_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
  set markers [llength [regexp -all -inline {violation type} [read [open $reports/hold_pins_drc.rpt]]]]
  puts "hold pins: round $round, $markers markers after the detailed route"

  # A delay cell's new wires can break an antenna rule (run s40: scan_in_gated_5 on Metal2 at 203.61
  # against 200), and no later stage repairs one, so each round repairs as the detailed route stage does.
  for {set repair 1} {$repair <= 2 && [check_antennas]} {incr repair} {
    repair_antennas sg13g2_antennanp -iterations 5
    detailed_route -output_drc $reports/hold_pins_drc.rpt -droute_end_iter 12 -verbose 1
  }
  set antennas [check_antennas -report_file $reports/hold_pins_antennas.rpt]
  if {$antennas > 0} {
    error "hold pins: round $round leaves $antennas antenna violations (see $reports/hold_pins_antennas.rpt)"
  }

  incr round
  set timed $reports/hold_round$round
  write_db $timed.odb
  readings $timed.odb $timed --list-min $hold_margin --list-max $setup_floor
  file delete $timed.odb
}
close $report

# RESULT
# The last round's readings must show a setup and hold slack of at least 0 in every reading.
set channel [open $timed/readings.rpt]
set table [read $channel]
close $channel
foreach side {setup hold} {
  if {![regexp "\nworst $side (\\S+) ns \\((\[^)\]*)\\)" $table -> slack reading]} {
    error "hold pins: no worst $side in $timed/readings.rpt"
  }
  puts "hold pins: worst $side $slack ns ($reading)"
  if {$slack < 0} {
    error "hold pins: the result reads $slack ns of $side slack ($reading)"
  }
}
write_db $::env(OUTPUT)
