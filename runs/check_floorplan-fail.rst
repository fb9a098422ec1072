Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` was run on the placed database of run
place-e6bffa3 with a copy of the block's settings in which the outline's
aspect ratio was changed from 5.0 to 4.0::

  sed 's/^set aspect_ratio 5.0$/set aspect_ratio 4.0/' flow/fsa/setup.tcl > /tmp/bad_setup.tcl
  SETUP=/tmp/bad_setup.tcl BUILD_DIR=build/fsa FLOW_DIR=flow DESIGN=fsa \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

It failed as it should, and exited with status 1::

  FAIL outline                die 481.680 x 95.580 um, aspect 5.040, target 4.0
  PASS utilization            cells and macros 52.0% of the core, target 52.0%
  PASS macro_count            20 macros
  PASS macro_inside           every macro inside the core
  PASS macro_flush            within 0.048 um of its edge
  PASS macro_pins             pins face 5.184 um of open rows
  PASS macro_keepout          no row within 1.296 x 1.080 um of a macro
  PASS macro_stagger          north and south macros share no column
  PASS pin_sides              341 ports on their edges
  PASS signal_layers          signals on M2 to M7, pins on M4 M5
  PASS supply_layers          supply straps on M1 M2 M3 M5 M6 M7 M8 M9, supply pins on M9
  PASS scan_ports             16 chains with scan_in and scan_out, scan_en and test_mode
  PASS scan_flops             14085 scan flops, 0 plain flops left
  1 check failed

With the block's own settings every line passes. The check does not yet
cover scan chain order and length, because the chains are not stitched.
