yosys -import

set top txs_top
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
set macros {fakeram7_128x64 fakeram7_64x256}

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN and be swapped later
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}
set macro_args {}
foreach macro $macros {
  lappend macro_args -liberty $lib_dir/$macro.lib
}

# cells and macros as black boxes
foreach lib $liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# the common wrappers name the slice's payload macro too
read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/fakeram_256x128.lib

# the slice is a hardened block, so only its ports are taken from its RTL
set frontend [list --top $top --ignore-assertions -D SYNTHESIS --blackboxed-module txs_slice]
foreach macro [concat $macros fakeram_256x128] {
  lappend frontend --blackboxed-module $macro
}
read_slang {*}$frontend {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# the black box keeps the slice's local parameters on its instances, which no netlist reader takes
set dump [tee -q -s result.string dump t:txs_slice]
foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $parameter t:txs_slice
}

# coarse synthesis
synth -top $top -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# fine synthesis, without the adder map as in the slice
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
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args {*}$macro_args
check -assert -mapped

# the top's own logic, without the slices and the SRAMs
proc count {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}
proc area {args} {
  set text [tee -q -s result.string stat -json {*}$::liberty_args {*}$args]
  set value 0
  regexp {"area":\s*([0-9.eE+-]+)} $text -> value
  return $value
}
set cells [count t:*_ASAP7_75t_*]
set flops [count t:DFF* t:SDF* t:ASYNC_DFF*]
set slvt [count t:*_ASAP7_75t_SL]
set gates [count t:ICG*]
set file [open $out/reports/synth_summary.txt w]
puts $file "cells $cells"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file [format "cell_area_um2 %.1f" [area t:*_ASAP7_75t_*]]
puts $file [format "flop_area_um2 %.1f" [area t:DFF* t:SDF* t:ASYNC_DFF* %u %u]]
puts $file "macros [count t:fakeram7_*]"
puts $file "slices [count t:txs_slice]"
puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
