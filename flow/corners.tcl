# KIT VIEWS
# The stages after placement time the slow and the fast corner in one session, so the corners are defined
# ahead of every Liberty file and common.tcl, which reads the slow views alone, is not sourced.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# THREADS
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# DESIGN SETTINGS
# The same layers and dont-use list as the placement stages (common.tcl), except that the delay cells are
# free for hold repair. A dlygate4sd3_1 gives several buf_1 delays in 2.25 times the area; run s5's tree
# took 4,104 buf_1 (29,785 um2) for hold without them.
# The kit's wire values came from other designs, and the extraction of run s10 gave Metal5, the only signal
# layer over the macros, more than twice the kit's capacitance (0.186 against 0.086 fF/um), and each cut 20
# ohm against 2. On nets of eight loads with most of their wire on Metal5, the global route's estimate was
# 0.11 pF against 0.25 extracted, and repair left sg13g2_buf_1 fanout buffers driving them (1.4 ns each, on
# the worst path of run s10). The routing layers and cuts therefore take the values fitted to that
# extraction (layer_rc.tcl), with the extraction's corner scale on capacitance.
source [file dirname [info script]]/layer_rc.tcl

proc design_settings {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  fitted_layer_rc
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp* sg13g2_sdf*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
}

# CONSTRAINTS
# The 5% derates come first, so that the SDC's own derates take precedence.
proc read_constraints {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_sdc $::env(SDC_FUNC)
}

# TIMING SUMMARY
proc report_corners {file} {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only >> $file
    report_checks -path_delay min -scenes $corner -format slack_only >> $file
  }
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -max -digits 3 >> $file
  report_tns -min -digits 3 >> $file
}
