set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# drivers and loads
# the abstract views are written without input drivers, because write_timing_model folds the driver into every arc
if {![info exists ::txs_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram Liberty is typical only, so its arcs carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# slice ports
# every boundary path runs between a top register and a slice register, so the period is split with
# 60% inside the slice and 40% (444 ps at 900 MHz) outside it, for inputs and outputs alike
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary [expr {0.4 * $core_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
