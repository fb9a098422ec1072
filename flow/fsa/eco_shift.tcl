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
  # a retune that takes shift hold at either corner below zero, or below its value before where
  # that is already negative, is taken back: the hold step repaired hold on the branches as they
  # were, and on the database of run flow-b28c48e lane 3's retune took two of its Gray-pointer
  # synchronizer hops from +0.04 and +0.39 ps to -0.8 and -0.5 ps at FF
  set slacks_before [corner_slacks]
  set branch_masters {}
  foreach cell [lrange [branch_delay_cells $mux] 0 $scan_tuned_cells-1] {
    lappend branch_masters $cell [[$cell getMaster] getName]
  }
  tune_lane_branch $mux $pins $core_means $scan_delay_masters $scan_tuned_cells 1
  set slacks_after [corner_slacks]
  set kept 1
  foreach corner {slow fast} {
    set hold [dict get $slacks_after $corner min]
    set hold_before [dict get $slacks_before $corner min]
    if {$hold < min($hold_before, 0.0)} {
      set kept 0
      set line [format "%s: retune taken back, shift hold at %s %.1f ps against %.1f ps before" \
        $domain $corner $hold $hold_before]
      puts $line
      puts $report $line
    }
  }
  if {!$kept} {
    foreach {cell master} $branch_masters {
      replace_cell [$cell getName] $master
    }
  }
  sta::worst_slack -max
  foreach corner {slow fast} {
    puts $report [format "%-6s %-6s %10.1f %10.1f %10.1f" $domain [dict get {slow SS fast FF} $corner] \
      [dict get $core_means $corner] [dict get $before $corner] [mean_latency $pins $corner]]
  }
}
close $report

# shift timing after the functional swaps
# the functional session times the scan hops with the functional clocks, and here they hang on
# the scan clock behind the retuned branches, so hold is read again and must not be negative
report_stage_timing eco_shift "mode shift, scan_en free, extracted parasitics, propagated clocks"
foreach corner {slow fast} {
  set hold [sta::worst_slack -min -scene $corner]
  if {$hold < 0} {
    error [format "shift hold at %s is %.1f ps after the ECO swaps" $corner $hold]
  }
}
