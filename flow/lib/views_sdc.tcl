set corners {slow fast}
source $::env(FLOW_DIR)/lib/open.tcl
set stage $::env(VIEW_STAGE)
set mode $::env(VIEW_MODE)
read_db $build_dir/$stage.odb
read_spef -corner slow $build_dir/$stage.spef
read_spef -corner fast $build_dir/$stage.spef

# port delays against the register nearest the mean at both corners, as in the flow's later stages
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]

# every object by name and every port delay with its reference pin, so no script is needed to read it
file mkdir $build_dir/views
write_sdc -no_timestamp -digits 4 $build_dir/views/[dict get $grade_names $grade]_$mode.sdc

# mean arrival of each clock at its registers, which the port delays count from
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![llength [all_registers -clock $clock -clock_pins]]} {
    puts "mean arrival $mode $name: reaches no register in this mode"
    continue
  }
  puts [format "mean arrival %s %s %s: %.1f ps at SS, %.1f ps at FF" $grade $mode $name \
    [mean_clock_arrival $name slow] [mean_clock_arrival $name fast]]
}
