# shift mode, with scan_en free as in the shift stage
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# lane scan branches tuned again on extracted parasitics
# the shift stage balances them on placement estimates, and on the routed database of run
# flow-0efa348 lane 0 came 41 ps late where the estimate had 28; only the threshold voltage
# changes here, so footprints and pins stay as routed
set muxes [clock_muxes]
set domain_pins [mux_register_pins $muxes]
sta::worst_slack -max
set core_means {}
foreach corner {slow fast} {
  dict set core_means $corner [mean_latency [dict get $domain_pins core] $corner]
}
set report [open $report_dir/eco_balance.txt w]
puts $report [format "%-6s %-6s %10s %10s %10s" Domain Corner "Core ps" "Before ps" "After ps"]
dict for {domain mux} $muxes {
  if {$domain eq "core"} continue
  set pins [dict get $domain_pins $domain]
  sta::worst_slack -max
  set before {}
  foreach corner {slow fast} {
    dict set before $corner [mean_latency $pins $corner]
  }
  tune_lane_branch $mux $pins $core_means $scan_delay_masters $scan_tuned_cells 1
  sta::worst_slack -max
  foreach corner {slow fast} {
    puts $report [format "%-6s %-6s %10.1f %10.1f %10.1f" $domain [dict get {slow SS fast FF} $corner] \
      [dict get $core_means $corner] [dict get $before $corner] [mean_latency $pins $corner]]
  }
}
close $report
