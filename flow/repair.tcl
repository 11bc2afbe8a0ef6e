# REBUFFER CHAINS
# Setup repair can string dozens of single-load rebuffer cells along a path and then fail on that path (one
# chain of 29 sg13g2_buf_1 cost 1.2 ns after the clock tree). Every rebuffer whose input and output nets each
# join exactly two pins is taken out before the next repair pass. remove_buffers with an empty list would
# strip every buffer, the clock tree too, so it runs only on a list that was found.
proc remove_buffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$input getITerms]] != 2 || [llength [$output getITerms]] != 2} continue
    if {[llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} continue
    lappend names [$inst getName]
  }
  puts "rebuffer chains: [llength $names] in-line rebuffers removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

# MOUTHS KEPT FREE
# The soft blockages at the channel mouths steer global placement alone. Legalization takes the nearest
# free sites, and the middle column beside a mouth is full, so repair buffers, clock cells and antenna
# diodes went into the mouths (run s14: channel D's mouth 31% filled against the floorplan's 30%, 4 points
# of it from the global route stage's repairs). A stage that legalizes holds a hard copy of each mouth
# blockage while it runs and removes the copies before it writes its database (flow/mouths.py the same).
proc hold_mouths {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::mouth_keep_outs {}
  foreach box $boxes {
    lappend ::mouth_keep_outs [odb::dbBlockage_create $block {*}$box]
  }
  puts "mouths: [llength $boxes] mouths held free while cells are legalized"
}

proc release_mouths {} {
  foreach keep_out $::mouth_keep_outs {
    odb::dbBlockage_destroy $keep_out
  }
  set ::mouth_keep_outs {}
}
