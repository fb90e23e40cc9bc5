# Layout settings of the technology set-up

# Copy only the settings that the set-up reads
# Their values make the set-up's stamp, so no other setting may be read here.
set tech_settings {
  PLATFORM_DIR KIT_LIBS SLOW_LIB_FILES KIT_RCX_RULES
  MACRO_MASTER MACRO_KIT_DIR MACRO_CORNER
  DONT_USE_PATTERNS REQUIRED_CELLS
  RC_NEIGHBOUR_SHARE RC_ABOVE_SHARE RC_SIGNAL_LAYERS RC_CLOCK_LAYERS
  MACRO_DROPPED_SLEW MACRO_DROPPED_SLEW_COUNT MACRO_INPUT_GATE_AREA MACRO_MIN_INPUT_PINS
  CLOCK_TREE_CELLS
}
set reader [interp create]
$reader eval [list source [file join [file dirname [info script]] .. settings.tcl]]
foreach name $tech_settings {
  set $name [$reader eval [list set $name]]
}
interp delete $reader

# Print the values when run on its own
if {[file normalize $::argv0] eq [file normalize [info script]]} {
  foreach name $tech_settings {
    puts [list $name [set $name]]
  }
}
