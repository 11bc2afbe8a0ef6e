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
