source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/eco_common.tcl
set_thread_count $threads
set started [clock seconds]

# READ
# The routed ECO with its extracted parasitics: every endpoint is judged on
# real wires, the release's unchanged ones too.
read_db [env_or IN_DB $out_dir/7_2_eco_route.odb]
read_corner_liberty {slow fast}
read_mode_constraints
set_kit_rc
set_wire_rc -clock -layer M5
read_spef $::env(IN_SPEF)
set block [ord::get_db_block]
set release_cells [release_state]
set before [slack_lines]
set moved_before [moved_endpoint_lines $::env(RELEASE_ENDPOINTS)]

# REPAIR
# The same floor as the placement stage, now on extracted wires.
set floor [release_hold_floor $::env(RELEASE_REPORT)]
set utilization [expr {100.0 * $flow(max_placed_util)}]
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $flow(clock_layers) -]
set_global_routing_layer_adjustment [join $flow(signal_layers) -] 0.25
with_release_untouched {
  repair_design -max_utilization $utilization
  repair_timing -setup -max_utilization $utilization
  with_hold_floor $floor {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_utilization $utilization
  }
  repair_design -max_utilization $utilization
}
set after [slack_lines]
set moved_after [moved_endpoint_lines $::env(RELEASE_ENDPOINTS)]

# ROUTE THE REPAIR
set changed {}
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name]} {
    incr repair_cells
  } elseif {[lindex [dict get $release_cells $name] 2] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
set rerouted 0
if {$repair_cells > 0 || [llength $changed] > 0} {
  global_route -start_incremental
  lock_release
  detailed_placement
  unlock_release
  set rerouted [llength [unroute_repaired $release_cells]]
  global_connect
  global_route -end_incremental -congestion_report_file $out_dir/7_3_eco_congestion.rpt
  detailed_route -output_drc $out_dir/7_3_eco_repair_drc.rpt \
    -bottom_routing_layer [lindex $flow(signal_layers) 0] -top_routing_layer [lindex $flow(signal_layers) 1]
  set antennas [check_antennas -report_file $out_dir/7_3_eco_repair_antenna.rpt]
  if {$antennas > 0} {
    error "$antennas antenna violations after detailed routing"
  }
}

# SAVE
write_db $out_dir/7_3_eco_repair.odb

set report [open $out_dir/7_3_eco_repair.rpt w]
puts $report "hold floor from the release: func [dict get $floor func] ps, shift [dict get $floor shift] ps"
puts $report "repair cells added $repair_cells, cells resized [llength $changed], nets rerouted $rerouted"
puts $report "slack before repair (extracted)"
puts $report [join $before \n]
puts $report "endpoints against the release before repair (both extracted)"
puts $report [join $moved_before \n]
puts $report "slack after repair (extracted, repair cells estimated)"
puts $report [join $after \n]
puts $report "endpoints against the release after repair"
puts $report [join $moved_after \n]
puts $report "stage [expr {[clock seconds] - $started}] s"
close $report
