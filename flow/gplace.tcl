source [file dirname [info script]]/common.tcl
read_db $::env(INPUT)
design_settings

# GLOBAL PLACEMENT
# Timing-driven mode is off; setup is repaired once the clock tree is built. Routability mode is off too:
# its estimate counts every net over a macro as overflow, since Metal1 to Metal4 are blocked there, and
# it only inflated cells without converging. The macros are FIRM.
global_placement -density 0.62

# TIE CELLS
# Synthesis leaves one tie cell per module; each load gets its own tie beside it.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

report_design_area

write_db $::env(OUTPUT)
