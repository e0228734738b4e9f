yosys -import

set design ortho_engine
set lanes $::env(LANES)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# KIT VIEWS
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]

read_liberty -lib $stdcell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# ELABORATION
read_slang --top $design -G LANES=$lanes --ignore-assertions --threads $::env(SYNTH_THREADS) {*}$::env(RTL_FILES)
hierarchy -check -top $design
setattr -unset init

# Each register output gets an attribute, so that its own name wins over the port and alias names that
# flattening brings, and the flops below are named after their RTL variable.
yosys proc
setattr -set register_output 1 t:\$*dff* %co:+\[Q\] w:* %i

# Registers are kept apart until they are mapped. opt_merge would otherwise fold equal registers into one
# (the pipeline tags of the two MAC lanes, cell_x_q[0] and cell_y_q[0]), and the RTL's copy would then have
# no partner in the register-by-register comparison with the RTL.
setattr -set keep 1 t:\$*dff*

# GENERIC SYNTHESIS
set synth_args [list -top $design -flatten -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
opt_clean -purge

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# SCAN FLOPS
setattr -unset keep t:\$_*DFF*
# The kit has no plain flop without a reset pin, and a set is built from a reset with inverters on D and Q.
dfflegalize -cell \$_DFF_PN0_ 01 -cell \$_DFF_P_ 01
techmap -map [file join [file dirname [info script]] scan_map.v]
opt -purge
setundef -zero

# LOGIC MAPPING
# The stock area recipe, which maps for delay, without its buffering pass. Buffers are left to repair,
# which knows the wire lengths.
set clock_period_ps 7143
set abc_constraints $out_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*} {
  lappend dont_use -dont_use $cell
}
abc -liberty $stdcell_lib {*}$dont_use -constr $abc_constraints -D $clock_period_ps \
  -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;upsize,-c;dnsize,-c"

# NETLIST CLEAN-UP
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# REPORTS
set stat_args [list -liberty $stdcell_lib]
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$stat_args
tee -q -o $out_dir/stat.json stat -json {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
