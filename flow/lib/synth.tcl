yosys -import
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

# libraries
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# design
if {[file exists design.json]} {
  package require json
  set config_channel [open design.json]
  set rtl_files [dict get [json::json2dict [read $config_channel]] files]
  close $config_channel
} else {
  set rtl_files [lsort [glob rtl/*.sv]]
}
set parameter_args {}
foreach {name value} $top_parameters {
  lappend parameter_args -G $name=$value
}
read_slang --top $top_module -D SYNTHESIS --keep-hierarchy --ignore-assertions --threads $thread_count {*}$parameter_args {*}$rtl_files
hierarchy -check -top $top_module

# units stay modules, wrappers are flattened into them
foreach module $keep_modules {
  select -assert-any "$module\$*"
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# generic synthesis without the adder map
synth -top $top_module -flatten -booth -noabc
opt -purge

# register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}

# flops, LVT and never DFFHQx4
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# mapping for delay
set constraint_file $build_dir/abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell $abc_driver"
puts $constraint_channel "set_load $abc_load"
close $constraint_channel
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
check -assert -mapped

# reports
tee -q -o $report_dir/synth_check.txt check
tee -q -o $report_dir/synth_stat_full.txt stat {*}$liberty_args
tee -q -o $build_dir/synth_stat.json stat -json -top $top_module {*}$liberty_args

# cell counts by unit
package require json
set stat_channel [open $build_dir/synth_stat.json]
set stat_text [read $stat_channel]
close $stat_channel
set stat_text [string range $stat_text [string first "\n\{" $stat_text] end]
set modules [dict get [json::json2dict $stat_text] modules]
set top_figures [dict get $modules "\\$top_module"]
set top_area [dict get $top_figures area]
set top_cells [expr {[dict get $top_figures num_cells] - [dict get $top_figures num_submodules]}]
set top_flops 0
dict for {type count} [dict get $top_figures num_cells_by_type] {
  if {[string match {*DFF*} $type]} { incr top_flops $count }
}
set units {}
set areas {}
dict for {name figures} $modules {
  set module [string range $name 1 end]
  if {$module eq $top_module} continue
  set copies [dict get $top_figures num_cells_by_type $module]
  set flops 0
  set macros 0
  dict for {type count} [dict get $figures num_cells_by_type] {
    if {[string match {*DFF*} $type]} { incr flops $count }
    if {$type in $macro_masters} { incr macros $count }
  }
  set unit [lindex [split $module \$] 0]
  dict incr units $unit $copies
  dict incr cells $unit [expr {$copies * ([dict get $figures num_cells] - $macros)}]
  dict incr flop_counts $unit [expr {$copies * $flops}]
  dict incr macro_counts $unit [expr {$copies * $macros}]
  if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
  dict set areas $unit [expr {[dict get $areas $unit] + $copies * [dict get $figures area]}]
  set top_area [expr {$top_area - $copies * [dict get $figures area]}]
}

set table [open $report_dir/synth_stat.txt w]
puts $table [format "%-12s %6s %8s %7s %7s %10s" Unit Copies Cells Flops Macros "Area um2"]
set total_cells $top_cells
set total_flops $top_flops
set total_macros 0
foreach unit [lsort [dict keys $units]] {
  puts $table [format "%-12s %6d %8d %7d %7d %10.1f" $unit [dict get $units $unit] [dict get $cells $unit] \
    [dict get $flop_counts $unit] [dict get $macro_counts $unit] [dict get $areas $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_flops [dict get $flop_counts $unit]
  incr total_macros [dict get $macro_counts $unit]
}
puts $table [format "%-12s %6d %8d %7d %7d %10.1f" $top_module 1 $top_cells $top_flops 0 $top_area]
puts $table [format "%-12s %6s %8d %7d %7d %10.1f" total "" $total_cells $total_flops $total_macros [dict get $top_figures area]]
close $table

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
