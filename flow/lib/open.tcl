source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl

# libraries, cells before macros so that ps and fF stay the units
# stages after the clock tree set corners {slow fast}, to time setup at SS and hold at both
if {[info exists corners]} {
  define_corners {*}$corners
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists corners]} {
  foreach corner $corners {
    foreach lib [concat [set ${corner}_libs] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}
