source [file dirname [info script]]/common.tcl
read_db $::env(INPUT)
design_settings

# PIN CHANNELS
# The global router gives the SRAMs no capacity on any signal layer, Metal5 included, so a net can leave a
# pin channel only through its mouth on the middle column. A channel therefore holds only the cells on its
# own macros' pin nets. Any other cell there would be wired straight across the stack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.0 * $dbu)}]
set min_channel [expr {round(40.0 * $dbu)}]
set max_channel [expr {round(110.0 * $dbu)}]
set max_pin_fanout 16

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

set channels {}
foreach lower $srams {
  set low [$lower getBBox]
  foreach upper $srams {
    set high [$upper getBBox]
    set gap [expr {[$high yMin] - [$low yMax]}]
    set x1 [expr {max([$low xMin], [$high xMin])}]
    set x2 [expr {min([$low xMax], [$high xMax])}]
    if {$gap >= $min_channel && $gap < $max_channel && $x2 > $x1} {
      lappend channels [list $x1 [expr {[$low yMax] + $halo}] $x2 [expr {[$high yMin] - $halo}] $lower $upper]
    }
  }
}

# CAPTURE LOGIC
# A channel serves the macros whose pins face it. A cell on the pin nets of two channels, or of a channel and
# a macro that faces a logic region, stays outside.
proc pins_on_top {macro} {
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
      set sum [expr {$sum + [lindex [$iterm getAvgXY] 2]}]
      incr count
    }
  }
  set box [$macro getBBox]
  return [expr {$sum / $count > ([$box yMin] + [$box yMax]) / 2.0}]
}

set served {}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2 lower upper
  if {[pins_on_top $lower]} {
    lappend served [list $lower $channel]
  }
  if {![pins_on_top $upper]} {
    lappend served [list $upper $channel]
  }
}
foreach macro $srams {
  if {[lsearch -index 0 $served $macro] < 0} {
    lappend served [list $macro none]
  }
}

array unset owner
array unset pin_x
array unset pin_y
array unset pin_count
foreach pair $served {
  lassign $pair macro channel
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $max_pin_fanout} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[[[$other getInst] getMaster] isBlock]} {
        continue
      }
      if {![info exists owner($name)]} {
        set owner($name) $channel
        set pin_x($name) 0
        set pin_y($name) 0
        set pin_count($name) 0
      } elseif {$owner($name) ne $channel} {
        set owner($name) none
      }
      set pin_x($name) [expr {$pin_x($name) + $x}]
      set pin_y($name) [expr {$pin_y($name) + $y}]
      incr pin_count($name)
    }
  }
}

# GLOBAL PLACEMENT
# Timing-driven mode is off; setup is repaired once the clock tree is built. Routability mode is off too:
# its estimate counts every net over a macro as overflow, and it only inflated cells without converging.
# The macros are FIRM. Hard blockages keep every cell out of the pin channels here. Exclusive regions
# would hold the capture cells too, but the placer counted most of a channel's area as fixed and
# stopped (GPL-0301).
set keep_outs {}
foreach channel $channels {
  lappend keep_outs [odb::dbBlockage_create $block {*}[lrange $channel 0 3]]
}
global_placement -density 0.62
foreach keep_out $keep_outs {
  odb::dbBlockage_destroy $keep_out
}

# Each capture cell then moves into its channel, at the mean position of the SRAM pins that it serves but
# clear of the channel's mouth, and detailed placement legalizes it there.
set mouths {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend mouths [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set moved 0
foreach name [array names owner] {
  if {$owner($name) eq "none"} {
    continue
  }
  lassign $owner($name) x1 y1 x2 y2
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set x [expr {round($pin_x($name) / $pin_count($name))}]
  set y [expr {round($pin_y($name) / $pin_count($name))}]
  set x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
  set y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
  foreach mouth $mouths {
    lassign $mouth left right low high
    if {$y < $high && $low < $y + [$master getHeight] && $x < $right && $left < $x + [$master getWidth]} {
      set x [expr {$right == $x2 ? $left - [$master getWidth] : $right}]
    }
  }
  $inst setLocation $x $y
  incr moved
}
puts "pin channels: [llength $channels], $moved capture cells moved into them"

# TIE CELLS
# Synthesis leaves one tie cell per module, and repair_tie_fanout gives each load its own tie beside it (its
# -max_fanout groups nothing). That made 5,570 tiehi and 2,210 tielo cells in run s10, 5% of the cell area,
# with the routed utilization at 56.3% against 56%. Loads in one 40 um square then share a tie, eight at
# most (Liberty's fanout limit), placed at their mean: on run s10's placement 5,760 ties and 41,803 um2 went.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
proc share_ties {master_name pin_name} {
  set block [ord::get_db_block]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    dict lappend buckets "[expr {$x / 40000}] [expr {$y / 40000}]" [list $inst $net [lindex $loads 0] $x $y]
  }
  set removed 0
  set kept 0
  dict for {key items} $buckets {
    for {set start 0} {$start < [llength $items]} {incr start 8} {
      set group [lrange $items $start [expr {$start + 7}]]
      lassign [lindex $group 0] keep keep_net
      set sx 0
      set sy 0
      foreach item $group {
        set sx [expr {$sx + [lindex $item 3]}]
        set sy [expr {$sy + [lindex $item 4]}]
      }
      foreach item [lrange $group 1 end] {
        lassign $item inst net load
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      $keep setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      incr kept
    }
  }
  puts "ties shared: $master_name, $kept left, $removed removed"
}
share_ties sg13g2_tielo L_LO
share_ties sg13g2_tiehi L_HI

report_design_area

write_db $::env(OUTPUT)
