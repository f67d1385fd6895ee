proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# WEST, NORTH TO SOUTH
# ADC channels 0 to 7 with the strobe between channels 3 and 4.
set pins(west) {}
for {set channel 0} {$channel < 8} {incr channel} {
  if {$channel == 4} {
    lappend pins(west) adc_valid
  }
  lappend pins(west) {*}[bus adc_data [expr {12 * $channel}] [expr {12 * $channel + 11}]]
}

# NORTH, WEST TO EAST
set pins(north) [list fire_start fire_second ring_rst_n ring_in_valid \
  {*}[bus ring_in_data 0 7] {*}[bus ring_out_data 0 7] ring_out_valid]

# EAST, NORTH TO SOUTH
set pins(east) [list env_valid env_first {*}[bus env_beam 0 2] {*}[bus env_data 0 15]]

# SOUTH, WEST TO EAST
set pins(south) {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend pins(south) "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend pins(south) scan_en test_mode rst_n div_sync clk_f clk_ring
for {set chain 4} {$chain < 8} {incr chain} {
  lappend pins(south) "scan_in\[$chain\]" "scan_out\[$chain\]"
}
