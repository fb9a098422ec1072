set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/clock_query.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco_settings.tcl
source $::env(FLOW_DIR)/lib/eco_paths.tcl

# the swap steps after the hold step, one session each, each on the database of the one before
# clock swaps come ahead of the setup swaps, so that the setup step spends nothing that they need
# every step times the parasitics extracted after the hold step, since a threshold-voltage swap
# changes no wire; none extracts, because extraction reorders the database's wires and drops the
# router's patches (run flow-f104b8c saved them so and failed routing, DRC and LVS)
set step $::env(ECO_STEP)
set steps {func 5_3_eco_hold shift 5_3_eco_func setup 5_3_eco_shift}
set results {func 5_3_eco_func shift 5_3_eco_shift setup 5_3_eco}
read_db $build_dir/[dict get $steps $step].odb
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
read_spef -corner slow $build_dir/5_3_eco_hold.spef
read_spef -corner fast $build_dir/5_3_eco_hold.spef

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

source $::env(FLOW_DIR)/$::env(DESIGN)/eco_$step.tcl

# only same-width swaps, so that the routed wires stay valid
set swaps 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    error "the $step step added [$inst getName], which only the hold step may do"
  }
  set before [dict get $masters [$inst getName]]
  if {$before ne [$inst getMaster]} {
    if {[$before getWidth] != [[$inst getMaster] getWidth]} {
      error "the $step step swapped [$inst getName] from [$before getName] to [[$inst getMaster] getName], another width"
    }
    incr swaps
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the $step step removed cells"
}
check_placement -verbose
puts "cells swapped by the $step step: $swaps"

write_db $build_dir/[dict get $results $step].odb
