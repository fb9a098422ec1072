# the worst setup or hold paths of one mode at one corner, on the final database and the
# parasitics that sign-off extracted, for the run record
# one corner a session, as sign-off times them; the mode's constraints as written, the tree built
#   MODE func|shift, CORNER SS|FF, CHECK setup|hold, COUNT paths (10), SIGNOFF_DIR sign-off's output folder
#   REPORT the file to append to; its last line is PASS or the session fails
source [file join [file dirname [info script]] report_util.tcl]

set mode [setting MODE func]
set corner_label [setting CORNER SS]
set check [setting CHECK setup]
set count [setting COUNT 10]
set signoff_dir [setting SIGNOFF_DIR build/signoff/fsa]
set report_file [setting REPORT ""]
if {$mode ni {func shift}} { error "unknown mode $mode, expected func or shift" }
if {$check ni {setup hold}} { error "unknown check $check, expected setup or hold" }
if {![dict exists {SS slow FF fast} $corner_label]} { error "unknown corner $corner_label, expected SS or FF (the flow has no typical libraries)" }
set corner [dict get {SS slow FF fast} $corner_label]

# the flow's settings and libraries, one corner; where sign-off times a library from a copy of its
# own (the sequential cells, whose clock gate arcs it reads without their conditions), that copy is read
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set copies 0
foreach lib [concat [set [dict get {SS slow FF fast} $corner_label]_libs] $macro_libs] {
  set copy [file join $signoff_dir liberty [string trimleft [file normalize $lib] /]]
  if {[file readable $copy]} {
    set lib $copy
    incr copies
  }
  read_liberty $lib
}

# sign-off's layout copy and its extraction of this corner
set database $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner_label.spef
foreach file [list $database $spef] {
  if {![file readable $file]} { error "missing $file: run sign-off first" }
}
read_db $database

# sign-off writes its SPEF with its own hierarchy divider
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} { error "no DIVIDER line in $spef" }
proc read_parasitics {} {
  sta::set_path_divider $::divider
  read_spef $::spef
  sta::set_path_divider /
}

# the parasitics are read before the constraints, since the port delays count from the register
# nearest the clock's mean arrival on them, and again after, since the constraints' arrival
# queries leave each net's reduced model as it was before their port loads
read_parasitics
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
read_parasitics

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unreadable parasitic annotation report: $annotation"
}

# the worst endpoints over every path group
set side [dict get {setup max hold min} $check]
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends] 0 [expr {$count - 1}]]
if {[llength $ends] == 0} { error "no timed $check path in mode $mode at $corner_label" }


line "Worst $check paths, mode $mode, corner $corner_label, [file tail $database] with [file tail $spef] from sign-off ($unannotated drivers without parasitics), $copies libraries in sign-off's copies"
line "Cells count the data path from the launching register or port to the endpoint."
line [format "%-3s %8s  %-48s %-48s %-17s %5s %9s" "#" "Slack" "Start" "End" "Clocks" Cells "Arrival"]
set rank 0
set endpoints {}
foreach end $ends {
  incr rank
  set cells {}
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] && [get_full_name $cell] ni $cells} { lappend cells [get_full_name $cell] }
  }
  set endpoint [get_property $end endpoint]
  lappend endpoints $endpoint
  set clocks "[get_name [get_property $end startpoint_clock]]>[get_name [get_property $end endpoint_clock]]"
  line [format "%-3d %8.1f  %-48s %-48s %-17s %5d %9.1f" $rank [sta::time_sta_ui [$end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name $endpoint] $clocks [llength $cells] \
    [sta::time_sta_ui [$end data_arrival_time]]]
}
line ""

# the same paths in full, one endpoint at a time: every cell with its delay, and the clock arrivals
foreach endpoint $endpoints {
  sta::redirect_string_begin
  report_checks -path_delay $side -to $endpoint -format full_clock -fields {fanout} -digits 1
  set full [sta::redirect_string_end]
  foreach text [split [string trim $full \n] \n] {
    # the timer's note on the lane clocks' periods repeats before every report
    if {[string match {\[WARNING STA-1010\]*} $text]} continue
    line $text
  }
  line ""
}
line "PASS worst $check paths, mode $mode, corner $corner_label, $rank paths"
