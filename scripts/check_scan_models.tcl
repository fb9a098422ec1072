yosys -import
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set work_dir $::env(SCAN_WORK)
set channel [open $work_dir/cells.txt]
set cells [split [string trim [read $channel]] \n]
close $channel

# read_liberty drops the clock gates, since their latch is given as a state table
set gates {}
set kit_cells {}
foreach cell $cells {
  if {[string match ICG* $cell]} {
    lappend gates $cell
  } elseif {![string match fake* $cell]} {
    lappend kit_cells $cell
  }
}
set channel [open $work_dir/clock_gates.v w]
foreach gate $gates {
  puts $channel "module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"
}
close $channel

# functional models of the other cells from the slow libraries
foreach lib $slow_libs {
  read_liberty -ignore_miss_func $lib
}
foreach cell $kit_cells {
  select -assert-any $cell
}
select -none
foreach cell $kit_cells {
  select -add $cell
}
opt_clean -purge
write_verilog -noattr -selected $work_dir/cells.v
