First full pass, run flow-ac6b5ad
=================================

``make final views`` from the placed database of b0ae861's RTL through scan,
both clock trees, global and detailed routing, fill, extraction and GDS, with
the flow of commit ac6b5ad on 8 threads (12 for routing), then
``signoff run signoff/fsa.toml`` on the result. Detailed routing took 63
minutes and ended with no violation; the flow's own extraction gave -0.1 ps
of setup at SS and -5.0 ps of hold at FF.

The verdict was ``SIGNOFF FAIL``: 19 checks passed (among them placement,
routing, drc, lvs, grid, macros, sdc, constrained, exceptions, bench,
coverage and mutants) and gatesim, equiv, rtl, crossings, power, ir, slack,
clocks, electrical and record failed.

::

  FAIL  equiv        5 of 6 items passed, 421 s
        fail macros: 12 of 1620 macro inputs differ from the synthesised netlist: u_nco1.u_table.u_macro/clk,
        u_lane3.u_buffer.u_macro/rclk, u_lane2.u_buffer.u_macro/rclk, u_lane1.u_buffer.u_macro/rclk ...
  FAIL  gatesim      12 of 24 items passed, 374 s
        fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL bank 0: no NCO phase explains
        samples at delay word 0 (test workload, cycle 2476)
  FAIL  slack        35 of 42 items passed, 455 s
        fail hold/shift/FF: -0.016065 ns (at least 0), scan_in[5] to u_interp0/rounded_q[11]_reg/SI; 16 of 28764
        endpoints miss, by 0.05794 ns in all
  FAIL  electrical   11 of 13 items passed, 447 s
        fail slew/func/SS: 28 pins over; worst u_cfg/_4682_/B 0.4443 ns (at most 0.32)
  FAIL  clocks       20 of 22 items passed, 885 s
        fail slew/func/TT: 74.451 ps (at most 60), u_corr0/lag[3]_reg/CLK; 1 of 13671 pins over

Diagnosis and fixes, all in the next run:

- The tree stage hung each SRAM clock pin on the nearest leaf below its
  original net, and its search went through clock gates, so twelve SRAMs
  ended on gated clocks. The netlist no longer matched the RTL (equiv, rtl),
  every bench run failed on the final netlist, and power and ir could not
  run the workload. The search now follows the tree's buffers only.
- Sign-off's extraction read hold up to 12 ps worse and slews up to 40%
  higher than the flow's. The repairs after the tree now use a 20 ps hold
  margin, a 10 ps setup margin and a 30% slew and capacitance margin.
- Three crossing entries named registers by names that the final netlist
  does not use, and one named the elastic buffer's macro, inside which the
  crossing search does not look. The entries now use the drafts that
  sign-off wrote, and the macro's entry was removed (``signoff run --only
  crossings`` on this database then passed, 5 of 5).
- The project's clock report found ``rclk3`` at 96.9 ps of skew, from the
  first stages of lane 3's core-reset synchronizer, which the placer had put
  120 um west of their lane beside ``rst_n``; the tree stage now places them
  on the stage they feed before the tree is built. It also found 3,401
  gated registers without a rising ``clk_scan`` edge in the shift-mode
  flow, since a clock gate whose test enable is held at 1 passes none in
  the timer; the shift stage now leaves ``scan_en`` free.
- ``record`` needs ``runs/signoff.csv``, written by a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-ac6b5ad
   * - Placed cells, cell area
     - 104,796, 14,940.9 um2
   * - Die, utilization
     - 483.84 x 96.66 um, 54.7%
   * - Setup at SS, func (sign-off)
     - -0.14 ps, 1 endpoint
   * - Hold, worst mode and corner (sign-off)
     - -16.1 ps, shift at FF, 16 endpoints
   * - ``clk_core`` mean arrival at SS (sign-off)
     - 278.3 ps
   * - Port-register spread (sign-off)
     - 44.6 ps in shift, within its 250 ps bar
   * - Gray buses, worst delay and skew at SS
     - 206.9 ps, 26.0 ps
   * - Wire length, router violations, DRC
     - 659,608 um, 0, 0 (45,251 stock markers not judged)
