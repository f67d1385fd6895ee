source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set_thread_count $threads
set started [clock seconds]

# READ
read_db [env_or IN_DB $out_dir/7_1_eco_place.odb]
read_corner_liberty {slow fast}
read_mode_constraints
set_kit_rc

# DETAILED ROUTE
# The changed nets have global routes only; every other net keeps its wires,
# which the router may still move where it needs room.
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $flow(clock_layers) -]
detailed_route -output_drc $out_dir/7_2_eco_route_drc.rpt \
  -bottom_routing_layer [lindex $flow(signal_layers) 0] -top_routing_layer [lindex $flow(signal_layers) 1]

# ANTENNAS
set antennas [check_antennas -report_file $out_dir/7_2_eco_route_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

# SAVE
# The database is written before extraction, which drops the router's
# patches. The parasitics go to the repair stage.
write_db $out_dir/7_2_eco_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_2_eco_route.spef
set report [open $out_dir/7_2_eco_route.rpt w]
puts $report "detailed route [expr {[clock seconds] - $started}] s"
close $report
