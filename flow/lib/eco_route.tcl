# detailed routing of the nets that an ECO left without wires, on a routed database whose other
# nets keep their wires

# the router routes every net that has guides, so a net that keeps its wires loses them
proc clear_routed_guides {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}

# signal nets of two pins or more without a wire
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# a marker that names neither a routed net nor an added cell lies among wires and cells that the
# ECO left as they were, and nets without guides are fixed, so the router can never clear it; the
# first pass at commit cd063c9 read 604 such markers, mostly the power rails against clock nets
# on M1 and M2 around the port pad buffers, in places that release 1.1 passed the rule deck with
# the router keeps the markers of earlier passes in its report, so each pass reads only the
# markers that the report before it did not hold
proc read_markers {path earlier} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set markers {}
  foreach block [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set block [string trim $block]
    if {[dict exists $earlier $block] && [dict get $earlier $block] > 0} {
      dict incr earlier $block -1
      continue
    }
    set sources {}
    foreach {-> kind name} [regexp -all -inline {(net|inst):(\S+)} $block] {
      lappend sources $kind [string map {\\ {}} $name]
    }
    lappend markers $block $sources
  }
  return $markers
}

# passes of the router's first iteration, which sweeps the whole die (42 minutes and 35 GB on
# 8 threads at commit cd063c9); after each pass the nets named in a marker of the ECO's own, the
# routed nets and the neighbours that block them, lose their wires and are routed again with new
# guides in the next; extra_args holds the router's iteration limit, empty for its own iterations
# routed_nets_var names the caller's dict of routed nets, which gains the rerouted neighbours
# returns the pass results (pass, violations, markers among unchanged objects, own markers) and
# the own markers of the last pass; no_access_file, where given, gains the nets of pins that
# stop a pass with DRT-1231
proc route_passes {block routed_nets_var added_cells passes extra_args drc_stem {no_access_file ""}} {
  upvar 1 $routed_nets_var routed_nets
  set pass_results {}
  set earlier {}
  foreach pass $passes {
    # a stop on a pin without access point lists the pin's net for the next session
    utl::teeFileBegin ${drc_stem}_$pass.log
    set failed [catch {detailed_route -output_drc ${drc_stem}_$pass.rpt {*}$extra_args -verbose 1} message]
    utl::teeFileEnd
    if {$failed} {
      set nets {}
      foreach pin [pins_without_access ${drc_stem}_$pass.log] {
        set net [pin_net $block $pin]
        if {$net ne "NULL"} {
          lappend nets [$net getName]
        }
      }
      if {$message ne "DRT-1231" || [llength $nets] == 0 || $no_access_file eq ""} {
        error $message
      }
      set channel [open $no_access_file a]
      puts $channel [join $nets \n]
      close $channel
      error "router pass $pass stopped with DRT-1231 on [join $nets {, }], listed for the next session"
    }
    set own_markers {}
    set standing_count 0
    set markers [read_markers ${drc_stem}_$pass.rpt $earlier]
    foreach {marker sources} $markers {
      dict incr earlier $marker
    }
    foreach {marker sources} $markers {
      set own 0
      foreach {kind name} $sources {
        if {($kind eq "net" && [dict exists $routed_nets $name]) ||
            ($kind eq "inst" && [dict exists $added_cells $name])} {
          set own 1
        }
      }
      if {$own} {
        lappend own_markers $sources
      } else {
        incr standing_count
      }
    }
    lappend pass_results $pass [detailed_route_num_drvs] $standing_count [llength $own_markers]
    puts "pass $pass: [detailed_route_num_drvs] violations, $standing_count among unchanged objects, [llength $own_markers] of the ECO's own"
    if {[llength $own_markers] == 0 || $pass == [lindex $passes end]} break

    set offenders {}
    foreach sources $own_markers {
      foreach {kind name} $sources {
        if {$kind eq "net"} {
          dict set offenders $name 1
        }
      }
    }
    reroute_nets $block [dict keys $offenders] routed_nets ${drc_stem}_grt_$pass.rpt
  }
  return [list $pass_results $own_markers]
}

# signal nets that lose their wires and get guides by an incremental global route for the next
# router pass; they join the caller's dict of routed nets
proc reroute_nets {block names routed_nets_var congestion_report} {
  upvar 1 $routed_nets_var routed_nets
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set routed_nets $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # a pin taken off and put back marks the net for the incremental global route
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  clear_routed_guides $block
}

# pins that the router named in DRT-1231 in a pass's log, as the database writes them
proc pins_without_access {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# net of an instance pin (instance/terminal) or of a top-level port
proc pin_net {block pin} {
  set split [string last / $pin]
  if {$split < 0} {
    set bterm [$block findBTerm $pin]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# every net with two or more pins must carry a wire
proc nets_without_wires {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}
