# Layout fixes on the routed block

source [file join [file dirname [info script]] corners.tcl]

# Take this layout's own fixes
# They stand apart from the settings, so that a listed cell reruns this stage alone.
set fixes [file join [file dirname [info script]] layout_fixes.tcl]
if {[file exists $fixes]} {
  source $fixes
}

set_thread_count [env_or NUM_CORES 4]
load_corner_stage 9_eco
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Mirror the listed cells in x where they stand
set mirror {R0 MY MY R0 MX R180 R180 MX}
set changed {}
foreach name $ECO_FIX_MIRRORED_CELLS {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco fix: ECO_FIX_MIRRORED_CELLS names $name, which is not in the layout"
  }
  set box [$inst getBBox]
  set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set orient [$inst getOrient]
  if {![dict exists $mirror $orient]} {
    error "eco fix: $name stands in $orient"
  }
  $inst setOrient [dict get $mirror $orient]
  $inst setLocation [lindex $before 0] [lindex $before 1]
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before} {
    error "eco fix: $name moved when mirrored"
  }
  lappend changed $inst
  puts "eco fix: $name mirrored from $orient to [$inst getOrient]"
}

# Route the nets of the changed cells again
if {[llength $changed] > 0} {
  global_route -start_incremental
  set unrouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  global_route -end_incremental
  puts "eco fix: unrouted $unrouted nets"
  set drc_report [file join $PNR_DIR reports 9_fix.drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $DRT_END_ITERATION \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  set violations [route_violations $drc_report]
  puts "eco fix: routing violations $violations"
  if {$violations > 0} {
    error "eco fix leaves $violations routing violations, see $drc_report"
  }
}
puts "eco fix: [llength $changed] cells changed"

write_db [file join $PNR_DIR 9_fix.odb]
write_def [file join $PNR_DIR 9_fix.def]
puts "saved [file join $PNR_DIR 9_fix].odb and .def"
