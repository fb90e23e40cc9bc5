# Hand-off views of csi_agg

source [file join [file dirname [info script]] lib.tcl]

set_thread_count [env_or NUM_CORES 2]
set views_dir [env_or VIEWS_DIR build/views]
set views_odb [env_or VIEWS_ODB $PNR_DIR/final.odb]
set views_step [env_or VIEWS_STEP physical]
file mkdir $views_dir

proc report_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "views: $path was not written"
  }
  puts [format "views: wrote %s (%d bytes)" $path [file size $path]]
}

# Abstract and netlist
if {$views_step eq "physical"} {
  read_db $views_odb

  # Block every routing layer that the block uses, then give met5 back to the chip
  # The power straps on met5 are the block's VDD and VSS pins, so the abstract keeps them
  # as PIN shapes. Any met5 obstruction is dropped because the chip routes over the block there.
  set lef_file [file join $views_dir $DESIGN_NAME.lef]
  set raw_lef [file join $views_dir $DESIGN_NAME.raw.lef]
  write_abstract_lef -bloat_occupied_layers $raw_lef

  set handle [open $raw_lef]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set in_obs 0
  set skip_layer 0
  set dropped 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
      set skip_layer 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set skip_layer [expr {[lindex $words 1] eq "met5"}]
    }
    if {$in_obs && $skip_layer} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file delete $raw_lef
  puts "views: $dropped met5 obstruction lines left out of the abstract"
  report_written $lef_file

  # Leave out cells without a signal pin
  # Fill, tap and end cap cells have only supply pins. Antenna diodes stay, since the SPEF
  # connects their pins.
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[lsearch -exact $physical_only $name] >= 0} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical_only $name
    }
  }
  puts "views: left out of the netlist: [lsort $physical_only]"
  set netlist [file join $views_dir $DESIGN_NAME.v]
  write_verilog -remove_cells $physical_only $netlist
  report_written $netlist
  exit
}

# Timing view of one corner
set corner_rc [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $corner_rc $views_step]} {
  error "views: unknown step $views_step"
}
set corner $views_step
set rc [dict get $corner_rc $corner]

read_liberty $KIT_LIBS/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $SRAM_LIB
read_db $views_odb

# Drop the port drivers of the slow library
# A driving cell is counted into every arc of the model, and the slow one would also stand
# in the fast and typical views. The chip's own drivers replace it at the top.
set flow_sdc [env_or VIEWS_SDC [file rootname $views_odb].sdc]
set model_sdc [file join $views_dir ${DESIGN_NAME}_model.sdc]
set handle [open $flow_sdc]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *sky130_fd_sc_hd__ss_100C_1v60*" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "views: no driving cell of the slow library in $flow_sdc"
}
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "views: $dropped set_driving_cell lines left out of $model_sdc"
read_sdc $model_sdc

# Extract at the corner's RC
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
puts "views: extracting $corner with $rc RC"
extract_parasitics -ext_model_file $rules
set spef [file join $views_dir ${DESIGN_NAME}_$corner.spef]
write_spef $spef
report_written $spef
read_spef $spef

# Report the worst paths of the corner
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
puts [format "views: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing model
set model [file join $views_dir ${DESIGN_NAME}_$corner.lib]
write_timing_model -library_name ${DESIGN_NAME}_$corner $model
report_written $model
