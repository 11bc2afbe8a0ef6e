# ONE CORNER, ONE MODE
# Reads the routed database at one corner (CORNER) in one mode (MODE) with that corner's extraction
# (SPEF, written by views.tcl), in a session of its own. The final stage's report, which read one unscaled
# extraction at both corners, put run s16's last hold miss at -0.112 ns where sign-off read -0.004.
# SIDE=min writes every endpoint whose hold slack is below MARGIN (ns); SIDE=max writes the setup slack
# of each pin listed in PINS. OUTPUT gets one line a pin: name, slack in ns.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  error "hold_find: no corner $corner: slow or fast"
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_sdc $::env(SDC_[string toupper $::env(MODE)])
set_propagated_clock [all_clocks]

# The extraction must cover the design: a database without routes would read as clean.
sta::redirect_string_begin
report_parasitic_annotation
# Run s16's final database leaves 1,535 drivers unannotated (unread SRAM outputs and ports, spare cells);
# an empty extraction leaves tens of thousands.
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "hold_find: no annotation count in the report"
}
if {$unannotated > 5000} {
  error "hold_find: $unannotated drivers without parasitics from $::env(SPEF)"
}

set out [open $::env(OUTPUT) w]
switch $::env(SIDE) {
  min {
    set margin $::env(MARGIN)
    set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    foreach end $ends {
      puts $out "[get_full_name [$end pin]] [format %.4f [sta::time_sta_ui [$end slack]]]"
    }
    puts "hold_find: [llength $ends] endpoints below $margin ns at the $corner corner in $::env(MODE)"
  }
  max {
    set channel [open $::env(PINS)]
    set names [lmap line [split [read $channel] "\n"] {if {[string trim $line] eq ""} continue; lindex $line 0}]
    close $channel
    foreach name $names {
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        error "hold_find: no single pin $name"
      }
      set slack [get_property $pin slack_max]
      puts $out "$name [format %.4f $slack]"
    }
    puts "hold_find: setup slack of [llength $names] pins at the $corner corner in $::env(MODE)"
  }
  default {
    error "hold_find: SIDE is min or max, not $::env(SIDE)"
  }
}
close $out
