#!/usr/bin/env tclsh
set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join $script_dir .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir pins.tcl]

set layout_checks {outline utilization keepouts taps pins macros scan layers reservation vias}
set all_checks [concat $layout_checks abstract]
set placed_def ""
set floorplan_def ""
set abstract_lef ""
set via_report ""
set used_list ""
set only $layout_checks
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -floorplan {
      set floorplan_def [lindex $argv [incr i]]
    }
    -only {
      set only [split [lindex $argv [incr i]] ,]
    }
    -abstract {
      set abstract_lef [lindex $argv [incr i]]
    }
    -vias {
      set via_report [lindex $argv [incr i]]
    }
    -used {
      set used_list [lindex $argv [incr i]]
    }
    default {
      set placed_def $word
    }
  }
}
if {$placed_def eq ""} {
  puts stderr "usage: check_floorplan.tcl PLACED.def \[-floorplan FLOORPLAN.def\] \[-vias REPORT\] \[-used SPARES.txt\] \[-abstract BLOCK.lef\] \[-only checks\]"
  exit 2
}
if {$abstract_lef ne "" && "abstract" ni $only} {
  lappend only abstract
}
if {$floorplan_def eq "" && [file exists [file join [file dirname $placed_def] 2_floorplan.def]]} {
  set floorplan_def [file join [file dirname $placed_def] 2_floorplan.def]
}
if {$via_report eq ""} {
  set via_report [file join [file dirname $placed_def] 2_floorplan_failed_vias.rpt]
}
if {[info exists env(PLATFORM_DIR)]} {
  set platform_dir $env(PLATFORM_DIR)
} else {
  set platform_dir [file join $env(FLOW_HOME) platforms asap7]
}

set failures 0
proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  incr failures
}
proc pass {check message} {
  puts "PASS $check: $message"
}

# LEF
# Masters: size, class and pin directions and uses; vias: rectangles by layer.
proc read_lef {path} {
  global master lef_via layer_width
  set file [open $path]
  set name ""
  set pin ""
  set via ""
  set via_layer ""
  set layer ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set master($name,pins) {}
      set master($name,class) ""
      set pin ""
      continue
    }
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer_name] && $name eq "" && $via eq ""} {
      set layer $layer_name
      continue
    }
    # Only the layer's own WIDTH statement: the rows of a spacing table
    # also begin with WIDTH.
    if {$layer ne "" && [regexp {^WIDTH\s+([0-9.]+)\s*;} $line -> width]} {
      set layer_width($layer) $width
      continue
    }
    if {[regexp {^END\s+(\S+)} $line -> ended]} {
      if {$ended eq $layer} {
        set layer ""
      } elseif {$ended eq $name} {
        set name ""
      } elseif {$ended eq $pin} {
        set pin ""
      } elseif {$ended eq $via} {
        set via ""
      }
      continue
    }
    if {[regexp {^VIA\s+(\S+)} $line -> via]} {
      set lef_via($via) {}
      continue
    }
    if {$via ne ""} {
      if {[regexp {^LAYER\s+(\S+)} $line -> via_layer]} {
        continue
      }
      if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        lappend lef_via($via) [list $via_layer $x0 $y0 $x1 $y1]
      }
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set master($name,size) [list $width $height]
    } elseif {[regexp {^CLASS\s+(.*?)\s*;} $line -> class]} {
      if {$pin eq ""} {
        set master($name,class) $class
      }
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
      lappend master($name,pins) $pin
      set master($name,$pin,use) SIGNAL
      set master($name,$pin,dir) INPUT
    } elseif {$pin ne "" && [regexp {^DIRECTION\s+(\S+)} $line -> direction]} {
      set master($name,$pin,dir) $direction
    } elseif {$pin ne "" && [regexp {^USE\s+(\S+)} $line -> use]} {
      set master($name,$pin,use) $use
    }
  }
  close $file
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file [glob $platform_dir/lef/fake*.lef] {
  read_lef $file
}

# DEF
proc unescape {name} {
  return [string map {\\ ""} $name]
}

proc generated_via_rects {definition} {
  foreach key {cutsize layers cutspacing enclosure rowcol origin offset} {
    set $key {}
  }
  regexp {\+ CUTSIZE\s+(\S+)\s+(\S+)} $definition -> cut_x cut_y
  regexp {\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)} $definition -> bottom cut top
  regexp {\+ CUTSPACING\s+(\S+)\s+(\S+)} $definition -> space_x space_y
  regexp {\+ ENCLOSURE\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $definition -> bottom_x bottom_y top_x top_y
  regexp {\+ ROWCOL\s+(\S+)\s+(\S+)} $definition -> rows columns
  set origin_x 0
  set origin_y 0
  regexp {\+ ORIGIN\s+(\S+)\s+(\S+)} $definition -> origin_x origin_y
  set offset_bottom_x 0
  set offset_bottom_y 0
  set offset_top_x 0
  set offset_top_y 0
  regexp {\+ OFFSET\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $definition -> offset_bottom_x offset_bottom_y offset_top_x offset_top_y
  set half_x [expr {($columns * $cut_x + ($columns - 1) * $space_x) / 2.0}]
  set half_y [expr {($rows * $cut_y + ($rows - 1) * $space_y) / 2.0}]
  set rects [list [list $cut [expr {$origin_x - $half_x}] [expr {$origin_y - $half_y}] \
    [expr {$origin_x + $half_x}] [expr {$origin_y + $half_y}]]]
  foreach {layer enclosure_x enclosure_y shift_x shift_y} [list \
      $bottom $bottom_x $bottom_y $offset_bottom_x $offset_bottom_y \
      $top $top_x $top_y $offset_top_x $offset_top_y] {
    set centre_x [expr {$origin_x + $shift_x}]
    set centre_y [expr {$origin_y + $shift_y}]
    lappend rects [list $layer \
      [expr {$centre_x - $half_x - $enclosure_x}] [expr {$centre_y - $half_y - $enclosure_y}] \
      [expr {$centre_x + $half_x + $enclosure_x}] [expr {$centre_y + $half_y + $enclosure_y}]]
  }
  return $rects
}

proc via_rects {name} {
  global def_via lef_via def
  if {[info exists def_via($name)]} {
    return $def_via($name)
  }
  set rects {}
  if {[info exists lef_via($name)]} {
    foreach rect $lef_via($name) {
      lassign $rect layer x0 y0 x1 y1
      lappend rects [list $layer [expr {$x0 * $def(units)}] [expr {$y0 * $def(units)}] \
        [expr {$x1 * $def(units)}] [expr {$y1 * $def(units)}]]
    }
  }
  return $rects
}

# Shapes of a routing statement: wires with a width and placed vias.
proc route_shapes {text special} {
  global layer_width def def_via lef_via
  set shapes {}
  regsub -all {[()]} $text { & } text
  regsub {^\s*\+?\s*(ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+} [string trim $text] {} text
  regsub -all {\sNEW\s} $text "\n" text
  # A net may hold several wiring statements, each opened by its own ROUTED.
  regsub -all {\s\+\s*(ROUTED|FIXED|COVER)\s} $text "\n" text
  foreach piece [split $text "\n"] {
    set tokens [regexp -all -inline {\S+} $piece]
    set layer [lindex $tokens 0]
    set width [expr {[info exists layer_width($layer)] ? $layer_width($layer) * $def(units) : 0}]
    set index 1
    if {$special && [string is integer -strict [lindex $tokens 1]]} {
      set width [lindex $tokens 1]
      set index 2
    }
    set points {}
    set last_x ""
    set last_y ""
    for {set i $index} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set x [lindex $tokens [expr {$i + 1}]]
        set y [lindex $tokens [expr {$i + 2}]]
        if {$x eq "*"} {
          set x $last_x
        }
        if {$y eq "*"} {
          set y $last_y
        }
        lappend points [list $x $y]
        set last_x $x
        set last_y $y
        set i [lsearch -start $i $tokens ")"]
      } elseif {$token eq "RECT" && [llength $points] > 0} {
        lassign [lindex $points end] x y
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x0 y0 x1 y1
        lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        set i [lsearch -start $i $tokens ")"]
      } elseif {([info exists def_via($token)] || [info exists lef_via($token)]) && [llength $points] > 0} {
        lassign [lindex $points end] x y
        foreach rect [via_rects $token] {
          lassign $rect via_layer x0 y0 x1 y1
          lappend shapes [list $via_layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
      }
    }
    set half [expr {$width / 2.0}]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      if {$x0 == $x1} {
        lappend shapes [list $layer [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
      } else {
        lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
      }
    }
  }
  return $shapes
}

proc read_def {path} {
  global def def_via
  array unset def
  set def(units) 1000
  set def(rows) {}
  set def(tracks) {}
  set def(components) {}
  set def(pins) {}
  set def(blockages) {}
  set def(supply_shapes) {}
  set def(signal_shapes) {}
  set def(nets) {}
  set file [open $path]
  set section ""
  set statement ""
  while {[gets $file line] >= 0} {
    set trimmed [string trim $line]
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $trimmed -> units]} {
        set def(units) $units
      } elseif {[regexp {^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)} $trimmed -> x0 y0 x1 y1]} {
        set def(die) [list $x0 $y0 $x1 $y1]
      } elseif {[regexp {^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)} $trimmed -> x y count_x count_y step_x step_y]} {
        lappend def(rows) [list $x $y [expr {$x + $count_x * $step_x}] $y]
      } elseif {[regexp {^TRACKS\s+(X|Y)\s+(\S+)\s+DO\s+(\d+)\s+STEP\s+(\S+)\s+LAYER\s+(.*?)\s*;} $trimmed -> axis start count step layers]} {
        foreach layer $layers {
          lappend def(tracks) [list $layer $axis $start $count $step]
        }
      } elseif {[regexp {^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+} $trimmed -> section]} {
        set statement ""
      }
      continue
    }
    if {[regexp "^END $section" $trimmed]} {
      set section ""
      continue
    }
    append statement " " $trimmed
    if {![regexp {;\s*$} $trimmed]} {
      continue
    }
    set text [string trim $statement]
    set statement ""
    switch $section {
      VIAS {
        if {[regexp {^-\s+(\S+)} $text -> name]} {
          if {[regexp {\+ VIARULE} $text]} {
            set def_via($name) [generated_via_rects $text]
          } else {
            set def_via($name) {}
            foreach {all layer x0 y0 x1 y1} [regexp -all -inline {\+ RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)} $text] {
              lappend def_via($name) [list $layer $x0 $y0 $x1 $y1]
            }
          }
        }
      }
      COMPONENTS {
        if {[regexp {^-\s+(\S+)\s+(\S+)} $text -> name master_name]} {
          set x ""
          set y ""
          set orient ""
          set status UNPLACED
          regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)} $text -> status x y orient
          set halo {}
          regexp {\+\s+HALO\s+(?:SOFT\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> left bottom right top
          if {[info exists left]} {
            set halo [list $left $bottom $right $top]
            unset left
          }
          lappend def(components) [list [unescape $name] $master_name $status $x $y $orient $halo]
        }
      }
      PINS {
        if {[regexp {^-\s+(\S+)\s+\+\s+NET\s+(\S+)} $text -> name net]} {
          set layer ""
          set x ""
          set y ""
          regexp {\+\s+LAYER\s+(\S+)} $text -> layer
          regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)} $text -> x y
          set use SIGNAL
          regexp {\+\s+USE\s+(\S+)} $text -> use
          set shape {}
          if {[regexp {\+\s+LAYER\s+\S+\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)} $text -> px0 py0 px1 py1]
              && $x ne ""} {
            set shape [list [expr {$x + $px0}] [expr {$y + $py0}] [expr {$x + $px1}] [expr {$y + $py1}]]
          }
          lappend def(pins) [list [unescape $name] [unescape $net] $layer $x $y $use $shape]
        }
      }
      BLOCKAGES {
        if {[regexp {^-\s+PLACEMENT} $text]} {
          set kind hard
          if {[regexp {\+\s+SOFT} $text]} {
            set kind soft
          } elseif {[regexp {\+\s+PARTIAL} $text]} {
            set kind partial
          }
          foreach {all x0 y0 x1 y1} [regexp -all -inline {RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)} $text] {
            lappend def(blockages) [list $kind $x0 $y0 $x1 $y1]
          }
        }
      }
      SPECIALNETS {
        if {[regexp {^-\s+(\S+)} $text -> name] && [set route_start [string first "+ ROUTED" $text]] >= 0} {
          foreach shape [route_shapes [string range $text [expr {$route_start + 1}] end] 1] {
            lappend def(supply_shapes) [concat [list $name] $shape]
          }
        }
      }
      NETS {
        if {[regexp {^-\s+(\S+)} $text -> name]} {
          set name [unescape $name]
          set route_start [string first "+ ROUTED" $text]
          set head [expr {$route_start >= 0 ? [string range $text 0 $route_start] : $text}]
          set terms {}
          foreach {all first second} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
            lappend terms [list [unescape $first] [unescape $second]]
          }
          lappend def(nets) [list $name $terms]
          if {$route_start >= 0} {
            foreach shape [route_shapes [string range $text [expr {$route_start + 1}] end] 0] {
              lappend def(signal_shapes) [concat [list $name] $shape]
            }
          }
        }
      }
    }
  }
  close $file
  set x0 ""
  foreach row $def(rows) {
    lassign $row row_x0 row_y row_x1
    if {$x0 eq ""} {
      lassign [list $row_x0 $row_y $row_x1 $row_y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $row_x0)}]
    set y0 [expr {min($y0, $row_y)}]
    set x1 [expr {max($x1, $row_x1)}]
    set y1 [expr {max($y1, $row_y)}]
  }
  if {$x0 ne ""} {
    set def(core) [list $x0 $y0 $x1 [expr {$y1 + round(0.27 * $def(units))}]]
  }
}

proc um {value} {
  global def
  return [expr {double($value) / $def(units)}]
}

proc master_area {name} {
  global master
  lassign $master($name,size) width height
  return [expr {$width * $height}]
}

proc is_physical {name} {
  global master
  return [regexp {WELLTAP|ENDCAP|SPACER|ANTENNACELL} $master($name,class)]
}

proc is_block {name} {
  global master
  return [regexp {^BLOCK} $master($name,class)]
}

proc utilization {} {
  global def
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach component $def(components) {
    set name [lindex $component 1]
    set area [master_area $name]
    if {[is_block $name]} {
      set macros [expr {$macros + $area}]
    } elseif {[is_physical $name]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  lassign $def(core) x0 y0 x1 y1
  set core [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  return [list [expr {($cells + $macros) / $core}] [expr {($cells + $taps + $macros) / $core}] $cells $macros $core]
}

# UTILIZATION
set placed_util {}
if {"utilization" in $only} {
  if {$floorplan_def eq ""} {
    fail utilization "no floorplan DEF beside the placed one, so the utilization as planned cannot be read"
  } else {
    read_def $floorplan_def
    lassign [utilization] planned with_taps cells macros core
    set message [format "%.2f%% at the floorplan with scan registers (cells %.1f um2, macros %.1f um2, core %.1f um2), %.2f%% with taps and fill" \
      [expr {100 * $planned}] $cells $macros $core [expr {100 * $with_taps}]]
    if {abs($planned - $flow(utilization)) > $flow(utilization_band)} {
      fail utilization "$message, outside [expr {100 * $flow(utilization)}] +/- [expr {100 * $flow(utilization_band)}]%"
    } else {
      pass utilization $message
    }
  }
}

# OUTLINE
# Die and core must be the frozen ones, whatever the netlist.
if {"outline" in $only} {
  if {$floorplan_def eq ""} {
    fail outline "no floorplan DEF beside the placed one"
  } else {
    read_def $floorplan_def
    lassign $flow(core_size) core_width core_height
    set margin $flow(core_margin)
    set want_die [list 0.0 0.0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
    set want_core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    set die [lmap value $def(die) {um $value}]
    set core [lmap value $def(core) {um $value}]
    set message [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f %.3f)" \
      [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}] \
      [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] \
      [lindex $core 0] [lindex $core 1]]
    set differs 0
    foreach have [concat $die $core] want [concat $want_die $want_core] {
      if {abs($have - $want) > 0.0005} {
        set differs 1
      }
    }
    if {$differs} {
      fail outline [format "%s, not the frozen die %.3f x %.3f um with core %.3f x %.3f um" $message \
        [lindex $want_die 2] [lindex $want_die 3] $core_width $core_height]
    } else {
      pass outline $message
    }
  }
}

read_def $placed_def
foreach component $def(components) {
  lassign $component name master_name status x y orient halo
  set component_of($name) $component
}
foreach pin $def(pins) {
  set pin_of([lindex $pin 0]) $pin
}
foreach net $def(nets) {
  lassign $net name terms
  set terms_of($name) $terms
  foreach term $terms {
    set net_of([join $term /]) $name
  }
}

if {"utilization" in $only} {
  lassign [utilization] placed with_taps
  set message [format "%.2f%% after placement and repair, %.2f%% with taps and fill" [expr {100 * $placed}] [expr {100 * $with_taps}]]
  if {$placed > $flow(max_placed_util)} {
    fail utilization "$message, above the ceiling of [expr {100 * $flow(max_placed_util)}]%"
  } else {
    pass utilization $message
  }
}

proc macro_box {component} {
  global master
  lassign $component name master_name status x y orient
  lassign $master($master_name,size) width height
  global def
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + round($width * $def(units))}] [expr {$y + round($height * $def(units))}]]
}

# Pins of R0 macros are on the west edge; mirrored about the y axis, on the east.
proc pin_edge {orient} {
  return [expr {$orient in {N FS} ? "west" : "east"}]
}

set macros {}
foreach component $def(components) {
  if {[is_block [lindex $component 1]]} {
    lappend macros $component
  }
}

# KEEP-OUTS
if {"keepouts" in $only} {
  set halo_x [expr {round($flow(macro_halo) * $def(units))}]
  set halo_y [expr {round($flow(macro_halo_y) * $def(units))}]
  set bad {}
  set zones {}
  foreach macro $macros {
    lassign $macro name master_name status x y orient halo
    if {[llength $halo] != 4 || [lindex $halo 0] < $halo_x || [lindex $halo 2] < $halo_x
        || [lindex $halo 1] < $halo_y || [lindex $halo 3] < $halo_y} {
      lappend bad "$name has halo {$halo}"
    }
    lassign [macro_box $macro] x0 y0 x1 y1
    lappend zones [list $name [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]

    # Room for hold buffers at the pin edge.
    set inputs 0
    foreach pin $master($master_name,pins) {
      if {$master($master_name,$pin,dir) eq "INPUT" && $master($master_name,$pin,use) ni {POWER GROUND}
          && [info exists net_of($name/$pin)]} {
        incr inputs
      }
    }
    lassign $master($flow(hold_buffer_cell),size) buffer_width buffer_height
    set need [expr {$flow(hold_buffers) * $inputs * $buffer_width * $buffer_height / [um [expr {$y1 - $y0}]]}]
    set found 0
    foreach blockage $def(blockages) {
      lassign $blockage kind bx0 by0 bx1 by1
      if {$kind eq "hard" || $by0 > $y0 + 1 || $by1 < $y1 - 1} {
        continue
      }
      if {[pin_edge $orient] eq "west" && abs($bx1 - ($x0 - $halo_x)) < 2 && [um [expr {$bx1 - $bx0}]] >= $need - 0.06} {
        set found 1
      }
      if {[pin_edge $orient] eq "east" && abs($bx0 - ($x1 + $halo_x)) < 2 && [um [expr {$bx1 - $bx0}]] >= $need - 0.06} {
        set found 1
      }
    }
    if {!$found} {
      lappend bad "$name has no room kept for [expr {$flow(hold_buffers) * $inputs}] hold buffers at its [pin_edge $orient] edge ([format %.2f $need] um)"
    }
  }
  set intruders 0
  foreach component $def(components) {
    lassign $component name master_name status x y
    if {[is_block $master_name] || $x eq ""} {
      continue
    }
    lassign $master($master_name,size) width height
    set cx1 [expr {$x + round($width * $def(units))}]
    set cy1 [expr {$y + round($height * $def(units))}]
    foreach zone $zones {
      lassign $zone macro zx0 zy0 zx1 zy1
      if {$x < $zx1 && $cx1 > $zx0 && $y < $zy1 && $cy1 > $zy0} {
        incr intruders
        if {$intruders <= 5} {
          lappend bad "$name lies within the halo of $macro"
        }
      }
    }
  }
  if {[llength $bad] > 0} {
    fail keepouts "[llength $bad] faults ($intruders cells in halos): [join [lrange $bad 0 9] {; }]"
  } else {
    pass keepouts "[llength $macros] macros with halos of $flow(macro_halo) x $flow(macro_halo_y) um and hold-buffer room at their pin edges"
  }
}

# TAPS
if {"taps" in $only} {
  set reach [expr {round($flow(tap_reach) * $def(units))}]
  foreach component $def(components) {
    lassign $component name master_name status x y
    if {$x ne "" && [regexp {WELLTAP} $master($master_name,class)]} {
      lassign $master($master_name,size) width
      lappend taps_in_row($y) [expr {$x + round($width * $def(units) / 2)}]
    }
  }
  foreach row [array names taps_in_row] {
    set taps_in_row($row) [lsort -integer $taps_in_row($row)]
  }
  set far 0
  set cells 0
  set examples {}
  foreach component $def(components) {
    lassign $component name master_name status x y
    if {$x eq "" || [is_block $master_name] || [is_physical $master_name]} {
      continue
    }
    incr cells
    lassign $master($master_name,size) width
    set centre [expr {$x + round($width * $def(units) / 2)}]
    set nearest ""
    if {[info exists taps_in_row($y)]} {
      set row_taps $taps_in_row($y)
      set index [lsearch -bisect -integer $row_taps $centre]
      foreach candidate [list [lindex $row_taps $index] [lindex $row_taps [expr {$index + 1}]]] {
        if {$candidate ne "" && ($nearest eq "" || abs($candidate - $centre) < $nearest)} {
          set nearest [expr {abs($candidate - $centre)}]
        }
      }
    }
    if {$nearest eq "" || $nearest > $reach} {
      incr far
      if {[llength $examples] < 5} {
        lappend examples "$name at [um $x] [um $y]"
      }
    }
  }
  if {$far > 0} {
    fail taps "$far of $cells cells lie farther than $flow(tap_reach) um from a tap in their row: [join $examples {; }]"
  } else {
    pass taps "$cells cells within $flow(tap_reach) um of a tap in their row"
  }
}

# PINS
if {"pins" in $only} {
  lassign $def(die) die_x0 die_y0 die_x1 die_y1
  set bad {}
  set expected {}
  foreach side {west east north south} {
    set previous ""
    foreach name $pins($side) {
      dict set expected $name $side
      if {![info exists pin_of($name)]} {
        lappend bad "$name is missing"
        continue
      }
      lassign $pin_of($name) pin_name net layer x y
      if {$x eq ""} {
        lappend bad "$name is not placed"
        continue
      }
      set edges {}
      if {abs($x - $die_x0) < 200} { lappend edges west }
      if {abs($x - $die_x1) < 200} { lappend edges east }
      if {abs($y - $die_y1) < 200} { lappend edges north }
      if {abs($y - $die_y0) < 200} { lappend edges south }
      if {$side ni $edges} {
        lappend bad "$name is on the [expr {[llength $edges] ? [join $edges /] : {inside}}] side, not $side"
        continue
      }
      set layer_needed [expr {$side in {west east} ? $flow(pin_layer_h) : $flow(pin_layer_v)}]
      if {$layer ne $layer_needed} {
        lappend bad "$name is on $layer, not $layer_needed"
      }
      # West and east run north to south, north and south west to east.
      set along [expr {$side in {west east} ? -$y : $x}]
      if {$previous ne "" && $along <= $previous} {
        lappend bad "$name is out of the written order on the $side edge"
      }
      set previous $along
    }
  }
  foreach pin $def(pins) {
    lassign $pin name net layer x y use
    if {$use in {POWER GROUND}} {
      continue
    }
    if {![dict exists $expected $name]} {
      lappend bad "$name has no side in the pin order"
    }
  }
  if {[llength $bad] > 0} {
    fail pins "[llength $bad] faults: [join [lrange $bad 0 9] {; }]"
  } else {
    pass pins "[dict size $expected] pins on their sides in the written order"
  }
}

# MACROS
if {"macros" in $only} {
  set bad {}
  lassign $def(core) core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  foreach macro $macros {
    lassign $macro name master_name status x y orient
    set by_master($master_name) [lappend by_master($master_name) $macro]
    if {$status ni {FIXED FIRM}} {
      lappend bad "$name is $status"
    }
    if {$y % 48 != 0} {
      lappend bad "$name at y [um $y] puts its M4 pins off track"
    }
  }
  set expected_counts {fakeram7_2048x39 2 fakeregfile_128x64 4 fakeram_256x64 1 fakeram7_128x64 1 fakeregfile_64x64 1 fakeram_32x46 1}
  foreach {master_name count} $expected_counts {
    if {![info exists by_master($master_name)] || [llength $by_master($master_name)] != $count} {
      lappend bad "expected $count of $master_name"
      set by_master($master_name) {}
    }
  }

  # Line buffers: east side, facing pair, western one mirrored.
  set buffers [lsort -index 3 -integer $by_master(fakeram7_2048x39)]
  if {[llength $buffers] == 2} {
    lassign $buffers west east
    if {[lindex $west 5] ne "FN" || [lindex $east 5] ne "N"} {
      lappend bad "line buffers are [lindex $west 5] and [lindex $east 5], not FN and N"
    }
    lassign [macro_box $west] wx0 wy0 wx1 wy1
    lassign [macro_box $east] ex0 ey0 ex1 ey1
    if {$ex1 < $core_x1 - 2000 || $wx0 < $core_x0 + $core_width / 2} {
      lappend bad "line buffers are not on the east side"
    }
    if {$wx1 >= $ex0} {
      lappend bad "line buffers leave no channel between them"
    }
  }

  # Store column: a quarter of the width in, pins east.
  set column_x {}
  foreach macro $by_master(fakeregfile_128x64) {
    lassign $macro name master_name status x y orient
    if {$orient ne "FN"} {
      lappend bad "$name is $orient, pins not east"
    }
    lappend column_x $x
  }
  if {[llength [lsort -unique $column_x]] > 1} {
    lappend bad "store macros are not in one column"
  } elseif {[llength $column_x] == 1} {
    set share [expr {double([lindex $column_x 0] - $core_x0) / $core_width}]
    if {$share < 0.15 || $share > 0.35} {
      lappend bad "store column at [format %.2f $share] of the width"
    }
  }

  # Correlator flanks: west flank FN, east flank N, pins facing each other.
  set west_edge 0
  set east_edge $core_x1
  foreach master_name {fakeram7_128x64 fakeram_256x64} {
    foreach macro $by_master($master_name) {
      if {[lindex $macro 5] ne "FN"} {
        lappend bad "[lindex $macro 0] is [lindex $macro 5], pins not toward the correlator"
      }
      set west_edge [expr {max($west_edge, [lindex [macro_box $macro] 2])}]
    }
  }
  foreach master_name {fakeram_32x46 fakeregfile_64x64} {
    foreach macro $by_master($master_name) {
      if {[lindex $macro 5] ne "N"} {
        lappend bad "[lindex $macro 0] is [lindex $macro 5], pins not toward the correlator"
      }
      set east_edge [expr {min($east_edge, [lindex [macro_box $macro] 0])}]
    }
  }
  if {$west_edge >= $east_edge} {
    lappend bad "correlator flanks leave no channel"
  }
  if {[llength $bad] > 0} {
    fail macros "[llength $bad] faults: [join [lrange $bad 0 9] {; }]"
  } else {
    pass macros "[llength $macros] macros in place, orientations as planned, M4 pins on track"
  }
}

# SCAN
proc inst_master {name} {
  global component_of
  return [lindex $component_of($name) 1]
}

proc is_register {name} {
  return [regexp {^(DFF|SDF)} [inst_master $name]]
}

proc is_buffer {name} {
  return [regexp {^(BUF|HB)} [inst_master $name]]
}

proc is_inverter {name} {
  return [regexp {^INV} [inst_master $name]]
}

proc output_pins {name} {
  global master
  set master_name [inst_master $name]
  set found {}
  foreach pin $master($master_name,pins) {
    if {$master($master_name,$pin,dir) eq "OUTPUT"} {
      lappend found $pin
    }
  }
  return $found
}

proc is_clock_input {name pin} {
  global master
  set master_name [inst_master $name]
  return [expr {$master($master_name,$pin,use) eq "CLOCK" || ([is_block $master_name] && $pin in {clk rclk wclk})}]
}

# Driver of a net, through buffers (and inverters if asked).
proc driver_of {net through_inverters} {
  global terms_of
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach term $terms_of($net) {
      lassign $term first second
      if {$first eq "PIN"} {
        global pin_of master
        if {[info exists pin_of($second)]} {
          set driver [list port $second]
        }
        continue
      }
      if {$second in [output_pins $first]} {
        set driver [list inst $first $second]
      }
    }
    if {[llength $driver] == 0 || [lindex $driver 0] eq "port"} {
      return $driver
    }
    set inst [lindex $driver 1]
    if {!([is_buffer $inst] || ($through_inverters && [is_inverter $inst]))} {
      return $driver
    }
    global net_of
    if {![info exists net_of($inst/A)]} {
      return $driver
    }
    set net $net_of($inst/A)
  }
  return {}
}

# Port behind a net through buffers and inverter pairs; empty if inverted.
proc enable_source {net} {
  global net_of
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net 0]
    lassign $driver kind object
    if {$kind eq "port"} {
      return [expr {$inverted ? "" : $object}]
    }
    if {$kind ne "inst" || ![is_inverter $object] || ![info exists net_of($object/A)]} {
      return ""
    }
    set inverted [expr {!$inverted}]
    set net $net_of($object/A)
  }
  return ""
}

# Root of a register's clock: through buffers, inverters and clock gates.
proc clock_root {name} {
  global net_of
  set pin CLK
  for {set depth 0} {$depth < 32} {incr depth} {
    if {![info exists net_of($name/$pin)]} {
      return ""
    }
    set driver [driver_of $net_of($name/$pin) 1]
    if {[llength $driver] == 0} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return "port $object"
    }
    if {[regexp {^ICG} [inst_master $object]]} {
      set name $object
      set pin CLK
      continue
    }
    return $object
  }
  return ""
}

proc family_of {root} {
  global flow
  foreach {family roots} $flow(clock_roots) {
    if {$root in $roots} {
      return $family
    }
  }
  return "other $root"
}

# Registers whose output reaches a clock pin through logic.
proc clock_source_registers {} {
  global def net_of terms_of
  set found {}
  foreach component $def(components) {
    set name [lindex $component 0]
    if {![regexp {^(DFF|SDF)} [lindex $component 1]] || ![info exists net_of($name/QN)]} {
      continue
    }
    set frontier [list $net_of($name/QN)]
    set seen {}
    for {set depth 0} {$depth < 10 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach term $terms_of($net) {
          lassign $term inst pin
          if {$inst eq "PIN" || $pin in [output_pins $inst]} {
            continue
          }
          if {[is_clock_input $inst $pin]} {
            dict set found $name 1
            continue
          }
          if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} [inst_master $inst]]} {
            continue
          }
          foreach out [output_pins $inst] {
            if {[info exists net_of($inst/$out)]} {
              lappend next $net_of($inst/$out)
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

if {"scan" in $only} {
  set bad {}
  set on_chain {}
  set lengths {}
  set dividers [clock_source_registers]
  for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
    set start "scan_in\[$chain\]"
    set end "scan_out\[$chain\]"
    if {![info exists pin_of($start)] || ![info exists pin_of($end)]} {
      lappend bad "chain $chain has no $start or $end"
      continue
    }
    set net [lindex $pin_of($start) 1]
    set length 0
    set last ""
    set reached 0
    while {1} {
      # Next shift input on this net, through buffers.
      set next ""
      set frontier [list $net]
      while {[llength $frontier] > 0 && $next eq ""} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach term $terms_of($current) {
          lassign $term inst pin
          if {$inst eq "PIN" && $pin eq $end} {
            set reached 1
          } elseif {$inst ne "PIN" && $pin eq "SI"} {
            set next $inst
          } elseif {$inst ne "PIN" && [is_buffer $inst] && $pin eq "A" && [info exists net_of($inst/Y)]} {
            lappend frontier $net_of($inst/Y)
          }
        }
      }
      if {$next eq ""} {
        break
      }
      if {[dict exists $on_chain $next]} {
        lappend bad "chain $chain meets $next a second time"
        break
      }
      dict set on_chain $next $chain
      incr length
      set last $next
      if {[dict exists $dividers $next]} {
        lappend bad "divider register $next is on chain $chain"
      }
      if {![info exists net_of($next/QN)]} {
        break
      }
      set net $net_of($next/QN)
    }
    if {!$reached} {
      lappend bad "chain $chain from $start does not reach $end (stops after $length registers at $last)"
      continue
    }
    lappend lengths $length

    # The last register must not be the first stage of a synchronizer.
    if {$last ne "" && [info exists net_of($last/D)]} {
      set source [driver_of $net_of($last/D) 1]
      lassign $source kind object
      if {$kind eq "port" && $object in $flow(async_inputs)} {
        lappend bad "chain $chain ends on $last, which takes $object first"
      } elseif {$kind eq "inst" && [is_register $object]
          && [family_of [clock_root $object]] ne [family_of [clock_root $last]]} {
        lappend bad "chain $chain ends on $last, the first stage of a synchronizer from [clock_root $object]"
      }
    }
  }
  # Spare flops are scan flops that stay off the chains, two a group. A flop
  # in the used-spare list keeps its scan pins, so it must be on a chain.
  set used {}
  if {$used_list ne ""} {
    if {[catch {open $used_list} file]} {
      lappend bad "cannot read the used-spare list $used_list"
    } else {
      while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {[llength $words] > 1} {
          lappend bad "$used_list holds more than one name on a line: [string trim $line]"
        }
        foreach word $words {
          dict set used $word 1
        }
      }
      close $file
    }
  }
  set scan_registers 0
  set spare_flops 0
  set used_flops 0
  set spare_groups {}
  set spares {}
  foreach component $def(components) {
    lassign $component name master_name
    if {[regexp "^$flow(spare_prefix)(\\d+)_" $name -> group]} {
      dict set spare_groups $group 1
      dict set spares $name 1
      if {![regexp {^SDF} $master_name]} {
        continue
      }
      if {[dict exists $used $name]} {
        incr used_flops
        if {![dict exists $on_chain $name]} {
          lappend bad "used spare flop $name is on no chain"
        }
        if {![info exists net_of($name/SE)] || [enable_source $net_of($name/SE)] ne "scan_en"} {
          lappend bad "used spare flop $name has SE off scan_en"
        }
      } else {
        incr spare_flops
        if {[dict exists $on_chain $name]} {
          lappend bad "spare flop $name is on chain [dict get $on_chain $name]"
        }
      }
      continue
    }
    if {[regexp {^SDF} $master_name]} {
      incr scan_registers
      if {![dict exists $on_chain $name]} {
        lappend bad "$name is on no chain"
      }
      if {![info exists net_of($name/SE)] || [enable_source $net_of($name/SE)] ne "scan_en"} {
        lappend bad "$name has SE off scan_en"
      }
    }
  }
  if {[llength $lengths] == $flow(scan_chains)
      && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > [tcl::mathfunc::max 2 [expr {[tcl::mathfunc::max {*}$lengths] / 50}]]} {
    lappend bad "chains are unbalanced: $lengths"
  }
  foreach name [dict keys $used] {
    if {![dict exists $spares $name]} {
      lappend bad "$name is in the used-spare list but is no spare in the DEF"
    }
  }
  if {$spare_flops != 2 * [dict size $spare_groups] - $used_flops} {
    set less [expr {$used_flops > 0 ? " less $used_flops used" : ""}]
    lappend bad "$spare_flops spare flops off the chains, not twice the [dict size $spare_groups] spare groups$less"
  }
  if {[llength $bad] > 0} {
    fail scan "[llength $bad] faults: [join [lrange $bad 0 9] {; }]"
  } else {
    pass scan "$flow(scan_chains) chains of $lengths registers, $scan_registers scan registers, divider ([dict size $dividers] registers) and $spare_flops spare flops off the chains, $used_flops used ones on them"
  }
}

# LAYERS
proc layer_number {layer} {
  if {[regexp {^M(\d+)$} $layer -> number]} {
    return $number
  }
  return 99
}

if {"layers" in $only} {
  set bad {}
  lassign $flow(signal_layers) lowest highest
  set top [layer_number $highest]
  set with_tracks {}
  foreach track $def(tracks) {
    lassign $track layer
    if {[layer_number $layer] > $top} {
      lappend bad "$layer has routing tracks"
    }
    lappend with_tracks $layer
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $with_tracks && [layer_number $layer] >= [layer_number $lowest]} {
      lappend bad "$layer has no tracks"
    }
  }
  set high_wires 0
  foreach shape $def(signal_shapes) {
    if {[layer_number [lindex $shape 1]] > $top} {
      incr high_wires
    }
  }
  if {$high_wires > 0} {
    lappend bad "$high_wires signal wires above $highest"
  }
  set power_on_top 0
  foreach shape $def(supply_shapes) {
    if {[lindex $shape 1] in $flow(power_layers)} {
      incr power_on_top
    }
  }
  if {$power_on_top == 0} {
    lappend bad "no supply shapes on $flow(power_layers)"
  }
  foreach pin $def(pins) {
    lassign $pin name net layer x y use
    if {$use ni {POWER GROUND} && [layer_number $layer] > $top} {
      lappend bad "pin $name on $layer"
    }
  }
  if {[llength $bad] > 0} {
    fail layers "[llength [lsort -unique $bad]] faults: [join [lrange [lsort -unique $bad] 0 9] {; }]"
  } else {
    pass layers "signal tracks $lowest to $highest only, [llength $def(signal_shapes)] signal wires, $power_on_top supply shapes on $flow(power_layers)"
  }
}

# M7 RESERVATION
if {"reservation" in $only} {
  set bad {}
  set pitch [expr {round($flow(m7_pitch) * $def(units))}]
  set offset [expr {round($flow(m7_offset) * $def(units))}]
  set period [expr {$pitch * $flow(m7_period)}]
  set reserved_offset [expr {$offset + $flow(m7_reserved) * $pitch}]
  lassign $def(die) die_x0 die_y0 die_x1 die_y1
  set tracks {}
  foreach track $def(tracks) {
    lassign $track layer axis start count step
    if {$layer ne "M7" || $axis ne "X"} {
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      dict set tracks [expr {$start + $i * $step}] 1
    }
  }
  set reserved_on 0
  set missing 0
  for {set x $offset} {$x <= $die_x1} {incr x $pitch} {
    set is_reserved [expr {($x - $reserved_offset) % $period == 0}]
    if {$is_reserved && [dict exists $tracks $x]} {
      incr reserved_on
    } elseif {!$is_reserved && ![dict exists $tracks $x]} {
      incr missing
    }
  }
  if {$reserved_on > 0} {
    lappend bad "$reserved_on reserved M7 tracks are router tracks"
  }
  if {$missing > 0} {
    lappend bad "$missing unreserved M7 tracks are missing"
  }
  if {[dict size $tracks] == 0} {
    lappend bad "no M7 tracks"
  }

  # A shape on M7 must keep the least spacing to a wire on any reserved track.
  set keep [expr {round(($flow(m7_width) / 2 + $flow(m7_spacing)) * $def(units))}]
  set checked 0
  foreach {kind shapes} [list supply $def(supply_shapes) signal $def(signal_shapes)] {
    foreach shape $shapes {
      lassign $shape net layer x0 y0 x1 y1
      if {$layer ne "M7"} {
        continue
      }
      incr checked
      set first [expr {int(floor(($x0 - $keep - $reserved_offset) / double($period)))}]
      for {set k $first} {$k <= $first + 1 + int(($x1 - $x0) / $period) + 1} {incr k} {
        set track [expr {$reserved_offset + $k * $period}]
        if {$x0 < $track + $keep && $x1 > $track - $keep} {
          lappend bad "$kind shape of $net on M7 at x [um $x0] to [um $x1] comes within spacing of the reserved track at [um $track]"
          break
        }
      }
    }
  }
  if {[llength $bad] > 0} {
    fail reservation "[llength $bad] faults: [join [lrange $bad 0 9] {; }]"
  } else {
    pass reservation "[dict size $tracks] M7 router tracks, every $flow(m7_period) tracks one left out; $checked M7 shapes clear of the reserved tracks"
  }
}

# ABSTRACT
# The block's own LEF: size, pin shapes by layer and obstructions by layer,
# in DEF units.
proc read_abstract {path} {
  global abstract def
  array unset abstract
  set abstract(pins) {}
  set file [open $path]
  set macro ""
  set pin ""
  set in_obs 0
  set layer ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro eq ""} {
      continue
    }
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set abstract(size) [list [expr {round($width * $def(units))}] [expr {round($height * $def(units))}]]
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
      lappend abstract(pins) $pin
      set abstract($pin,use) SIGNAL
      set abstract($pin,shapes) {}
    } elseif {[regexp {^OBS\s*$} $line]} {
      set in_obs 1
    } elseif {[regexp {^END\s+(\S+)} $line -> ended]} {
      if {$ended eq $pin} {
        set pin ""
      } elseif {$ended eq $macro} {
        set macro ""
      }
    } elseif {$line eq "END"} {
      set in_obs 0
    } elseif {$pin ne "" && [regexp {^USE\s+(\S+)\s*;} $line -> use]} {
      set abstract($pin,use) $use
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      continue
    } elseif {[regexp {^RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set box {}
      foreach value [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] {
        lappend box [expr {round($value * $def(units))}]
      }
      if {$in_obs} {
        lappend abstract(obs,$layer) $box
      } elseif {$pin ne ""} {
        lappend abstract($pin,shapes) [concat [list $layer] $box]
      }
    }
  }
  close $file
}

if {"abstract" in $only} {
  set bad {}
  if {$abstract_lef eq "" || ![file readable $abstract_lef]} {
    lappend bad "no abstract to read, give -abstract BLOCK.lef"
  } else {
    read_abstract $abstract_lef
    lassign $def(die) die_x0 die_y0 die_x1 die_y1
    set die_size [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

    # Size
    if {![info exists abstract(size)]} {
      lappend bad "the abstract has no SIZE"
    } elseif {$abstract(size) ne $die_size} {
      lappend bad "size [um [lindex $abstract(size) 0]] by [um [lindex $abstract(size) 1]] um differs from the die, [um [lindex $die_size 0]] by [um [lindex $die_size 1]] um"
    }

    # Supply pins on the top layer
    set supply_layer [lindex $flow(power_layers) end]
    set supply_counts {}
    foreach {name use} {VDD POWER VSS GROUND} {
      set count 0
      if {$name in $abstract(pins)} {
        foreach shape $abstract($name,shapes) {
          if {[lindex $shape 0] eq $supply_layer} {
            incr count
          }
        }
      }
      if {$count == 0} {
        lappend bad "$name has no $supply_layer pin"
      } elseif {$abstract($name,use) ne $use} {
        lappend bad "$name is USE $abstract($name,use), not $use"
      }
      lappend supply_counts "$count $name"
    }

    # Signal pins as placed in the DEF
    set signal_pins 0
    foreach pin $def(pins) {
      lassign $pin name net layer x y use shape
      if {$use in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      set in_def($name) 1
      if {$name ni $abstract(pins)} {
        lappend bad "$name is missing from the abstract"
      } elseif {[concat [list $layer] $shape] ni $abstract($name,shapes)} {
        lappend bad "$name differs from its DEF shape on $layer at [join [lmap value $shape {um $value}]]"
      }
    }
    foreach name $abstract(pins) {
      if {$name ni {VDD VSS} && ![info exists in_def($name)]} {
        lappend bad "$name is not a pin of the DEF"
      }
    }

    # Reserved M7 tracks clear
    # An obstruction must keep the top's wire on a reserved track at the
    # least spacing, as the slice's own shapes do.
    set pitch [expr {round($flow(m7_pitch) * $def(units))}]
    set period [expr {$pitch * $flow(m7_period)}]
    set reserved_offset [expr {round($flow(m7_offset) * $def(units)) + $flow(m7_reserved) * $pitch}]
    set keep [expr {round(($flow(m7_width) / 2 + $flow(m7_spacing)) * $def(units))}]
    set last_track [expr {$reserved_offset + (($die_x1 - $reserved_offset) / $period) * $period}]
    set m7_shapes {}
    if {[info exists abstract(obs,M7)]} {
      set m7_shapes $abstract(obs,M7)
    }
    foreach name $abstract(pins) {
      foreach shape $abstract($name,shapes) {
        if {[lindex $shape 0] eq "M7"} {
          lappend m7_shapes [lrange $shape 1 end]
        }
      }
    }
    set covering 0
    foreach box $m7_shapes {
      lassign $box x0 y0 x1 y1
      set first [expr {$reserved_offset + max(0, ($x0 - $keep - $reserved_offset) / $period + 1) * $period}]
      if {$first - $keep >= $x1 || $first > $last_track} {
        continue
      }
      set last [expr {min($last_track, $reserved_offset + (($x1 + $keep - 1 - $reserved_offset) / $period) * $period)}]
      set tracks [expr {($last - $first) / $period + 1}]
      incr covering
      if {$covering <= 5} {
        lappend bad "M7 obstruction at x [um $x0] to [um $x1] um covers $tracks reserved tracks, the first at x [um $first] um"
      }
    }
    if {$covering > 5} {
      lappend bad "[expr {$covering - 5}] more M7 obstructions on reserved tracks"
    }

    # Layout shapes under obstructions or pins
    # A layer obstructed over the whole die needs no search. On the others
    # each shape must lie inside one obstruction or pin shape of its layer,
    # found through 1 um buckets in x.
    set bucket $def(units)
    set boxes_of [dict create]
    foreach name [array names abstract obs,*] {
      dict set boxes_of [string range $name 4 end] $abstract($name)
    }
    foreach name $abstract(pins) {
      foreach shape $abstract($name,shapes) {
        dict lappend boxes_of [lindex $shape 0] [lrange $shape 1 end]
      }
    }
    set whole {}
    dict for {layer boxes} $boxes_of {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $die_x0 && $y0 <= $die_y0 && $x1 >= $die_x1 && $y1 >= $die_y1} {
          lappend whole $layer
          break
        }
        for {set index [expr {$x0 / $bucket}]} {$index <= $x1 / $bucket} {incr index} {
          lappend in_bucket($layer,$index) $box
        }
      }
    }
    set outside {}
    set searched 0
    foreach shape [concat $def(supply_shapes) $def(signal_shapes)] {
      lassign $shape net layer x0 y0 x1 y1
      if {![regexp {^M\d+$} $layer] || $layer in $whole} {
        continue
      }
      incr searched
      set inside 0
      set index [expr {int(floor($x0 / $bucket))}]
      if {[info exists in_bucket($layer,$index)]} {
        foreach box $in_bucket($layer,$index) {
          lassign $box bx0 by0 bx1 by1
          if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
            set inside 1
            break
          }
        }
      }
      if {!$inside} {
        dict incr outside $layer
        if {[dict get $outside $layer] == 1} {
          lappend bad "$layer shape of $net at x [um $x0] to [um $x1], y [um $y0] to [um $y1] um lies outside the abstract's obstructions and pins"
        }
      }
    }
    dict for {layer count} $outside {
      lappend bad "$count $layer shapes of the layout lie outside the abstract"
    }
  }
  if {[llength $bad] > 0} {
    fail abstract "[llength $bad] faults: [join [lrange $bad 0 9] {; }]"
  } else {
    set partial {}
    foreach layer [dict keys $boxes_of] {
      if {$layer ni $whole} {
        lappend partial $layer
      }
    }
    pass abstract "size as the die, $signal_pins signal pins as placed, [join $supply_counts { and }] $supply_layer straps, obstructions over the die on [lsort $whole], $searched layout shapes on [lsort $partial] inside the abstract, no M7 obstruction on a reserved track"
  }
}

# FAILED GRID VIAS
# The grid generator lists each via it could not make. One kind is let
# through: an M6 to M9 stack on a channel strap, the short M6 strap that the
# generator lays between two stacked macros. An M8 strap above it, or the
# wide-metal spacing kept around one, blocks the stack, and the strap still
# reaches M9 through M5 straps on both sides of it.
proc read_failed_vias {path} {
  set entries {}
  set kind ""
  set net ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type:\s*(.*?)\s*$} $line -> kind]} {
      set net ""
    } elseif {[regexp {net:(\S+)} $line -> net]} {
      continue
    } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)} $line -> x0 y0 x1 y1]} {
      lappend entries [list $kind $net $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $entries
}

proc on_channel_strap {net x0 y0 x1 y1 straps cuts} {
  foreach strap $straps {
    lassign $strap strap_net layer strap_x0 strap_y0 strap_x1 strap_y1
    if {$strap_net ne $net || $x0 < $strap_x0 || $x1 > $strap_x1 || $y0 < $strap_y0 || $y1 > $strap_y1} {
      continue
    }
    set west 0
    set east 0
    foreach cut $cuts {
      lassign $cut cut_net layer cut_x0 cut_y0 cut_x1 cut_y1
      if {$cut_net ne $net || $cut_y0 < $strap_y0 || $cut_y1 > $strap_y1} {
        continue
      }
      if {$cut_x1 <= $x0 && $cut_x0 >= $strap_x0} {
        incr west
      } elseif {$cut_x0 >= $x1 && $cut_x1 <= $strap_x1} {
        incr east
      }
    }
    if {$west > 0 && $east > 0} {
      return 1
    }
  }
  return 0
}

if {"vias" in $only} {
  if {![file exists $via_report]} {
    fail vias "no failed-via report at $via_report"
  } else {
    lassign $def(core) core_x0 core_y0 core_x1 core_y1
    set straps {}
    set cuts {}
    foreach shape $def(supply_shapes) {
      lassign $shape net layer x0 y0 x1 y1
      if {$layer eq "M6" && $x1 - $x0 < ($core_x1 - $core_x0) / 2} {
        lappend straps $shape
      } elseif {$layer eq "V5"} {
        lappend cuts $shape
      }
    }
    set bad {}
    set kinds {}
    set channel 0
    foreach entry [read_failed_vias $via_report] {
      lassign $entry kind net x0 y0 x1 y1
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $def(units))}}] x0 y0 x1 y1
      if {[regexp {^Obstructed - core - M6 -> M9$} $kind] && [on_channel_strap $net $x0 $y0 $x1 $y1 $straps $cuts]} {
        incr channel
        continue
      }
      dict incr kinds $kind
      lappend bad "$kind, $net at ([um $x0], [um $y0])"
    }
    if {[llength $bad] > 0} {
      set counts [lmap {kind count} $kinds {format "%d %s" $count $kind}]
      fail vias "[llength $bad] failed vias ([join $counts {, }]): [join [lrange $bad 0 9] {; }]"
    } else {
      pass vias "no failed vias apart from M6 to M9 stacks on channel straps ($channel)"
    }
  }
}

foreach check $only {
  if {$check ni $all_checks} {
    fail $check "no such check"
  }
}
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
