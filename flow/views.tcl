# KIT VIEWS
# One corner per session. With several corners loaded, write_timing_model gives the fast model the slow
# clock-to-output, which hides hold misses at the top.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  error "no corner $corner: slow, typ or fast"
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}

# THREADS
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

read_db $::env(INPUT)
set block [ord::get_db_block]
set view $::env(VIEW)

# MODE CONSTRAINTS
# The SDC is read with the tree built, so that port delays count from the registers' mean arrival. The 5%
# derates come first, as in the flow, so that the SDC's own derates take precedence.
proc read_mode {mode} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_sdc $::env(SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
}

switch $view {
  lef {
    # ABSTRACT
    # The supply pins are the TopMetal1 straps, where the top joins them from TopMetal2.
    foreach net {VDD VSS} {
      set bterm [$block findBTerm $net]
      if {$bterm eq "NULL"} {
        error "no supply pin $net"
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ne "TopMetal1"} {
            error "supply pin $net has a shape on $layer"
          }
        }
      }
    }
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  }

  netlist {
    # NETLISTS
    # Fill cells have no signal pins, so they stay only in the netlist with supplies, which LVS reads.
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(OUTPUT)
    write_verilog -include_pwr_gnd [file rootname $::env(OUTPUT)]_pg.v
  }

  spef {
    # ROUTED NETS
    # Without detailed routes, extraction ends with a warning and writes no net at all.
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getITermCount] + [$net getBTermCount] < 2} continue
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    if {[llength $unrouted] > 0} {
      error "[file tail $::env(INPUT)] has [llength $unrouted] signal nets without wires\
        ([join [lrange $unrouted 0 4] {, }]), so it can't be extracted"
    }

    # EXTRACTION
    # The kit's reference rules are nominal only. The slow and fast corners scale every capacitance by
    # 1.12 and 0.88, as sign-off's max and min RC do, and keep the resistance.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::env(OUTPUT)

    if {[catch {exec grep -c {^\*D_NET} $::env(OUTPUT)} nets]} {
      error "[file tail $::env(OUTPUT)] holds no net"
    }
    puts "views: $nets nets extracted at the $corner corner"
  }

  sdc {
    # MODE SDC
    read_mode $::env(MODE)
    write_sdc -no_timestamp -digits 4 $::env(OUTPUT)
  }

  liberty {
    # TIMING MODEL
    # write_timing_model counts the clock port's driving cell into every arc, so the SDC's set_driving_cell
    # is skipped here. The top drives the ports itself.
    proc set_driving_cell {args} {}
    read_mode $::env(MODE)
    report_parasitic_annotation
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name $::env(DESIGN)_$::env(MODE)_$corner -cell_name $::env(DESIGN) $::env(OUTPUT)
  }

  default {
    error "no view $view: lef, netlist, spef, sdc or liberty"
  }
}
