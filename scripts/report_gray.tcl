set mode func
source [file dirname [info script]]/report_session.tcl

set delay_limit [setting GRAY_DELAY_LIMIT 800]
set skew_limit [setting GRAY_SKEW_LIMIT 150]
set bus_width 6

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# one bit, traced back from its first synchronizer stage to the register that launches it
proc trace_bit {capture bit launch_clock capture_clock pointer} {
  set capture_clock_pin [get_pins $capture/CLK]
  set data_pin [get_pins $capture/D]
  if {[clock_names $capture_clock_pin] ne $capture_clock} {
    error "$capture is clocked by {[clock_names $capture_clock_pin]}, expected $capture_clock"
  }

  set starts [get_fanin -to $data_pin -startpoints_only -flat]
  if {[llength $starts] != 1} {
    error "$capture/D has [llength $starts] startpoints: [lmap pin $starts {get_full_name $pin}]"
  }
  set launch_clock_pin [lindex $starts 0]
  set launch [get_full_name [get_cells -of_objects $launch_clock_pin]]
  if {![get_property $launch_clock_pin is_register_clock]} {
    error "$capture/D starts at [get_full_name $launch_clock_pin], not at a register"
  }
  if {![regexp "${pointer}\\\[$bit\\\]_reg\$" $launch]} {
    error "$capture/D is launched by $launch, not by bit $bit of $pointer"
  }
  if {[clock_names $launch_clock_pin] ne $launch_clock} {
    error "$launch is clocked by {[clock_names $launch_clock_pin]}, expected $launch_clock"
  }

  set ends [find_timing_paths -from $launch_clock_pin -to $data_pin -path_delay max]
  if {[llength $ends] != 1} {
    error "no timed path from $launch to $capture/D"
  }
  set arrival [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
  set launch_latency [clock_latency $launch_clock_pin $launch_clock]
  set capture_latency [clock_latency $capture_clock_pin $capture_clock]
  if {$launch_latency eq "" || $capture_latency eq ""} {
    error "no propagated clock arrival at $launch or $capture"
  }
  set delay [expr {$arrival - [lindex $launch_latency 1]}]
  return [list $launch [midway $launch_latency] $delay [midway $capture_latency]]
}

line "Gray pointer buses, mode func, corner $corner_label, $stage, $parasitics"
line "Delay is the late datapath from the launch clock pin to the first stage D pin."
line "Skew is the spread of launch latency plus delay minus capture latency, latencies midway between early and late."
line "Limits: delay $delay_limit ps, skew $skew_limit ps."
line ""
line [format "%-12s %-8s %-8s %4s %9s %8s  %s" Bus Launch Capture Bits "Delay ps" "Skew ps" Verdict]

set details {}
set failed_buses 0
set bus_count 0
for {set k 0} {$k < 4} {incr k} {
  foreach {direction launch_clock capture_clock pointer synchronizer} [list \
    write rclk$k clk_core write_gray u_write_gray_sync \
    read clk_core rclk$k read_gray u_read_gray_sync] {
    set bus "lane$k $direction"
    incr bus_count

    # first stages by bit
    set problems {}
    set captures {}
    foreach cell [get_cells -quiet u_lane$k/$synchronizer.stage1*] {
      set name [get_full_name $cell]
      if {![regexp {stage1\[(\d+)\]_reg$} $name -> bit]} {
        lappend problems "unexpected first stage $name"
      } elseif {[dict exists $captures $bit]} {
        lappend problems "two first stages for bit $bit"
      } else {
        dict set captures $bit $name
      }
    }
    set bits [dict size $captures]
    set missing {}
    for {set bit 0} {$bit < $bus_width} {incr bit} {
      if {![dict exists $captures $bit]} {
        lappend missing $bit
      }
    }
    if {!$bits} {
      lappend problems "nothing matches u_lane$k/$synchronizer.stage1*"
    } elseif {$bits != $bus_width || [llength $missing]} {
      lappend problems "$bits bits, expected $bus_width, none for bits {$missing}"
    }

    # delay and arrival of each bit
    set delays {}
    set offsets {}
    foreach bit [lsort -integer [dict keys $captures]] {
      set capture [dict get $captures $bit]
      if {[catch {trace_bit $capture $bit $launch_clock $capture_clock $pointer} traced]} {
        lappend problems $traced
        continue
      }
      lassign $traced launch launch_latency delay capture_latency
      set offset [expr {$launch_latency + $delay - $capture_latency}]
      lappend delays $delay
      lappend offsets $offset
      lappend details [format "%-12s %3d  %-40s %10.1f %9.1f %11.1f %10.1f" \
        $bus $bit $launch $launch_latency $delay $capture_latency $offset]
    }

    if {[llength $problems] || ![llength $offsets]} {
      incr failed_buses
      line [format "%-12s %-8s %-8s %4d %9s %8s  FAIL %s" $bus $launch_clock $capture_clock $bits - - [join $problems "; "]]
      continue
    }
    set delay [tcl::mathfunc::max {*}$delays]
    set skew [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    set misses {}
    if {$delay > $delay_limit} {
      lappend misses "delay over $delay_limit ps"
    }
    if {$skew > $skew_limit} {
      lappend misses "skew over $skew_limit ps"
    }
    if {[llength $misses]} {
      incr failed_buses
      set verdict "FAIL [join $misses {, }]"
    } else {
      set verdict PASS
    }
    line [format "%-12s %-8s %-8s %4d %9.1f %8.1f  %s" $bus $launch_clock $capture_clock $bits $delay $skew $verdict]
  }
}

line ""
line [format "%-12s %3s  %-40s %10s %9s %11s %10s" Bus Bit "Launch register" "Launch ps" "Delay ps" "Capture ps" "Offset ps"]
foreach detail $details {
  line $detail
}
line ""

if {$failed_buses} {
  line "FAIL $failed_buses of $bus_count Gray buses at $corner_label"
  exit 1
}
line "PASS $bus_count Gray buses at $corner_label"
exit 0
