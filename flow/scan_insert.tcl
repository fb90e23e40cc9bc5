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
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9]+)$} $master_name -> enable base]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${enable}${base}]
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

# Check that every clock gate has a test enable
set plain_gates 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__dlclkp_* [[$inst getMaster] getName]]} {
    puts "warning: clock gate [$inst getName] has no test enable"
    incr plain_gates
  }
}
puts "scan insertion: $plain_gates clock gates without test enable"

report_design_area
save_stage 2_scan
