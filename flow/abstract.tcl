source [file join [file dirname [info script]] common.tcl]

read_db [env_or IN_DB $out_dir/6_final.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc lef_um {value} {
  return [string trimright [string trimright [format %.4f [to_um $value]] 0] .]
}

proc lef_rect {x0 y0 x1 y1} {
  return "      RECT [lef_um $x0] [lef_um $y0] [lef_um $x1] [lef_um $y1] ;"
}

# M7 STRIPS
# The top routes its buses on the reserved M7 tracks, so M7 is obstructed
# only between them. Each gap keeps half a wire and the least spacing clear
# on both sides of a reserved track, which is the room the reservation check
# holds the slice's own M7 shapes to.
set pitch [um $flow(m7_pitch)]
set period [expr {$pitch * $flow(m7_period)}]
set first_reserved [expr {[um $flow(m7_offset)] + $flow(m7_reserved) * $pitch}]
set keep [um [expr {$flow(m7_width) / 2 + $flow(m7_spacing)}]]
set strips {}
set start 0
for {set track $first_reserved} {$track <= $die_x1} {incr track $period} {
  if {$track - $keep > $start} {
    lappend strips [list $start [expr {$track - $keep}]]
  }
  set start [expr {$track + $keep}]
}
if {$start < $die_x1} {
  lappend strips [list $start $die_x1]
}

# HEADER
set path $out_dir/rxcorr.lef
set lef [open $path w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [lef_um $die_x1] BY [lef_um $die_y1] ;"

# PINS
# The supply pins are the M9 straps, signal pins their M4 and M5 shapes.
set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
foreach bterm $bterms {
  set name [$bterm getName]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    set layer ""
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer} {
        set layer [[$box getTechLayer] getName]
        puts $lef "      LAYER $layer ;"
      }
      puts $lef [lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# OBSTRUCTIONS
# M1 to M6 and M8 are taken whole, M9 is left to the supply pins.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef "    LAYER $layer ;"
  puts $lef [lef_rect 0 0 $die_x1 $die_y1]
}
puts $lef "    LAYER M7 ;"
foreach strip $strips {
  lassign $strip x0 x1
  puts $lef [lef_rect $x0 0 $x1 $die_y1]
}
puts $lef "    LAYER M8 ;"
puts $lef [lef_rect 0 0 $die_x1 $die_y1]
puts $lef "  END"
puts $lef "END [$block getName]\n\nEND LIBRARY"
close $lef
puts "abstract: [llength $bterms] pins, [llength $strips] M7 strips, written to $path"
