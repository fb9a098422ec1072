set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/clock_query.tcl
source $::env(FLOW_DIR)/lib/report.tcl

# one session a mode, since the two modes' port delays cannot share one
# the functional session extracts the routed database, and the shift session reads its parasitics
set mode $::env(ECO_MODE)
set base [dict get [list func $build_dir/5_2_route.odb shift $build_dir/5_3_eco_func.odb] $mode]
set result [dict get [list func $build_dir/5_3_eco_func.odb shift $build_dir/5_3_eco.odb] $mode]
read_db $base
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

# a net that bears an instance's name is read from a SPEF as that instance's pin, which leaves
# the net partly without parasitics, so such a net is renamed
# insert_buffer numbers buffer and net names from one counter, and in run flow-f104b8c the shift
# stage gave a net its buffer's name; the shift stage now names its nets apart, and this stays as a guard
proc rename_clashing_nets {block} {
  set instance_names {}
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names $name]} {
      $net rename ${name}_net
      puts "net $name renamed ${name}_net"
    }
  }
}
set block [ord::get_db_block]
rename_clashing_nets $block

if {$mode eq "func"} {
  extract_corners $build_dir/5_2_route.spef
} else {
  read_spef -corner slow $build_dir/5_2_route.spef
  read_spef -corner fast $build_dir/5_2_route.spef
}

source $::env(FLOW_DIR)/$::env(DESIGN)/eco_$mode.tcl

check_placement -verbose

# the extraction reorders the wires of the database that it runs on and drops the router's
# patches (run flow-f104b8c saved them so and failed routing, DRC and LVS), so the cell swaps
# and net names are carried over to a fresh copy of the session's database, which is written
set routed [odb::dbDatabase_create]
odb::read_db $routed $base
set routed_block [[$routed getChip] getBlock]
if {[llength [$routed_block getInsts]] != [llength [$block getInsts]]} {
  error "the ECO added or removed cells, which this stage does not carry over"
}
set swaps 0
foreach inst [$block getInsts] {
  set copy [$routed_block findInst [$inst getName]]
  if {$copy eq "NULL"} {
    error "[$inst getName] is not in the routed database"
  }
  set master [[$inst getMaster] getName]
  if {[[$copy getMaster] getName] ne $master} {
    if {![$copy swapMaster [$routed findMaster $master]]} {
      error "[$inst getName] could not be swapped to $master"
    }
    incr swaps
  }
}
rename_clashing_nets $routed_block
puts "cells swapped in the routed database: $swaps"
odb::write_db $routed $result
