source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set_thread_count $threads
set corner [env_or VIEW_CORNER slow]

# READ
# One corner a session: with both loaded, each view would take the slow
# corner's clock-to-output.
read_db [env_or IN_DB $out_dir/6_final.odb]
read_corner_liberty [list $corner]
set view_dir [env_or VIEW_OUT $out_dir]
read_view_sdc [env_or VIEW_SDC $::env(SDC)] $view_dir/6_final_view_$corner.sdc
set_kit_rc
read_spef $out_dir/6_final.spef

# TIMING MODEL
# The checks at the inputs come out derated, the clock-to-output arcs
# nominal, so the top's own cell and net derates must reach the instance.
write_timing_model -corner $corner -library_name rxcorr_$corner $view_dir/rxcorr_$corner.lib
