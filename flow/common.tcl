set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_or OUT_DIR [pwd]]
set threads [env_or THREADS 4]
file mkdir $out_dir

set macro_masters {
  fakeram7_2048x39 fakeregfile_128x64 fakeram_256x64
  fakeram7_128x64 fakeregfile_64x64 fakeram_32x46
}
set vt_tags {R L SL}

proc read_kit_lef {} {
  global platform_dir macro_masters vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Slow corner only: placement and its repairs are judged at SS.
proc read_kit_liberty {} {
  global platform_dir macro_masters
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
        read_liberty $file
      }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  set_dont_use $::flow(dont_use)
}

proc set_kit_rc {} {
  global platform_dir flow
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance $flow(m8_rc)
  set_layer_rc -layer M9 -resistance $flow(m9_rc)
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-9)) * $step}]
}

proc macro_insts {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc is_spare {inst} {
  return [string match $::flow(spare_prefix)* [$inst getName]]
}

proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 1
  }
  return [expr {[$mterm getName] in {clk rclk wclk}}]
}

proc master_kind {master} {
  set name [$master getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $name]} {
    return sequential
  }
  if {[$master isBlock]} {
    return macro
  }
  return logic
}

# Registers whose output reaches a clock pin through logic: the divider.
proc clock_source_registers {} {
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal] && [is_clock_pin $iterm]} {
        dict set frontier [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set found {}
  set seen {}
  for {set depth 0} {$depth < 10 && [dict size $frontier] > 0} {incr depth} {
    set next {}
    dict for {name net} $frontier {
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          dict set found [$inst getName] $inst
        } elseif {[master_kind $master] eq "logic"} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              dict set next [[$input getNet] getName] [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc scan_twin {master_name} {
  global flow
  foreach {plain scan} $flow(scan_pairs) {
    if {[regexp "^${plain}_(ASAP7_75t_.*)\$" $master_name -> suffix]} {
      return ${scan}_$suffix
    }
  }
  return ""
}
