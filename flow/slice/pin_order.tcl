source $::env(FLOW_DIR)/common/platform.tcl
read_physical fakeram_256x128
read_verilog $::env(BUILD_DIR)/synth.v
link_design txs_slice

# groups are a port or bus name, with an optional range of bits
# north edge from west to east: beat data on both sides of the beat controls
set north {
  {ing_data 0 127}
  ing_valid ing_stream ing_beat ing_credit ing_free_valid ing_free_ready ing_free_stream
  {ing_data 128 255}
}

# south edge from west to east, within its west 60 um: test and configuration towards the
# top's west column, the pick loop in the middle, payload towards the egress end of the chain
set south {
  scan_in scan_out scan_en scan_mode
  mbist_mode mbist_start mbist_done mbist_fail rst_n
  cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata cfg_err
  crd_valid crd_stream crd_count
  tick_frame tick_round gnt_valid gnt_win gnt_read
  cand_valid cand_stream cand_priority
  core_clk
  pay_data
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc in_group {port group} {
  lassign $group base low high
  if {$port eq $base} {
    return 1
  }
  set index [bit_index $port]
  if {$index < 0 || [string range $port 0 [string first \[ $port]-1] ne $base} {
    return 0
  }
  return [expr {$low eq "" || ($index >= $low && $index <= $high)}]
}

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

set lines {}
set placed {}
foreach side {north south} {
  foreach pattern [set $side] {
    set group {}
    foreach port $ports {
      if {[in_group $port $pattern] && $port ni $placed} {
        lappend group $port
      }
    }
    if {$group eq {}} {
      puts "FLOW ERROR: no port matches $pattern"
      exit 1
    }
    foreach port [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $group] {
      lappend lines "$side $port"
      lappend placed $port
    }
  }
}
foreach port $ports {
  if {$port ni $placed} {
    puts "FLOW ERROR: port $port has no place in the pin order"
    exit 1
  }
}

set file [open $::env(PIN_ORDER) w]
puts $file "# written by flow/slice/pin_order.tcl from the txs_slice ports, west to east on each edge"
puts $file [join $lines \n]
close $file
puts "pin order: [llength $lines] pins"
