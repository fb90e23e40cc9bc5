# Metal-only patch of a routed release

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts stage_margin.tcl]

set_thread_count [env_or NUM_CORES 4]
set step [env_or ECO_STEP edit]
set edits_file [env_or ECO_EDITS [file join $PNR_DIR eco_edits.tsv]]

# Read the edit list
set edits {}
set rerouted {}
set handle [open $edits_file]
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reroute"} {
    lappend rerouted [lindex $fields 1]
  } else {
    lappend edits $fields
  }
}
close $handle
if {[llength $edits] == 0 || [llength $rerouted] == 0} {
  error "eco patch: $edits_file holds no edits"
}

switch $step {
  edit {
    # Open the release's routed database
    read_db [env_or ECO_BASE_DB build/pnr/final.odb]
    set block [ord::get_db_block]

    # Connect the spares in place of the changed registers
    # Spares and their tie nets are held from repair, so the hold is lifted for the edit and
    # set again after it.
    set untouched {}
    foreach edit $edits {
      lassign $edit action inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco patch: no cell $inst_name"
      }
      if {$action eq "rename"} {
        if {[$block findInst $pin] ne "NULL"} {
          error "eco patch: a cell named $pin exists already"
        }
        $inst rename $pin
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco patch: $inst_name has no pin $pin"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco patch: no net $net_name"
      }
      foreach object [list $inst $net] {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend untouched $object
        }
      }
      if {$action eq "disconnect"} {
        if {[$iterm getNet] ne $net} {
          error "eco patch: $inst_name/$pin is not on $net_name"
        }
        $iterm disconnect
      } elseif {$action eq "connect"} {
        if {[$iterm getNet] ne "NULL"} {
          error "eco patch: $inst_name/$pin is still on [[$iterm getNet] getName]"
        }
        $iterm connect $net
      } else {
        error "eco patch: unknown edit $action"
      }
    }
    foreach object $untouched {
      $object setDoNotTouch 1
    }
    puts "eco patch: [llength $edits] pin edits"

    # Take the wiring off every net whose pins changed
    foreach name $rerouted {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco patch: no net $name to reroute"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco patch: [llength $rerouted] nets unrouted"
    write_db [file join $PNR_DIR 11_edit.odb]
    write_def [file join $PNR_DIR 11_edit.def]
    puts "saved [file join $PNR_DIR 11_edit].odb and .def"
  }

  route {
    read_db [file join $PNR_DIR 11_edit.odb]
    set block [ord::get_db_block]
    set patch [dict create]
    foreach name $rerouted {
      dict set patch $name 1
    }

    # Hold every other signal net as special wiring
    # The router rips up and reroutes neighbours of the nets it routes, even fixed ones, so
    # every wire that the patch must keep becomes a special shape that it can only avoid.
    set shape [odb::dbShape]
    set held 0
    foreach net [$block getNets] {
      if {[dict exists $patch [$net getName]] || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set swire [odb::dbSWire_create $net ROUTED]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            odb::dbSBox_create $swire [$shape getVia] $x $y NONE
          } else {
            odb::dbSBox_create $swire $via $x $y NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
      $net setSpecial
      incr held
    }
    puts "eco patch: $held nets held as special wiring"

    # Route the patch below the held masks
    # The global router wants every pin below its top layer, and the macros' pins are on met4,
    # so it keeps met4 and the layers above are blocked over the whole die instead.
    set top [env_or ECO_TOP_LAYER met3]
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    set blocked {}
    set above 0
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      if {$above} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        lappend blocked [$layer getName]
      }
      if {[$layer getName] eq $top} {
        set above 1
      }
    }
    puts "eco patch: blocked [join $blocked {, }] for the patch"
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
    global_route -congestion_report_file [file join $PNR_DIR reports 11_route.congestion.rpt] -verbose
    set drc_report [file join $PNR_DIR reports 11_route.drc.rpt]
    detailed_route -output_drc $drc_report -droute_end_iter $DRT_END_ITERATION \
      -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $top -verbose 1
    # Count the markers on patch nets
    # Held met4 and met5 wiring lies under the session's blockage, so the router also reports
    # shorts between the two, which the patched database does not hold.
    set handle [open $drc_report]
    set violations 0
    set scratch 0
    foreach marker [lrange [split [string map [list "violation type:" \x01] [read $handle]] \x01] 1 end] {
      set on_patch 0
      foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
        if {[dict exists $patch $name]} {
          set on_patch 1
        }
      }
      if {$on_patch || ![string match "*obstruction*" $marker]} {
        incr violations
      } else {
        incr scratch
      }
    }
    close $handle
    puts "eco patch: routing violations $violations, $scratch between held wiring and the session's blockage"

    # Write the patch nets alone
    foreach net [$block getNets] {
      if {[dict exists $patch [$net getName]] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
    write_def [file join $PNR_DIR 11_route.def]
    puts "saved [file join $PNR_DIR 11_route.def]"
    if {$violations > 0} {
      error "eco patch leaves $violations routing violations, see $drc_report"
    }
  }

  final {
    # Read the spliced layout with both corners
    read_corner_libraries
    read_lef $TECH_LEF
    read_lef $SC_LEF
    read_lef $SRAM_LEF
    read_def [file join $PNR_DIR 11_patch.def]
    set ::clock_tree_built 1
    read_constraints
    set_corner_parasitics
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
      -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

    # Count what the router left
    set drc_report [file join $PNR_DIR reports 10_final.drc.rpt]
    detailed_route -check_only -output_drc $drc_report
    set violations [route_violations $drc_report]
    puts "10_final: routing violations $violations"
    set antennas [check_antennas -report_file [file join $PNR_DIR reports 10_final.antenna.rpt]]
    puts "10_final: antenna violations $antennas"
    check_placement -verbose
    report_design_area

    # Write the final views before extraction, which drops the router's patches
    write_db [file join $PNR_DIR final.odb]
    write_def [file join $PNR_DIR final.def]
    write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL_NAME $ENDCAP_CELL_NAME]] \
      [file join $PNR_DIR final.v]
    write_sdc [file join $PNR_DIR final.sdc]
    puts "wrote [file join $PNR_DIR final].odb, .def, .v and .sdc"

    extract_corner_parasitics 10_final
    check_stage_margin 10_final
    if {$violations > 0} {
      error "the patched layout holds $violations routing violations, see $drc_report"
    }
    if {$antennas > 0} {
      error "the patched layout holds $antennas antenna violations"
    }
  }

  default {
    error "eco patch: unknown step $step"
  }
}
