# Layout picture

source [file join [file dirname [info script]] lib.tcl]

set def_file [env_or PICTURE_DEF $PNR_DIR/6_detail.def]
set image [env_or PICTURE_PNG $PNR_DIR/${DESIGN_NAME}_placed.png]

read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $def_file

# Hide the lower layers and taps so that cells, macros and the grid stand out
set options {}
foreach layer $PICTURE_HIDDEN_LAYERS {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Instances/Physical/Welltap false]
set area {}
if {[env_or PICTURE_AREA ""] ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width [env_or PICTURE_WIDTH 1600] {*}$area {*}$options $image
puts "wrote $image"
