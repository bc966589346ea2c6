set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {fab_clk tap_tck}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk tap_tck}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram Liberty files are typical only, so their arcs carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl

# host ingress
set core [at_mean_arrival core_clk]
set host_inputs [get_ports {host_valid host_data* host_stream* host_ctrl}]
set host_outputs [get_ports {host_ready host_free_valid host_free_stream*}]
set_input_delay {*}$core -max 500 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 500 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# egress
set egress_outputs [get_ports {egr_valid egr_data* egr_sof}]
set_output_delay {*}$core -max 444 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 444 [get_ports egr_ready]
set_input_delay {*}$core -min 0 [get_ports egr_ready]

# credit return
set credit_inputs [get_ports {crd_valid crd_data*}]
set_input_delay {*}$core -max 555 $credit_inputs
set_input_delay {*}$core -min 0 $credit_inputs

# AHB-Lite
set fabric [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# JTAG, 20% of the test clock outside
set test [at_mean_arrival tap_tck]
set tap_budget [expr {0.2 * $tck_period}]
set_input_delay {*}$test -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$test -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$test -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$test -min 0 [get_ports tap_tdo]

# scan chains, 20% of the period outside
# chains 0 to 32 shift on core_clk and chain 33 on fab_clk
set fab_scan_in [get_ports {scan_in[33]}]
set fab_scan_out [get_ports {scan_out[33]}]
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {$name in {scan_in[33] scan_out[33]}} continue
  if {[string match scan_in* $name]} {
    lappend core_scan_inputs $port
  } else {
    lappend core_scan_outputs $port
  }
}
set core_scan_budget [expr {0.2 * $core_period}]
set fab_scan_budget [expr {0.2 * $fab_period}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $fab_scan_budget $fab_scan_in
set_input_delay {*}$fabric -min 0 $fab_scan_in
set_output_delay {*}$fabric -max $fab_scan_budget $fab_scan_out
set_output_delay {*}$fabric -min 0 $fab_scan_out

# resets
# the reset ports are asserted asynchronously and released through reset synchronizers,
# so they carry a bound of one core period instead of a budget
set reset_ports [get_ports {core_rst_n fab_rst_n tap_trst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The core sees the fabric reset through its synchronizer from u_ahb_slave.live_q, and the request toggle
# clears one fab_clk cycle after live_q falls. Held within 0.8 ns, live_q's path reaches the core at most
# 0.889 ns (2 ns less one core_clk period) after the cleared toggle's, so the core sees the reset first.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_ahb_slave.live_q_reg] -to [get_cells u_register_core.u_fab_live_sync.meta_q_reg]

# clock domain crossings
# every path between the asynchronous clocks ends in a synchronizer, or in held data that a synchronized
# flag qualifies, so each is bounded by the faster period instead of a cycle relation
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]
