# SLACK SUMMARY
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

# ENDPOINT SLACK
# Setup and hold slack of every register data pin and macro input, each the
# worst over every mode and corner, since the pin's slack property takes
# them all.
proc endpoint_slack {} {
  set rows {}
  foreach pin [concat [all_registers -data_pins] [macro_pins input]] {
    lappend rows [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $rows
}

proc write_endpoint_slack {path} {
  set out [open $path w]
  foreach row [endpoint_slack] {
    puts $out [join $row \t]
  }
  close $out
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Endpoints whose slack fell or rose by more than a picosecond against a
# table of the release, with the worst slack among those that fell.
proc moved_endpoint_lines {release_table} {
  set release {}
  set in [open $release_table]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name setup hold
    dict set release $name [list $setup $hold]
  }
  close $in
  set fell {setup {} hold {}}
  set rose {setup 0 hold 0}
  set new 0
  foreach row [endpoint_slack] {
    lassign $row name setup hold
    if {![dict exists $release $name]} {
      incr new
      continue
    }
    lassign [dict get $release $name] old_setup old_hold
    foreach {side now before} [list setup $setup $old_setup hold $hold $old_hold] {
      if {![finite $now] || ![finite $before]} {
        continue
      }
      if {$now < $before - 1.0} {
        dict lappend fell $side $now
      } elseif {$now > $before + 1.0} {
        dict incr rose $side
      }
    }
  }
  set lines {}
  foreach side {setup hold} {
    set moved [dict get $fell $side]
    set worst [expr {[llength $moved] ? [format %.1f [tcl::mathfunc::min {*}$moved]] : "-"}]
    lappend lines [format "  %-5s fell %5d, worst slack among them %s ps; rose %5d" $side [llength $moved] $worst [dict get $rose $side]]
  }
  lappend lines "  new endpoints $new"
  return $lines
}

# HOLD FLOOR
# Hold is repaired to the release's own worst hold at the fast corner in each
# mode, read from its flow report, so that an endpoint may move but never
# below what the release already had. The repair takes the shift mode's
# floor as its margin and func mode the difference as extra uncertainty.
proc release_hold_floor {report} {
  set in [open $report]
  set text [read $in]
  close $in
  foreach {scene key} {fast func shift_fast shift} {
    if {![regexp -line "^$scene\\s+min worst\\s+(-?\[0-9.\]+)" $text -> value]} {
      error "no $scene hold line in $report"
    }
    dict set floor $key $value
  }
  return $floor
}

proc with_hold_floor {floor script} {
  set_mode func
  set own [hold_uncertainty_into [all_registers -data_pins] fast]
  set extra [expr {max(0.0, [dict get $floor func] - [dict get $floor shift])}]
  set_clock_uncertainty -hold [expr {$own + $extra}] [all_clocks]
  uplevel 1 [list set hold_margin [dict get $floor shift]]
  uplevel 1 $script
  set_mode func
  set_clock_uncertainty -hold $own [all_clocks]
}

# LOCKS
# Release cells are locked around each detailed placement and get their own
# status back after it; a release cell that moved stops the stage.
proc lock_release {} {
  global block release_cells
  foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_release {} {
  global block release_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_cells $name]} {
      continue
    }
    lassign [dict get $release_cells $name] status location
    if {[$inst getLocation] ne $location} {
      error "release cell $name moved from $location to [$inst getLocation]"
    }
    $inst setPlacementStatus $status
  }
}

# Repairs may add buffers and size new cells, but never size or move a
# release cell: those are kept untouched and locked while the repairs run,
# since the slew repair otherwise shifts a driver to make room.
proc with_release_untouched {script} {
  global block release_cells
  set free {}
  foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend free [$inst getName]
    }
  }
  set cells [get_cells $free]
  set_dont_touch $cells
  lock_release
  uplevel 1 $script
  unlock_release
  unset_dont_touch $cells
}

proc release_state {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# Nets of the cells that a repair added or resized lose their wires, so
# that the router connects them again.
proc unroute_repaired {known} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set resized [expr {[dict exists $known $name] && [lindex [dict get $known $name] 2] ne [[$inst getMaster] getName]}]
    if {!$resized && [dict exists $known $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}
