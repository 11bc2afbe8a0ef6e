source [file dirname [info script]]/common.tcl
read_db $::env(INPUT)
design_settings

# SUPPLY NETS
# The SRAM array supply VDDARRAY! is tied to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Row 0 is R0, so the rails at even row boundaries are VSS and at odd ones VDD. Each Metal5 pair sits
# over one VSS and the VDD rail above it, every eighth row boundary from the second. The floorplan places
# no macro edge under a strap, where its vias to the Metal4 pins would fail.
set row_height 3.78
set strap_width 1.6
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
  -pitch [expr {8 * $row_height}] -offset [expr {2 * $row_height}] -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 37.8 -starts_with POWER
# pdngen needs a Metal1 to Metal5 connection where a strap lies over its rail. Unlimited, it fills the whole
# overlap with stacked vias, whose Metal2 and Metal4 bars would cut every vertical track, so it gets one
# two-cut stack per overlap. The rails connect through the TopMetal1 stacks.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 2 -max_rows 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM CONNECTIONS
# The core grid's Metal5 straps cross every macro's Metal4 supply pins.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# RAILS UNDER THE STRAPS
# pdngen builds no Metal1 to TopMetal1 stack where a Metal5 strap of the same net lies over the rail, and
# the limited connection above gives such a rail one stack per overlap: a rail across the full width was
# fed at its middle alone, 1.1 mm from its ends (run z1: 70.5 mV on VDD and 63.5 mV on VSS, both on rails
# under straps in the full-width rows). Each of those rails gets the stack that the other rails have at
# every TopMetal1 crossing, Metal1 to Metal5 under the strap's TopVia1, with the same vias.
proc rail_stacks {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set rails {}
  set tops {}
  set stack {}
  set lower {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "Metal1"} { lappend rails $box }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} continue
      set bottom [[$via getBottomLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$bottom eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
        lappend tops [list $x $y $swire]
      } elseif {[lsearch {Metal1 Metal2 Metal3 Metal4} $bottom] >= 0} {
        if {[string match *_2200_440_* [$via getName]] && ![dict exists $stack $bottom]} {
          dict set stack $bottom $via
        }
        if {$bottom eq "Metal1"} { lappend lower [list $x $y] }
      }
    }
  }
  if {[dict size $stack] != 4} {
    error "rail stacks on $net_name: no Metal1 to Metal5 stack at a TopMetal1 crossing to copy"
  }
  set added 0
  foreach top $tops {
    lassign $top x y swire
    set under 0
    foreach rail $rails {
      if {[$rail xMin] <= $x && $x <= [$rail xMax] && [$rail yMin] <= $y && $y <= [$rail yMax]} {
        set under 1
        break
      }
    }
    if {!$under} continue
    set present 0
    foreach point $lower {
      lassign $point lx ly
      if {abs($lx - $x) < 1200 && abs($ly - $y) < 300} { set present 1; break }
    }
    if {$present} continue
    foreach bottom {Metal1 Metal2 Metal3 Metal4} {
      odb::dbSBox_create $swire [dict get $stack $bottom] $x $y STRIPE
    }
    incr added
  }
  puts "rail stacks on $net_name: $added added under Metal5 straps"
  return $added
}
foreach net {VDD VSS} {
  if {[rail_stacks $net] == 0} { error "rail stacks on $net: none added" }
}

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
