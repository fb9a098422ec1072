# setup slack at SS in func on a placed database, by unit and class of endpoint, and by register group
#   STAGE the database (3_place), REPORT the output file, COUNT register groups listed (30),
#   PATHS groups whose worst path is printed in full (8)
# placement parasitics and ideal clocks, as the placement stage times them; the clock
# periods are the build's grade unless GRADE asks for the other
source $::env(FLOW_DIR)/lib/open.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/setup_histogram_$stage.txt"}]
set group_count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 30}]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 8}]
read_db $build_dir/$stage.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# bins in ps, each the lower edge of its column
set edges {-1e9 -60 -40 -20 -10 0 10 20 55}
set labels {"< -60" "-60" "-40" "-20" "-10" "0" "10" "20" ">= 55"}
proc bin_of {slack} {
  global edges
  set bin 0
  for {set i 0} {$i < [llength $edges]} {incr i} {
    if {$slack >= [lindex $edges $i]} { set bin $i }
  }
  return $bin
}

# unit is the top-level instance without its index, class the kind of endpoint
proc unit_of {name} {
  if {![string match */* $name]} { return top }
  regsub {[0-9]+$} [lindex [split $name /] 0] {} unit
  return $unit
}

# register group: the register's name without bit indices and instance numbers
proc group_of {name} {
  regsub -all {\[[0-9]+\]} $name {} group
  regsub -all {_reg$} $group {} group
  regsub {^(u_[a-z_]+)[0-9]+/} $group {\1K/} group
  regsub -all {\.g_[a-z_]+\[[0-9]+\]} $group {} group
  return $group
}

set counts [dict create]
set groups [dict create]
set timed 0
set failing 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e6} continue
  incr timed
  if {$slack < 0} { incr failing }
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set unit port
    set class output
    set group $name
  } else {
    set inst [$pin instance]
    set master [get_property [get_cells [get_full_name $inst]] ref_name]
    set instance_name [get_full_name $inst]
    set unit [unit_of $instance_name]
    if {[string match fake* $master]} {
      set class macro
    } elseif {[string match ICG* $master]} {
      set class clock_gate
    } else {
      set class register
    }
    set group [group_of $instance_name]
  }
  set key [list $unit $class]
  if {![dict exists $counts $key]} {
    dict set counts $key [lrepeat [llength $edges] 0]
  }
  set row [dict get $counts $key]
  set bin [bin_of $slack]
  lset row $bin [expr {[lindex $row $bin] + 1}]
  dict set counts $key $row
  if {$slack < 55} {
    if {![dict exists $groups $group]} {
      dict set groups $group [list $slack 0 0 $pin]
    }
    lassign [dict get $groups $group] worst below total worst_pin
    if {$slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
    if {$slack < 0} { incr below }
    dict set groups $group [list $worst $below [expr {$total + 1}] $worst_pin]
  }
}
if {$timed == 0} { error "no timed endpoint in $stage" }

set out [open $report_file w]
puts $out "setup slack at SS, mode func, clk_core $::env(CORE_PERIOD) ps, $build_dir/$stage.odb, placement parasitics, ideal clocks"
puts $out "written by scripts/report_setup_histogram.tcl"
puts $out "worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, $failing of $timed endpoints below 0\n"
puts $out "endpoints by unit and class, columns by slack in ps (lower edge)\n"
puts $out [format "%-10s %-11s %s" unit class [join [lmap label $labels {format %7s $label}] ""]]
foreach key [lsort -index 0 [dict keys $counts]] {
  puts $out [format "%-10s %-11s %s" {*}$key [join [lmap count [dict get $counts $key] {format %7d $count}] ""]]
}
puts $out "\nregister groups with an endpoint under 55 ps, worst first\n"
puts $out [format "%-48s %9s %8s %8s" group worst_ps below_0 under_55]
set rows [lsort -real -index 1 [lmap group [dict keys $groups] {list $group {*}[dict get $groups $group]}]]
foreach row [lrange $rows 0 [expr {$group_count - 1}]] {
  lassign $row group worst below total
  puts $out [format "%-48s %9.1f %8d %8d" $group $worst $below $total]
}
puts $out "([llength $rows] groups in all)"

foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
  lassign $row group worst below total pin
  puts $out "\nworst path of $group\n"
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -fields {fanout} -digits 1
  puts $out [string trim [sta::redirect_string_end]]
}
close $out
puts "report in $report_file"
