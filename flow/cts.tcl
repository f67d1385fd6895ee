source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
set_thread_count $threads

# READ
read_db $::env(IN_DB)
read_corner_liberty {slow fast}
read_sdc $::env(SDC)
set_kit_rc
# Clock nets are routed on M4 and above, mostly M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set port_net [$block findNet clk_f]
set started [clock seconds]

# CLOCK ROOT CELLS
# Placement keeps the bypass delay chains from its repair; here they are
# sized and moved with the rest of the root, and kept again afterwards.
foreach inst [$block getInsts] {
  if {[string match u_clocks.u_delay_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# The divider with its next-state logic, the cells between it and the muxes,
# the test delay chains and the three muxes are gathered beside the clk_f pin,
# where the root buffer will stand, so that no tree starts behind a long wire.
# The inverters after the divider also feed its own next state, and left where
# that logic was placed they would drive a wire across the die.
set pin_box [[lindex [[$block findBTerm clk_f] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[to_um [$core yMin]] + 1.0}]
set dividers [clock_source_registers]
set root_cells [divider_loop_cells $dividers]
foreach mux {u_mux_h u_mux_q u_mux_r} {
  set mux_inst [$block findInst u_clocks.$mux.u_mux]
  lappend root_cells {*}[path_cells $port_net $mux_inst]
  foreach register $dividers {
    lappend root_cells $register {*}[path_cells [[$register findITerm QN] getNet] $mux_inst]
  }
}
set root_cells [lsort -unique $root_cells]
set root_names [lmap inst $root_cells {$inst getName}]
foreach inst $root_cells {
  $inst setLocation [um $root_x] [um $root_y]
  $inst setPlacementStatus PLACED
}

# DIVIDER OUTPUTS
# Synthesis shares the inverter after each divider register between the mux
# and the next-state logic, and placement buffered that net. Each mux now
# takes its own inverter straight from the register, and the buffers that
# only led to the mux are removed.
set db [ord::get_db]
foreach register $dividers {
  foreach {clock mux} {clk_h u_mux_h clk_q u_mux_q} {
    set mux_inst [$block findInst u_clocks.$mux.u_mux]
    set path [path_cells [[$register findITerm QN] getNet] $mux_inst]
    if {[llength $path] == 0} {
      continue
    }
    set inverters [llength [lsearch -all -regexp [lmap inst $path {[$inst getMaster] getName}] {^INV}]]
    if {$inverters % 2 != 1} {
      error "$clock: the way from [$register getName] to its mux does not invert"
    }
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_SL] ${clock}_divider_inverter]
    set divided [odb::dbNet_create $block ${clock}_divided]
    [$inverter findITerm A] connect [[$register findITerm QN] getNet]
    [$inverter findITerm Y] connect $divided
    set mux_input [$mux_inst findITerm A1]
    set old_net [$mux_input getNet]
    $mux_input disconnect
    $mux_input connect $divided
    $inverter setLocation [um $root_x] [um $root_y]
    $inverter setPlacementStatus PLACED
    while {[llength [lsearch -all -not [lmap iterm [$old_net getITerms] {$iterm isOutputSignal}] 1]] == 0} {
      set driver [[net_driver $old_net] getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set next_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
  }
}

# The register, the inverter and the mux set how much later the divided
# trees start, and clk_f is padded by as much: all take the fastest flavour.
foreach inst [concat $dividers [lmap mux {u_mux_h u_mux_q u_mux_r} {$block findInst u_clocks.$mux.u_mux}]] {
  set fast_master [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
  if {$fast_master ne "NULL"} {
    $inst swapMaster $fast_master
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# The root cells stay where they are from here on. The tree builder would
# move the muxes toward their sinks.
foreach inst [$block getInsts] {
  if {[$inst getName] in $root_names || [string match *_divider_inverter [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS KEPT OFF THE TREES
# The divider and the three test delay chains hang on the root buffer, and
# the macros on the register trees, both after the build. Left on, the divider
# would sit on a leaf of clk_f, and the tree builder would follow the delay
# chains and balance the divided clocks through the test path.
set held_root {}
foreach iterm [$port_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[string match u_clocks.u_divider.* $name] || [string match u_clocks.u_delay_* $name]} {
    lappend held_root $iterm
  }
}
set held_macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[is_clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
      lappend held_macro [list $iterm [[$iterm getNet] getName]]
    }
  }
}
foreach iterm $held_root {
  $iterm disconnect
}
foreach entry $held_macro {
  [lindex $entry 0] disconnect
}

# TREES
# Buffers only, so that every tree keeps its polarity and the leaf walk below
# can follow it, and in SLVT, because the divided trees start a register and
# a mux late and clk_f is padded to meet them. A zero skew limit keeps the
# trees out of the later timing repair. The divided trunks run from the pin
# to the middle of the die: a strong root and 100 um between trunk buffers
# took 25 ps off them against the defaults.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL -distance_between_buffers 100 \
  -max_skew 0
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# ROOT BUFFER
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net clk_f -location [list $root_x $root_y] \
  -buffer_name clk_f_root -net_name clk_f_root
set root_inst [[lindex [$port_net getITerms] 0] getInst]
set root_net [[$root_inst findITerm Y] getNet]
foreach iterm $held_root {
  $iterm connect $root_net
}

# MACRO CLOCK PINS
# Each pin gets a copy of the leaf buffer nearest to it, driven from that
# leaf's own input, so that it sees the latency of the registers around it
# and the leaf itself keeps its load. The copy stands on the row beside the
# pin, over the ground strap nearest to it. Left at the row's end by the
# macro's halo, it drew its current along 3.7 um of M2 rail and set the
# ground's worst drop (run 25).
set mux_nets [dict create]
set tree_roots [dict create clk_f [list clk_f $root_net]]
foreach {clock mux} {clk_h u_mux_h clk_q u_mux_q clk_ring u_mux_r} {
  set net [[[$block findInst u_clocks.$mux.u_mux] findITerm Y] getNet]
  dict set mux_nets $clock $net
  dict set tree_roots [$net getName] [list $clock $net]
}
set leaves_of [dict create]
set macro_report {}
foreach entry $held_macro {
  lassign $entry iterm old_net
  lassign [dict get $tree_roots $old_net] clock root
  if {![dict exists $leaves_of $clock]} {
    dict set leaves_of $clock [tree_leaf_nets $root]
  }
  lassign [nearest_leaf [dict get $leaves_of $clock] $iterm] leaf distance
  set leaf_buffer [[net_driver $leaf] getInst]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set name [string map {/ _ . _ \\ {} [ _ ] _} $pin_name]
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$name]
  set copy_net [odb::dbNet_create $block clknet_macro_$name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $iterm connect $copy_net
  lassign [box_centre [$iterm getBBox]] x y
  $copy setLocation [nearest_strap_x VSS $x $y] $y
  $copy setPlacementStatus PLACED
  lappend macro_report [list $pin_name $clock [$leaf getName] $distance]
}

# TREE BUFFERS OVER THE GROUND STRAPS
# A tree buffer switches every cycle and draws the largest current of any
# standard cell. In the channels beside the macros the strap next to the
# halo is cut, and a BUFx16f leaf 4 um from the nearest ground strap set the
# worst ground drop (run 44), so every tree buffer is centred over its
# nearest ground strap before legalization.
set strap_moves 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]] || [regexp {^clkbuf_macro_} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign [box_centre $box] x y
  set half [expr {([$box xMax] - [$box xMin]) / 2}]
  set strap [nearest_strap_x VSS $x $y]
  if {$strap != $x} {
    $inst setLocation [expr {$strap - $half}] [$box yMin]
    incr strap_moves
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# BALANCE
# The divided clocks start one register, an inverter and a mux after the
# root, clk_ring one mux after its port. Each tree is padded at its root until
# its mean register latency at the slow corner meets the latest one.
set natural [dict create]
foreach clock {clk_f clk_h clk_q} {
  dict set natural $clock [mean_latency $clock slow]
}
set target [tcl::mathfunc::max {*}[dict values $natural]]
set pad_cell BUFx2_ASAP7_75t_SL
set pad_step 14.0
set pads [dict create]
set clk_f_tops [lmap iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $held_root} continue
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
dict set pads clk_f [pad_clock clk_f $clk_f_tops $target $pad_cell clk_f_pad [list $root_x [expr {$root_y + 1.0}]]]
foreach {clock mux} {clk_h u_mux_h clk_q u_mux_q} {
  set net [dict get $mux_nets $clock]
  set mux_box [[$block findInst u_clocks.$mux.u_mux] getBBox]
  lassign [box_centre $mux_box] x y
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  dict set pads $clock [pad_clock $clock $loads $target $pad_cell ${clock}_pad [list [to_um $x] [to_um $y]]]
}

# clk_ring is built to the clk_f latency too, counted from its own port, so
# that the ring ports see the same insertion as the core's. Its pads stand
# ahead of the mux's functional input and leave shift mode to the chain
# below. The slower RVT buffer keeps the count down.
set ring_mux [$block findInst u_clocks.u_mux_r.u_mux]
lassign [box_centre [$ring_mux getBBox]] x y
dict set pads clk_ring [pad_clock clk_ring [get_pins u_clocks.u_mux_r.u_mux/A1] $target BUFx2_ASAP7_75t_R \
  clk_ring_pad [list [to_um $x] [to_um $y]]]

# SHIFT MODE
# With test_mode high each divided clock and clk_ring take clk_f through their
# delay chain and the mux's other input. The shift latency of a tree is its
# functional one plus the arrival difference of the two mux inputs. A long
# chain is sped up by a faster flavour of its buffers and a short one padded
# ahead of the mux, both of which leave the functional mode alone.
proc shift_offset {clock mux} {
  set test_arrival [rise_arrival [get_pins u_clocks.$mux.u_mux/B1] clk_f slow]
  set source [expr {$clock eq "clk_ring" ? "clk_ring" : "clk_f"}]
  set function_arrival [rise_arrival [get_pins u_clocks.$mux.u_mux/A1] $source slow]
  set shift_latency [expr {[mean_latency $clock slow] + $test_arrival - $function_arrival}]
  return [expr {$shift_latency - [mean_latency clk_f slow]}]
}

set shift_report {}
foreach {clock mux} {clk_h u_mux_h clk_q u_mux_q clk_ring u_mux_r} {
  set mux_inst [$block findInst u_clocks.$mux.u_mux]
  set chain [lsearch -all -inline -not [path_cells $port_net $mux_inst] $mux_inst]
  set offset [shift_offset $clock $mux]
  set before $offset
  set flavour R
  foreach faster {L SL} {
    if {$offset <= 10.0} {
      break
    }
    foreach inst $chain {
      $inst swapMaster [$db findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$faster]]
    }
    estimate_parasitics -placement
    set flavour $faster
    set offset [shift_offset $clock $mux]
  }
  set chain_pads 0
  lassign [box_centre [$mux_inst getBBox]] x y
  while {$offset < -$pad_step / 2 && $chain_pads < 20} {
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins u_clocks.$mux.u_mux/B1] \
      -location [list [to_um $x] [to_um $y]] -buffer_name ${clock}_shift_pad -net_name ${clock}_shift_pad_net
    estimate_parasitics -placement
    set offset [shift_offset $clock $mux]
    incr chain_pads
  }
  lappend shift_report [format "  %-9s %7.1f %7.1f  chain %-2s pads %d" $clock $before $offset $flavour $chain_pads]
}
detailed_placement

# HAND-BUILT CLOCK CELLS
# The repairs would otherwise size, move or remove the root cells, pads and
# macro leaf copies as plain logic.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $root_names || [regexp {^(clk_f_root|clk_[a-z]+_pad|clk_[a-z]+_shift_pad|clkbuf_macro_|clk_[hq]_divider_inverter)} $name]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
set tree_seconds [expr {[clock seconds] - $started}]

# CLOCK REPORT
set report [open $out_dir/4_cts.rpt w]
clock_table $report "register clock latency from the clk_f port (clk_ring from its own), ps"
puts $report "pads at the tree roots (buffers, mean latency reached at slow)"
dict for {clock entry} $pads {
  puts $report [format "  %-9s %2d %8.1f" $clock {*}$entry]
}
puts $report "tree buffers moved over a ground strap $strap_moves"
puts $report "shift mode, tree against clk_f at slow, before and after (ps)"
puts $report [join $shift_report \n]
puts $report "macro clock pins (latency at slow and fast, leaf copied, distance to its driver in um)"
foreach entry $macro_report {
  lassign $entry pin_name clock leaf distance
  set sta_pin [get_pins $pin_name]
  puts $report [format "  %-48s %-8s %8.1f %8.1f  %s %.1f" $pin_name $clock \
    [rise_arrival $sta_pin $clock slow] [rise_arrival $sta_pin $clock fast] $leaf $distance]
}
close $report

# PORT BUFFERS
# Every port that switches must meet a buffer first. Placement left a few
# inputs on logic, and setup repair would take port buffers out, so they are
# added where missing and kept. Clock ports have their trees, and test_mode
# is static in both modes.
# An input's buffer must also stand at its pin. Hold repair later buffers an
# input net at its loads, and run 33 left div_sync on a 101 um wire to a
# hold buffer, which the timing model, seeing only a pin capacitance, read
# 5 ps optimistic for hold at SS.
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers {}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_f clk_ring test_mode}} {
    continue
  }
  set far 0
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    lassign [box_centre [$bterm getBBox]] pin_x pin_y
    foreach inst $cells {
      lassign [$inst getLocation] cell_x cell_y
      if {abs($cell_x - $pin_x) + abs($cell_y - $pin_y) > [um $flow(port_buffer_reach)]} {
        set far 1
      }
    }
  } else {
    set cells [list [[net_driver $net] getInst]]
  }
  if {$far || [llength [lsearch -all -regexp -not [lmap inst $cells {[$inst getMaster] getName}] {^BUF}]] > 0} {
    if {[$bterm getIoType] eq "INPUT"} {
      set inside [um 1.0]
      set x [expr {min(max($pin_x, [$core xMin] + $inside), [$core xMax] - $inside)}]
      set y [expr {min(max($pin_y, [$core yMin] + $inside), [$core yMax] - $inside)}]
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net \
        -location [list [to_um $x] [to_um $y]]
    } else {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    } else {
      set cells [list [[net_driver [$bterm getNet]] getInst]]
    }
  }
  lappend port_buffers {*}$cells
}
detailed_placement
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}

# TIMING REPAIR
# The SDC is read again so that the port budgets take the built trees' mean
# arrival. Shift mode is loaded beside it, each at both corners, so that hold
# is also repaired on the scan paths and ports that only shift mode times.
# The macro inputs are held to a wider margin, for this repair only.
read_mode_constraints
estimate_parasitics -placement
set hold_margin 5.0
set utilization [expr {100.0 * $flow(max_placed_util)}]
repair_timing -setup -max_utilization $utilization
set_macro_hold_margin $flow(macro_hold_extra)
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_utilization $utilization
clear_macro_hold_margin
detailed_placement
estimate_parasitics -placement

# RESULTS
set report [open $out_dir/4_cts.rpt a]
clock_table $report "after repair"
puts $report [macro_input_line [expr {$hold_margin + $flow(macro_hold_extra)}]]
foreach corner {slow fast shift_slow shift_fast} {
  foreach side {max min} {
    puts $report [format "%-10s %-3s worst %8.1f  total %10.1f ps" $corner $side \
      [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
  }
}
with_output_to_variable area {report_design_area}
puts $report [string trim $area]
puts $report "tree and balance $tree_seconds s, stage [expr {[clock seconds] - $started}] s"
close $report
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_clock_skew -hold -scenes fast

# SAVE
write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
