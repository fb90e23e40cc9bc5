# Layout picture

source [file join [file dirname [info script]] lib.tcl]

set def_file [env_or PICTURE_DEF $PNR_DIR/6_detail.def]
set image [env_or PICTURE_PNG $PNR_DIR/${DESIGN_NAME}_placed.png]

read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_def $def_file

# Choose what to draw
# The placed view hides the lower layers and taps so that cells, macros and the grid
# stand out. The overview hides all wiring and shades the placement density, so that
# macros, crowding and pins by edge show at a small size. The clock view draws the
# clock nets alone.
set options {}
switch [env_or PICTURE_VIEW placed] {
  placed {
    foreach layer $PICTURE_HIDDEN_LAYERS {
      lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option [list Instances/Physical/Welltap false]
  }
  overview {
    foreach shapes {{Routing/Segments} {Routing/Vias} {Special Routing/Segments} {Special Routing/Vias}} {
      lappend options -display_option [list "Shape Types/$shapes" false]
    }
    foreach nets {Power Ground} {
      lappend options -display_option [list Nets/$nets false]
    }
    lappend options -display_option [list Instances/Physical/Welltap false]
    lappend options -display_option [list {Instances/Physical/Fill cell} false]
    lappend options -display_option [list {Heat Maps/Placement Density} true]
    gui::set_heatmap Placement GridX 40
    gui::set_heatmap Placement GridY 40
    gui::set_heatmap Placement rebuild
  }
  clock {
    foreach nets {Power Ground Signal} {
      lappend options -display_option [list Nets/$nets false]
    }
    lappend options -display_option [list Instances/Physical/Welltap false]
    lappend options -display_option [list {Instances/Physical/Fill cell} false]
  }
  default {
    error "picture: unknown view [env_or PICTURE_VIEW placed]"
  }
}
set area {}
if {[env_or PICTURE_AREA ""] ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width [env_or PICTURE_WIDTH 1600] {*}$area {*}$options $image
puts "wrote $image"
