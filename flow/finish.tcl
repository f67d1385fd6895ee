source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
set_thread_count $threads
set started [clock seconds]

# READ
read_db [env_or IN_DB $out_dir/5_route.odb]
read_corner_liberty {slow fast}
read_mode_constraints
set_kit_rc

# FILL
# Every flavour's fillers, since a gap takes the implant of its neighbours.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# CHECKS
check_placement -verbose -report_file_name $out_dir/6_final_placement.rpt
drt::check_drc -output_file $out_dir/6_final_drc.rpt
set drc_count 0
set markers [[ord::get_db_block] findMarkerCategory DRC]
if {$markers ne "NULL"} {
  set drc_count [$markers getMarkerCount]
}

# SAVE
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fillers $flow(tap_cell)] $out_dir/6_final.v
write_sdc -mode func $out_dir/6_final.sdc
write_sdc -mode shift $out_dir/6_final_shift.sdc

# PARASITICS
# The kit's extraction rules hold a single model, so one SPEF serves every
# corner and mode.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef

# TIMING
set report [open $out_dir/6_final.rpt w]
puts $report "router check: $drc_count violations"
foreach scene {slow fast shift_slow shift_fast} {
  foreach side {max min} {
    puts $report [format "%-10s %-3s worst %8.1f  total %10.1f ps" $scene $side \
      [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
  }
}
clock_table $report "register clock latency from the clk_f port, functional mode, ps"
puts $report "crossing skew bound, functional mode, ps"
foreach {first second} {clk_f clk_h clk_f clk_q clk_h clk_q} {
  puts $report [format "  %-5s %-5s slow %6.1f  fast %6.1f" $first $second \
    [crossing_bound $first $second slow] [crossing_bound $first $second fast]]
}
set_mode shift
clock_table $report "register clock latency, shift mode, ps" clk_f {shift_slow shift_fast}
set_mode func

# CELLS
set counts [dict create logic 0 tree 0 hold 0 spare 0 fill 0 tap 0 macro 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getName] in $fillers} {
    dict incr counts fill
  } elseif {[$master getName] eq $flow(tap_cell)} {
    dict incr counts tap
  } elseif {[is_spare $inst]} {
    dict incr counts spare
  } elseif {[regexp {^(clkbuf_|clk_f_root|clk_[a-z]+_pad|clk_[a-z]+_shift_pad|clk_[hq]_divider_inverter)} $name]} {
    dict incr counts tree
  } elseif {[regexp {^hold[0-9]} $name]} {
    dict incr counts hold
  } else {
    dict incr counts logic
  }
}
puts $report "cells: [dict get $counts logic] logic and registers, [dict get $counts tree] clock tree,\
  [dict get $counts hold] hold buffers, [dict get $counts spare] spare cells, [dict get $counts macro] macros, [dict get $counts tap] taps, [dict get $counts fill] fillers"
with_output_to_variable area {report_design_area}
puts $report [string trim $area]
close $report

foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
  set_mode $mode
  foreach scene $scenes {
    set paths $out_dir/6_final_${scene}.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $paths
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $paths
    report_checks -scenes $scene -path_delay max -fields {slew cap fanout} >> $paths
    report_checks -scenes $scene -path_delay min -fields {slew cap fanout} >> $paths
    report_clock_skew -scenes $scene >> $paths
    report_clock_skew -hold -scenes $scene >> $paths
    report_clock_latency -scenes $scene >> $paths
  }
}
set_mode func

set report [open $out_dir/6_final.rpt a]
puts $report "stage [expr {[clock seconds] - $started}] s"
close $report
