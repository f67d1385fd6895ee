proc is_buffer_like {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Clock families each register belongs to, from the constraints.
proc register_families {} {
  global flow
  set families {}
  foreach family $flow(clock_families) {
    foreach clock_name $family {
      set clock [get_clocks -quiet $clock_name]
      if {$clock eq ""} {
        continue
      }
      foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        if {![dict exists $families $name] || [lsearch -exact [dict get $families $name] $family] < 0} {
          dict lappend families $name $family
        }
      }
    }
  }
  return $families
}

# Driver of a net, looking through buffers and inverters: an instance or a port name.
proc true_driver {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![is_buffer_like [$driver getMaster]]} {
      return [list inst $driver]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list inst $driver]
    }
    set net [$input getNet]
  }
  return {}
}

# First stages of synchronizers: fed straight from an asynchronous input or
# from a register of another clock family.
proc synchronizer_first_stages {} {
  global flow
  set families [register_families]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set data [$inst findITerm D]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || $data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set source [true_driver [$data getNet]]
    if {[llength $source] == 0} {
      continue
    }
    lassign $source kind object
    if {$kind eq "port"} {
      if {$object in $flow(async_inputs)} {
        dict set found [$inst getName] 1
      }
      continue
    }
    if {![regexp {^(DFF|SDF)} [[$object getMaster] getName]]} {
      continue
    }
    set own [expr {[dict exists $families [$inst getName]] ? [lsort [dict get $families [$inst getName]]] : {}}]
    set other [expr {[dict exists $families [$object getName]] ? [lsort [dict get $families [$object getName]]] : {}}]
    if {$own ne $other} {
      dict set found [$inst getName] 1
    }
  }
  return $found
}

# Scan flops on the chains: the spare flops stay off them.
proc scan_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![is_spare $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Order of the registers of one strip: up its west half, down its east half,
# so that both ends of the chain lie at the south edge with the scan pins.
proc strip_order {registers} {
  set by_x [lsort -integer -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $registers]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set up [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $west]
  set down [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} $east]
  return [concat $up $down]
}

# Stitches the scan registers into chains of equal length by location, from
# scan_in[i] to scan_out[i], strips running west to east like the pins.
proc stitch_scan_chains {count} {
  global flow
  set block [ord::get_db_block]
  set db [ord::get_db]
  set first_stages [synchronizer_first_stages]
  set registers [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [scan_registers]]
  set total [llength $registers]
  set summary {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set low [expr {$chain * $total / $count}]
    set high [expr {($chain + 1) * $total / $count - 1}]
    set order [strip_order [lrange $registers $low $high]]

    # A chain must not end on the first stage of a synchronizer.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $first_stages [[lindex $order $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set shift_in [$inst findITerm SI]
      if {[$shift_in getNet] ne "NULL"} {
        $shift_in disconnect
      }
      $shift_in connect $previous
      set previous [output_net $inst QN]
    }

    # The RTL ties scan_out low: drop that driver and buffer the last QN out.
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old [$iterm getInst]
        $iterm disconnect
        remove_dead_driver $old
      }
    }
    set tail [lindex $order end]
    set buffer [odb::dbInst_create $block [$db findMaster $flow(hold_buffer_cell)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [inst_x $tail] [inst_y $tail]
    $buffer setPlacementStatus PLACED
    lappend summary "chain $chain: [llength $order] registers, [[lindex $order 0] getName] to [$tail getName]"
  }
  global_connect
  lappend summary "synchronizer first stages kept off the chain ends: [dict size $first_stages]"
  return $summary
}

# Removes a cell left driving nothing, and the tie cell behind it if that is unused too.
proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[regexp {^TIE} [[$driver getMaster] getName]]} {
        remove_dead_driver $driver
      }
    }
  }
}

# Cells that drive clock pins (the spare flops' tied ones left out), what feeds them back to the clk_f port and the
# divider, and the divider's next-state logic.
proc clock_root_cluster {} {
  set block [ord::get_db_block]
  set cluster {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal] || ![is_clock_pin $iterm]} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set driver_inst [$driver getInst]
        if {[$driver isOutputSignal] && [master_kind [$driver_inst getMaster]] eq "logic"} {
          dict set frontier [$driver_inst getName] $driver_inst
        }
      }
    }
  }
  set dividers [clock_source_registers]
  foreach inst $dividers {
    dict set cluster [$inst getName] $inst
  }
  foreach {start limit} [list $frontier 10 [dict create {*}[concat {*}[lmap inst $dividers {list [$inst getName] $inst}]]] 3] {
    set level $start
    for {set depth 0} {$depth < $limit && [dict size $level] > 0} {incr depth} {
      set next {}
      dict for {name inst} $level {
        if {[dict exists $cluster $name] && $depth > 0} {
          continue
        }
        dict set cluster $name $inst
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL" || [is_clock_pin $input]} {
            continue
          }
          foreach driver [[$input getNet] getITerms] {
            set driver_inst [$driver getInst]
            if {[$driver isOutputSignal] && [master_kind [$driver_inst getMaster]] eq "logic"} {
              dict set next [$driver_inst getName] $driver_inst
            }
          }
        }
      }
      set level $next
    }
  }
  return [dict values $cluster]
}
