source [file join [file dirname [info script]] common.tcl]

# READ
# The picture is drawn from the DEF, since the layout database is not
# readable here.
read_kit_lef
read_def [env_or DEF $out_dir/6_final.def]

# PICTURE
# Fillers and the power mesh are hidden, so that the placed cells, the macros
# and the signal routes show.
set options {}
foreach control {{Instances/Physical/Fill cell} Nets/Power Nets/Ground Layers/M8 Layers/V8 Layers/M9 Layers/V9} {
  lappend options -display_option [list $control false]
}
save_image -width [env_or PICTURE_WIDTH 600] {*}$options [env_or PICTURE $out_dir/6_final.png]
