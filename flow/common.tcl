# KIT VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc read_kit_lef {} {
  read_lef $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $::macros {
    read_lef $::kit/sg13g2_sram/lef/$macro.lef
  }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# THREADS
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# DESIGN SETTINGS
# Signal routing stays on Metal1 to Metal5; TopMetal1 carries the grid, TopMetal2 belongs to the chip.
# Flops and clock gates come only from synthesis, the scan swap and the spares.
proc design_settings {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_dfrbp* sg13g2_sdf*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
}
