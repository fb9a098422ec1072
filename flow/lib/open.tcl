source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl

# libraries, cells before macros so that ps and fF stay the units
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
