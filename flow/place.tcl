# Global placement

source [file join [file dirname [info script]] lib.tcl]

set_thread_count [env_or NUM_CORES 4]
read_libraries
read_db [file join $PNR_DIR 3_pdn.odb]
set block [ord::get_db_block]

# Stop on constraints that name nothing
# The timer only warns about an object that is not found, or an exception whose
# list is empty, so every warning while the constraints are read is made fatal.
tee -variable sdc_log [list read_sdc $SDC_FILE]
set sdc_warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
if {$sdc_warnings > 0} {
  error "constraints: $sdc_warnings warnings while reading $SDC_FILE"
}
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Stop on unconstrained endpoints and other timing set-up faults
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $setup_log] ne ""} {
  error "check_setup found faults in the timing set-up"
}

# Stop on an illegal macro
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [macro_instances]
lassign $MACRO_PLACE_HALO halo_x halo_y
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    error "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + [dbu $halo_x] && [$other_box xMin] < [$box xMax] + [dbu $halo_x] &&
        [$box yMin] < [$other_box yMax] + [dbu $halo_y] && [$other_box yMin] < [$box yMax] + [dbu $halo_y]} {
      error "macro $name overlaps the halo of [$other getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# Stop on an unconnected supply pin
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are unconnected"
}
foreach net [list $VDD_NET $VSS_NET] {
  tee -variable grid_log [list check_power_grid -net $net]
  if {[regexp {\[(WARNING|ERROR) PSM-} $grid_log]} {
    error "power grid of $net is not connected"
  }
}

# Leave scan enable to the stitching step, which buffers it by location
[[$block findBTerm $SCAN_ENABLE_PORT] getNet] setDoNotTouch 1

# Place the cells for timing and routability
set start [clock seconds]
set timing_options {}
if {$GPL_TIMING_DRIVEN} {
  lappend timing_options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend timing_options -routability_driven
}
global_placement {*}$timing_options -density $PLACE_DENSITY
puts "global placement: [expr {[clock seconds] - $start}] s"

# Check that everything is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced instances are unplaced after global placement"
}

estimate_parasitics -placement
report_setup 4_place
report_design_area
save_stage 4_place
write_def [file join $PNR_DIR 4_place.def]
