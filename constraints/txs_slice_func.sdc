set core_period 1111

create_clock -name core_clk -period $core_period [get_ports core_clk]

# scan controls are static in functional use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# mbist_mode is left free here, because the release of the functional reset at BIST exit must be a timed path

source [file join [file dirname [info script]] txs_slice.sdc]
