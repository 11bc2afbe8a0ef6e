source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT)
design_settings
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
read_sdc $::env(SDC_FUNC)

# HOLD PINS
# Each pin gets one sg13g2_dlygate4sd1_1 beside it. The pins are those listed by hand in
# flow/hold_pins.txt, with the run that showed them, and those that the fast corner's own timing finds
# below HOLD_MARGIN in func or shift, as long as their setup slack at the slow corner stays above
# HOLD_SETUP_FLOOR in both modes. Each corner and mode is timed in a session of its own
# (flow/hold_find.tcl, on extractions written by views.tcl and scaled per corner). The final stage's
# report, which read one unscaled extraction at both corners, put run s16's last hold miss at -0.112 ns
# where sign-off read -0.004. On the fast corner's own extraction the flow read it at -0.053 ns, and run
# s18's worst at -0.013 where sign-off read +0.028, so this reading is about 0.045 ns below sign-off's
# (the kit's Liberty revision, which sign-off does not read) and a margin of 0 leaves sign-off that much.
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
proc session {script settings} {
  global threads
  exec env {*}$settings THREADS=$threads \
    openroad -no_init -no_splash -exit -threads $threads $script < /dev/null >@ stdout 2>@ stderr
}
foreach corner {slow fast} {
  session $flow_dir/views.tcl [list VIEW=spef CORNER=$corner INPUT=$::env(INPUT) \
    OUTPUT=$reports/hold_$corner.spef]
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
set found [dict create]
foreach mode {func shift} {
  session $flow_dir/hold_find.tcl [list CORNER=fast MODE=$mode SIDE=min MARGIN=$hold_margin \
    INPUT=$::env(INPUT) SPEF=$reports/hold_fast.spef OUTPUT=$reports/hold_fast_$mode.txt]
  dict for {name slack} [read_slacks $reports/hold_fast_$mode.txt] {
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
}
set summary $reports/hold_pins.rpt
set channel [open $summary w]
puts $channel "pin hold_fast setup_slow_func setup_slow_shift action"
if {[dict size $found] > 0} {
  set candidates $reports/hold_candidates.txt
  set list [open $candidates w]
  puts $list [join [dict keys $found] "\n"]
  close $list
  foreach mode {func shift} {
    session $flow_dir/hold_find.tcl [list CORNER=slow MODE=$mode SIDE=max PINS=$candidates \
      INPUT=$::env(INPUT) SPEF=$reports/hold_slow.spef OUTPUT=$reports/hold_setup_$mode.txt]
    set setup($mode) [read_slacks $reports/hold_setup_$mode.txt]
  }
  dict for {name slack} $found {
    set func [dict get $setup(func) $name]
    set shift [dict get $setup(shift) $name]
    if {$name in $pins} {
      set action listed
    } elseif {$func > $setup_floor && $shift > $setup_floor} {
      set action delay
      lappend pins $name
    } else {
      set action "left: setup below $setup_floor"
    }
    puts $channel "$name $slack $func $shift $action"
    puts "hold pins: $name hold $slack fast, setup $func func and $shift shift slow: $action"
  }
}
close $channel
puts "hold pins: [dict size $found] found below $hold_margin ns at the fast corner, [llength $pins] to get a delay cell"
if {[llength $pins] == 0} {
  write_db $::env(OUTPUT)
  # A return outside a procedure is an error in the script openroad runs (run s24).
  exit 0
}

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -start_incremental -allow_congestion
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach name $pins {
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
    puts "hold pins: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/hold_pins_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
set markers [llength [regexp -all -inline {violation type} [read [open $reports/hold_pins_drc.rpt]]]]
puts "hold pins: $markers markers after the detailed route"
check_antennas -report_file $reports/hold_pins_antennas.rpt
write_db $::env(OUTPUT)
