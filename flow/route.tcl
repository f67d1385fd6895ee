source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set_thread_count $threads
set started [clock seconds]

# READ
read_db [env_or IN_DB $out_dir/4_cts.odb]
read_corner_liberty {slow fast}
read_mode_constraints
set_kit_rc
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals stay on M2 to M7 and clocks on M4 to M7, so M8 and M9 carry power
# alone. The reserved M7 tracks were left out of the grid at the floorplan,
# so the router never sees them.
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $flow(clock_layers) -]
set_global_routing_layer_adjustment [join $flow(signal_layers) -] 0.25
global_route -verbose -congestion_report_file $out_dir/5_1_grt_congestion.rpt
set global_seconds [expr {[clock seconds] - $started}]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
proc slack_lines {} {
  set lines {}
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      lappend lines [format "%-10s %-3s worst %8.1f  total %10.1f ps" $scene $side \
        [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
    }
  }
  return $lines
}
set before_repair [slack_lines]

# Hold is repaired to 15 ps here, since the extracted layout came out up to
# 6 ps below the estimate on global routes. The macro inputs get their own
# extra margin on top, for this repair only.
set hold_margin 15.0
set macro_margin [expr {$hold_margin + $flow(macro_hold_extra)}]
lappend before_repair [macro_input_line $macro_margin]
set utilization [expr {100.0 * $flow(max_placed_util)}]
global_route -start_incremental
repair_timing -setup -max_utilization $utilization
set_macro_hold_margin $flow(macro_hold_extra)
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_utilization $utilization
clear_macro_hold_margin
# A hold buffer in front of two macro pins far apart can drive that net past
# the slew limit, and hold repair does not check it, so the limits are
# repaired once more.
repair_design -max_utilization $utilization
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
set after_repair [slack_lines]
lappend after_repair [macro_input_line $macro_margin]
set repair_seconds [expr {[clock seconds] - $started - $global_seconds}]

write_db $out_dir/5_1_grt.odb

set report [open $out_dir/5_route.rpt w]
puts $report "global route, before repair"
puts $report [join $before_repair \n]
puts $report "global route, after repair"
puts $report [join $after_repair \n]
close $report

# DETAILED ROUTE
set detail_started [clock seconds]
detailed_route -output_drc $out_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex $flow(signal_layers) 0] -top_routing_layer [lindex $flow(signal_layers) 1]
set detail_seconds [expr {[clock seconds] - $detail_started}]

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this is expected to
# find nothing, and a count above zero stops the stage.
set antennas [check_antennas -report_file $out_dir/5_route_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

# SAVE
# Written before any extraction, which would drop the router's patches.
write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def

set report [open $out_dir/5_route.rpt a]
puts $report "run time: global route $global_seconds s, repair $repair_seconds s, detailed route $detail_seconds s"
close $report
