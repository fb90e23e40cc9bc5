# Hand-off views

source [file join [file dirname [info script]] lib.tcl]

set flow_dir [file dirname [info script]]
set views_dir [env_or VIEWS_DIR build/views]
set work_dir [file join $views_dir work]
set views_odb [env_or VIEWS_ODB $PNR_DIR/final.odb]
set views_step [env_or VIEWS_STEP physical]
set_thread_count [env_or NUM_CORES 2]
file mkdir $work_dir

# Corners of the views, with the kit's RC of each
set view_corners [dict keys $VIEW_CORNER_RC]
set corner_rc $VIEW_CORNER_RC
set view_modes $VIEW_MODES

proc report_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "views: $path was not written"
  }
  puts [format "views: wrote %s (%d bytes)" $path [file size $path]]
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

proc corner_library {corner} {
  return [format $::VIEW_LIB_FORMAT $corner]
}

proc corner_spef {corner} {
  return [file join $::views_dir ${::DESIGN_NAME}_$corner.spef]
}

# Abstract, netlists and the layout for extraction
if {$views_step eq "physical"} {
  read_db $views_odb

  # Write the abstract
  source [file join $flow_dir abstract.tcl]

  # Find the physical-only cells
  # A master without a signal pin is physical only: fill, tap and end cap cells here. The
  # antenna diodes stay in the timing netlist, because their pins load signal nets and the
  # SPEF names them.
  set physical_only [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      dict incr physical_only [$master getName]
    }
  }
  foreach name [lsort [dict keys $physical_only]] {
    puts "views: left out of $DESIGN_NAME.v: [dict get $physical_only $name] x $name"
  }

  # Write both netlists
  # The netlist with every cell carries the supply connections, since fill, tap and end cap
  # cells have no other pins.
  set netlist [file join $views_dir $DESIGN_NAME.v]
  write_verilog -remove_cells [dict keys $physical_only] $netlist
  report_written $netlist
  set full_netlist [file join $views_dir $DESIGN_NAME.pg.v]
  write_verilog -include_pwr_gnd $full_netlist
  report_written $full_netlist

  # Write the layout for extraction
  set def_file [file join $work_dir $DESIGN_NAME.def]
  write_def $def_file
  report_written $def_file
  exit
}

# Extract one corner with OpenRCX as the flow does
if {[regexp {^extract_(.+)$} $views_step -> corner]} {
  if {![dict exists $corner_rc $corner]} {
    error "views: no RC for corner $corner"
  }
  set ::env(RCX_DEF) [file join $work_dir $DESIGN_NAME.def]
  set ::env(RCX_RULES) [string map [list RC [dict get $corner_rc $corner]] $KIT_RCX_RULES]
  set ::env(RCX_SPEF) [corner_spef $corner]
  puts "views: extracting $corner with $::env(RCX_RULES)"
  source [file join $flow_dir rcx.tcl]
  report_written $::env(RCX_SPEF)
  exit
}

# Standalone constraints of one mode
# All three corners are loaded with their parasitics, so that each clock's port budgets
# count from the register nearest the mean clock arrival over every corner and one file
# serves all three.
if {$views_step in $view_modes} {
  set mode $views_step
  define_corners {*}$view_corners
  foreach corner $view_corners {
    read_liberty -corner $corner [corner_library $corner]
    read_liberty -corner $corner $SRAM_LIB
  }
  read_db $views_odb
  foreach corner $view_corners {
    read_spef -corner $corner [corner_spef $corner]
  }
  set ::clock_tree_built 1
  read_sdc [format $MODE_SDC_FORMAT $mode]
  set raw_sdc [file join $work_dir ${DESIGN_NAME}_$mode.raw.sdc]
  write_sdc -digits 6 $raw_sdc

  # Drop the library of the driving cells and repeated derates
  # The writer names the first corner's library on every driving cell, which would hold
  # the slow buf_2 at all corners. Without it each session takes its own corner's cell.
  set kept [list "# $DESIGN_NAME constraints of mode $mode, with the clock tree built" \
    "# Every value is resolved and nothing is sourced. Port budgets count from one register per clock."]
  set seen {}
  set dropped 0
  foreach line [read_lines $raw_sdc] {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    if {[string match "set_timing_derate *" $line]} {
      if {$line in $seen} {
        incr dropped
        continue
      }
      lappend seen $line
    }
    lappend kept $line
  }

  # Refuse anything left unresolved
  foreach line $kept {
    set bare [regsub -all {\{[^\}]*\}} $line {}]
    if {[regexp {^\s*source\s|\$|\mexpr\M|/opt/} $bare]} {
      error "views: unresolved line in the $mode constraints: $line"
    }
  }
  set sdc_file [file join $views_dir ${DESIGN_NAME}_$mode.sdc]
  write_lines $sdc_file $kept
  file delete $raw_sdc
  puts "views: $dropped repeated derates left out of $sdc_file"

  # Name the register behind each clock's port budgets
  set references [dict create]
  foreach line $kept {
    if {[regexp {get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  dict for {clock pins} $references {
    puts "views: $mode port budgets of $clock count from [join [dict keys $pins] {, }]"
  }
  report_written $sdc_file
  exit
}

# Timing model of one mode and corner
if {![regexp {^model_([a-z]+)_(.+)$} $views_step -> mode corner] || $mode ni $view_modes
    || ![dict exists $corner_rc $corner]} {
  error "views: unknown step $views_step"
}
read_liberty [corner_library $corner]
read_liberty $SRAM_LIB
read_db $views_odb
read_spef [corner_spef $corner]

# Apply the timer settings of the models
# The make include gives the commands, separated by semicolons, that make the router's
# timer read the block as OpenSTA does, since sign-off and the chip time the models there.
# An empty list is allowed, a missing one is not.
if {![info exists ::env(VIEWS_MODEL_TIMER)]} {
  error "views: VIEWS_MODEL_TIMER is not set for the model of $mode at $corner"
}
foreach command [split $::env(VIEWS_MODEL_TIMER) ";"] {
  set command [string trim $command]
  if {$command ne ""} {
    puts "views: model timer setting: $command"
    eval $command
  }
}

# Leave the port drivers out of the model's constraints
# The chip times the model with its own drivers, so none may stand in its arcs.
set model_sdc [file join $work_dir ${DESIGN_NAME}_model_${mode}_$corner.sdc]
set kept {}
set dropped 0
foreach line [read_lines [file join $views_dir ${DESIGN_NAME}_$mode.sdc]] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "views: no set_driving_cell line in the $mode constraints"
}
write_lines $model_sdc $kept
puts "views: $dropped set_driving_cell lines left out of $model_sdc"
read_sdc $model_sdc

# Report the worst paths of the mode and corner
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
puts [format "views: %s %s setup WNS %.3f ns, hold WNS %.3f ns, with ideal port drivers" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model
# The first mode's model keeps the plain name, which the chip's files read.
set model_name ${DESIGN_NAME}_$corner
if {$mode ne [lindex $view_modes 0]} {
  set model_name ${DESIGN_NAME}_${mode}_$corner
}
set model [file join $views_dir $model_name.lib]
write_timing_model -library_name $model_name $model

# Note the mode and the macro's view in the model
# The macros have a typical view only, so the internal timing behind this model, the
# clock pins' period and pulse width among it, is an estimate at the other corners.
set note "$DESIGN_NAME at $corner, mode $mode. Port arcs pass no macro. Internal timing uses\
  the SRAM's typical view ([file tail $SRAM_LIB]) derated by 10% at every corner."
set lines [read_lines $model]
set index [lsearch -regexp $lines {^\s*comment\s*:}]
if {$index < 0} {
  error "views: no comment attribute in $model"
}
lset lines $index "  comment : \"$note\";"
write_lines $model $lines
report_written $model
