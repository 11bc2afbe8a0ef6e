set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set design $::env(DESIGN)

# REFERENCE DATABASE
# Each view is held to the revision's own final database, read into a database of its own.
proc reference_block {} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::env(INPUT)
  return [[$reference getChip] getBlock]
}

switch $::env(READ) {
  lef {
    # ABSTRACT IN OPENROAD
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $::env(VIEW_FILE)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "[file tail $::env(VIEW_FILE)] holds no macro $design"
    }
    if {[$master getType] ne "BLOCK"} {
      error "macro $design is of class [$master getType], not BLOCK"
    }

    set block [reference_block]
    set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set db_dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set size [format "%.3f x %.3f" [expr {double([$master getWidth]) / $lef_dbu}] \
      [expr {double([$master getHeight]) / $lef_dbu}]]
    set outline [format "%.3f x %.3f" [expr {double([$die dx]) / $db_dbu}] [expr {double([$die dy]) / $db_dbu}]]
    if {$size ne $outline} {
      error "macro $design is $size um, the die $outline um"
    }

    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    if {$pins ne $ports} {
      set extra {}
      foreach pin $pins {
        if {$pin ni $ports} {
          lappend extra $pin
        }
      }
      set absent {}
      foreach port $ports {
        if {$port ni $pins} {
          lappend absent $port
        }
      }
      error "macro pins differ from the ports: [llength $absent] missing ([lrange $absent 0 4]),\
        [llength $extra] extra ([lrange $extra 0 4])"
    }
    foreach mterm [$master getMTerms] {
      if {[llength [$mterm getMPins]] == 0} {
        error "pin [$mterm getName] has no shape"
      }
    }
    foreach {net use} {VDD POWER VSS GROUND} {
      if {[[$master findMTerm $net] getSigType] ne $use} {
        error "pin $net is not a $use pin"
      }
    }
    puts "handoff: macro $design, $size um, [llength $pins] pins, read from [file tail $::env(VIEW_FILE)]"
  }

  supplies {
    # NETLIST WITH SUPPLIES IN OPENROAD
    # The masters come from LEF alone. With Liberty read, link_design leaves every supply pin open, so the
    # warning of a master without a Liberty cell is expected here.
    suppress_message ORD 2011
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
      read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_verilog $::env(VIEW_FILE)
    link_design $design

    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {$use ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $use]} {
          incr open
        }
      }
    }
    if {$open > 0} {
      error "$open supply pins are open or on the wrong supply"
    }
    set instances [llength [$block getInsts]]
    set expected [llength [[reference_block] getInsts]]
    if {$instances != $expected} {
      error "the netlist holds $instances instances, the database $expected"
    }
    puts "handoff: $instances instances, every supply pin on VDD or VSS, read from [file tail $::env(VIEW_FILE)]"
  }

  timing {
    # NETLIST, PARASITICS AND CONSTRAINTS IN OPENSTA
    set corner $::env(CORNER)
    set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
    set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach macro $macros {
      read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
    }
    read_verilog $::env(VIEW_FILE)
    link_design $design
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)

    # ANNOTATION
    # A driver without parasitics passes only when its net has no load (unread ports, spare outputs,
    # unused SRAM outputs).
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "no annotation summary from report_parasitic_annotation"
    }
    if {$partial > 0} {
      error "$partial drivers are partially annotated"
    }
    set loaded {}
    set listed 0
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      incr listed
      if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
          error "no net of port $name"
        }
      } else {
        error "unannotated driver $name is not in the netlist"
      }
      if {$net in {"" NULL}} continue
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
      }
    }
    if {$listed != $unannotated} {
      error "$unannotated unannotated drivers reported, $listed read from the list"
    }
    if {[llength $loaded] > 0} {
      error "[llength $loaded] drivers of loaded nets have no parasitics ([join [lrange $loaded 0 4] {, }])"
    }

    # PATHS
    # This is the chip team's reading of the delivered views, with the kit's cell Liberty: a negative setup
    # or hold slack fails the read.
    report_checks -path_delay min_max -digits 3
    set negative {}
    foreach limit {max min} {
      set slack [sta::worst_slack_cmd $limit]
      if {abs($slack) > 1e6} {
        error "no constrained $limit path"
      }
      set slack [format %.3f [sta::time_sta_ui $slack]]
      puts "handoff: worst $limit slack $slack ns"
      if {$slack < 0} {
        lappend negative "[dict get {max setup min hold} $limit] $slack ns"
      }
    }
    puts "handoff: $unannotated unannotated drivers, none with a load, from [file tail $::env(SPEF)]"
    if {[llength $negative] > 0} {
      error "[file tail $::env(SDC)] at the $corner corner: [join $negative {, }]"
    }
  }

  default {
    error "no read $::env(READ): lef, supplies or timing"
  }
}
