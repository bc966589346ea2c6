set core_period 10000
set fab_period 10000
set tck_period 20000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name tap_tck -period $tck_period [get_ports tap_tck]

# scan shift selects the scan inputs of every flop and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] txs_top.sdc]
