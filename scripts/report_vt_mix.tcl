source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]
read_db $build_dir/$stage.odb

# standard cells by threshold voltage, taps and macros aside
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    puts "FAIL unknown threshold voltage of [$master getName]"
    exit 1
  }
  dict incr counts $vt
  incr total
}

puts "$stage: $total standard cells"
foreach vt {L R SL} {
  puts [format "%-3s %6d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt > $slvt_limit} {
  puts [format "FAIL SLVT %.1f%% of cells, limit %.1f%%" $slvt $slvt_limit]
  exit 1
}
puts [format "PASS SLVT %.1f%% of cells, limit %.1f%%" $slvt $slvt_limit]
