# Two-corner timing set-up

source [file join [file dirname [info script]] lib.tcl]

# Read the cell and macro views of each corner
# The SRAM has only a typical view, so both corners share it and the SDC derates it.
proc read_corner_libraries {} {
  define_corners {*}$::TIMING_CORNERS
  foreach corner $::TIMING_CORNERS {
    foreach lib [dict get $::CORNER_LIB_FILES $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::SRAM_LIB
  }
}

# Give each corner its own layer RC
proc set_corner_parasitics {} {
  foreach corner $::TIMING_CORNERS {
    set handle [open [file join $::TECH_DIR [dict get $::CORNER_RC $corner].tcl]]
    foreach line [split [read $handle] \n] {
      if {[regexp {^set_(layer|wire)_rc } $line]} {
        {*}$line -corner $corner
      }
    }
    close $handle
  }
}

proc read_constraints {} {
  read_sdc $::SDC_FILE
}

# Reopen a saved stage with both corners
proc load_corner_stage {name} {
  read_corner_libraries
  read_db [file join $::PNR_DIR $name.odb]
  read_constraints
  set_corner_parasitics
  set_dont_use_cells
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Save a stage with its DEF
proc save_route_stage {name} {
  save_stage $name
  write_def [file join $::PNR_DIR $name.def]
}

# Name an instance pin for the timer, with its brackets escaped
proc sta_pin_name {inst pin} {
  return [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]
}

proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc pin_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Count the congested gcells in a global route's congestion report
# The router writes the report only where it finds congestion.
proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# Count the markers in a router's violation report
proc route_violations {report} {
  if {![file exists $report]} {
    error "no violation report at $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# Extract the routed wires of each corner with the kit's rules
# Each corner is extracted from its own rules (max RC for the slow corner, min for the
# fast one), as sign-off extracts them, because one nominal extraction read 126 ps more
# setup slack than sign-off on the same routes. The technology LEF gives the cuts no
# resistance, so the kit's per-cut values are set first.
proc extract_corner_parasitics {stage} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::KIT_CUT_RESISTANCE {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  foreach corner $::TIMING_CORNERS {
    set rules [string map [list RC [string range [dict get $::CORNER_RC $corner] 3 end]] $::KIT_RCX_RULES]
    extract_parasitics -ext_model_file $rules
    set spef [file join $::PNR_DIR $stage.$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}
