set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $out_dir

set macros {
  fakeram7_2048x39 fakeregfile_128x64 fakeram_256x64
  fakeram7_128x64 fakeregfile_64x64 fakeram_32x46
}

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# The macros have one typical view, which stands in at both corners.
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT AND PARASITICS
read_def $::env(DEF)
if {$::env(SPEF) eq ""} {
  puts "no parasitics: wires are not timed"
} else {
  read_spef $::env(SPEF)
}

# CONSTRAINTS
# Arrivals are nominal: the tree targets are judged without the OCV derates,
# which the sign-off timing applies on its own.
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
unset_timing_derate
set_propagated_clock [all_clocks]

# CLOCK SINKS
# Register and macro clock pins; clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $cell]} {
    lappend sinks $pin
  }
}

# The divider registers sit at the root of clk_f, ahead of its tree, and
# start the divided clocks, so they are listed apart from the clk_f sinks.
set file [open $out_dir/sinks_${mode}_$corner.tsv w]
puts $file "pin\tclock\tarrival_ps\tslew_ps"
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set name [get_full_name $pin]
  if {[string match $::env(DIVIDER) $name]} {
    puts $file "$name\tdivider\t$arrival\t$slew"
    continue
  }
  foreach clock [get_property $pin clocks] {
    puts $file "$name\t[get_full_name $clock]\t$arrival\t$slew"
  }
}
close $file
puts "$mode $corner: [llength $sinks] clock sinks"

# CROSSING PAIRS
# In the functional mode every register that feeds a register of another
# ratio clock is paired with it; the shift mode reuses these pairs.
if {$mode eq "func" && $corner eq "ss"} {
  set pair_file [open $out_dir/pairs.tsv w]
  puts $pair_file "launch_pin\tcapture_pin\tlaunch_clock\tcapture_clock"
  set instance_sinks {}
  foreach pin $sinks {
    dict lappend instance_sinks [get_full_name [get_cells -of_objects $pin]] $pin
  }

  # Clock pin of the register that holds this pin, on the given clock.
  proc sink_of {pin clock} {
    global instance_sinks
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $instance_sinks $instance]} {
      return ""
    }
    foreach sink [dict get $instance_sinks $instance] {
      if {[lsearch -exact [get_full_name [get_property $sink clocks]] $clock] >= 0} {
        return [get_full_name $sink]
      }
    }
    return ""
  }

  foreach launch {clk_f clk_h clk_q} {
    foreach capture {clk_f clk_h clk_q} {
      if {$launch eq $capture} {
        continue
      }
      set pairs {}
      foreach delay {max min} {
        foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                       -group_path_count 10000000 -endpoint_path_count $::env(PATHS_PER_END) -unique_paths_to_endpoint] {
          set launch_pin [sink_of [[lindex [$end points] 0] pin] $launch]
          set capture_pin [sink_of [$end pin] $capture]
          if {$launch_pin eq "" || $capture_pin eq ""} {
            continue
          }
          dict set pairs "$launch_pin\t$capture_pin" 1
        }
      }
      foreach pair [dict keys $pairs] {
        puts $pair_file "$pair\t$launch\t$capture"
      }
      puts "$launch to $capture: [dict size $pairs] register pairs"
    }
  }
  close $pair_file
}
