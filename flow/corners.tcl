# CORNERS
# Slow is WC (SS, 0.63 V, 100 C) for setup, fast is BC (FF) for hold.
# Typical (TT) is read only for the timing views.
set corner_tags {slow SS fast FF typical TT}

proc corner_liberty_files {corner} {
  global platform_dir corner_tags macro_masters
  set tag [dict get $corner_tags $corner]
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros have a typical view only, so both corners read it and the
  # SDC derates it.
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# Several corners in one session, or one for a timing view.
proc read_corner_liberty {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# MODES AFTER THE TREE
# Port budgets count from the mean register arrival once the tree is in. The
# functional SDC keeps the corners' own scenes, and shift mode gets one scene
# at each corner, so that repair also sees the scan paths and the ports that
# only shift mode times. Clocks that an SDC creates must be propagated again.
proc shift_sdc {} {
  return [env_or SHIFT_SDC [file join [file dirname $::env(SDC)] rxcorr_shift.sdc]]
}

proc read_mode_constraints {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift [shift_sdc]
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [corner_liberty_files $corner]
  }
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc read_built_sdc {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Same, from a copy without set_driving_cell, for timing views: a driver
# there would be counted into every arc of the model.
proc read_view_sdc {sdc copy} {
  set in [open $sdc]
  set out [open $copy w]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
  read_built_sdc $copy
}

# MACRO INPUT HOLD
# The extra margin at the macro inputs is hold uncertainty on the macro clock
# pins, set for a repair alone. A pin's uncertainty replaces that of its
# clock, so the clock's own value is read off a hold path into a macro and
# added in.
proc macro_pins {kind} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      if {([is_clock_pin $iterm] ? "clock" : "input") eq $kind} {
        lappend names [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [get_pins $names]
}

proc hold_uncertainty_into {pins scene} {
  with_output_to_variable text {report_checks -path_delay min -scenes $scene -to $pins}
  if {![regexp {([0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> value]} {
    error "no hold path at $scene reaches the given pins"
  }
  return $value
}

proc set_macro_hold_margin {extra} {
  set clock_pins [macro_pins clock]
  set inputs [macro_pins input]
  foreach {mode scene} {func fast shift shift_fast} {
    set_mode $mode
    set own [hold_uncertainty_into $inputs $scene]
    set_clock_uncertainty -hold [expr {$own + $extra}] $clock_pins
  }
  set_mode func
}

proc clear_macro_hold_margin {} {
  set clock_pins [macro_pins clock]
  foreach mode {func shift} {
    set_mode $mode
    unset_clock_uncertainty -hold $clock_pins
  }
  set_mode func
}

# Worst hold over the macro inputs in each mode, the inputs under a margin,
# and the worst setup into them.
proc macro_input_line {margin} {
  set inputs [macro_pins input]
  set line "macro inputs [llength $inputs]:"
  foreach mode {func shift} {
    set_mode $mode
    set hold [lmap pin $inputs {get_property $pin slack_min}]
    set under [llength [lmap slack $hold {if {$slack >= $margin} continue; set slack}]]
    set setup [lmap pin $inputs {get_property $pin slack_max}]
    append line [format " %s hold worst %.1f, %d under %.0f, setup worst %.1f ps;" $mode \
      [tcl::mathfunc::min {*}$hold] $under $margin [tcl::mathfunc::min {*}$setup]]
  }
  set_mode func
  return [string trimright $line ";"]
}
