source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/eco_common.tcl
set_thread_count $threads
set started [clock seconds]

# READ
# The release database with the release's extracted parasitics, so that the
# slack before the change is the release's own.
read_db $::env(IN_DB)
read_corner_liberty {slow fast}
read_mode_constraints
set_kit_rc
set_wire_rc -clock -layer M5
read_spef $::env(IN_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

set before [slack_lines]
write_endpoint_slack $out_dir/7_0_release_endpoints.tsv

# START STATE
# Every release cell is locked for the placement below and gets its own
# status back afterwards, so that only the cells of the change can move.
set release_cells [release_state]

# FILL
remove_fillers
global_route -start_incremental

# NETS OF THE PATCH
# new:NAME is a net of the patched netlist, old:INSTANCE:PIN the release net
# on that pin, port:NAME the net behind the input port's buffer.
set touched {}

proc patch_net {ref} {
  global block touched
  if {[regexp {^new:(.*)$} $ref -> name]} {
    set net [$block findNet eco$name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco$name]
    }
  } elseif {[regexp {^old:(.*):([^:]+)$} $ref -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "the release has no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9_]} $inst_name _]_$pin]
      $iterm connect $net
    }
  } elseif {[regexp {^port:(.*)$} $ref -> port]} {
    # Past the port's buffer, and any hold buffers after it, to the first
    # net that logic reads.
    set net [port_net $port]
    while {[llength [$net getITerms]] == 1} {
      set load [lindex [$net getITerms] 0]
      set inst [$load getInst]
      if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm Y] getNet]
    }
    if {[$net getBTermCount] > 0} {
      error "input port $port reaches no buffer"
    }
  } else {
    error "unknown net reference $ref"
  }
  dict set touched [$net getName] 1
  return $net
}

proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
}

# CELLS OF THE CHANGED CONES
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco$name]
  foreach {pin ref} $pins {
    attach $inst $pin [patch_net $ref]
  }
  lappend added $inst
}

# NEW REGISTERS
# Scan flops like the release's own. The clock, SI and SE are joined once
# they are placed.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master_name pins peers
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "no scan twin for $master_name"
  }
  # Brackets in a register's name are escaped, as in the release's names.
  set inst [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
  foreach {pin ref} $pins {
    attach $inst $pin [patch_net $ref]
  }
  lappend added $inst
  lappend new_registers [list $inst $peers]
}

# CHANGED ENDPOINTS
set old_drivers {}
foreach entry $eco_endpoints {
  lassign $entry name pin ref
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the release has no instance $name"
  }
  set old_net [[$inst findITerm $pin] getNet]
  if {$old_net ne "NULL"} {
    set driver [net_driver $old_net]
    if {$driver ne "NULL"} {
      lappend old_drivers [$driver getInst]
    }
  }
  attach $inst $pin [patch_net $ref]
}
global_connect

# DEAD GATES
# Gates of the old cones that now drive nothing go, back to the first gate
# that still has a load. Registers, macros and the clock tree never do.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} {
      return 0
    }
  }
  return 1
}

set removed {}
set candidates $old_drivers
while {[llength $candidates] > 0} {
  set next {}
  foreach inst $candidates {
    if {[catch {$inst getName} name] || [dict exists $removed $name]} {
      continue
    }
    if {[master_kind [$inst getMaster]] ne "logic" || [$inst isPhysicalOnly] || ![drives_nothing $inst]} {
      continue
    }
    dict set removed $name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set touched [$net getName] 1
      if {[$iterm isInputSignal]} {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
          lappend next [$driver getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  set candidates $next
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, in rounds,
# since a cell between two new ones has no placed neighbour at first. The
# detailed placer then takes it to the nearest free sites.
proc neighbour_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [dict get $placed [$neighbour getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  set found {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq ""} {
      lappend left $inst
    } else {
      dict set found [$inst getName] $centre
    }
  }
  dict for {name centre} $found {
    dict set placed $name $centre
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells have no placed neighbour"
}
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] [list PLACED {} [[$inst getMaster] getName]]
}
foreach inst $added {
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

lock_release
detailed_placement
unlock_release

# CLOCKS OF THE NEW REGISTERS
# Each takes the nearest leaf of the tree that clocks its peers, the release
# registers on the same clock net in the patched netlist.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no root above [$net getName]"
}

set clock_lines {}
foreach entry $new_registers {
  lassign $entry inst peers
  set roots {}
  foreach peer $peers {
    set peer_inst [$block findInst $peer]
    if {$peer_inst eq "NULL"} {
      error "clock peer $peer is not in the release"
    }
    dict set roots [[tree_root [[$peer_inst findITerm CLK] getNet]] getName] 1
  }
  if {[dict size $roots] != 1} {
    error "the clock peers of [$inst getName] hang on [dict size $roots] trees"
  }
  set root [$block findNet [lindex [dict keys $roots] 0]]
  set clock_pin [$inst findITerm CLK]
  lassign [nearest_leaf [tree_leaf_nets $root] $clock_pin] leaf distance
  if {$leaf eq ""} {
    error "no leaf under [$root getName] for [$inst getName]"
  }
  attach $inst CLK $leaf
  dict set touched [$leaf getName] 1
  lappend clock_lines [format "  %-40s %-24s leaf %-28s %6.1f um" [$inst getName] [$root getName] [$leaf getName] $distance]
}

# SCAN CHAINS
# Chains are traced from their scan_in ports through the SI pins, over any
# buffers. A new register goes in front of the nearest chained flop whose
# chain still has room: each chain takes at most its share of the new
# registers, rounded up, so the longest grows by no more than that.
proc follow_to_register {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] > 1} {
    error "[llength $found] scan inputs follow [$net getName]"
  }
  return [lindex $found 0]
}

proc trace_chain {index} {
  global block
  set order {}
  set net [port_net "scan_in\[$index\]"]
  while {1} {
    set inst [follow_to_register $net]
    if {$inst eq ""} {
      break
    }
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 20000} {
      error "scan chain $index loops"
    }
  }
  return $order
}

set chain_count $flow(scan_chains)
set share [expr {int(ceil([llength $new_registers] / double($chain_count)))}]
set chain_of {}
set lengths_before {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [trace_chain $chain]
  lappend lengths_before [llength $order]
  foreach inst $order {
    dict set chain_of [$inst getName] $chain
  }
}
# A new register goes in front of a flop on its own clock tree where one
# has room, since a scan hop between trees of different latency is a hold
# path that the release did not have.
set tree_of {}
dict for {name chain} $chain_of {
  set clock_net [[[$block findInst $name] findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    dict set tree_of $name [[tree_root $clock_net] getName]
  }
}
set taken [lrepeat $chain_count 0]
set scan_lines {}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set own_tree [[tree_root [[$inst findITerm CLK] getNet]] getName]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach same_tree {1 0} {
    dict for {name chain} $chain_of {
      if {[lindex $taken $chain] >= $share} {
        continue
      }
      if {$same_tree && (![dict exists $tree_of $name] || [dict get $tree_of $name] ne $own_tree)} {
        continue
      }
      lassign [[$block findInst $name] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "no chain has room for [$inst getName]"
  }
  set chain [dict get $chain_of $best]
  set follower [$block findInst $best]
  set shift_in [[$follower findITerm SI] getNet]
  set enable [[$follower findITerm SE] getNet]
  attach $inst SI $shift_in
  attach $inst SE $enable
  attach $follower SI [[$inst findITerm QN] getNet]
  dict set touched [$shift_in getName] 1
  dict set touched [$enable getName] 1
  dict set chain_of [$inst getName] $chain
  dict set tree_of [$inst getName] $own_tree
  lset taken $chain [expr {[lindex $taken $chain] + 1}]
  lappend scan_lines [format "  %-40s chain %d before %s, %.1f um" [$inst getName] $chain $best [to_um $best_distance]]
}
set lengths_after {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths_after [llength [trace_chain $chain]]
}

# ROUTES OF THE CHANGED NETS
# Every net whose pins changed loses its wires and is routed again; the rest
# keep theirs.
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $flow(clock_layers) -]
set_global_routing_layer_adjustment [join $flow(signal_layers) -] 0.25
global_route -end_incremental -congestion_report_file $out_dir/7_1_eco_congestion.rpt

# REPAIR
# Setup and hold are repaired over the whole design, not only on the changed
# nets, since a rerouted clock leaf moves the arrival at registers that did
# not change. Hold goes to the release's own floor in each mode.
estimate_parasitics -global_routing
set after_edit [slack_lines]
set floor [release_hold_floor $::env(RELEASE_REPORT)]
set utilization [expr {100.0 * $flow(max_placed_util)}]
# The copied cones come without the release's fanout buffering, so the
# slew and capacitance limits are repaired first, and again after the hold
# buffers.
global_route -start_incremental
with_release_untouched {
  repair_design -max_utilization $utilization
  repair_timing -setup -max_utilization $utilization
  with_hold_floor $floor {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_utilization $utilization
  }
  repair_design -max_utilization $utilization
}
lock_release
detailed_placement
unlock_release
set rerouted [concat $rerouted [unroute_repaired [dict merge $release_cells $added_names]]]
global_connect
global_route -end_incremental -congestion_report_file $out_dir/7_1_eco_congestion.rpt
estimate_parasitics -global_routing
set after_repair [slack_lines]

# SAVE
write_db $out_dir/7_1_eco_place.odb

# REPORT
set resized 0
set moved 0
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name]} {
    lassign [dict get $release_cells $name] status location master
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  } elseif {![dict exists $added_names $name]} {
    incr repair_cells
  }
}
set report [open $out_dir/7_1_eco_place.rpt w]
puts $report "cells of the changed cones [llength $eco_cells], new registers [llength $new_registers], changed endpoints [llength $eco_endpoints]"
puts $report "release cells removed [dict size $removed], resized $resized, moved $moved; repair cells added $repair_cells"
puts $report "nets rerouted [llength [lsort -unique $rerouted]]"
puts $report "scan chain lengths before: $lengths_before"
puts $report "scan chain lengths after:  $lengths_after"
puts $report "slack before the change (release parasitics)"
puts $report [join $before \n]
puts $report "slack after the edits (global routes)"
puts $report [join $after_edit \n]
puts $report "slack after repair (global routes)"
puts $report [join $after_repair \n]
puts $report "new register clocks"
puts $report [join $clock_lines \n]
puts $report "new register scan positions"
puts $report [join $scan_lines \n]
puts $report "removed cells"
dict for {name master} $removed {
  puts $report "  $name $master"
}
puts $report "stage [expr {[clock seconds] - $started}] s"
close $report
