yosys -import
source flow/settings.tcl

set build $::env(BUILD)
set stdcell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

# sources
read_liberty -lib {*}$slow_libs
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions -j $threads {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -unset init
yosys proc

# synchronizer and reset stages are kept as written
setattr -set keep 1 sync_2ff*/t:\$*dff* reset_sync*/t:\$*dff*
setattr -set keep 1 clock_mux*/t:sg13g2_* clock_gate*/t:sg13g2_*

# every clock gate is kept, whatever copy of its wrapper holds it, and counted in a flat copy
select -assert-none t:sg13g2_slgcp_1 a:keep %d
design -save elaborated
flatten
set clock_gates [lindex [tee -q -s result.string select -count t:sg13g2_slgcp_1] 0]
design -load elaborated

# Mapped per module, so that every gate keeps its unit's prefix after flattening. State machines keep
# the encoding of the RTL: recoded one-hot, the lane aligners' line_state had no partner in the RTL,
# and the comparison with the RTL left 2,562 registers unproved.
synth -top $top -run :fine -nofsm
synth -top $top -run fine:check -noabc
opt -purge

# registers keep their names for equivalence and for the constraints
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# delay-driven mapping, whose buffers are removed at the floorplan
set abc_script $build/abc.script
set script [open $abc_script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $script
set constraints $build/abc.constr
set script [open $constraints w]
puts $script "set_driving_cell $abc_driver\nset_load $abc_load_ff"
close $script
abc -script $abc_script -liberty $stdcell_lib -constr $constraints -D $synth_clock_ps {*}$dont_use_args -showtmp

yosys rename -enumerate */t:*
flatten
splitnets
opt_clean -purge
# one tie cell for each constant pin, so that a constant net with more loads shows in the report
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean -purge

tee -o $build/reports/synth_check.txt check
check -assert -mapped
select -assert-count $clock_gates t:sg13g2_slgcp_1
tee -o $build/reports/synth_stat.txt stat -liberty $stdcell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
