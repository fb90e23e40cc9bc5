# Layout picture of the chip trial

source [file join [file dirname [info script]] common.tcl]

set def_file [env_or PICTURE_DEF $PNR_DIR/final.def]
set image [env_or PICTURE_PNG $PNR_DIR/${DESIGN_NAME}.png]

read_physical
read_def $def_file

# Hide the taps and fill so that the ring's cells, the grid and the chip bus stand out
set options {}
lappend options -display_option [list Instances/Physical/Welltap false]
lappend options -display_option [list {Instances/Physical/Fill cell} false]
set area {}
if {[env_or PICTURE_AREA ""] ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width [env_or PICTURE_WIDTH 1600] {*}$area {*}$options $image
puts "wrote $image"
