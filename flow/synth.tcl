yosys -import

set top $::env(DESIGN)
set out_netlist $::env(SYNTH_NETLIST)
set out_stat $::env(SYNTH_STAT)

set lib_args [list -liberty $::env(STDCELL_SLOW)]
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# KIT CELLS AND MACROS AS BLACK BOXES
read_liberty -lib $::env(STDCELL_SLOW)
foreach lib $::env(MACRO_SLOW) {
  read_liberty -lib $lib
}

# ELABORATION
# Hierarchy is kept until mapping is done, so that equal registers in different
# instances (the broadcast registers of each lane group) are never merged.
read_slang --keep-hierarchy -j $::env(THREADS) --top $top -G LANES=$::env(LANES) \
  {*}$::env(RTL_FILES)
hierarchy -check -top $top

# KEPT NETS AND REGISTERS
# A register whose output net carries keep is kept as a cell too, because opt_merge
# would otherwise fold deliberate copies (one broadcast register per lane group) into one.
foreach net $::env(SYNTH_KEEP_NETS) {
  setattr -set keep 1 w:$net
}
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} {t:$*dff*} %i

# COARSE SYNTHESIS
# State registers keep their RTL encoding and names (no FSM recoding).
synth -top $top -run :fine -booth -nofsm
synth -top $top -run fine:check -noabc
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints [file join [file dirname $out_netlist] abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load [expr {$::env(ABC_LOAD_FF) / 1000.0}]"
close $handle
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(SYNTH_CLOCK_PS)
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH NETS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# CELLS PER UNIT
tee -q -o $out_stat stat -json {*}$lib_args -top $top

# ONE LEVEL
flatten
opt_clean -purge
foreach net $::env(SYNTH_KEEP_NETS) {
  if {[llength [tee -q -s result.string select -list w:*.$net]] == 0} {
    error "kept net $net is missing after flattening"
  }
}
check -assert -mapped
tee -o [file rootname $out_netlist].stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_netlist
