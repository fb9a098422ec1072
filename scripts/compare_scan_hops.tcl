source [file join [file dirname [info script]] hold_queries.tcl]

if {[llength $argv] < 2 || [llength $argv] > 3} {
  error "usage: tclsh compare_scan_hops.tcl BEFORE_HOPS AFTER_HOPS \[FF|SS\]"
}
lassign $argv before_file after_file corner
if {$corner eq ""} {
  set corner FF
}
if {$corner ni {FF SS}} {
  error "corner $corner is not FF or SS"
}

set columns {chain start end relation distance_um hold_buffers other_cells corner slack launch capture data cell wire hold other}
proc read_hops {file corner} {
  global columns
  if {![file exists $file]} {
    error "no $file"
  }
  set channel [open $file]
  gets $channel header
  if {$header ne $columns} {
    error "$file does not begin with the hop listing's header"
  }
  set hops {}
  while {[gets $channel text] >= 0} {
    if {[catch {llength $text} count] || $count != [llength $columns]} {
      error "$file: line not understood: $text"
    }
    set hop {}
    foreach column $columns value $text {
      dict set hop $column $value
    }
    if {[dict get $hop corner] eq $corner} {
      dict set hops [dict get $hop end] $hop
    }
  }
  close $channel
  if {![dict size $hops]} {
    error "$file holds no hop at $corner"
  }
  return $hops
}
set before [read_hops $before_file $corner]
set after [read_hops $after_file $corner]
if {[dict size $before] != [dict size $after]} {
  error "$before_file holds [dict size $before] hops and $after_file [dict size $after]"
}

# contributions to the change of hold slack, which add up to it
set terms {launch capture crpr clock wire cell hold}
set term_text {
  launch  "launch clock arrival"
  capture "capture clock arrival"
  crpr    "clock reconvergence pessimism removed"
  clock   "clock, the three above"
  wire    "data path, wire delays"
  cell    "data path, cell delays (clock to QN included)"
  hold    "library hold time"
}
set changes {}
set untimed 0
dict for {name old} $before {
  if {![dict exists $after $name]} {
    error "$name is a hop in $before_file but not in $after_file"
  }
  set new [dict get $after $name]
  if {[dict get $old start] ne [dict get $new start]} {
    error "the hop to $name starts at [dict get $old start] in $before_file and at [dict get $new start] in $after_file"
  }
  if {[dict get $old slack] eq "-" || [dict get $new slack] eq "-"} {
    incr untimed
    continue
  }
  foreach key {slack launch capture data cell wire hold other} {
    set delta($key) [expr {[dict get $new $key] - [dict get $old $key]}]
  }
  set change [dict create name $name relation [dict get $new relation] buffers [dict get $new hold_buffers] \
    before [dict get $old slack] after [dict get $new slack] slack $delta(slack) \
    launch $delta(launch) capture [expr {-$delta(capture)}] crpr [expr {-$delta(other)}] \
    wire $delta(wire) cell $delta(cell) hold [expr {-$delta(hold)}]]
  dict set change clock [expr {$delta(launch) - $delta(capture) - $delta(other)}]
  set sum [expr {[dict get $change clock] + $delta(wire) + $delta(cell) - $delta(hold)}]
  # the listings round every term to 0.01 ps
  if {abs($sum - $delta(slack)) > 0.1} {
    error "the terms of $name add up to $sum ps, its slack changed by $delta(slack) ps"
  }
  lappend changes $change
}
if {![llength $changes]} {
  error "no hop is timed at $corner in both listings"
}

proc values {key {list ""}} {
  global changes
  if {$list eq ""} {
    set list $changes
  }
  return [lmap change $list {dict get $change $key}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc worst_first {list} {
  set keyed [lmap change $list {list [dict get $change slack] $change}]
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

puts "Scan hop hold slack at $corner, from [file tail $before_file] to [file tail $after_file]"
puts "Before: [file normalize $before_file]"
puts "After:  [file normalize $after_file]"
puts [format "%d hops compared, %d untimed in either listing" [llength $changes] $untimed]
puts ""

puts "Change of hold slack and its terms, ps (a negative term takes slack)"
puts [format "%-8s %8s %8s %8s %8s %8s %8s %8s" Term Mean Worst "1%" "5%" Median "95%" Best]
foreach key [concat slack $terms] {
  set list [values $key]
  puts [format "%-8s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $key [mean $list] [tcl::mathfunc::min {*}$list] \
    [percentile $list 0.01] [percentile $list 0.05] [percentile $list 0.5] [percentile $list 0.95] [tcl::mathfunc::max {*}$list]]
}
foreach key $terms {
  puts [format "  %-8s %s" $key [dict get $term_text $key]]
}
puts ""

# the term that took the most from each hop that lost slack
set losers [lmap change $changes {expr {[dict get $change slack] < 0 ? $change : [continue]}}]
puts [format "%d hops lost slack, %.1f ps in all; the term that took most from each" [llength $losers] \
  [expr {[llength $losers] ? -[tcl::mathop::+ {*}[values slack $losers]] : 0}]]
puts [format "%-8s %8s %12s %12s %14s" Term Hops "Sum ps" "Sum, worst 100" "Hops, over 5 ps"]
set worst_losers [lrange [worst_first $losers] 0 99]
foreach key {clock wire cell hold} {
  set count 0
  set large 0
  foreach change $losers {
    set most [lindex [lsort -real -index 1 [lmap term {clock wire cell hold} {list $term [dict get $change $term]}]] 0 0]
    if {$most eq $key} {
      incr count
      if {[dict get $change slack] < -5} {
        incr large
      }
    }
  }
  set sum [expr {[llength $losers] ? [tcl::mathop::+ {*}[values $key $losers]] : 0}]
  set worst_sum [expr {[llength $worst_losers] ? [tcl::mathop::+ {*}[values $key $worst_losers]] : 0}]
  puts [format "%-8s %8d %12.1f %12.1f %14d" $key $count $sum $worst_sum $large]
}
puts ""

set bin 2
puts "Change of hold slack, $bin ps bins"
set counts {}
foreach value [values slack] {
  dict incr counts [expr {int(floor($value / $bin)) * $bin}]
}
foreach low [lsort -integer [dict keys $counts]] {
  puts [format "%4d to %4d %8d" $low [expr {$low + $bin}] [dict get $counts $low]]
}
puts ""

proc group_line {title list} {
  set text [format "%-16s %6d %8.2f %8.2f" $title [llength $list] [mean [values slack $list]] \
    [tcl::mathfunc::min {*}[values slack $list]]]
  foreach key {clock launch capture wire cell hold} {
    append text [format " %8.2f" [mean [values $key $list]]]
  }
  puts $text
}
set group_header [format "%-16s %6s %8s %8s %8s %8s %8s %8s %8s %8s" Group Hops Slack Worst Clock Launch Capture Wire Cell Hold]

puts "By clock relation, mean ps"
puts $group_header
# tree levels upwards, then other trees and ports
set levels [lsort -unique [values relation]]
set relations [lsort -integer [lmap level $levels {expr {[string is integer $level] && $level >= 0 ? $level : [continue]}}]]
foreach level {-1 port} {
  if {$level in $levels} {
    lappend relations $level
  }
}
foreach relation $relations {
  group_line [relation_name $relation] [lmap change $changes {expr {[dict get $change relation] eq $relation ? $change : [continue]}}]
}
puts ""

puts "By hold buffers on the hop, mean ps"
puts $group_header
set repaired [lmap change $changes {expr {[dict get $change buffers] > 0 ? $change : [continue]}}]
set unrepaired [lmap change $changes {expr {[dict get $change buffers] == 0 ? $change : [continue]}}]
foreach title {"with buffers" "without"} list [list $repaired $unrepaired] {
  if {[llength $list]} {
    group_line $title $list
  }
}
puts ""

proc change_lines {title list} {
  puts $title
  puts [format "%-56s %-16s %4s %7s %7s %7s %7s %7s %7s %6s %6s %6s" Endpoint Relation Bufs Before After Change \
    Launch Capture CRPR Wire Cell Hold]
  foreach change $list {
    puts [format "%-56s %-16s %4s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f" [dict get $change name] \
      [relation_name [dict get $change relation]] [dict get $change buffers] [dict get $change before] \
      [dict get $change after] [dict get $change slack] [dict get $change launch] [dict get $change capture] \
      [dict get $change crpr] [dict get $change wire] [dict get $change cell] [dict get $change hold]]
  }
  puts ""
}
change_lines "Hops that lost most, ps" [lrange [worst_first $changes] 0 24]
set by_after [lmap change $changes {list [dict get $change after] $change}]
change_lines "Hops with the least slack after, ps" [lmap entry [lrange [lsort -real -index 0 $by_after] 0 14] {lindex $entry 1}]
