yosys -import

lassign $argv module gold_dir gate_dir boxes miter_file differ
set wrappers {fsa_clkgate.sv fsa_sram_256x64.sv fsa_sram_128x64.sv fsa_rf_32x46.sv}

proc select_list {expression} {
  return [tee -q -s result.string select -list {*}$expression]
}

# one side of the miter
proc elaborate {dir module name boxes wrappers differ} {
  design -reset
  read_verilog $boxes
  set files {}
  foreach file [lsort [glob $dir/rtl/*.sv]] {
    if {[file tail $file] ni $wrappers} {
      lappend files $file
    }
  }
  read_slang --top $module -j 1 --single-unit --ignore-timing {*}$files
  hierarchy -top $module
  procs
  flatten

  # A register behind an ICG loads at the clock edge when the enable held low
  # before it is high, so it becomes an enable flop on the core clock.
  set count 0
  foreach box [select_list "t:proof_gated_clock"] {
    set box [string trim [lindex [split $box /] end]]
    set gate [string range $box 0 end-[string length ".u_clock"]]
    incr count
    renames -enumerate -pattern gate${count}_flop_% c:$box %co6:+\[gclk,CLK\] t:\$dff %i
    foreach flop [select_list "c:gate${count}_flop_*"] {
      set flop [string trim [lindex [split $flop /] end]]
      chtype -set \$dffe c:$flop
      setparam -set EN_POLARITY 1 c:$flop
      connect -port $flop EN $gate.open_now
      connect -port $flop CLK $gate.clk
    }
    delete c:$box
    set loads [select_list "w:$gate.gclk %co2 c:* %i"]
    if {[llength $loads] != 0} {
      error "gate $gate: its clock also reaches [join $loads]"
    }
  }

  # SRAM pins become ports, so both sides read the same data and the miter
  # compares what they send to the SRAMs
  if {[llength [select_list "t:fsa_sram_*"]] > 0} {
    expose -evert t:fsa_sram_*
  }
  opt_clean

  # With a list of registers that may differ, every other register becomes an
  # output too, so the miter holds them equal and k-induction needs no deep
  # unrolling to rule out states that the two copies never reach. Its readers
  # are cut over to an input, which the miter drives from the gold copy.
  # A register given with a bit range (found_tag[10:9]) may differ in those
  # bits, and its other bits are held equal through a wire of their own.
  if {$differ ne ""} {
    set free ""
    set kept {}
    foreach register [split $differ ,] {
      if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $register -> wire high low]} {
        set width 1
        regexp {width ([0-9]+)} [tee -q -s result.string dump w:$wire] -> width
        if {$low > 0} {
          lappend kept $wire [expr {$low - 1}] 0
        }
        if {$high < $width - 1} {
          lappend kept $wire [expr {$width - 1}] [expr {$high + 1}]
        }
        set register $wire
      }
      append free " w:$register %d"
    }
    expose -dff -cut w:* {*}$free
    if {[llength [select_list "w:proof_*"]] > 0} {
      expose w:proof_*
    }
    foreach {wire high low} $kept {
      set part "[string map {. _} $wire]_${high}_${low}"
      add -output $part [expr {$high - $low + 1}]
      connect -set $part "$wire\[$high:$low\]"
    }
  }
  renames $module $name
  design -stash $name
}

elaborate $gold_dir $module gold $boxes $wrappers $differ
elaborate $gate_dir $module gate $boxes $wrappers $differ
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs -make_assert gold gate miter
hierarchy -top miter

# Both copies read every register that is held equal from the gold copy. This
# is sound because each copy's own register is still compared, and the first
# cycle in which the two part fails that compare. Logic fed by such registers
# alone then merges, so the data path is checked once rather than twice.
if {$differ ne ""} {
  foreach port [select_list "miter/i:in_*.i"] {
    set port [lindex [split $port /] end]
    delete -input miter/w:$port
    connect -set $port gold_[string range $port 3 end-2]
  }
}
delete -output miter/w:gold_* miter/w:gate_*
opt_clean
if {$differ ne ""} {
  opt -keepdc
}
setundef -undriven -zero -init
opt_clean
stat
write_rtlil $miter_file
