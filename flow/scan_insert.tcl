# Scan flop insertion

source [file join [file dirname [info script]] lib.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_enable eq "NULL"} {
  error "scan enable port $SCAN_ENABLE_PORT has no net"
}

# Replace every flop by its scan twin
# The kit's scan flops have two more pins (SCD, SCE), so swapMaster refuses them. Each flop
# is rebuilt under its own name instead, keeping every connection by pin name.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $SCAN_TWIN_PATTERN $master_name]} {
    continue
  }
  set twin [$db findMaster [regsub $SCAN_TWIN_PATTERN $master_name $SCAN_TWIN_MASTER]]
  if {$twin eq "NULL"} {
    lappend missing $master_name
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}__q"]
    [$scan_inst findITerm Q] connect $q_net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $q_net
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
if {[llength $missing] > 0} {
  error "flops without a scan twin: [lsort -unique $missing]"
}
puts "scan insertion: $swapped flops replaced by scan flops"

# Open every clock gate with scan enable
# Synthesis ties the test enable of the gates that it infers low. Such a gate would hold its
# flops still during shift, so its test enable moves to scan enable and the tie goes.
set rewired 0
foreach inst [$block getInsts] {
  if {![string match $SCAN_CLOCK_GATE_PATTERN [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set test_net [$test_pin getNet]
  if {$test_net eq $scan_enable} {
    continue
  }
  set tied 0
  if {$test_net ne "NULL"} {
    foreach driver [$test_net getITerms] {
      if {[$driver isOutputSignal] && [string match $TIE_CELL_PATTERN [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$test_net eq "NULL" || $tied} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr rewired
  }
}
puts "scan insertion: $rewired clock gate test enables moved to scan enable"

# Remove ties left without a load
foreach inst [$block getInsts] {
  if {![string match $TIE_CELL_PATTERN [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}

# Stop on a clock gate that scan enable does not open
set closed {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match $CLOCK_GATE_PATTERN $master_name]} {
    lappend closed [$inst getName]
  } elseif {[string match $SCAN_CLOCK_GATE_PATTERN $master_name]} {
    set test_net [[$inst findITerm SCE] getNet]
    if {$test_net eq "NULL"} {
      lappend closed [$inst getName]
      continue
    }
    foreach driver [$test_net getITerms] {
      if {[$driver isOutputSignal] && [string match $TIE_CELL_PATTERN [[[$driver getInst] getMaster] getName]]} {
        lappend closed [$inst getName]
      }
    }
  }
}
if {[llength $closed] > 0} {
  error "clock gates that scan enable does not open: $closed"
}

report_design_area
save_stage 2_scan
