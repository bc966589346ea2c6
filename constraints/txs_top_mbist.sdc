set core_period 1111
set fab_period 2000
set tck_period 20000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name tap_tck -period $tck_period [get_ports tap_tck]

# scan controls are static while the memory BIST runs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST mode, at the output of its synchronizer into core_clk
set mbist_register [get_pins -of_objects [get_cells u_reset_control.u_mbist_mode_sync.sync_q_reg] -filter "direction == output"]
# the synchronized mode bit holds the functional logic in reset and gives the SRAMs to the March controllers
# the kit's flops drive QN alone, which is 0 while the mode bit is 1
set_case_analysis [expr {[string match */QN [get_full_name $mbist_register]] ? 0 : 1}] $mbist_register

source [file join [file dirname [info script]] txs_top.sdc]
