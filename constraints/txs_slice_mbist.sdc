set core_period 1111

create_clock -name core_clk -period $core_period [get_ports core_clk]

# scan controls are static while the memory BIST runs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# BIST mode holds the functional logic in reset and gives the SRAMs to the March controller,
# from the port and from its boundary register, which selects the SRAM multiplexers
set_case_analysis 1 [get_ports mbist_mode]
set mbist_register [get_pins -of_objects [get_cells mbist_q_reg] -filter "direction == output"]
# the kit's flops drive QN alone, which is 0 while the mode bit is 1
set_case_analysis [expr {[string match */QN [get_full_name $mbist_register]] ? 0 : 1}] $mbist_register

source [file join [file dirname [info script]] txs_slice.sdc]
