set core_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]

# scan shift selects the scan input of every flop
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] txs_slice.sdc]
