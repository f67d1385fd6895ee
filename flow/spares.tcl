source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# READ
read_db [env_or IN_DB $out_dir/2_floorplan.odb]
set db [ord::get_db]
set block [ord::get_db_block]
set site [um 0.054]
set row_pitch [um 0.27]
set prefix $flow(spare_prefix)

foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    error "the floorplan already holds spare cells ([$inst getName])"
  }
}

# GROUP SHAPE
set group_rows {}
set group_width 0
foreach row $flow(spare_rows) {
  set x 0
  set cells {}
  foreach {role master_name} $row {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is not in the library"
    }
    if {[string match *_SL $master_name]} {
      error "spare master $master_name is an SLVT cell"
    }
    lappend cells [list $role $master $x]
    incr x [$master getWidth]
  }
  lappend group_rows $cells
  set group_width [expr {max($group_width, $x)}]
}
set group_width [expr {int(ceil(double($group_width) / $site)) * $site}]
set group_height [expr {[llength $group_rows] * $row_pitch}]

# A group's centre must stand closer to each cell than the rule allows, by
# the farthest that any of its masters lies from that centre.
set reach_offset 0.0
set row_index 0
foreach cells $group_rows {
  foreach cell $cells {
    lassign $cell role master x
    set dx [expr {$x + [$master getWidth] / 2.0 - $group_width / 2.0}]
    set dy [expr {($row_index + 0.5) * $row_pitch - $group_height / 2.0}]
    set reach_offset [expr {max($reach_offset, hypot($dx, $dy))}]
  }
  incr row_index
}
set reach [expr {[um $flow(spare_reach)] - $reach_offset - [um $flow(spare_margin)]}]

# ROWS AND KEEP-OUTS
# The rows are already cut at the macro halos, and the hold-buffer bands are
# the soft blockages. The port buffers come only with the clock tree, so a
# strip inside each pin is kept clear for them.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site_origin [[$block getCoreArea] xMin]
foreach row [$block getRows] {
  if {([[$row getBBox] xMin] - $site_origin) % $site != 0} {
    error "row [$row getName] is off the site grid"
  }
}

set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] tap]
}
set bands {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] band]
  lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The M6 channel straps in the gaps between stacked macros reach M9 only
# through the core straps beside them, so no group stands under one. They
# are the M6 straps shorter than half the core.
set core [$block getCoreArea]
set gap_reach [um [expr {$flow(column_gap) / 2}]]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6" || [$sbox dx] >= [$core dx] / 2} {
        continue
      }
      lappend keepouts [list [$sbox xMin] [expr {[$sbox yMin] - $gap_reach}] [$sbox xMax] [expr {[$sbox yMax] + $gap_reach}] channel]
    }
  }
}
set port_clearance [um [expr {$flow(core_margin) + $flow(spare_port_clearance)}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend keepouts [list [expr {[$box xMin] - $port_clearance}] [expr {[$box yMin] - $port_clearance}] \
      [expr {[$box xMax] + $port_clearance}] [expr {[$box yMax] + $port_clearance}] port]
  }
}

proc free_spans {y} {
  global rows keepouts row_pitch
  set spans [dict get $rows $y]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= $y || $ky0 >= $y + $row_pitch} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span a b
      if {$kx1 <= $a || $kx0 >= $b} {
        lappend next $span
        continue
      }
      if {$kx0 > $a} {
        lappend next [list $a $kx0]
      }
      if {$kx1 < $b} {
        lappend next [list $kx1 $b]
      }
    }
    set spans $next
  }
  return $spans
}

proc intersect_spans {first second} {
  set result {}
  foreach p $first {
    lassign $p a0 a1
    foreach q $second {
      lassign $q b0 b1
      set lo [expr {max($a0, $b0)}]
      set hi [expr {min($a1, $b1)}]
      if {$hi > $lo} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

proc group_spans {} {
  global row_ys rows group_rows row_pitch
  set result {}
  foreach y $row_ys {
    set spans [free_spans $y]
    for {set k 1} {$k < [llength $group_rows]} {incr k} {
      set upper [expr {$y + $k * $row_pitch}]
      if {![dict exists $rows $upper]} {
        set spans {}
        break
      }
      set spans [intersect_spans $spans [free_spans $upper]]
    }
    if {[llength $spans] > 0} {
      dict set result $y $spans
    }
  }
  return $result
}

# Lower-left corner of the nearest free place, or {} beyond the search distance
proc nearest_place {x y search} {
  global places group_width group_height site site_origin
  set best {}
  set best_distance inf
  dict for {row_y spans} $places {
    set centre_y [expr {$row_y + $group_height / 2}]
    set dy [expr {abs($centre_y - $y)}]
    if {$dy > $search || $dy >= $best_distance} {
      continue
    }
    foreach span $spans {
      lassign $span a b
      if {$b - $a < $group_width} {
        continue
      }
      set lowest [expr {$site_origin + int(ceil(double($a - $site_origin) / $site)) * $site}]
      set highest [expr {$site_origin + int(floor(double($b - $group_width - $site_origin) / $site)) * $site}]
      if {$highest < $lowest} {
        continue
      }
      set left [expr {$site_origin + int(round(double($x - $group_width / 2 - $site_origin) / $site)) * $site}]
      set left [expr {min(max($left, $lowest), $highest)}]
      set distance [expr {hypot($left + $group_width / 2 - $x, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $row_y]
      }
    }
  }
  if {$best_distance > $search} {
    return {}
  }
  return $best
}

proc group_centre {place} {
  global group_width group_height
  lassign $place x y
  return [list [expr {$x + $group_width / 2}] [expr {$y + $group_height / 2}]]
}

proc take_place {place} {
  global keepouts places group_width group_height site
  lassign $place x y
  lappend keepouts [list [expr {$x - $site}] $y [expr {$x + $group_width + $site}] [expr {$y + $group_height}] group]
  set places [group_spans]
}

# COVERAGE
# A cell's centre lies at the middle of its row, so the reach is judged
# exactly, span by span along each row, rather than at sample points.
proc covered_spans {row_y centres} {
  global reach row_pitch
  set yc [expr {$row_y + $row_pitch / 2}]
  set spans {}
  foreach centre $centres {
    lassign $centre cx cy
    set dy [expr {abs($cy - $yc)}]
    if {$dy > $reach} {
      continue
    }
    set half [expr {sqrt(double($reach) * $reach - double($dy) * $dy)}]
    lappend spans [list [expr {$cx - $half}] [expr {$cx + $half}]]
  }
  return [lsort -real -index 0 $spans]
}

proc uncovered_spans {row_y centres} {
  global rows
  set left {}
  foreach row_span [dict get $rows $row_y] {
    lassign $row_span a b
    set at $a
    foreach span [covered_spans $row_y $centres] {
      lassign $span lo hi
      if {$hi <= $at} {
        continue
      }
      if {$lo >= $b} {
        break
      }
      if {$lo > $at} {
        lappend left [list $at [expr {min($lo, $b)}]]
      }
      set at [expr {max($at, $hi)}]
      if {$at >= $b} {
        break
      }
    }
    if {$at < $b} {
      lappend left [list $at $b]
    }
  }
  return $left
}

proc uncovered_length {row_list centres} {
  set total 0.0
  foreach row_y $row_list {
    foreach span [uncovered_spans $row_y $centres] {
      set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
    }
  }
  return $total
}

proc rows_near {y} {
  global row_ys reach row_pitch
  set near {}
  foreach row_y $row_ys {
    if {abs($row_y + $row_pitch / 2 - $y) <= $reach} {
      lappend near $row_y
    }
  }
  return $near
}

proc centres_of {groups} {
  return [lmap group $groups {group_centre [lindex $group 1]}]
}

# GRID
set places [group_spans]
set groups {}
set pitch [um $flow(spare_pitch)]
set snap_search [expr {$pitch / 3}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set place [nearest_place $x $y $snap_search]
    if {$place ne ""} {
      lappend groups [list grid $place]
      take_place $place
    }
  }
}

# LINES
# The grid leaves the macro pin edges and the accumulator channel partly out
# of reach, so lines of groups run beside each hold-buffer band and down the
# channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach band $bands {
  lassign $band bx0 by0 bx1 by1
  set band_centre [expr {($bx0 + $bx1) / 2}]
  set side 1
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] <= $by0 && [$box yMax] >= $by1 && abs(([$box xMin] + [$box xMax]) / 2 - $band_centre) < [$box dx]} {
      set side [expr {([$box xMin] + [$box xMax]) / 2 < $band_centre ? 1 : -1}]
    }
  }
  set x [expr {$side > 0 ? $bx1 + $site + $group_width / 2 : $bx0 - $site - $group_width / 2}]
  for {set y [expr {$by0 + $pitch / 4}]} {$y < $by1} {incr y $pitch} {
    set place [nearest_place $x $y $snap_search]
    if {$place ne ""} {
      lappend groups [list line $place]
      take_place $place
    }
  }
}
lassign [macro_insts fakeram7_2048x39] buffer_west buffer_east
set channel_x [expr {([[$buffer_west getBBox] xMax] + [[$buffer_east getBBox] xMin]) / 2}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set place [nearest_place $channel_x $y $snap_search]
  if {$place ne ""} {
    lappend groups [list channel $place]
    take_place $place
  }
}

# FILL-IN
set trials {{0 0} {0.5 0} {-0.5 0} {0 0.5} {0 -0.5} {0.35 0.35} {-0.35 0.35} {0.35 -0.35} {-0.35 -0.35}}
for {set round 0} {$round < 200} {incr round} {
  set centres [centres_of $groups]
  set target {}
  foreach row_y $row_ys {
    set spans [uncovered_spans $row_y $centres]
    if {[llength $spans] > 0} {
      lassign [lindex $spans 0] a b
      set target [list [expr {($a + $b) / 2}] [expr {$row_y + $row_pitch / 2}]]
      break
    }
  }
  if {$target eq ""} {
    break
  }
  lassign $target tx ty
  set best {}
  set best_gain -1
  foreach trial $trials {
    lassign $trial fx fy
    set place [nearest_place [expr {$tx + $fx * $reach}] [expr {$ty + $fy * $reach}] $reach]
    if {$place eq ""} {
      continue
    }
    lassign [group_centre $place] cx cy
    if {hypot($cx - $tx, $cy - $ty) > $reach} {
      continue
    }
    set near [rows_near $cy]
    set gain [expr {[uncovered_length $near $centres] - [uncovered_length $near [concat $centres [list [list $cx $cy]]]]}]
    if {$gain > $best_gain} {
      set best_gain $gain
      set best $place
    }
  }
  if {$best eq ""} {
    error "no place for a spare group within reach of ([to_um $tx], [to_um $ty]) um"
  }
  lappend groups [list fill $best]
  take_place $best
}
if {[uncovered_length $row_ys [centres_of $groups]] > 0} {
  error "spare groups do not reach every row after 200 fill-in groups"
}

# PRUNING
# Lines and fill-in groups overlap the grid, so every group that the others
# already cover is removed, grid groups first.
set dropped {}
foreach kind {grid line channel fill} {
  foreach group $groups {
    if {[lindex $group 0] ne $kind} {
      continue
    }
    set others [lsearch -all -inline -not -exact $groups $group]
    lassign [group_centre [lindex $group 1]] cx cy
    if {[uncovered_length [rows_near $cy] [centres_of $others]] == 0} {
      set groups $others
      lappend dropped $group
    }
  }
}
if {[uncovered_length $row_ys [centres_of $groups]] > 0} {
  error "pruning left rows out of reach"
}

# CELLS
# Groups are numbered from the south-west. Every input is tied and every
# output but the tie cells' stays open, so the cells never switch.
set groups [lsort -command {apply {{a b} {
  lassign [lindex $a 1] ax ay
  lassign [lindex $b 1] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $groups]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set index 0
set created {}
foreach group $groups {
  lassign [lindex $group 1] gx gy
  set name [format "%s%03d" $prefix $index]
  set nets {}
  foreach {tie polarity} {tie_lo lo tie_hi hi} {
    dict set nets $polarity [odb::dbNet_create $block ${name}_$polarity]
  }
  set row_index 0
  foreach cells $group_rows {
    set row_y [expr {$gy + $row_index * $row_pitch}]
    foreach cell $cells {
      lassign $cell role master x
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient [dict get $row_orients $row_y]
      $inst setLocation [expr {$gx + $x}] $row_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          set polarity [expr {$role in $flow(spare_tie_high) ? "hi" : "lo"}]
          $iterm connect [dict get $nets $polarity]
        } elseif {$role eq "tie_lo" || $role eq "tie_hi"} {
          $iterm connect [dict get $nets [string range $role 4 end]]
        }
      }
      # A dont_touch flop can stop the clock tree builder, so the flops stay free.
      if {![string match flop* $role]} {
        $inst setDoNotTouch 1
      }
      lappend created $inst
    }
    incr row_index
  }
  dict for {polarity net} $nets {
    $net setDoNotTouch 1
  }
  incr index
}
global_connect

# REPORT
set counts {}
set area 0.0
foreach inst $created {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set kinds {}
foreach group $groups {
  dict incr kinds [lindex $group 0]
}
set dropped_kinds {}
foreach group $dropped {
  dict incr dropped_kinds [lindex $group 0]
}
set report [open $out_dir/2_spares.rpt w]
puts $report "spare groups [llength $groups], cells [llength $created], area [format %.2f $area] um2"
puts $report "group [format %.3f [to_um $group_width]] x [format %.3f [to_um $group_height]] um, farthest master [format %.3f [to_um $reach_offset]] um from its centre"
puts $report "group centres kept within [format %.3f [to_um $reach]] um of every row point ($flow(spare_reach) um less that and a margin of $flow(spare_margin) um)"
puts $report "groups by origin (kept): $kinds"
puts $report "groups dropped as covered by the others: $dropped_kinds"
puts $report "cells by master"
dict for {master count} $counts {
  puts $report [format "  %-24s %4d" $master $count]
}
puts $report "groups (lower left, um)"
set index 0
foreach group $groups {
  lassign [lindex $group 1] gx gy
  puts $report [format "  %s%03d %-8s %9.3f %9.3f" $prefix $index [lindex $group 0] [to_um $gx] [to_um $gy]]
  incr index
}
close $report

write_db $out_dir/2_spares.odb
write_def $out_dir/2_spares.def
