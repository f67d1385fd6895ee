# ARRIVALS
# Rising-edge clock arrival at a pin, midway between early and late, in ps;
# empty where the clock does not reach the pin.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins of a clock, without macros, clock gates and the divider.
# The timer also lists the registers of clocks generated from this one, and
# sink_latencies drops those.
proc clock_sinks {clock} {
  global macro_masters
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    if {[string match u_clocks.u_divider.* [get_full_name $cell]]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

proc sink_latencies {clock corner} {
  set found {}
  foreach pin [clock_sinks $clock] {
    set arrival [rise_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      dict set found [get_full_name $pin] $arrival
    }
  }
  return $found
}

# {count min mean max} of a dict of latencies.
proc spread {latencies} {
  set values [dict values $latencies]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc mean_latency {clock corner} {
  return [lindex [spread [sink_latencies $clock $corner]] 2]
}

# Latency table of clocks at some scenes.
proc clock_table {out title {clocks {clk_f clk_h clk_q clk_ring}} {scenes {slow fast}}} {
  puts $out "$title"
  puts $out [format "  %-9s %-10s %6s %8s %8s %8s %8s" clock scene sinks min mean max spread]
  foreach clock $clocks {
    foreach scene $scenes {
      lassign [spread [sink_latencies $clock $scene]] count low mean high
      puts $out [format "  %-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scene $count $low $mean $high [expr {$high - $low}]]
    }
  }
}

# TREE WALK
# Nets of a tree below root_net, through buffers only, that clock at least
# four registers. Clock gates end the walk, so gated branches are never leaves.
proc tree_leaf_nets {root_net} {
  set leaves {}
  set seen [dict create [$root_net getName] 1]
  set frontier [list $root_net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^BUF} $master_name]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
            dict set seen [$out getName] 1
            lappend next $out
          }
        } elseif {[regexp {^(DFF|SDF)} $master_name] && [is_clock_pin $iterm]} {
          incr registers
        }
      }
      if {$registers >= 4} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The centre x of the net's core M5 strap nearest to a point, among the
# straps that pass the point's height. Straps over a macro and its halo are
# left out, since no cell can stand there.
proc nearest_strap_x {net_name x y} {
  set block [ord::get_db_block]
  set halo [um $::flow(macro_halo)]
  set macro_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin] [$box yMax]]
    }
  }
  set best $x
  set best_distance inf
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5" || [$sbox yMin] > $y || [$sbox yMax] < $y} {
        continue
      }
      set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set over_macro 0
      foreach span $macro_spans {
        lassign $span left right bottom top
        if {$centre >= $left && $centre <= $right && $y >= $bottom && $y <= $top} {
          set over_macro 1
        }
      }
      if {!$over_macro && abs($centre - $x) < $best_distance} {
        set best $centre
        set best_distance [expr {abs($centre - $x)}]
      }
    }
  }
  return $best
}

# The leaf net whose driver stands nearest to an instance pin.
proc nearest_leaf {leaves iterm} {
  lassign [box_centre [$iterm getBBox]] x y
  set best ""
  set best_distance inf
  foreach net $leaves {
    lassign [box_centre [[[net_driver $net] getInst] getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best [to_um $best_distance]]
}

# PADDING
# Puts buffers of pad_cell one after another in front of load_pins until the
# clock's mean register latency reaches target, less half a step. Returns the
# buffers added and the latency reached.
proc pad_clock {clock load_pins target pad_cell prefix location} {
  set added 0
  set latency [mean_latency $clock slow]
  set step 14.0
  while {$target - $latency > $step / 2} {
    set buffer [insert_buffer -buffer_cell $pad_cell -load_pins $load_pins -location $location \
      -buffer_name $prefix -net_name ${prefix}_net]
    set load_pins [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
    estimate_parasitics -placement
    set reached [mean_latency $clock slow]
    set step [expr {max(5.0, $reached - $latency)}]
    set latency $reached
    incr added
    if {$added > 20} {
      error "$clock needed over 20 pad buffers to reach $target ps"
    }
  }
  return [list $added $latency]
}

# Buffers and inverters on the ways from a net to one instance, as far as
# depth cells deep.
proc path_cells {net target {depth 6}} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $target} {
      return [list $target]
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set below [path_cells $out $target [expr {$depth - 1}]]
    if {[llength $below] > 0} {
      lappend found $inst {*}$below
    }
  }
  return [lsort -unique $found]
}

# Logic cells reached from a set of nets, forward or backward, as far as depth
# cells deep; registers and macros end the walk.
proc logic_cone {nets direction depth} {
  set found [dict create]
  set frontier $nets
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set output [$iterm isOutputSignal]
        if {($direction eq "forward" && $output) || ($direction eq "backward" && !$output)} {
          continue
        }
        set inst [$iterm getInst]
        if {[master_kind [$inst getMaster]] ne "logic" || [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
            continue
          }
          if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The divider's own next-state logic: cells on the loops from its outputs
# back to its inputs.
proc divider_loop_cells {dividers} {
  set outputs {}
  set inputs {}
  foreach register $dividers {
    lappend outputs [[$register findITerm QN] getNet]
    lappend inputs [[$register findITerm D] getNet]
  }
  set forward [logic_cone $outputs forward 4]
  set backward [logic_cone $inputs backward 4]
  set loop {}
  dict for {name inst} $forward {
    if {[dict exists $backward $name]} {
      lappend loop $inst
    }
  }
  return $loop
}

# Widest gap between the registers of two clocks, either way round: a bound
# on the skew of every crossing between them, derates aside.
proc crossing_bound {first second scene} {
  lassign [spread [sink_latencies $first $scene]] - first_low - first_high
  lassign [spread [sink_latencies $second $scene]] - second_low - second_high
  return [expr {max($first_high - $second_low, $second_high - $first_low)}]
}
