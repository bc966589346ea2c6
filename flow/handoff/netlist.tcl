set_thread_count $::env(THREADS)

read_db $::env(DESIGN_DB)

# write_verilog keeps fill and taps by default, so the physical netlist only adds the supply pins
if {[info exists ::env(PHYSICAL)]} {
  write_verilog -include_pwr_gnd $::env(NETLIST)
} else {
  # Filler, decap, taps and end caps carry no function and are left out. Tie cells stay, because
  # they drive constant inputs.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(NETLIST)
}
