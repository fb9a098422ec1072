yosys -import
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source [file dirname [info script]]/netlist.tcl

set old_netlist $::env(ECO_BASE_DIR)/1_synth.v
set new_netlist $build_dir/1_synth.v
set listing $build_dir/eco_registers.txt
set work_dir $build_dir/eco_cones
file mkdir $work_dir

set old_modules [read_netlist $old_netlist]
set new_modules [read_netlist $new_netlist]
if {[lsort [dict keys $old_modules]] ne [lsort [dict keys $new_modules]]} {
  error "the two netlists hold different modules"
}

load_cell_logic

# only units whose RTL the patches change are compared; a differing netlist of another unit is
# the same logic mapped again, which the sign-off's equivalence check proves
set patched_modules $::env(ECO_MODULES)
foreach module $patched_modules {
  if {$module ni $keep_modules} {
    error "the patches change $module, which is not a unit of its own in synthesis"
  }
}

set changed {}
set compared {}
set remapped {}
foreach name [lsort [dict keys $new_modules]] {
  if {[dict get $old_modules $name text] eq [dict get $new_modules $name text]} continue
  if {[lindex [split $name \$] 0] ni $patched_modules} {
    lappend remapped [module_instance $name]
    continue
  }
  set instance [module_instance $name]
  set unproven [prove_modules [dict get $old_modules $name] [dict get $new_modules $name] \
    [regsub -all {[^A-Za-z0-9]} $instance _] $work_dir]
  foreach point $unproven {
    lappend changed [list $instance $point]
  }
  lappend compared $instance
  puts "$instance: [llength $unproven] points differ"
}

set channel [open $listing w]
puts $channel "# units compared: [join $compared { }]"
puts $channel "# units mapped again with unchanged RTL, not compared: [join $remapped { }]"
foreach point [lsort -unique $changed] {
  lassign $point instance name
  if {![string match d:* $name]} {
    error "output $name of $instance changes, which the cone copy does not handle"
  }
  puts $channel "$instance [string range $name 2 end]"
}
close $channel
