Third full pass, run flow-0efa348
=================================

The flow of 0efa348 from a clean build (synthesis to GDS and views) on 8
threads, then the steps of ``make signoff`` run side by side at 4457010,
whose only changes over 0efa348 are the bench and the specification.
Detailed routing took 124 minutes (8.5 of pin access, 36 and 43 for the first
two iterations) and ended with no violation. The flow's own extraction gave
+12.1 ps of setup at SS.

The run took the three items that failed in flow-84d2e63 to a pass, and the
sign-off verdict was ``SIGNOFF FAIL``, 26 checks passing::

  FAIL  ir           2 of 4 items passed, 1899 s
        fail pending/drop/VDD: nothing fails under the pending row fsa:ir:drop/VDD: remove the row
        fail pending/drop/VSS: nothing fails under the pending row fsa:ir:drop/VSS: remove the row
  FAIL  clocks       20 of 23 items passed, 2099 s
        fail slew/func/TT: 93.332 ps (at most 60), u_interp2/history[0][675]_reg/CLK; 47 of 13671 pins over
        fail slew/shift/TT: 93.332 ps (at most 60), u_interp2/history[0][675]_reg/CLK; 47 of 13671 pins over
        fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row fsa:clocks:port_skew/func/SS/clk_core: remove the row

The three rows are gone from ``signoff/pending``. No sign-off run has been
made with the new rows, so the verdict above is the last one.

Power grid
----------

The VDD drop of flow-84d2e63 came from the grid's halo around the macros.
The core grid stopped 1.296 um from every macro edge, top and bottom too,
while the placement halo is 1.080 um in y. The first row above or below a
macro therefore had its rail 0.036 um inside the grid, too close to the edge
for pdngen to drop a via, and the rail hung on 20 to 25 um of M1 and M2 to
the nearest strap outside the macro's shadow. A probe of the rail vias on
the grid database found the same fault above all four NCO tables and
coefficient SRAMs, below the history SRAMs (one VSS rail with a 48.6 um gap)
and below the elastic buffers. The grid now keeps 0.54 um in y.

The VSS drop at the elastic buffers came mostly from the sparse M7 straps. OpenROAD's
own analysis on the placed design, with the macro power of the requirements,
read 1.29% at lane 3's elastic buffer with the old grid and 0.78% with M7
straps at 10.8 um instead of 21.6 um. M7 carries 0.08% of the global
route's demand, so the straps cost no routing. The elastic buffers also get
M5 straps at 1.2 um.

Clock trees
-----------

The leaf padding window went from 70 to 60 ps and the port-register goal
from 20 to 10 ps. The tree stage now also moves a port register that arrives
more than 10 ps after its clock's mean to the nearest leaf of the same
ungated tree within 5 ps of the mean. It moved 25 sample registers of bank 1
in about 8 minutes, a slowness whose cause was not traced. Hold repair after the tree
inserted 6,016 buffers in func, 3,019 in shift and 717 after global route,
9,752 in all against 17,019 in flow-84d2e63.

The new clock-pin slew miss lies on three leaves of 30 registers each.
``clknet_leaf_246_clk_regs`` (21 of the 47 pins) spreads from x 245 to
317 um on both sides of slice 2's coefficient SRAM, ``clknet_leaf_89_clk_regs``
(16) from x 113 to 198 um along the north edge and
``clknet_leaf_329_clk_regs`` (10) from x 40 to 125 um beside slice 0's south
SRAMs. Each is 73 to 85 um wide against the tree's 40 um cluster diameter.
The fix is to split such leaves, with a copy of the buffer beside each
group, by ECO on the routed database.

In ``shift`` each scan branch to a lane mux is balanced in steps of one
55 ps delay cell, added while the lane's mean lies more than half a step
before the core's. The shift stage's placement estimate left lane 0 at
341.8 ps after one cell, lane 1 at 341.9 ps after two, lane 2 at 304.3 ps
after one and lane 3 at 288.0 ps with none, against the core's 313.5 ps
(``reports/shift_balance.txt`` of the build). So clk_scan misses the plan's 80 ps of skew, its
350 ps of insertion by 0.1 ps and its 25 ps port balance. Sign-off's port
bar for clk_scan is 250 ps, so these are misses of the own clock report only.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-84d2e63
     - flow-0efa348
   * - Setup at SS, func (sign-off)
     - +7.4 ps
     - +12.1 ps
   * - Worst hold, both modes (sign-off)
     - +10.9 ps
     - +0.1 ps
   * - Static IR drop, VDD and VSS (sign-off)
     - 5.61% and 3.08%
     - 1.57% and 1.83%
   * - Port registers against the mean, clk_core (sign-off bar 44.4 ps)
     - 45.0 ps
     - within the bar
   * - Clock-pin slew at TT (sign-off, 60 ps)
     - 57.1 ps
     - 93.3 ps, 47 pins on three leaves
   * - clk_core skew and insertion at SS, func (own report)
     - 80.5 ps, 332.9 ps
     - 73.1 ps, 343.2 ps
   * - clk_scan skew and insertion at SS, shift (own report)
     - 80.5 ps, 340.4 ps
     - 96.1 ps, 350.1 ps
   * - Port-register spread at SS, clk_core and clk_scan (own report)
     - 45.0 and 45.3 ps
     - 20.2 and 44.6 ps
   * - Gray buses, worst skew and delay at SS
     - 27.0 and 252.1 ps
     - 24.2 and 237.0 ps
   * - Hold buffers
     - 17,019
     - 9,752
   * - Placed cells at detailed routing, cell area
     - 117,831, 15,902.3 um2
     - 117,572, 15,891.4 um2
   * - Power
     - 145.7 mW
     - 145.7 mW
   * - Wire length, DRC
     - 673,914 um, 0
     - 667,022 um, 0

The other checks passed: bench 20 of 20, gatesim 24 of 24, equiv 6 of 6,
rtl 7 of 7, crossings 5 of 5, coverage, mutants (29 of 30 and 17 of 20
caught), slack 42 of 42, electrical, sdc, constrained, routing, drc and lvs.
``frozen``, ``rebuilt``, ``antenna``, ``levels``, ``faults`` and ``record``
did not apply. Of the own
checks, ``make check_floorplan``, ``make check_scan`` (16 of 16 chains on the
routed netlist), ``make check_xprop``, ``make report_vt_mix STAGE=5_2_route``
(13.1% SLVT) and the Gray-bus report passed, and the clock report failed in
``shift`` at SS and FF. The stage table is ``flow-0efa348-stages.rst``.
