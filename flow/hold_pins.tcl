source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT)
design_settings
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
read_sdc $::env(SDC_FUNC)

# HOLD PINS
# The last hold misses of a routed database, listed by pin in flow/hold_pins.txt with the run that showed
# them, each get one sg13g2_dlygate4sd1_1 beside the pin. The flow's own timing cannot judge them: with
# both corners in one session it read run s16's last hold miss at -0.112 ns where sign-off read -0.004.
# Only the new cell is legalized; the other cells are LOCKED. No wire is destroyed: the incremental
# global route gives the changed nets guides, and the detailed route connects the new pins to the old
# wires. In a scratch session on run s16's 17_shorts.odb (3 threads) that left 0 markers after 5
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
if {[llength $pins] == 0} {
  write_db $::env(OUTPUT)
  return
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
