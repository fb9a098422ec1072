proc violations {side corner} {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $corner -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

# worst setup (max) and hold (min) slack at each corner
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      dict set slacks $corner $side [sta::worst_slack -$side -scene $corner]
    }
  }
  return $slacks
}

# slack summary at both corners, then the worst paths and electrical misses
proc report_stage_timing {stage title} {
  global report_dir
  set file $report_dir/${stage}_timing.txt
  set report [open $file w]
  puts $report "$title\n"
  puts $report [format "%-6s %-6s %12s %14s %10s" Corner Check "Worst ps" "Total ps" Failing]
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      puts $report [format "%-6s %-6s %12.1f %14.1f %10d" $corner $check \
        [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner] \
        [violations $side $corner]]
    }
  }
  puts $report ""
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $file
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
      -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}

# timing on extracted parasitics, one rule set for both corners
# the kit gives M8 and M9 no resistance
# an extraction session that only writes the SPEF skips reading it back
proc extract_corners {spef {read_back 1}} {
  global platform_dir
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {$read_back} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
}

# a net that bears an instance's name is read from a SPEF as that instance's pin, which leaves
# the net partly without parasitics, so such a net is renamed
# the extraction and every session that reads its SPEF rename alike, since they start from the same database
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

# hold repair of the paths that an input port launches, to a margin of their own, in ps
# their input delays count from the clock's mean arrival, and from global route to extraction
# they lost about 16 ps of hold at FF in both modes, against at most 6 ps for register paths
# (run trial-3f88af3: scan_in hops from 4.1 to -12.1 ps in shift, from 8 or more to -7.6 in func)
# returns the number of endpoints repaired
proc repair_port_hold {margin} {
  set inputs [lmap port [all_inputs] { if {[sta::is_clock_src [sta::get_port_pin $port]]} continue; set port }]
  set ends {}
  foreach end [find_timing_paths -from $inputs -path_delay min -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [$end pin]
  }
  foreach pin $ends {
    rsz::repair_hold_pin $pin 0.0 [sta::time_ui_sta $margin] 0 0.2 10
  }
  return [llength $ends]
}
