# Synthesis
yosys -import

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# read the cell and macro views as black boxes
foreach lib [concat $::env(LIBS_SYNTH) $::env(LIBS_MACRO)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the banned cells
set dont_use_args {}
set stream [open $::env(CELL_LISTS)/dont_use.txt]
foreach cell [split [string trim [read $stream]] "\n"] {
  lappend dont_use_args -dont_use $cell
}
close $stream

# read the RTL, with the clock gate wrapper replaced by the cell
read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN_TOP) {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_TOP)

# elaborate and optimize flat
# The stock adder map (FAx1, HAxp5) is left out, and ABC runs once, after
# flop mapping: the adders then come out as ordinary gates, which were faster.
set synth_args [list -top $::env(DESIGN_TOP) -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run :coarse

# run the coarse steps with memories kept at their RTL width
# Widening merged the compressor's 16 x 8-bit offset array into two 64-bit
# words, so register offsets_3[1][0] of the netlist held sample 8, and the
# rtl check could not pair those registers with the RTL.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean

synth {*}$synth_args -run fine:
chformal -remove
delete t:\$print
opt -purge

# name registers after their outputs
splitnets
yosys rename -wire t:\$*dff* t:\$*DFF*

# refuse latches, which only the clock gate cell may hold
select -assert-none t:\$*dlatch* t:\$*DLATCH* t:\$sr t:\$*SR_*

# map flops to the flop flavour, without the banned ones
dfflibmap -liberty $::env(LIB_FLOPS) {*}$dont_use_args
opt

# map logic for the clock period
set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $::env(SYNTH_DRIVER)"
puts $stream "set_load $::env(SYNTH_LOAD)"
close $stream
setundef -zero
set liberty_args {}
foreach lib $::env(LIBS_SYNTH) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(SYNTH_PERIOD)

# tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# report and check
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $::env(LIB_FLOPS)

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
