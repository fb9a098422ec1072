First placement, run place-e6bffa3
===================================

The whole RTL at full size went through ``make place`` from a clean build on
8 threads in 23 minutes (synthesis 2 min 40 s, floorplan and grid 1 min,
placement 19 min 30 s, most of it timing repair). Global placement is
routability-driven only. OpenROAD's timing-driven mode rebuffered every net at
each reweighting, took about 35 minutes at this size and gained about 55 ps,
so timing is left to the repairs after it.

Synthesis gave 94,284 cells (14,111 flops) and 12,464 um2 of cells, almost
twice the planned 50,000. The correlators (41,078 cells) and interpolators
(36,905) hold four fifths of it. The core is 480.8 x 95.0 um, 52.0% full at
the floorplan and 53.1% after repair, and SLVT cells are 15.2% of the placed
cells.

Setup at placement in func at SS, with placement parasitics, ideal clocks,
5% derates and 25 ps of uncertainty, misses the 5% bar of -44 ps::

  worst setup slack -69.5 ps
  total negative setup slack -44595.9 ps
  setup endpoints failing 1664

Failing endpoints by unit: correlators 1,358, interpolators 205, loop 81,
NCOs 18, deskew 1, configuration 1. The worst paths run from the
interpolator's coefficient register through the 8 x 14 multiplier::

  Startpoint: u_interp2/coef[10]_reg
  Endpoint: u_interp2/product_q[2][21]_reg
     62.9   62.9 ^ u_interp2/coef[10]_reg/QN (SDFHx1_ASAP7_75t_L)
     ...
     28.3  483.9 v u_interp2/_10069_/Y (MAJx2_ASAP7_75t_SL)
     ...   (16 more MAJ and OA21 stages)
     31.9  904.5 ^ u_interp2/_11153_/Y (XOR2x2_ASAP7_75t_SL)
    -28.0  835.0   library setup time
                    slack -69.5

The carry chain of MAJ cells is a ripple adder. Yosys's stock ABC step maps
adders that way whatever delay target it is given. The next run maps with an
ABC script that structures for delay (``flow/fsa/abc_delay.script``).

Three slew violations remain, the worst on the ``clk_scan`` net into
``u_lane0_clkmux`` (395 ps against 320 ps), which is constant in ``func``
and is left for the shift-mode clock tree. ``signoff run --early`` on this
database passed every check that it runs (lock, placement taps, constrained,
exceptions, sdc).
