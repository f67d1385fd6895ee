source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set_thread_count $threads
set started [clock seconds]

# READ
read_db $::env(IN_DB)
read_corner_liberty {slow fast}
read_mode_constraints
set_kit_rc
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]

# MAPPING TABLE
# instance, function, connections (PIN=NET), content; one row a cell.
set rows {}
set in [open $::env(SPARE_MAP)]
while {[gets $in line] >= 0} {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    error "spare map: not four fields: $line"
  }
  lappend rows $fields
}
close $in

set used {}
set in [open $::env(SPARE_USED)]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend used $line
  }
}
close $in

# RELEASE NETS
# Every INSTANCE/PIN is read before any pin moves, so it names the release's
# net even where a later row reconnects that pin.
set plan {}
set mapped {}
foreach row $rows {
  lassign $row name function connections
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare map: no instance $name"
  }
  if {[is_spare $inst]} {
    if {$function eq "reconnect"} {
      error "spare map: $name is a spare, so its row needs a function"
    }
    if {$name ni $used} {
      error "spare map: $name is not in the used-spare list"
    }
    lappend mapped $name
    regexp "^$flow(spare_prefix)(\\d+)_" $name -> group
  } elseif {$function ne "reconnect"} {
    error "spare map: $name is not a spare, so it may only reconnect pins"
  }
  foreach connection $connections {
    if {![regexp {^([A-Z0-9]+)=(.+)$} $connection -> pin reference]} {
      error "spare map: unreadable connection $connection of $name"
    }
    if {[$inst findITerm $pin] eq "NULL"} {
      error "spare map: $name has no pin $pin"
    }
    if {[regexp {^eco_\w+$} $reference]} {
      set target [list new $reference]
    } elseif {$reference in {lo hi}} {
      if {![is_spare $inst]} {
        error "spare map: tie $reference on $name, which is not a spare"
      }
      set net [$block findNet $flow(spare_prefix)${group}_$reference]
      if {$net eq "NULL"} {
        error "spare map: group $group has no $reference net"
      }
      set target [list net [$net getName]]
    } elseif {[regexp {^(.+)/([A-Z0-9]+)$} $reference -> source source_pin]} {
      set source_inst [$block findInst $source]
      if {$source_inst eq "NULL" || [$source_inst findITerm $source_pin] eq "NULL"} {
        error "spare map: no pin $reference"
      }
      set net [[$source_inst findITerm $source_pin] getNet]
      if {$net eq "NULL"} {
        error "spare map: $reference is on no net"
      }
      set target [list net [$net getName]]
    } else {
      error "spare map: unreadable net $reference of $name"
    }
    lappend plan [list $name $pin $target]
  }
}
foreach name $used {
  if {$name ni $mapped} {
    error "used-spare list: $name has no row in the spare map"
  }
}

# ONE DRIVER A NEW NET
set drivers {}
foreach step $plan {
  lassign $step name pin target
  if {[lindex $target 0] eq "new"} {
    dict lappend drivers [lindex $target 1] {}
    if {[[[$block findInst $name] findITerm $pin] getIoType] eq "OUTPUT"} {
      dict lappend drivers [lindex $target 1] $name/$pin
    }
  }
}
dict for {net pins} $drivers {
  if {[llength [lsearch -all -inline -not $pins {}]] != 1} {
    error "spare map: new net $net needs exactly one driver"
  }
}

# NETS OF THE FIX
# A release net is touched when it gains or loses a pin.
set touched {}
set new_nets {}
foreach step $plan {
  lassign $step name pin target
  set old [[[$block findInst $name] findITerm $pin] getNet]
  if {[lindex $target 0] eq "net"} {
    if {$old ne "NULL" && [$old getName] eq [lindex $target 1]} {
      continue
    }
    dict set touched [lindex $target 1] 1
  } else {
    dict set new_nets [lindex $target 1] 1
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
}

# LAYERS OF THE TOUCHED NETS
# Only nets wired on M2 to M5, with vias up to VIA45, are taken into the fix,
# so that M6 and above and V5 keep release 2.1's shapes. A VIA12 leaves a pad
# on M1.
set wire_layers {M2 M3 M4 M5}
set via_layers {M1 M2 M3 M4 M5}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]

proc outside_layers {net} {
  global wire_layers via_layers shape iterator
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wires"
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        if {$layer ni $via_layers} {
          return "a via [$via getName] on $layer"
        }
      }
    } elseif {[[$shape getTechLayer] getName] ni $wire_layers} {
      return [format "a wire on %s at (%.3f %.3f) (%.3f %.3f)" [[$shape getTechLayer] getName] \
        [to_um [$shape xMin]] [to_um [$shape yMin]] [to_um [$shape xMax]] [to_um [$shape yMax]]]
    }
  }
  return ""
}

foreach name [dict keys $touched] {
  set fault [outside_layers [$block findNet $name]]
  if {$fault ne ""} {
    error "touched net $name has $fault in the release"
  }
}

# CONNECT
# Spares and their ties are dont_touch; the mark is lifted for the edit and
# set again. The global router takes its layers when the incremental route
# starts, and it routes only the fix's nets.
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -start_incremental
foreach name [dict keys $new_nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists in the release"
  }
  odb::dbNet_create $block $name
}
set lines {}
foreach step $plan {
  lassign $step name pin target
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet [lindex $target 1]]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    continue
  }
  set marks {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marks {
    $object setDoNotTouch 1
  }
  lappend lines [format "  %-48s %-3s %s -> %s" $name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# UNROUTE
foreach name [dict keys $touched] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set rerouted [lsort [concat [dict keys $touched] [dict keys $new_nets]]]
set out [open $out_dir/7_1_eco_nets.txt w]
puts $out [join $rerouted \n]
close $out
write_db $out_dir/7_1_eco_connect.odb

# GLOBAL ROUTE
# The fix's nets stay on M2 to M5, signals and clocks alike.
set_net_routing -layers M2-M5 [get_nets $rerouted]
global_route -end_incremental -congestion_report_file $out_dir/7_1_eco_congestion.rpt

# DETAILED ROUTE
# The router keeps the release's top layer, since it routes anew every net
# with wire above its top layer. Every other net is dont_touch while the
# fix's nets are routed, so that the router does not move its wires to make
# way; the marks are taken back afterwards, as are those of the spares' ties.
set held {}
set freed {}
foreach net [$block getNets] {
  set own [expr {[lsearch -sorted $rerouted [$net getName]] >= 0}]
  if {!$own && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  } elseif {$own && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend freed $net
  }
}
detailed_route -output_drc $out_dir/7_2_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -first_nets $rerouted
foreach net $held {
  $net setDoNotTouch 0
}
foreach net $freed {
  $net setDoNotTouch 1
}

# LAYERS OF THE FIX
set faults {}
foreach name $rerouted {
  set fault [outside_layers [$block findNet $name]]
  if {$fault ne ""} {
    lappend faults "net $name of the fix has $fault after routing"
  }
}
if {[llength $faults] > 0} {
  write_db $out_dir/7_2_eco_route_failed.odb
  error [join $faults \n]
}

# ANTENNAS
# No diode may be added, so a violation stops the fix.
set antennas [check_antennas -report_file $out_dir/7_2_eco_route_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after the fix's routing"
}

# CELLS UNCHANGED
if {[llength [$block getInsts]] != $instance_count} {
  error "the fix changed the number of instances from $instance_count to [llength [$block getInsts]]"
}

# SAVE
write_db $out_dir/7_2_eco_route.odb
set report [open $out_dir/7_2_eco_route.rpt w]
puts $report "spares used [llength $used], pins reconnected [llength $lines], nets rerouted [llength $rerouted]\
  ([dict size $touched] release nets, [dict size $new_nets] new)"
puts $report "connections"
puts $report [join $lines \n]
puts $report "stage [expr {[clock seconds] - $started}] s"
close $report
