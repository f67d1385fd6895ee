set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set macros {
  fakeram7_2048x39 fakeregfile_128x64 fakeram_256x64
  fakeram7_128x64 fakeregfile_64x64 fakeram_32x46
}

# LIBRARIES AT TT
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# NETLIST
read_verilog $::env(NETLIST)
link_design rxcorr
set ::clock_tree_built 1
read_sdc $::env(SDC)

# LEAKAGE
# Only the leakage column means anything here, since no activity is read.
set spares [get_cells spare_*]
if {[llength $spares] == 0} {
  error "no spare cells in $::env(NETLIST)"
}
report_power -instances $spares -digits 6 > $::env(OUT)
report_power -digits 6 >> $::env(OUT)
