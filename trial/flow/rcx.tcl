# OpenRCX extraction of the chip trial's routed DEF

source [file join [file dirname [info script]] common.tcl]

set routed_def $::env(RCX_DEF)
set rules $::env(RCX_RULES)
set spef $::env(RCX_SPEF)

# Read the layout
read_physical
read_def $routed_def

# Give the cuts the kit's resistance
# The technology LEF leaves them out.
set tech [ord::get_db_tech]
dict for {layer ohms} $KIT_CUT_RESISTANCE {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract and write the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "rcx: wrote $spef from $routed_def"
