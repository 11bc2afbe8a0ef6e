source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/repair.tcl
read_db $::env(INPUT)
design_settings
read_constraints
set reports $::env(REPORTS)
file mkdir $reports
set summary $reports/cts_timing.rpt
file delete $summary
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCK PINS
# The macros' clock pins leave the clock net before the tree is built, so that the tree balances the
# registers alone. They get a branch of their own below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    set clock_net [$pin getNet]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# REGISTER TREE
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8 sinks.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none

# CLOCK FANOUT
# The tree builder can leave a small tree's root with more than 8 loads (hclk's, with 16). Its loads are
# split by position between new buffers, one level more for every sink of that net.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
    set split_net [odb::dbNet_create $block [$net getName]_split$group]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] [$inst getName]_split$group]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $members {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
  }
}

# SRAM BRANCH
# The 13 clock pins hang on a branch of their own from the clock port: a root buffer at the port, one trunk
# buffer in the middle column for the northern macros and one for the southern, and a leaf buffer for
# each macro at the mouth of the channel that its pins face. The trunks thus run in the middle column and
# the leaves along the channels, never across a macro. With three buffers against the register tree's six
# to eight levels and its gates, the macros lead the registers by more than wanted; the lead is set below.
proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set bterm [lindex [$clock_net getBTerms] 0]
set port_box [$bterm getBBox]
set port_x [expr {[$port_box xMin] / 1000.0}]
set port_y [expr {[$port_box yMin] / 1000.0}]
set root_net [new_net clk_sram]
add_buffer clkbuf_sram_root sg13g2_buf_16 $port_x [expr {$port_y - 15}] $clock_net $root_net

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2000.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2000.0}]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach pin $sram_clock_pins {
  set macro_box [[$pin getInst] getBBox]
  if {[$macro_box xMax] / 1000.0 < $middle_x} {
    set west_edge [expr {max($west_edge, [$macro_box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$macro_box xMin])}]
  }
}
foreach side {north south} y [list [expr {$middle_y + 400}] [expr {$middle_y - 400}]] {
  set trunk_net($side) [new_net clk_sram_$side]
  add_buffer clkbuf_sram_$side sg13g2_buf_16 $port_x $y $root_net $trunk_net($side)
}

foreach pin $sram_clock_pins {
  set inst [$pin getInst]
  set box [$pin getBBox]
  set x [expr {[$box xMin] < $middle_x * 1000 ? $west_edge / 1000.0 + 4 : $east_edge / 1000.0 - 10}]
  set y [expr {[$box yMin] / 1000.0}]
  set side [expr {$y > $middle_y ? "north" : "south"}]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  set leaf_net [new_net clk_sram_$name]
  # in the channel that the pins face, at its mouth
  set macro_box [$inst getBBox]
  set offset [expr {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2000.0 ? 6 : -10}]
  add_buffer clkbuf_sram_$name sg13g2_buf_8 $x [expr {$y + $offset}] $trunk_net($side) $leaf_net
  $pin connect $leaf_net
}

# CLOCK CELLS BY REGION
# No wire crosses a macro north to south: Metal4 is the macros' own and Metal5 runs east to west. The tree
# builder places its buffers by geometry, and legalization moves a branch point that falls on a macro into
# whichever channel is nearest. In run z1 the sample buffer's read tree for the flops in channel C was driven
# from channel B: 3.2 mm of wire round the west stack for a span of 0.53 mm, and 972 ps of clock slew.
# A region is the middle column or the gap between two macros of a stack at a given x. Gaps on one side
# whose spans overlap are one region, since the stacks are flush with the core's edges and the middle column
# (the north-east corner, east of the two short macros, joins the gap below them). From the leaves up, a
# clock buffer or gate whose loads lie in one region moves to their mean position when it lies elsewhere
# or over 50 um from it; one whose loads lie in several moves to the middle column, at the mouth of the one
# channel that they share with it, unless it is there already. A cell still on a macro always moves. A dummy
# load moves with its driver. In run s8 the first rule missed the north-east corner, and a cell already in
# its loads' region never moved: 258 clock cells stood over 100 um from their loads' mean.
set stack_boxes {}
set middle_x1 [$core xMin]
set middle_x2 [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend stack_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2} {
    set middle_x1 [expr {max($middle_x1, [$box xMax])}]
  } else {
    set middle_x2 [expr {min($middle_x2, [$box xMin])}]
  }
}

proc clock_region {x y} {
  global stack_boxes middle_x1 middle_x2 core
  if {$x >= $middle_x1 && $x <= $middle_x2} { return M }
  set low [$core yMin]
  set high [$core yMax]
  foreach box $stack_boxes {
    lassign $box x1 y1 x2 y2
    if {$x < $x1 || $x > $x2} continue
    if {$y2 <= $y} {
      set low [expr {max($low, $y2)}]
    } elseif {$y1 >= $y} {
      set high [expr {min($high, $y1)}]
    } else {
      return "X"
    }
  }
  return [list [expr {$x < $middle_x1 ? "W" : "E"}] $low $high]
}

proc same_region {a b} {
  if {$a eq "M" || $b eq "M" || $a eq "X" || $b eq "X"} { return [expr {$a eq $b}] }
  lassign $a side_a low_a high_a
  lassign $b side_b low_b high_b
  return [expr {$side_a eq $side_b && $low_a < $high_b && $low_b < $high_a}]
}

proc merge_regions {regions} {
  set merged {}
  foreach region $regions {
    set joined 0
    for {set i 0} {$i < [llength $merged]} {incr i} {
      set other [lindex $merged $i]
      if {[same_region $region $other]} {
        if {$region ne "M" && $region ne "X"} {
          set region [list [lindex $region 0] [expr {min([lindex $region 1], [lindex $other 1])}] \
            [expr {max([lindex $region 2], [lindex $other 2])}]]
        }
        set merged [lreplace $merged $i $i]
        set joined 1
        break
      }
    }
    lappend merged $region
    if {$joined} { set merged [merge_regions $merged] }
  }
  return $merged
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc relocate_clock_cells {} {
  global block middle_x1 middle_x2
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {([string match clkbuf_* $name] && ![string match clkbuf_sram* $name]) || [string match delaybuf_* $name] ||
        [string match sg13g2_*lgcp_* $master]} {
      lappend cells $inst
    }
  }
  set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
  set total 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set moved 0
    foreach inst $cells {
      set output [clock_cell_output $inst]
      if {$output eq ""} continue
      set loads {}
      set dummies {}
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} { lappend dummies $load; continue }
        lappend loads [inst_center $load]
      }
      if {[llength $loads] == 0} continue
      set regions {}
      set sx 0
      set sy 0
      foreach load $loads {
        lassign $load x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set region [clock_region $x $y]
        if {[lsearch -exact $regions $region] < 0} { lappend regions $region }
      }
      # A load still on a macro (a branch point not yet moved) is waited for, for five passes.
      if {[lsearch -exact $regions X] >= 0} {
        if {$pass <= 5} continue
        set regions [lsearch -all -inline -not -exact $regions X]
        if {[llength $regions] == 0} continue
      }
      set regions [merge_regions $regions]
      set cx [expr {$sx / [llength $loads]}]
      set cy [expr {$sy / [llength $loads]}]
      lassign [inst_center $inst] x y
      set here [clock_region $x $y]
      set channels [lsearch -all -inline -not -exact $regions M]
      if {[llength $regions] == 1} {
        if {[same_region $here [lindex $regions 0]] && abs($x - $cx) + abs($y - $cy) <= 50000} continue
        set tx $cx
        set ty $cy
      } else {
        if {$here eq "M" || ([llength $channels] == 1 && [same_region $here [lindex $channels 0]])} continue
        set tx [expr {min(max($cx, $middle_x1 + 5000), $middle_x2 - 5000)}]
        set ty $cy
        if {[llength $channels] == 1} {
          lassign [lindex $channels 0] side low high
          set tx [expr {$side eq "W" ? $middle_x1 + 5000 : $middle_x2 - 5000}]
          set ty [expr {min(max($cy, $low + 5000), $high - 5000)}]
        }
      }
      set box [$inst getBBox]
      set dx [expr {round($tx - [$box getDX] / 2.0)}]
      set dy [expr {round($ty - [$box getDY] / 2.0)}]
      $inst setLocation $dx $dy
      foreach dummy $dummies { $dummy setLocation $dx $dy }
      incr moved
    }
    set total [expr {$total + $moved}]
    if {$moved == 0} break
  }
  puts "clock cells moved to their loads' region: $total in [expr {min($pass, 10)}] passes"
}
relocate_clock_cells

# LEGAL TREE
# The channels are full, and the legalizer would move a clock cell that finds no free site there out of its
# channel. Clock cells and their dummy loads are therefore placed first, each on the free site nearest to
# where it was put, and held FIRM, so that the registers and logic are legalized around them. Nothing else
# is fixed but the macros and the hard blockages between them.
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* $name] || [string match clkload* $name] || [string match delaybuf_* $name] ||
        [string match sg13g2_*lgcp_* $master]} {
      lappend cells $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
}

proc site_is_free {intervals x1 x2} {
  foreach interval $intervals {
    if {$x1 < [lindex $interval 1] && [lindex $interval 0] < $x2} { return 0 }
  }
  return 1
}

proc place_clock_cells {cells} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set taken [dict create]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row $rows {
      lassign $row y
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set total 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set best {}
    foreach row $rows {
      lassign $row row_y row_x1 row_x2 step orient
      set dy [expr {abs($row_y - $y)}]
      if {$best ne {} && $dy >= [lindex $best 0]} continue
      set intervals [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      set start [expr {$row_x1 + round(double($x - $row_x1) / $step) * $step}]
      set start [expr {min(max($start, $row_x1), $row_x2 - $width)}]
      for {set k 0} {$k < 400} {incr k} {
        set found {}
        foreach site [list [expr {$start + $k * $step}] [expr {$start - $k * $step}]] {
          if {$site < $row_x1 || $site + $width > $row_x2} continue
          if {[site_is_free $intervals $site [expr {$site + $width}]]} {
            set found $site
            break
          }
        }
        if {$found ne {}} {
          set cost [expr {$dy + abs($found - $x)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $found $row_y $orient]
          }
          break
        }
      }
    }
    if {$best eq {}} {
      error "no free site for clock cell [$inst getName]"
    }
    lassign $best cost site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    dict lappend taken $site_y [list $site_x [expr {$site_x + $width}]]
    set total [expr {$total + $cost}]
  }
  puts "clock cells placed first: [llength $cells], [format %.1f [expr {$total / 1000.0}]] um moved in all"
}

# FAR REGISTERS
# A node whose loads lie in several regions stays in the middle column (above), and a register hung on it
# directly takes the whole span of wire. In run s9 six sample-buffer request registers on such a node, with
# loads spread over 500 x 580 um, had 372 ps of clock slew at the typical corner against 150. Registers over
# 150 um from their driver are grouped by region, each group within 100 um of its first member, and each group
# gets a buf_4 at its mean position. The SRAM branch keeps its own layout.
proc far_register_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  foreach inst [clock_cells] {
    if {[string match clkload* [$inst getName]] || [string match clkbuf_sram* [$inst getName]]} continue
    set output [clock_cell_output $inst]
    if {$output eq ""} continue
    set net [$output getNet]
    lassign [inst_center $inst] dx dy
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set name [$load getName]
      if {[[$load getMaster] isBlock] || ![[$load getMaster] isSequential] ||
          [string match sg13g2_*lgcp_* [[$load getMaster] getName]]} continue
      if {[string match clkbuf_* $name] || [string match clkload* $name] || [string match delaybuf_* $name]} continue
      lassign [inst_center $load] x y
      if {abs($x - $dx) + abs($y - $dy) <= 150000} continue
      set region [clock_region $x $y]
      set joined 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] group_region gx gy members
        if {[same_region $group_region $region] && abs($gx - $x) + abs($gy - $y) <= 100000} {
          lappend members [list $x $y $iterm]
          lset groups $i [list $group_region $gx $gy $members]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $region $x $y [list [list $x $y $iterm]]]
      }
    }
    set index 0
    foreach group $groups {
      set members [lindex $group 3]
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set far_net [odb::dbNet_create $block [$net getName]_far$index]
      $far_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master clkbuf_far_[$inst getName]_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $far_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $far_net
      incr index
      incr added
    }
  }
  puts "far registers: $added buffers"
}
far_register_buffers

estimate_parasitics -placement
repair_clock_nets
place_clock_cells [clock_cells]
set displacement {800 400}
detailed_placement -max_displacement $displacement

# PROPAGATED CLOCKS
# The SDC is read again once the tree stands, so that port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder balances the branches below the clock gates coarsely. In run s5 their registers' mean
# arrival at the fast corner ranged from 1.35 to 1.81 ns against 1.60 for all registers, and each path from
# an early branch into a late one took hold buffers: 4,104 of them, 1.5% of the free core area. A branch that
# arrives more than 0.05 ns ahead of the mean gets a buffer ahead of its gate, one a round, until it is within
# that. Nested branches are measured again after their parent moved.
proc gate_registers {gate} {
  set pins {}
  set pending [list [clock_cell_output $gate]]
  while {[llength $pending] > 0} {
    set output [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master] || [string match clkload* [$load getName]]} continue
      if {[$iterm getMTerm] eq [[$load getMaster] findMTerm CLK]} {
        lappend pins "[$load getName]/CLK"
      } elseif {[set next [clock_cell_output $load]] ne ""} {
        lappend pending $next
      }
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set vertex [lindex [[lindex [get_pins $name] 0] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk]} continue
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrivals clk $corner]]}]
    incr count
  }
  return [expr {$count ? $sum / $count : {}}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set pins [gate_registers $inst]
    if {[llength $pins] > 0} { lappend gates [list $inst $pins] }
  }
}
set gate_buffers 0
for {set round 1} {$round <= 10} {incr round} {
  set target [expr {[mean_clock_arrival clk fast] - 0.05}]
  set delayed 0
  foreach entry $gates {
    lassign $entry gate pins
    set mean [mean_arrival $pins fast]
    if {$mean eq {} || $mean >= $target} continue
    set clock_pin [$gate findITerm CLK]
    set input [$clock_pin getNet]
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ name
    set delayed_net [new_net clk_gate_${name}_delay$round]
    lassign [$gate getLocation] x y
    add_buffer clkbuf_gate_${name}_delay$round sg13g2_buf_2 [expr {$x / 1000.0}] [expr {$y / 1000.0}] $input $delayed_net
    $clock_pin disconnect
    $clock_pin connect $delayed_net
    incr delayed
  }
  puts "gated branches, round $round: [format %.3f [expr {$target + 0.05}]] ns mean at the fast corner, $delayed gates delayed"
  if {$delayed == 0} break
  set gate_buffers [expr {$gate_buffers + $delayed}]
  estimate_parasitics -placement
}
set out [open $summary a]
puts $out "gated branches: $gate_buffers buffers ahead of clock gates"
foreach entry $gates {
  lassign $entry gate pins
  puts $out "  [format %-48s [$gate getName]] [format %5d [llength $pins]] registers,\
    mean [format %.3f [mean_arrival $pins fast]] ns fast"
}
close $out

# SRAM LEAD
# The macros' clock leads the registers' mean arrival at the slow corner by 0.6 to 0.8 ns. Clock to A_DOUT is
# up to 6.56 ns there, so each 0.1 ns of lead is 0.1 ns more for the read capture. A_DIN holds up to 1.05 ns
# at the slow corner and 0.41 ns at the fast one, against a clock-to-Q of about 0.3 and 0.1 ns, so a lead
# under about 0.75 ns (0.35 ns fast) needs hold buffers on the write data. More than 0.8 ns takes the lead
# from the request paths into the macros. Each buffer ahead of a trunk delays its half of the branch by
# about 0.1 ns, until the mean lead of that half falls below 0.8 ns.
proc sram_leads {pins corner} {
  set mean [mean_clock_arrival clk $corner]
  set leads {}
  foreach pin $pins {
    set name [[$pin getInst] getName]/A_CLK
    set vertex [lindex [[lindex [get_pins $name] 0] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
    dict set leads $name [expr {$mean - $arrival}]
  }
  return $leads
}

foreach side {north south} {
  set side_pins($side) {}
}
foreach pin $sram_clock_pins {
  set leaf [[lindex [[$pin getNet] getITerms] 0] getInst]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
  }
  set trunk_net_name [[[$leaf findITerm A] getNet] getName]
  lappend side_pins([string map {clk_sram_ {}} $trunk_net_name]) $pin
}

foreach side {north south} {
  for {set step 1} {$step <= 12} {incr step} {
    set leads [dict values [sram_leads $side_pins($side) slow]]
    set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    puts "SRAM branch $side: lead [format %.3f $lead] ns at the slow corner"
    if {$lead < 0.8} break
    set trunk [$block findInst clkbuf_sram_$side]
    set input [[$trunk findITerm A] getNet]
    set delayed [new_net clk_sram_${side}_delay$step]
    lassign [$trunk getLocation] x y
    add_buffer clkbuf_sram_${side}_delay$step sg13g2_buf_2 [expr {$x / 1000.0}] [expr {$y / 1000.0}] $input $delayed
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect $delayed
    estimate_parasitics -placement
  }
}

# CLOCK ARRIVALS
set out [open $summary a]
foreach corner {slow fast} {
  puts $out "clk mean register arrival, $corner: [format %.3f [mean_clock_arrival clk $corner]] ns"
  dict for {name lead} [sram_leads $sram_clock_pins $corner] {
    puts $out "  [format %-48s $name] lead [format %.3f $lead] ns"
  }
}
close $out
report_clock_skew >> $summary

# REPAIR
# scan_en and scan_mode are released for the electrical repair and for hold, as in placement: their nets are
# buffered, and the shift paths into every scan input get their hold repair in the same pass.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.05 -verbose
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -verbose
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DETAILED PLACEMENT
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
foreach inst [clock_cells] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
report_design_area

# TIMING
estimate_parasitics -placement
report_corners $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $summary
report_checks -path_delay min -group_path_count 10 -digits 3 >> $summary

write_db $::env(OUTPUT)
