set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set macros {
  fakeram7_2048x39 fakeregfile_128x64 fakeram_256x64
  fakeram7_128x64 fakeregfile_64x64 fakeram_32x46
}

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT AND CONSTRAINTS
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# CHECK
# The judge reads what check_setup prints between the two markers.
puts "ENDPOINTS BEGIN"
check_setup -verbose
puts "ENDPOINTS END"
