yosys -import
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source [file dirname [info script]]/netlist.tcl

set old_modules [read_netlist $::env(ECO_BASE_DIR)/1_synth.v]
set new_modules [read_netlist $build_dir/1_synth.v]
set work_dir $build_dir/eco_cones
file mkdir $work_dir

set changed {}
set channel [open $build_dir/eco_registers.txt]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign $line instance register
  dict lappend changed $instance $register
}
close $channel
if {[dict size $changed] == 0} {
  error "no register changes, so there is nothing to copy"
}

# output functions of the cells in use, from the slow Liberty files
set masters {}
dict for {instance registers} $changed {
  foreach modules [list $old_modules $new_modules] {
    dict for {name module} $modules {
      if {[module_instance $name] ne $instance} continue
      dict for {cell entry} [dict get $module cells] {
        dict set masters [lindex $entry 0] 1
      }
    }
  }
}
set functions {}
foreach lib $slow_libs {
  set channel [open $lib rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $lib]} {
    set text [zlib gunzip $text]
  }
  set master ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> name]} {
      set master [expr {[dict exists $masters $name] ? $name : ""}]
    } elseif {$master ne "" && [regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$master ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      set expression [string map {! ~ * & + |} $function]
      regsub -all {\m([A-Za-z]\w*)\M} $expression {$value(\1)} expression
      regsub -all {\m0\M} $expression {0} expression
      regsub -all {\m1\M} $expression {$ones} expression
      dict set functions $master $pin $expression
    }
  }
}
dict for {master present} $masters {
  if {![is_flop $master] && ![dict exists $functions $master]} {
    error "no Liberty function for $master"
  }
}

# random simulation over ports and flop outputs, words of 64 patterns, some of them biased
# towards 0 or 1 so that wide conditions are met too
set ones 0xFFFFFFFFFFFFFFFF
set word_count 16
expr {srand(20261222)}
proc random_word {} {
  expr {(int(rand() * 4294967296) << 32) | int(rand() * 4294967296)}
}
set leaf_words {}
set counterexamples {}
proc leaf_signature {leaf} {
  global leaf_words word_count counterexamples
  if {![dict exists $leaf_words $leaf]} {
    set words {}
    for {set w 0} {$w < $word_count} {incr w} {
      switch [expr {$w % 4}] {
        0 { lappend words [random_word] }
        1 { lappend words [expr {[random_word] & [random_word]}] }
        2 { lappend words [expr {[random_word] | [random_word]}] }
        3 { lappend words [expr {[random_word] & [random_word] & [random_word]}] }
      }
    }
    dict set leaf_words $leaf $words
  }
  set words [dict get $leaf_words $leaf]

  # one more word from the counterexamples of failed proofs, one pattern a bit
  if {[llength $counterexamples]} {
    set word 0
    set bit 0
    foreach example $counterexamples {
      if {[dict exists $example $leaf] && [dict get $example $leaf]} {
        set word [expr {$word | (1 << $bit)}]
      }
      incr bit
    }
    lappend words $word
  }
  return $words
}
proc pattern_words {} {
  global word_count counterexamples
  expr {$word_count + ([llength $counterexamples] ? 1 : 0)}
}

proc index_drivers {module} {
  global functions
  set drivers {}
  dict for {name cell} [dict get $module cells] {
    lassign $cell master connections
    if {[is_flop $master]} {
      dict set drivers [lindex [dict get $connections QN] 0] [list $name QN]
      continue
    }
    dict for {pin bits} $connections {
      if {[dict exists $functions $master $pin]} {
        dict set drivers [lindex $bits 0] [list $name $pin]
      }
    }
  }
  return $drivers
}

proc signature {module drivers net memo_name} {
  global functions ones word_count
  upvar $memo_name memo
  if {[dict exists $memo $net]} { return [dict get $memo $net] }
  if {$net eq "1'b0"} {
    set words [lrepeat [pattern_words] 0]
  } elseif {$net eq "1'b1"} {
    set words [lrepeat [pattern_words] $ones]
  } elseif {[dict exists $module ports $net] && [dict get $module ports $net] eq "input"} {
    set words [leaf_signature "in:$net"]
  } else {
    lassign [dict get $drivers $net] cell pin
    lassign [dict get $module cells $cell] master connections
    if {[is_flop $master]} {
      set words [leaf_signature "q:$cell"]
    } else {
      set inputs {}
      dict for {input bits} $connections {
        if {$input ne $pin} {
          dict set inputs $input [signature $module $drivers [lindex $bits 0] memo]
        }
      }
      set words {}
      for {set w 0} {$w < [pattern_words]} {incr w} {
        foreach {input input_words} $inputs {
          set value($input) [lindex $input_words $w]
        }
        lappend words [expr "([dict get $functions $master $pin]) & $ones"]
      }
    }
  }
  dict set memo $net $words
  return $words
}

# a net of the new module is taken from an old net of the same function, or of the inverse
# function through a new inverter, and otherwise its cell is copied; functions that are
# constant over every pattern are never matched, since they say nothing about the logic
proc plan_module {old_module new_module registers reuse} {
  global ones word_count
  set old_drivers [index_drivers $old_module]
  set new_drivers [index_drivers $new_module]
  set old_memo {}
  set old_by_words {}
  foreach net [concat [dict keys $old_drivers] [dict keys [dict filter [dict get $old_module ports] value input]]] {
    set words [signature $old_module $old_drivers $net old_memo]
    if {![dict exists $old_by_words $words]} {
      dict set old_by_words $words $net
    }
  }
  set zero [lrepeat [pattern_words] 0]
  set full [lrepeat [pattern_words] $ones]
  set plan [dict create cells {} rewires {} memo {} count 0 reuse $reuse]

  set build {{net} {
    upvar build build plan plan old_module old_module new_module new_module new_drivers new_drivers old_by_words old_by_words \
      new_memo new_memo zero zero full full ones ones
    if {[dict exists $plan memo $net]} { return [dict get $plan memo $net] }
    set words [signature $new_module $new_drivers $net new_memo]
    set result ""
    if {[regexp {^1'b[01]$} $net]} {
      set result $net
    } elseif {[dict get $plan reuse] && $words ne $zero && $words ne $full} {
      set inverse [lmap word $words {expr {~$word & $ones}}]
      if {[dict exists $old_by_words $words]} {
        set result "old:[dict get $old_by_words $words]"
      } elseif {[dict exists $old_by_words $inverse]} {
        set count [dict get $plan count]
        dict set plan count [expr {$count + 1}]
        set result "new:eco_net_$count"
        dict lappend plan cells [list eco_cell_$count INVx1_ASAP7_75t_R \
          [list A "old:[dict get $old_by_words $inverse]" Y $result]]
      }
    }
    if {$result eq "" && [dict exists $new_module ports $net] && [dict get $new_module ports $net] eq "input"} {
      set result "old:$net"
    }
    if {$result eq ""} {
      lassign [dict get $new_drivers $net] cell pin
      lassign [dict get $new_module cells $cell] master connections
      if {[is_flop $master]} {
        set result "old:[lindex [dict get [lindex [dict get $old_module cells $cell] 1] QN] 0]"
      } else {
        set count [dict get $plan count]
        dict set plan count [expr {$count + 1}]
        set result "new:eco_net_$count"
        dict set plan memo $net $result
        set pins {}
        dict for {input bits} $connections {
          lappend pins $input [expr {$input eq $pin ? $result : [apply $build [lindex $bits 0]]}]
        }
        dict lappend plan cells [list eco_cell_$count $master $pins]
      }
    }
    dict set plan memo $net $result
    return $result
  }}

  set new_memo {}
  foreach register $registers {
    set connections [lindex [dict get $new_module cells $register] 1]
    dict lappend plan rewires [list $register [apply $build [lindex [dict get $connections D] 0]]]
  }
  return $plan
}

# the old module with the plan applied, as the netlist reader gives it
proc patched_module {old_module plan} {
  set cells [dict get $old_module cells]
  set rename {{net} {
    if {[regexp {^(old|new):(.*)$} $net -> kind name]} {
      return [expr {$kind eq "old" ? $name : "eco:$name"}]
    }
    return $net
  }}
  foreach cell [dict get $plan cells] {
    lassign $cell name master pins
    set connections {}
    foreach {pin net} $pins {
      dict set connections $pin [list [apply $rename $net]]
    }
    dict set cells eco:$name [list $master $connections]
  }
  foreach rewire [dict get $plan rewires] {
    lassign $rewire register net
    lassign [dict get $cells $register] master connections
    dict set connections D [list [apply $rename $net]]
    dict set cells $register [list $master $connections]
  }
  dict set old_module cells $cells
  return $old_module
}

# inputs of the cut modules that make them differ, from a SAT model of their miter
proc counterexample {old new tag work_dir} {
  set source $work_dir/$tag.v
  yosys design -push-copy
  yosys read_verilog $source
  yosys flatten old_$tag new_$tag
  yosys miter -equiv -flatten -make_outputs old_$tag new_$tag miter_$tag
  yosys hierarchy -top miter_$tag
  yosys tee -q -o $work_dir/$tag.model sat -prove trigger 0 -show-inputs miter_$tag
  yosys design -pop
  set channel [open $work_dir/$tag.model]
  set text [read $channel]
  close $channel
  set example {}
  foreach {-> leaf value} [regexp -all -inline -line {^\s+\\in_(\S+)\s+(\d+)\s} $text] {
    dict set example $leaf $value
  }
  if {[dict size $example] == 0} {
    error "no counterexample in $work_dir/$tag.model"
  }
  return $example
}

set plan_rounds 30
load_cell_logic

set listing [open $build_dir/eco_plan.txt w]
dict for {instance registers} $changed {
  foreach name [dict keys $new_modules] {
    if {[module_instance $name] eq $instance} { set module_name $name }
  }
  set old_module [dict get $old_modules $module_name]
  set new_module [dict get $new_modules $module_name]
  set tag [regsub -all {[^A-Za-z0-9]} $instance _]

  # nets are shared by their values on the patterns, which a proof of the whole plan then
  # checks; each failed proof gives a counterexample as a new pattern, and after the last
  # round the cones are copied whole
  set plan ""
  for {set round 1} {$round <= $plan_rounds} {incr round} {
    set trial [plan_module $old_module $new_module $registers 1]
    set patched [patched_module $old_module $trial]
    if {[llength [prove_modules $patched $new_module ${tag}_patched $work_dir]] == 0} {
      set plan $trial
      break
    }
    set example [counterexample $patched $new_module ${tag}_patched $work_dir]
    puts "plan $round for $instance with [llength [dict get $trial cells]] cells fails, new pattern of [dict size $example] inputs"
    lappend counterexamples $example
  }
  if {$plan eq ""} {
    puts "no plan for $instance with shared nets proves equal, so its cones are copied whole"
    set plan [plan_module $old_module $new_module $registers 0]
    set unproven [prove_modules [patched_module $old_module $plan] $new_module ${tag}_patched $work_dir]
    if {[llength $unproven]} {
      error "the patched $instance differs from its new synthesis at [join $unproven {, }]"
    }
  }
  puts "$instance: plan of round $round"
  puts "$instance: [llength [dict get $plan cells]] cells to add, [llength [dict get $plan rewires]] registers to rewire"
  foreach cell [dict get $plan cells] {
    puts $listing [list cell $instance {*}$cell]
  }
  foreach rewire [dict get $plan rewires] {
    puts $listing [list rewire $instance {*}$rewire]
  }
}
close $listing
