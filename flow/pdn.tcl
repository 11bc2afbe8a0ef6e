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

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
