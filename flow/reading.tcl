# ONE READING
# A routed database at one corner (CORNER), in one mode (MODE), with one revision of the cell Liberty
# (LIBERTY), on that corner's extraction (SPEF, written by views.tcl), in a session of its own. With several
# corners loaded, the port delays of the SDC count from a register chosen over all of them.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  error "reading: no corner $corner: slow or fast"
}

# CELL LIBERTY
# kit is the kit's own cell views (revision 0.1.4), which the flow's stages and a chip team read; flow is
# the copy in the OpenROAD flow installation (revision 0.1.3), which sign-off reads. The delay tables are
# equal, but 0.1.4 gives each input pin a capacitance range, so late paths see more load and early paths
# less. The SRAM views are the kit's in both.
set cell_file sg13g2_stdcell_[dict get $cell_corners $corner].lib
switch $::env(LIBERTY) {
  kit {
    read_liberty $kit/sg13g2_stdcell/lib/$cell_file
  }
  flow {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_file
  }
  default {
    error "reading: LIBERTY is kit or flow, not $::env(LIBERTY)"
  }
}
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# CONSTRAINTS
# The extraction is read ahead of the SDC, as sign-off does, so that the port delays count from the
# register nearest the mean clock arrival at this corner. SDC, when given, is a mode's SDC as views.tcl
# delivers it, with the register chosen at the slow corner.
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
} else {
  read_sdc $::env(SDC_[string toupper $::env(MODE)])
}
set_propagated_clock [all_clocks]

# The extraction must cover the design: a database without routes would read as clean.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "reading: no annotation count in the report"
}
if {$unannotated > 5000} {
  error "reading: $unannotated drivers without parasitics from $::env(SPEF)"
}

# SLACKS
# Every endpoint below LIST_MAX (setup) or LIST_MIN (hold), and the setup slack of each pin in PINS.
set out [open $::env(OUTPUT).part w]
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1e6} {
    error "reading: no constrained $side path"
  }
  puts $out "worst $side [format %.4f [sta::time_sta_ui $slack]]"
  puts $out "tns $side [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
  set limit $::env(LIST_[string toupper $side])
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
  foreach end $ends {
    puts $out "end $side [get_full_name [$end pin]] [format %.4f [sta::time_sta_ui [$end slack]]]"
  }
}
if {[info exists ::env(PINS)] && $::env(PINS) ne ""} {
  set channel [open $::env(PINS)]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "reading: no single pin $name"
    }
    puts $out "pin $name [format %.4f [get_property $pin slack_max]]"
  }
  close $channel
}
close $out
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "reading: $corner, $::env(MODE), $::env(LIBERTY) Liberty, $unannotated drivers without parasitics"
