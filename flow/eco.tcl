source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT)
design_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
file mkdir $reports
set pass $::env(ECO_PASS)
set summary $reports/eco_${pass}_timing.rpt
file delete $summary
set block [ord::get_db_block]

# NET AND CELL SNAPSHOTS
# A net is routed again when any of its pins changed cell, master, place or orientation. Unchanged cells
# are locked through the legalization, so that only new and resized cells move.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc cell_places {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $cells
}

set pins_before [net_pins $block]
set cells_before [cell_places $block]

# PARASITICS
# The routed nets are extracted with the kit's rules, scaled by 1.12 at the slow corner and 0.88 at the
# fast one, by the hand-off views' script. Each extraction runs in a session of its own: with the extraction
# in this session the detailed route below stopped on non-orthogonal wires of port nets (DRT-1010, on run
# s8's routed database).
foreach corner {slow fast} {
  exec env VIEW=spef CORNER=$corner INPUT=$::env(INPUT) OUTPUT=$reports/eco_${pass}_$corner.spef \
    openroad -no_init -no_splash -exit -threads $threads [file dirname [info script]]/views.tcl \
    < /dev/null >@ stdout 2>@ stderr
}
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_${pass}_$corner.spef
}
proc heading {file text} {
  set channel [open $file a]
  puts $channel "\n$text"
  close $channel
}
heading $summary "BEFORE THE ECO"
report_corners $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary

# GLOBAL ROUTE
# The same layers and adjustments as the global route stage, so that the incremental route of the
# changed nets sees the resources that the full route saw.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -start_incremental -allow_congestion

# DRIVERS OF LONG NETS
# The detailed route takes some nets on long detours: in run s13 a nor2_1 drove 1.2 mm routed for 0.6 mm
# apart (3.37 ns of slew, 2.64 ns of delay on the worst setup path) and register outputs drove up to 2.2 mm
# (0.49 pF against 0.3). On the extracted values repair_design put sg13g2_buf_1 fanout buffers on such
# nets (run s12's route ECO trial: 2.34 ns on a 0.54 pF net, setup -2.471 ns at sign-off). Here each net
# with a pin over the slew or capacitance limit gets one sg13g2_buf_8 beside its driver that takes
# every load (2.4 pF of its own limit), and then the net is routed again from the buffer. Fanout is left
# as it is: the fanout misses of run s13 count antenna diodes, which sign-off sets aside.
proc limit_violations {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^max (slew|capacitance)$} $line]
        || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      close $channel
      error "eco: unread line in $file: $line"
    }
    lappend pins $pin
  }
  close $channel
  return [lsort -unique $pins]
}

proc buffer_drivers {block file} {
  set nets {}
  foreach name [limit_violations $file] {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "eco: no single pin $name"
    }
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1} {
      error "eco: pin $name has no net"
    }
    dict set nets [get_full_name $net] $net
  }
  set added 0
  dict for {name net} $nets {
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] eq "CLOCK"} {
      error "eco: clock net $name over a limit"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_drive_buf -net_name eco_drive_net
    incr added
  }
  puts "eco: $added drivers buffered"
  return $added
}

# PASSES
# The buffers change the nets whose extracted values they read: the driver keeps the long net's values
# until the net is routed and extracted again, so a hold repair in the same session sees the buffered
# paths as slow (run s14: the repair passed u_eq_store.write_data[1] into an SRAM at -0.026 ns). The
# stage therefore runs twice: 'drivers' buffers and routes, and 'timing' extracts the result again and
# repairs setup by cell sizing alone (no buffers on routed nets) and hold.
if {$pass eq "drivers"} {
  buffer_drivers $block $reports/eco_limits_before.rpt
} elseif {$pass eq "timing"} {
  # SETUP
  # Run s14's two setup misses (-0.208 ns) ran through chains of buf_1 fanout buffers and an a22oi_1
  # on 0.11 pF; sizing keeps every net and its route.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 0.0 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -verbose
  # HOLD
  # The global route stage's margin on the extracted values; run s12's route ECO trial took its fe_valid
  # input from -0.045 to +0.022 ns at sign-off. Scan shift paths are repaired too.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_timing -hold -hold_margin 0.05 -verbose
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
  error "eco: ECO_PASS is drivers or timing, not $pass"
}
heading $summary "AFTER THE REPAIRS, BEFORE ROUTING"
report_corners $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The wires of every changed net are destroyed and routed again; the rest of the routing stays.
set pins_after [net_pins $block]
set changed 0
dict for {name items} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} continue
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $changed nets to route"
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# The detailed route settings of the detailed route stage.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/eco_${pass}_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route -output_drc $reports/eco_${pass}_drc.rpt -droute_end_iter 12 -verbose 1
}
check_antennas -report_file $reports/eco_${pass}_antennas.rpt

write_db $::env(OUTPUT)
