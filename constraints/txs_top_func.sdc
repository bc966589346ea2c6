set core_period 1111
set fab_period 2000
set tck_period 20000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name tap_tck -period $tck_period [get_ports tap_tck]

# scan controls are static in functional use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the synchronized BIST mode is left free here, because the release of the functional reset at BIST exit must be a timed path

source [file join [file dirname [info script]] txs_top.sdc]
