source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
set_thread_count $threads
set start_time [clock seconds]

# READ
read_db [env_or IN_DB $out_dir/2_spares.odb]
read_kit_liberty
read_sdc $::env(SDC)
set_kit_rc
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $flow(clock_layers) -]

set block [ord::get_db_block]
set db [ord::get_db]

# UTILIZATION
proc design_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$inst isPhysicalOnly] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
  return [list [expr {($cells + $macros) / $core_area}] $cells $macros]
}

# KEPT CELLS
# The bypass delay chains are kept out of placement's timing repairs, which
# otherwise take them for removable buffers. The clock tree step sizes them
# with the rest of the root.
foreach inst [$block getInsts] {
  if {[string match u_clocks.u_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $flow(place_density)
set placed_util [design_utilization]
set gpl_time [clock seconds]

# SCAN CHAINS
set chains [stitch_scan_chains $flow(scan_chains)]

# DIVIDER BY THE CLOCK PIN
# The divider, its muxes and the bypass delays go next to clk_f and stay
# there while a second global placement pulls their neighbours after them.
set clock_pin [lindex [[$block findBTerm clk_f] getBPins] 0]
set pin_box [$clock_pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + [um 2.16]}]
set root_cells [lmap inst [clock_root_cluster] {$inst getName}]
foreach name $root_cells {
  set inst [$block findInst $name]
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus FIRM
}
global_placement -incremental -density $flow(place_density)
foreach name $root_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
set final_util [design_utilization]

# WRITE
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
set write_time [clock seconds]

# REPORT
estimate_parasitics -placement
set report $out_dir/3_place.rpt
set file [open $report w]
puts $file "utilization at global placement [format %.4f [lindex $placed_util 0]] (cells [format %.1f [lindex $placed_util 1]] um2, macros [format %.1f [lindex $placed_util 2]] um2)"
puts $file "utilization after repair [format %.4f [lindex $final_util 0]] (cells [format %.1f [lindex $final_util 1]] um2)"
puts $file "clock root cells beside clk_f [llength $root_cells]"
puts $file "scan chains"
foreach chain $chains {
  puts $file "  $chain"
}
puts $file "runtime global placement [expr {$gpl_time - $start_time}] s, to the database [expr {$write_time - $start_time}] s"
close $file
report_design_area >> $report
report_wns >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report

# CONGESTION
# A trial global route for the congestion table in the log. It runs after the
# database is written, so that the database holds no routes.
global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $out_dir/3_place_congestion.rpt
