yosys -import

set top txs_slice
set out $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out/reports

# slow corner liberty, LVT first so that flops and tie cells come out LVT
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set macro_liberty $lib_dir/fakeram_256x128.lib

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN and be swapped later
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}

# cells and macros as black boxes
foreach lib $liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $macro_liberty

read_slang --top $top --ignore-assertions -D SYNTHESIS {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse synthesis
synth -top $top -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# fine synthesis, no adder map: ripple FAx1 chains miss the period at this size
synth -top $top -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# flops take the name of the register bit they hold
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero

# technology mapping for delay at the target period
set period $::env(CLOCK_PERIOD)
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use -constr $constraints -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_liberty
check -assert -mapped

proc count {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}
set cells [count t:*_ASAP7_75t_*]
set buffers [count t:BUF*]
set flops [count t:DFF* t:SDF*]
set slvt [count t:*_ASAP7_75t_SL]
set gates [count t:ICG*]
set macros [count t:fakeram_*]
set file [open $out/reports/synth_summary.txt w]
puts $file "cells $cells"
puts $file "buffers $buffers"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file "macros $macros"
puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
