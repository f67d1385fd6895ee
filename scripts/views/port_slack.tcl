source [file join [file dirname [info script]] .. .. flow common.tcl]
source $flow_dir/corners.tcl
set_thread_count $threads

set corner [env_or VIEW_CORNER slow]
set sdc $::env(PORT_SDC)
set table $::env(PORT_TABLE)
set model_lib [env_or MODEL_LIB ""]

# DESIGN
# Either the routed netlist with its parasitics, or a top that holds the
# timing model alone. Parasitics go in ahead of the SDC, as in sign-off, and
# again after it, so that its loads reach the reduced nets. The kit's
# Liberty has timing groups on output pins, which the timer skips.
suppress_message STA 1212
read_kit_lef
read_corner_liberty [list $corner]
if {$model_lib ne ""} {
  read_lef $::env(MODEL_LEF)
  read_liberty -corner $corner $model_lib
  read_verilog $::env(MODEL_TOP)
  link_design [env_or MODEL_TOP_NAME rxcorr_model_top]
} else {
  read_verilog [env_or NETLIST_IN $out_dir/6_final.v]
  link_design rxcorr
  set_kit_rc
  read_spef [env_or SPEF $out_dir/6_final.spef]
}
set ::clock_tree_built 1
uplevel #0 [list source $sdc]
set_propagated_clock [all_clocks]
if {$model_lib eq ""} {
  read_spef [env_or SPEF $out_dir/6_final.spef]
}

# PORT GROUPS
set groups {
  adc      {adc_data[*] adc_valid}
  firing   {fire_start fire_second}
  div_sync {div_sync}
  envelope {env_valid env_first env_beam[*] env_data[*]}
  ring_in  {ring_in_data[*] ring_in_valid}
  ring_out {ring_out_data[*] ring_out_valid}
  resets   {rst_n ring_rst_n}
  scan_in  {scan_in[*]}
  scan_out {scan_out[*]}
  scan_en  {scan_en}
  clk_ring {clk_ring}
}

# WORST PORT OF A GROUP
# The slack at a port is that of its worst path. A path search from ports
# with a reference pin ran for over 40 minutes in shift mode at TT, so the
# ports' own slacks serve. A clock port's slack is that of the paths it
# clocks, and a port under case analysis has none, so both are left out.
proc worst_port {ports side} {
  set worst ""
  set worst_slack ""
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set slack [get_property $port slack_$side]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $port
      set worst_slack $slack
    }
  }
  return [list $worst $worst_slack]
}

proc write_table {path} {
  global groups
  set out [open $path w]
  puts $out "group\tcheck\tslack_ps\tport"
  foreach {group patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      error "no port matches $patterns"
    }
    foreach {side check} {max setup min hold} {
      lassign [worst_port $ports $side] port slack
      if {$port eq ""} {
        puts $out "$group\t$check\t-\t-"
      } else {
        puts $out [format "%s\t%s\t%.2f\t%s" $group $check $slack [get_full_name $port]]
      }
    }
  }
  close $out
  puts "wrote $path"
}

# EVERY PORT
# A group's worst port can hide a larger error on another port of the group,
# so the model is also compared port by port.
proc port_slack {port side} {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
    return ""
  }
  set slack [get_property $port slack_$side]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc write_port_table {path} {
  global groups
  set out [open $path w]
  puts $out "group\tcheck\tslack_ps\tport"
  foreach {group patterns} $groups {
    foreach port [get_ports -quiet $patterns] {
      foreach {side check} {max setup min hold} {
        set slack [port_slack $port $side]
        if {$slack ne ""} {
          puts $out [format "%s\t%s\t%.2f\t%s" $group $check $slack [get_full_name $port]]
        }
      }
    }
  }
  close $out
  puts "wrote $path"
}

write_table $table
if {[env_or PORT_DETAIL ""] ne ""} {
  write_port_table $::env(PORT_DETAIL)
}

# A reference pin earns its ports a reconvergence credit on the block's own
# tree, which a top does not share. The second table leaves it out.
if {[env_or NOCREDIT_TABLE ""] ne ""} {
  sta::set_crpr_enabled 0
  write_table $::env(NOCREDIT_TABLE)
  if {[env_or NOCREDIT_DETAIL ""] ne ""} {
    write_port_table $::env(NOCREDIT_DETAIL)
  }
}
