set work_dir $::env(SCAN_WORK)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# masters in use, apart from taps and fill, which have no signal pins and no model
set logical {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $logical $name] || [dict exists $physical $name]} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins > 0} {
    dict set logical $name 1
  } else {
    dict set physical $name 1
  }
}

set channel [open $work_dir/cells.txt w]
puts $channel [join [lsort [dict keys $logical]] \n]
close $channel
write_verilog -remove_cells [dict keys $physical] $work_dir/fsa_top.v
