Clock-tree settings, runs cts-C to cts-H
========================================

The first tree of the placed design at b0ae861's RTL (run cts-C, with the
cluster size of 60 registers, 60 um cluster diameter and 100 um between trunk
repeaters) reached 358.9 ps at the slowest ``clk_core`` register at SS, over
the 350 ps insertion target. The latest registers were one leaf cluster of
``u_interp2`` at the east end of a 100 um trunk segment; the trunk levels above
it took 50 to 70 ps each at SS.

Each trial built the ``func`` trees alone on the same placed database
(``clock_tree_synthesis`` with the SRAM clock pins taken off, placement
parasitics with the M5 clock-wire setting, latencies midway between early and
late), three at a time on 3 threads each. ``-delay_buffer_derate 0`` and
``-balance_levels`` changed nothing on this netlist, since the tree builder
inserted no balancing delay buffers.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 12 12 12 12

   * - Run
     - Settings
     - Min (ps)
     - Mean (ps)
     - 95% (ps)
     - Max (ps)
     - Spread (ps)
   * - cts-C
     - 60 registers, 60 um, 100 um
     - 273.7
     - 315.5
     - 337.5
     - 358.9
     - 85.2
   * - cts-D
     - 30 registers, 40 um, 100 um
     - 273.7
     - 311.8
     - 337.0
     - 349.0
     - 75.3
   * - cts-E
     - 60, 60, 80 um, BUFx24, x16f and x12f
     - 277.0
     - 308.1
     - 331.3
     - 366.8
     - 89.8
   * - cts-F
     - 20 registers, 30 um, 100 um
     - 273.7
     - 311.6
     - 335.6
     - 351.5
     - 77.8
   * - cts-G
     - 30 registers, 40 um, 60 um
     - 276.5
     - 308.0
     - 322.2
     - 343.3
     - 66.8
   * - cts-H
     - 30 registers, 40 um, 100 um, BUFx24 only
     - 277.1
     - 322.4
     - 349.9
     - 362.7
     - 85.6

Smaller clusters shorten the leaf nets, and closer trunk repeaters keep the
trunk's slew low, so cts-G's settings went into ``flow/fsa/clock.tcl``. In
cts-G the ``clk_core`` port registers lay between 292.5 and 330.0 ps at SS
against a mean of 308.0 ps (-15.5 to +22.0 ps), and between 196.3 and 230.8
ps at FF against 208.7 ps; the lane clocks' port registers lay within 3 ps
of their means. The root mux was then moved from AO22x1 to AO22x2 (commit
b0ae861), since the x1 cell took 45 ps into the root buffer's load.
