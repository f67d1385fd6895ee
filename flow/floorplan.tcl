source [file join [file dirname [info script]] common.tcl]
source $flow_dir/pins.tcl
set_thread_count $threads

# READ
read_kit_lef
read_kit_liberty
read_verilog $::env(NETLIST)
link_design rxcorr
read_sdc $::env(SDC)
set_kit_rc

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set site_width 0.054
set row_height 0.27

# CELL AREA
# Each plain register counts at the area of its scan twin, since the swap
# below comes after the outline is fixed.
set dividers [clock_source_registers]
set divider_names [lmap inst $dividers {$inst getName}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && [$inst getName] ni $divider_names} {
    set twin_master [$db findMaster $twin]
    set area [expr {[to_um [$twin_master getWidth]] * [to_um [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
lassign $flow(core_size) core_width core_height
set planned [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($planned - $flow(utilization)) > $flow(utilization_band)} {
  puts "warning: planned utilization [format %.2f [expr {100 * $planned}]]% is outside [expr {100 * $flow(utilization)}] +/- [expr {100 * $flow(utilization_band)}]%"
}

set line_buffer [$db findMaster fakeram7_2048x39]
set least_height [expr {[to_um [$line_buffer getHeight]] + 2 * $flow(macro_halo_y) + 2 * $row_height}]
if {$core_height < $least_height} {
  error "core height $core_height um cannot hold the line buffers ($least_height um)"
}

set margin $flow(core_margin)
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]

# TRACKS
# Every third M7 track is left out, so the router never uses it and the top
# can run its buses across the slice there.
source $platform_dir/openRoad/make_tracks.tcl
foreach layer_name {M7 M8 M9 Pad} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
}
set m7_layer [$tech findLayer M7]
set m7_grid [odb::dbTrackGrid_create $block $m7_layer]
set m7_step [um [expr {$flow(m7_pitch) * $flow(m7_period)}]]
set die_right [[$block getDieArea] xMax]
set die_top [[$block getDieArea] yMax]
for {set index 0} {$index < $flow(m7_period)} {incr index} {
  if {$index == $flow(m7_reserved)} {
    continue
  }
  set origin [um [expr {$flow(m7_offset) + $index * $flow(m7_pitch)}]]
  $m7_grid addGridPatternX $origin [expr {($die_right - $origin) / $m7_step + 1}] $m7_step
}
set origin [um $flow(m7_offset)]
$m7_grid addGridPatternY $origin [expr {($die_top - $origin) / [um $flow(m7_pitch)] + 1}] [um $flow(m7_pitch)]
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $flow(clock_layers) -]

# MACROS
proc put_macro {inst x y orient} {
  set x [snap $x 0.054]
  # The M4 pins sit 0.06 um above the macro's edge, so a y on the 0.048 grid puts them on track.
  set y [expr {ceil($y / 0.048 - 1e-9) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_width {master} {
  return [to_um [[[ord::get_db] findMaster $master] getWidth]]
}

proc macro_height {master} {
  return [to_um [[[ord::get_db] findMaster $master] getHeight]]
}

# Line buffers as a facing pair on the east edge, the accumulator between them
set buffer_width [macro_width fakeram7_2048x39]
lassign [macro_insts fakeram7_2048x39] buffer_west buffer_east
set buffer_east_x [expr {$x1 - $buffer_width}]
set buffer_west_x [expr {$buffer_east_x - $flow(buffer_channel) - $buffer_width}]
put_macro $buffer_east $buffer_east_x $y0 R0
put_macro $buffer_west $buffer_west_x $y0 MY

# Store column with pins east and macro 0 on top
set store_height [macro_height fakeregfile_128x64]
set store_width [macro_width fakeregfile_128x64]
set store_insts [macro_insts fakeregfile_128x64]
set store_count [llength $store_insts]
set column_height [expr {$store_count * $store_height + ($store_count - 1) * $flow(column_gap)}]
set column_x [expr {$x0 + $flow(store_column_x) * $core_width}]
set column_top [expr {$y0 + ($core_height + $column_height) / 2}]
set y $column_top
foreach inst $store_insts {
  set y [expr {$y - $store_height}]
  put_macro $inst $column_x $y MY
  set y [expr {$y - $flow(column_gap)}]
}
set column_bottom [expr {$y + $flow(column_gap)}]

# Correlator flanks. Stages 3 and 4 stand west of the correlator facing east,
# stages 1 and 2 east of it facing west.
set column_east [expr {$column_x + $store_width + $flow(macro_halo)}]
set correlator_x [expr {$column_east + $flow(correlator_x) * ($buffer_west_x - $column_east)}]
set west_flank {fakeram7_128x64 fakeram_256x64}
set east_flank {fakeram_32x46 fakeregfile_64x64}
foreach {flank orient edge} [list $west_flank MY west $east_flank R0 east] {
  set flank_height [expr {$flow(column_gap) * ([llength $flank] - 1)}]
  foreach master $flank {
    set flank_height [expr {$flank_height + [macro_height $master]}]
  }
  set y [expr {$y0 + ($core_height + $flank_height) / 2}]
  foreach master $flank {
    set width [macro_width $master]
    if {$edge eq "west"} {
      set x [expr {$correlator_x - $flow(correlator_channel) / 2 - $width}]
    } else {
      set x [expr {$correlator_x + $flow(correlator_channel) / 2}]
    }
    set y [expr {$y - [macro_height $master]}]
    put_macro [lindex [macro_insts $master] 0] $x $y $orient
    set y [expr {$y - $flow(column_gap)}]
  }
}

# KEEP-OUTS
# A hard halo all round, and a soft blockage at the pin edge that global
# placement leaves empty, so that hold buffers at the macro inputs find room
# there later. Legalization may use it.
set hold_buffer [$db findMaster $flow(hold_buffer_cell)]
set hold_area [expr {[to_um [$hold_buffer getWidth]] * [to_um [$hold_buffer getHeight]]}]
set die_box [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  odb::dbBox_create $inst [um $flow(macro_halo)] [um $flow(macro_halo_y)] [um $flow(macro_halo)] [um $flow(macro_halo_y)]
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set left [to_um [$box xMin]]
  set right [to_um [$box xMax]]
  set bottom [to_um [$box yMin]]
  set top [to_um [$box yMax]]
  set band [expr {$flow(hold_buffers) * $inputs * $hold_area / ($top - $bottom)}]
  set band [expr {max(1.08, ceil($band / $site_width) * $site_width)}]
  if {[$inst getOrient] eq "R0"} {
    set band_right [expr {$left - $flow(macro_halo)}]
    set band_left [expr {max($x0, $band_right - $band)}]
  } else {
    set band_left [expr {$right + $flow(macro_halo)}]
    set band_right [expr {min($x1, $band_left + $band)}]
  }
  if {$band_right > $band_left} {
    create_blockage -region [list $band_left $bottom $band_right $top] -soft
  }
  lappend macro_report [format "%-40s %-20s %-3s %9.3f %9.3f  inputs %3d  band %.2f" \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $left $bottom $inputs $band]
}

# PINS
proc spread {names start end} {
  set count [llength $names]
  if {$count == 1} {
    return [list [expr {($start + $end) / 2}]]
  }
  set step [expr {($end - $start) / ($count - 1)}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$start + $i * $step}]
  }
  return $places
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set die_width [to_um [$die_box xMax]]
set die_height [to_um [$die_box yMax]]

# West pins along the store column, channel 0 at the top like macro 0
foreach name $pins(west) y [spread $pins(west) [expr {$column_top - 1}] [expr {$column_bottom + 1}]] {
  place_pin -pin_name $name -layer $flow(pin_layer_h) -location [list 0 [on_track $y 0.012 0.048]] -force_to_die_boundary
}

# East pins above the line buffers, by the north-east corner
set east_top [expr {$y1 - 2}]
set east_bottom [expr {$east_top - $flow(pin_pitch) * ([llength $pins(east)] - 1)}]
foreach name $pins(east) y [spread $pins(east) $east_top $east_bottom] {
  place_pin -pin_name $name -layer $flow(pin_layer_h) -location [list $die_width [on_track $y 0.012 0.048]] -force_to_die_boundary
}

# North pins over the demodulator and the ring logic
foreach name $pins(north) x [spread $pins(north) [expr {$x0 + 0.08 * $core_width}] [expr {$x0 + 0.5 * $core_width}]] {
  place_pin -pin_name $name -layer $flow(pin_layer_v) -location [list [on_track $x 0.012 0.048] $die_height] -force_to_die_boundary
}

# South pins west of the line buffers
foreach name $pins(south) x [spread $pins(south) [expr {$x0 + 0.04 * $core_width}] [expr {$buffer_west_x - 2}]] {
  place_pin -pin_name $name -layer $flow(pin_layer_v) -location [list [on_track $x 0.012 0.048] 0] -force_to_die_boundary
}

# TAPS
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
  -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo_y)

# POWER GRID
# The grid generator writes its failed-via report only when a via fails, so
# an empty one is left behind otherwise for the floorplan check to read.
source $flow_dir/pdn.tcl
set via_report $out_dir/2_floorplan_failed_vias.rpt
file delete $via_report
pdngen -failed_via_report $via_report
if {![file exists $via_report]} {
  close [open $via_report w]
}

# STRAPS OVER THE SMALL CORRELATOR MACROS
# The correlator's first two delay macros draw 3.42 mW each on 68 and 234 um2,
# the densest of the ten, and their current rises through the few M6 to M9
# stacks above them, which set the block's worst drop on both nets (run 25).
# Under each M8 strap that crosses such a macro an M6 strap of the same net is
# laid, joined to the macro's M5 straps below and to the M8 strap above by
# stacks on free M7 tracks.
proc block_via {pattern} {
  foreach via [[ord::get_db_block] getVias] {
    if {[string match $pattern [$via getName]]} {
      return $via
    }
  }
  error "no grid via named $pattern"
}

set via_m5_m6 [block_via via5_6_120_288_*]
set via_m6_m7 [block_via via6_7_32_288_*]
set via_m7_m8 [block_via via7_8_32_288_*]
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set stack_gap [um 0.576]
set dense_report {}
foreach inst [concat [macro_insts fakeram_32x46] [macro_insts fakeregfile_64x64]] {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m8_centres {}
    set m5_boxes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        set centre_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set centre_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$layer eq "M8" && $centre_y > [$box yMin] + [um 0.5] && $centre_y < [$box yMax] - [um 0.5]} {
          lappend m8_centres $centre_y
        } elseif {$layer eq "M5" && $centre_x > [$box xMin] && $centre_x < [$box xMax]} {
          lappend m5_boxes [list $centre_x [$sbox yMin] [$sbox yMax]]
        }
      }
    }
    set strap_wire [odb::dbSWire_create $net ROUTED]
    set half [expr {[um [lindex $flow(m6_strap) 0]] / 2}]
    foreach y $m8_centres {
      odb::dbSBox_create $strap_wire [$tech findLayer M6] [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}] STRIPE
      set m5_vias {}
      foreach m5_box $m5_boxes {
        lassign $m5_box x bottom top
        if {$bottom <= $y - $half && $top >= $y + $half && $x ni $m5_vias} {
          odb::dbSBox_create $strap_wire $via_m5_m6 $x $y STRIPE
          lappend m5_vias $x
        }
      }
      set last -1000000
      set stacks 0
      foreach x $m7_tracks {
        if {$x < [$box xMin] + [um 0.2] || $x > [$box xMax] - [um 0.2] || $x - $last < $stack_gap} {
          continue
        }
        odb::dbSBox_create $strap_wire $via_m6_m7 $x $y STRIPE
        odb::dbSBox_create $strap_wire $via_m7_m8 $x $y STRIPE
        set last $x
        incr stacks
      }
      lappend dense_report [format "%s %s M6 strap at y %.3f: %d M5 vias, %d stacks to M8" \
        [$inst getName] $net_name [to_um $y] [llength $m5_vias] $stacks]
    }
  }
}

# SCAN REGISTERS
# Each scan flop keeps the D, CLK and QN of the flop it replaces. SE goes to
# scan_en now, and SI is stitched by location after global placement. The
# divider stays plain.
set scan_enable [port_net scan_en]
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC)} $master_name] || [regexp {^SDF} $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq "" || [$inst getName] in $divider_names} {
    lappend unscanned "[$inst getName] $master_name"
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# REPORT
set report [open $out_dir/2_floorplan.rpt w]
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "cell area with scan [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "scan registers $swapped, left plain [llength $unscanned]"
foreach line $unscanned {
  puts $report "  plain $line"
}
puts $report "macros (lower left, um)"
foreach line $macro_report {
  puts $report "  $line"
}
puts $report "straps over the small correlator macros"
foreach line $dense_report {
  puts $report "  $line"
}
close $report

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
