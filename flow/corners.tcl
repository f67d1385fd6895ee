# CORNERS
# Slow is WC (SS, 0.63 V, 100 C) for setup, fast is BC (FF) for hold.
set corner_tags {slow SS fast FF}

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
