Second full pass, run flow-84d2e63
==================================

The flow of a3c9d31 (the stage scripts are the same at 84d2e63), rebuilt from
its clock-tree stage on the placed and stitched database of run
flow-ac6b5ad, then ``make signoff SIGNOFF_ARGS=--record`` with the Makefile of
17641d7, on 8 threads. Detailed routing took 80 minutes and ended with no
violation. The flow's own extraction gave +7.4 ps of setup at SS and
+11.6 ps of hold at FF.

The sign-off verdict was ``SIGNOFF FAIL``, 26 checks passing. The fixes of
runs/flow-ac6b5ad.rst took equiv, rtl, gatesim, power, crossings, slack and
electrical to a pass. Three items failed::

  FAIL  ir           0 of 2 items passed, 935 s
        fail drop/VDD: 5.6081 % (at most 3), 39.3 mV at clkbuf_5_17__f_clk_regs (284.202, 23.22)
        fail drop/VSS: 3.0796 % (at most 3), 21.6 mV at u_lane3/u_buffer.u_macro (429.424, 87.36)
  FAIL  clocks       21 of 22 items passed, 1048 s
        fail port_skew/func/SS/clk_core: 0.044988 ns (at most 0.0444), u_cfg/sts_valid_reg/CLK at 0.3259,
        mean 0.2809; 1 of 173 port registers over

The VDD drop is local: of 286,769 supply pins only the 17 on one short row
segment beside slice 2's coefficient SRAM lie over 21 mV, around a BUFx24
clock buffer, and the average drop is 1.4 mV. The VSS drop is at the elastic
buffer macros of lanes 3 and 0 (21.6 and 20.2 mV), whose M4 pins reach the
core grid through the macro grid's M5 straps. Both need grid changes, not
made yet. The late port register is the status port's valid flop at the
centre. The tree stage pads early port registers towards the mean and has
no move for a late one.

Other findings of this run:

- The tree stage padded 140 leaves in this build, against none in
  flow-ac6b5ad, lifting early leaves towards the latest register
  (``u_interp1``, 351 ps at SS after padding). Hold repair after the tree
  then found 12,631 failing endpoints, among them scan neighbours on leaves
  about 100 ps apart (``u_cfg/sts_data[13]_reg`` at 260 ps into
  ``u_nco1/phase[12]_reg`` at 369 ps). The repairs of both stages added
  17,019 hold buffers, most of the 18,600 cells that the design gained after
  placement. Chains stitched leaf by leaf would need far fewer.
- ``make check_floorplan`` fails ``macro_pins`` on this run's placement, the
  fault that 87b7898 fixes in the floorplan (runs/own-checks-fail.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-ac6b5ad
     - flow-84d2e63
   * - Setup at SS, func (sign-off)
     - -0.14 ps
     - +7.4 ps
   * - Worst hold, both modes (sign-off)
     - -16.1 ps
     - +10.9 ps
   * - Slew misses (sign-off)
     - 28 pins
     - none
   * - Bench on the final netlist
     - 0 of 12 runs
     - 12 of 12 runs
   * - Placed cells, cell area
     - 104,796, 14,940.9 um2
     - 117,831, 15,902.3 um2
   * - Power, static IR drop
     - not run
     - 145.7 mW, 5.61% VDD and 3.08% VSS
   * - Wire length, DRC
     - 659,608 um, 0
     - 673,914 um, 0
