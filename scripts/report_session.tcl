source [file join [file dirname [info script]] report_util.tcl]

# one corner per session, because the latencies of several corners mix in one
set corner [setting CORNER slow]
if {$corner ni {slow fast}} {
  error "unknown corner $corner, expected slow or fast"
}
set corner_label [dict get {slow SS fast FF} $corner]
set corners [list $corner]
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

set stage [setting STAGE 6_final]
read_db $build_dir/$stage.odb

# the port delays are not needed here, so the tree is not marked as built and
# the constraints keep their ideal reference, which saves every at_mean_arrival search
switch $mode {
  func { read_sdc $func_sdc }
  shift { read_sdc $shift_sdc }
  default { error "unknown mode $mode, expected func or shift" }
}
set_propagated_clock [all_clocks]
# a clock gate whose test enable is held at 1 passes no rising edge in the timer, so in shift
# scan_en is left free and the gated registers are measured with the rest
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# parasitics after the constraints, so that the port loads are seen
set spef [setting SPEF ""]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"

  # a stale or foreign SPEF leaves loaded nets bare, while dummy clock loads and unused sram outputs are bare anyway
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report: $annotation"
  }
  set bare {}
  foreach {match name} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare] || $partial > 0} {
    error "[file tail $spef] leaves [llength $bare] loaded drivers and $partial partly without parasitics: [lrange $bare 0 9]"
  }
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate of parasitics, no SPEF given"
}

# the slack queries bring the arrivals up to date
sta::worst_slack -max
sta::worst_slack -min

# report lines go to the log and, when named, to the collected report
set report_file [setting REPORT ""]

# early and late arrival of one clock at a pin, in ps
proc clock_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        dict lappend found $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return ""
  }
  return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]]
}

proc midway {latency} {
  lassign $latency early late
  return [expr {($early + $late) / 2.0}]
}
