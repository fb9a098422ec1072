set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
# the written constraints of one grade, by its configuration name
set constraints $::env(VIEW_CONSTRAINTS)
set top fsa_top
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_32x46}

set failures 0
proc report {name passed detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc warnings_in {lines} {
  return [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $lines]
}

# kit at SS, read in place, cell libraries first so that ps and fF are the units
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $family ${vt}VT SS library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlist
# taps, fill and decap have no timing, so only their own warning is let pass
utl::teeStringBegin
read_verilog $views/$design.v
link_design $top
set link_warnings {}
set physical {}
foreach line [warnings_in [utl::teeStringEnd]] {
  if {[regexp {^\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name] &&
      [[[ord::get_db] findMaster $name] getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical $name
  } else {
    lappend link_warnings $line
  }
}
report link [expr {![llength $link_warnings]}] \
  "$design.v as $top, [llength [get_cells *]] instances, [llength $link_warnings] warnings, no timing for [join $physical {, }]"
foreach line [lrange $link_warnings 0 9] {
  puts "     $line"
}

# every object of the constraints found by name, with no script behind them
utl::teeStringBegin
read_sdc $views/${constraints}_$mode.sdc
set sdc_warnings [warnings_in [utl::teeStringEnd]]
report sdc_read [expr {![llength $sdc_warnings]}] "${constraints}_$mode.sdc, [llength $sdc_warnings] warnings"
foreach line [lrange $sdc_warnings 0 9] {
  puts "     $line"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set expected [lsort [dict get {func {clk_core rclk0 rclk1 rclk2 rclk3} shift {clk_core clk_scan rclk0 rclk1 rclk2 rclk3}} $mode]]
set propagated [llength [lmap clock [all_clocks] {expr {[get_property $clock is_propagated] ? $clock : [continue]}}]]
report sdc_clocks [expr {$clocks eq $expected && $propagated == [llength $clocks]}] \
  "[join $clocks {, }], $propagated propagated"

# parasitics, every line applied and every loaded net annotated
utl::teeStringBegin
read_spef $views/$design.spef
set spef_warnings [warnings_in [utl::teeStringEnd]]
report spef_read [expr {![llength $spef_warnings]}] "$design.spef, [llength $spef_warnings] warnings"
foreach line [lrange $spef_warnings 0 9] {
  puts "     $line"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unreadable parasitic annotation report: $annotation"
}
# dummy clock loads and unused sram outputs drive nothing, so only loaded drivers count
# an output pin without a net gives the name NULL, which is no net
set bare 0
foreach {match name} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
report spef [expr {$bare == 0 && $partial == 0}] \
  "$design.spef, $unannotated drivers without parasitics of which $bare loaded, $partial partly annotated"

# timing of the mode at SS, for the record
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 3 -digits 1

if {$failures} {
  puts "FAIL ${constraints}_$mode.sdc on $design.v, $failures checks failed"
  exit 1
}
puts "PASS ${constraints}_$mode.sdc on $design.v"
