set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# Flops are limited to DFFHQNx1..x3, which have scan twins (SDFH, QN only).
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(TOP) -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

# KEPT CELLS
# The divider registers and the kit cells of the clock paths stay as written.
set_dont_touch [get_cells {u_clocks.u_divider.*}]
set_dont_touch [get_cells {u_clocks.u_mux_*.* u_clocks.u_delay_*.*}]
set_dont_touch [get_cells -hierarchical *.u_icg]

# SYNTHESIS
# Without -provable the equivalence check gave no answer on the FIR sums in
# 15 minutes; with it the whole design is proved in under a minute.
synthesize -provable -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/1_synth.v
write_register_record $out_dir/synth_registers.tsv
report_cell_usage > $out_dir/synth_stat.txt
report_results > $out_dir/synth_results.txt
report_checks -path_count 4 > $out_dir/synth_paths.txt
report_self_check
