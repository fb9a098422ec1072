set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source [file dirname [info script]]/report_session.tcl

set skew_limit [setting CLOCK_SKEW_LIMIT 80]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
set port_plan_limit [setting PORT_BALANCE_LIMIT 25]
set port_floor_limit [setting PORT_FLOOR_LIMIT 30]
set mode_clocks [dict get {func {clk_core rclk0 rclk1 rclk2 rclk3} shift {clk_scan}} $mode]

# register clock pins, clock gates and srams aside
proc is_register {pin} {
  global macro_masters
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {![string match ICG* $master] && $master ni $macro_masters}]
}

set all_pins [lmap pin [all_registers -clock_pins] { if {![is_register $pin]} continue; set pin }]

# registers on port paths: capture registers of the timed input paths, launch registers of the outputs
# reset inputs are left out because their paths end in a max delay exception, not in a register check
set inputs [lmap port [all_inputs] { if {[sta::is_clock_src [sta::get_port_pin $port]]} continue; set port }]
set port_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
  set port [get_full_name [lindex [[$end path] pins] end]]
  dict set port_pins [get_full_name [[$end target_clk_path] pin]] $port
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set port_pins [get_full_name $pin] [get_full_name $port]
    }
  }
}

# srams by clock pin
set macro_pins {}
foreach master $macro_masters {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *]] {
    if {[get_name $pin] in $clock_macro_pins} {
      lappend macro_pins $pin
    }
  }
}

line "Clock trees, mode $mode, corner $corner_label, $stage, $parasitics"
line "Latency is the propagated arrival from the clock source port, midway between early and late."
line "Limits: skew $skew_limit ps, insertion $insertion_limit ps, port registers within $port_plan_limit ps of the mean (plan) and $port_floor_limit ps (the floor of the sign-off bar)."
line ""
line [format "%-9s %6s %7s %7s %7s %6s %5s %8s %8s %5s %6s %-5s %-5s  %s" \
  Clock Regs "Min ps" "Mean ps" "Max ps" Skew SRAMs "SRAM min" "SRAM max" Ports Spread Plan Floor Verdict]

set failed_clocks 0
set reached {}
set pin_objects {}
set details {}
foreach clock_name $mode_clocks {
  set misses {}
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    incr failed_clocks
    line [format "%-9s %6s  FAIL not defined in mode %s" $clock_name - $mode]
    continue
  }

  # register latencies
  set latencies {}
  set unparsed 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_register $pin]} continue
    set name [get_full_name $pin]
    dict set reached $name 1
    set latency [clock_latency $pin $clock_name]
    if {$latency eq ""} {
      if {!$unparsed} {
        lappend details [format "%-9s no rise  %-50s %10s" $clock_name $name -]
      }
      incr unparsed
      continue
    }
    dict set latencies $name [midway $latency]
    dict set pin_objects $name $pin
  }
  if {$unparsed} {
    lappend misses "$unparsed pins without a rising propagated arrival"
  }
  if {![dict size $latencies]} {
    incr failed_clocks
    line [format "%-9s %6d  FAIL no register clock pins with a propagated arrival %s" $clock_name 0 [join $misses "; "]]
    continue
  }

  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  if {$skew > $skew_limit} {
    lappend misses "skew over $skew_limit ps"
  }
  if {$high > $insertion_limit} {
    lappend misses "insertion over $insertion_limit ps"
  }
  set earliest [lindex [lsort -real -stride 2 -index 1 $latencies] 0]
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $latencies] 0]
  lappend details [format "%-9s earliest %-50s %10.1f" $clock_name $earliest $low]
  lappend details [format "%-9s latest   %-50s %10.1f" $clock_name $latest $high]

  # port registers against the mean
  set ports 0
  set spread 0.0
  set farthest -
  dict for {name latency} $latencies {
    if {![dict exists $port_pins $name]} continue
    incr ports
    set offset [expr {abs($latency - $mean)}]
    if {$offset >= $spread} {
      set spread $offset
      set farthest $name
    }
  }
  set plan [expr {$spread <= $port_plan_limit ? "ok" : "over"}]
  set floor [expr {$spread <= $port_floor_limit ? "ok" : "over"}]
  if {$floor eq "over"} {
    lappend misses "port registers over $port_floor_limit ps"
  } elseif {$plan eq "over"} {
    lappend misses "port registers over $port_plan_limit ps"
  }
  if {$ports} {
    lappend details [format "%-9s port     %-50s %10.1f  %s" $clock_name $farthest [dict get $latencies $farthest] \
      [dict get $port_pins $farthest]]
  }

  # sram clock pins beside the registers
  set macro_latencies {}
  foreach pin $macro_pins {
    set latency [clock_latency $pin $clock_name]
    if {$latency ne ""} {
      lappend macro_latencies [midway $latency]
    }
  }
  if {[llength $macro_latencies]} {
    set macro_low [format %.1f [tcl::mathfunc::min {*}$macro_latencies]]
    set macro_high [format %.1f [tcl::mathfunc::max {*}$macro_latencies]]
  } else {
    set macro_low -
    set macro_high -
  }

  if {[llength $misses]} {
    incr failed_clocks
    set verdict "FAIL [join $misses {, }]"
  } else {
    set verdict PASS
  }
  line [format "%-9s %6d %7.1f %7.1f %7.1f %6.1f %5d %8s %8s %5d %6.1f %-5s %-5s  %s" \
    $clock_name [dict size $latencies] $low $mean $high $skew [llength $macro_latencies] $macro_low $macro_high \
    $ports $spread $plan $floor $verdict]
}

# clock path of the latest register, stage by stage back to the clock port
proc clock_stages {pin clock_name} {
  set stages {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port]} {
        lappend stages [list [get_full_name $port] port [midway [clock_latency [sta::get_port_pin $port] $clock_name]]]
      }
      break
    }
    set driver [lindex $driver 0]
    set cell [get_cells -of_objects $driver]
    set latency [clock_latency $driver $clock_name]
    if {$latency eq ""} break
    lappend stages [list [get_full_name $cell] [get_property $cell ref_name] [midway $latency]]
    set next {}
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[clock_latency $input $clock_name] ne ""} {
        set next $input
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  return [lreverse $stages]
}

set stage_lines {}
foreach detail $details {
  if {![regexp {^(\S+)\s+latest\s+(\S+)\s+(\S+)$} $detail -> clock_name name latency]} continue
  lappend stage_lines [format "Clock path of %s at %s, %.1f ps" $clock_name $name $latency]
  set previous 0.0
  foreach stage [clock_stages [dict get $pin_objects $name] $clock_name] {
    lassign $stage instance master arrival
    lappend stage_lines [format "  %-52s %-22s %8.1f %7.1f" $instance $master $arrival [expr {$arrival - $previous}]]
    set previous $arrival
  }
  lappend stage_lines [format "  %-52s %-22s %8.1f %7.1f" $name pin $latency [expr {$latency - $previous}]]
}

# every register on a clock of the mode
set missed [lmap pin $all_pins { if {[dict exists $reached [get_full_name $pin]]} continue; get_full_name $pin }]
line ""
line "[llength $all_pins] register clock pins, [llength $missed] reached by no clock of mode $mode"
foreach name [lrange $missed 0 9] {
  line "  unclocked $name"
}
line ""
line [format "%-9s %-8s %-50s %10s" Clock Register "Clock pin" "Latency ps"]
foreach detail $details {
  line $detail
}
line ""
line [format "  %-52s %-22s %8s %7s" Stage Cell "Arr ps" "Incr ps"]
foreach stage_line $stage_lines {
  line $stage_line
}
line ""

if {$failed_clocks || [llength $missed]} {
  line "FAIL $failed_clocks of [llength $mode_clocks] clocks in mode $mode at $corner_label, [llength $missed] registers unclocked"
  exit 1
}
line "PASS [llength $mode_clocks] clocks in mode $mode at $corner_label"
exit 0
