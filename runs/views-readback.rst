Views read back
===============

``make views`` and ``make check_views`` of commit 3052f24 were run on the
databases of run flow-f104b8c (the flow of commit f104b8c) before its final
stage existed, on 2 threads. The stage was named by ``VIEW_STAGE``, and make
was kept from rebuilding the copied database::

  make views VIEW_STAGE=4_2_shift THREADS=2 -o build/fsa/4_2_shift.odb
  make check_views THREADS=2

These stages have no netlist, SPEF or GDS of their own. A scratch OpenROAD
session wrote them from each copied database with the finish stage's
commands: ``write_verilog``, ``estimate_parasitics -placement -spef_file``
with propagated clocks on the tree's M5 wire estimate (the SS file), and
``write_def`` merged with the kit's cell layouts by the same KLayout script.
They stand in for the final views, so the SPEF is a placement estimate and
the GDS holds no signal wiring. The views were first built on ``3_scan``
while the checks were written, and the results below are those of
``4_1_cts`` and ``4_2_shift`` with the checks as committed. The views of
``6_final`` have not been built or read back.

Building the ten views took 14 minutes on ``4_2_shift``, in six OpenROAD
sessions of up to 2.2 GB each (measured on ``4_1_cts``), and the read-back
took 4.5 minutes and at most 1.3 GB.

What was read back
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - View
     - Tool
     - Read back as
     - ``4_1_cts``, ``4_2_shift``
   * - ``fsa_views.txt``
     - bash
     - every view listed, present and not empty
     - pass, pass
   * - ``fsa.lef``
     - OpenROAD
     - with the kit's technology and cell LEF, macro ``fsa_top`` of class
       BLOCK, every signal pin on its edge and layer, supply pins on M9
     - pass, pass
   * - ``fsa_func_SS.lib`` and the three other models
     - OpenROAD
     - pins equal to the abstract's, the arcs of each mode, no arc from a
       stopped clock, a wrapper linked against ``fsa_top`` and timed
     - pass, pass
   * - ``fsa.v``
     - OpenROAD
     - linked against the kit's SS libraries
     - pass, pass
   * - ``fsa_func.sdc``, ``fsa_shift.sdc``
     - OpenROAD
     - ``read_sdc`` on the netlist with no warning, every clock propagated
     - pass, pass
   * - ``fsa.spef``
     - OpenROAD
     - ``read_spef`` with no warning, every loaded net annotated
     - pass, fail
   * - ``fsa.gds``
     - KLayout
     - one top cell ``fsa_top``, the abstract's outline, shapes on M1 to M9
       and V1 to V8, no empty cell but the three SRAMs
     - pass, pass

On ``4_1_cts`` every step passed::

  PASS lef_pins         339 signal pins, 0 off their edge or layer
  PASS lef_supply       VDD and VSS, 90 shapes, 0 off M9
  PASS model_pins       341 pins, 0 missing from the abstract, 0 missing from the model
  arcs by role: {min clock tree path} 5 {max clock tree path} 5 hold 161 setup 174 {Reg Clk to Q} 165
  PASS model_arcs       294 ports timed in func, 0 without their arcs
  PASS model_arcs       32 ports timed in shift, 0 without their arcs
  PASS link             fsa.v as fsa_top, 119522 instances, 0 warnings, no timing for TAPCELL_ASAP7_75t_L
  PASS sdc_read         fsa_func.sdc, 0 warnings
  PASS spef_read        fsa.spef, 0 warnings
  PASS spef             fsa.spef, 572 drivers without parasitics of which 0 loaded, 0 partly annotated
  PASS cells            199 cells, 3 empty (fakeram7_128x64, fakeram_256x64, fakeregfile_32x46)
  8 passed, 0 failed

Timing of the written constraints
---------------------------------

The written constraints, read on the netlist and SPEF in a session without
the flow's scripts, gave the flow's own figures for the same stage at SS.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Flow's stage report
     - Read back
   * - ``func`` on ``4_1_cts``: setup, total, hold
     - -1.2, -6.1, -13.3 ps
     - -1.2, -6.1, -13.3 ps
   * - ``shift`` on ``4_2_shift``: setup, hold
     - +603.2, +20.6 ps
     - +603.2, +20.0 ps

The flow times ``shift`` with ``scan_en`` free, while the written
constraints hold it at 1, so the two hold figures need not agree.

Each model was written in a session with one corner loaded. Through the
wrapper with propagated clocks, the FF models carry their own
clock-to-output, not the SS one.

.. list-table::
   :header-rows: 1

   * - Arrival on ``4_2_shift``
     - SS model
     - FF model
   * - ``clk_core`` to ``smp0_i[0]`` (``func``)
     - 402.0 ps
     - 265.5 ps
   * - ``clk_scan`` to ``scan_out[0]`` (``shift``)
     - 439.6 ps
     - 290.4 ps

On the ``4_1_cts`` views the same path read 68.2 ps at SS with an ideal
``clk_core`` and 402.5 ps with a propagated one, because the model's clock
latency is applied only to a propagated clock. The check times the wrapper with propagated clocks.

The failed SPEF
---------------

On ``4_2_shift`` the SPEF step failed in both modes::

  FAIL spef_read        fsa.spef, 8 warnings
       [WARNING STA-1652] build/fsa/views/fsa.spef line 2371985, pin scan_delay_lane114973:0 not found.
       [WARNING STA-1652] build/fsa/views/fsa.spef line 2371986, pin scan_delay_lane114973:1 not found.
  FAIL spef             fsa.spef, 572 drivers without parasitics of which 2 loaded, 1 partly annotated
  6 passed, 2 failed

The shift stage inserts the scan clock's delay cells with ``insert_buffer``,
which numbers the buffer and its new net from one counter. In this build a
delay cell of lane 1 and its output net both came out as
``scan_delay_lane114973``. The SPEF names the net's inner nodes
``scan_delay_lane114973:0`` and so on, and OpenSTA reads such a node as a
pin of the instance of that name. The net keeps only part of its parasitics,
which a chip reading the SPEF would not notice without this check. The views
sessions print the same 8 warnings for every read of the SPEF.

A copy of the database with the one net renamed (to
``scan_delay_net_lane114973``), written out and read back in the same way,
passed both SPEF steps with 0 warnings and the same slack. The ECO stage
now renames every net that bears an instance's name before it extracts, so
the final SPEF of run flow-f104b8c has no such clash. The shift stage still
names its nets this way, so that the flow stays the one that built that run.

Final views of run flow-f104b8c
-------------------------------

``make views`` and ``make check_views`` of commit 0c944db ran on the final
database of run flow-f104b8c (``6_final.odb``, its GDS, netlist and SPEF,
built at ac6ac55), on 4 threads. Every step passed::

  PASS fsa_views.txt, 10 views
  PASS lef_pins         339 signal pins, 0 off their edge or layer
  PASS lef_supply       VDD and VSS, 90 shapes, 0 off M9
  PASS model_arcs       294 ports timed in func, 0 without their arcs
  PASS model_arcs       32 ports timed in shift, 0 without their arcs
  PASS link             fsa.v as fsa_top, 286170 instances, 0 warnings, no timing for DECAPx10_ASAP7_75t_L, ...
  PASS sdc_read         fsa_shift.sdc, 0 warnings
  PASS spef             fsa.spef, 572 drivers without parasitics of which 0 loaded, 0 partly annotated
  PASS cells            231 cells, 3 empty (fakeram7_128x64, fakeram_256x64, fakeregfile_32x46)
  8 passed, 0 failed

The four timing models each passed with the abstract LEF and the wrapper.
The netlist links with no timing for the decap, filler and tap cells, which
have no Liberty view. The three SRAM cells are empty in the GDS, because the
kit ships them as abstracts only.

Final views of run flow-6f29234
-------------------------------

``make signoff`` of run flow-6f29234 built the views of its final database
at commit e3f851e, and ``make check_views`` (2 threads, 4 minutes) read
them back. Every step passed::

  PASS fsa_views.txt, 10 views
  PASS lef_macro        fsa_top class BLOCK, 483.840 x 96.660 um
  PASS lef_pins         339 signal pins, 0 off their edge or layer
  PASS lef_supply       VDD and VSS, 90 shapes, 0 off M9
  PASS model_arcs       294 ports timed in func, 0 without their arcs
  PASS model_arcs       32 ports timed in shift, 0 without their arcs
  PASS link             fsa.v as fsa_top, 286646 instances, 0 warnings, no timing for DECAPx10_ASAP7_75t_L, ...
  PASS sdc_read         fsa_func.sdc, 0 warnings
  PASS sdc_read         fsa_shift.sdc, 0 warnings
  PASS spef_read        fsa.spef, 0 warnings
  PASS spef             fsa.spef, 572 drivers without parasitics of which 0 loaded, 0 partly annotated
  PASS outline          483.840 x 96.660 um from (0.000, 0.000), abstract 483.840 x 96.660 um
  PASS cells            231 cells, 3 empty (fakeram7_128x64, fakeram_256x64, fakeregfile_32x46)
  8 passed, 0 failed

The SDC step of this run names the clocks that reach no register in a mode,
where the earlier one printed a mean arrival of 0.0 ps for them::

  mean arrival func clk_core: 288.4 ps at SS, 197.4 ps at FF
  mean arrival shift clk_scan: 292.9 ps at SS, 201.9 ps at FF
  mean arrival shift clk_core: reaches no register in this mode

What was not read back
----------------------

- The timing models' figures against flat timing of the netlist with its
  SPEF. Only the arrivals above were compared, between the corners.
- Yosys or any tool other than OpenROAD and KLayout on the models and the
  netlist, and a simulation of the netlist.
- DRC and LVS of the GDS, which sign-off runs on the block's own GDS.
- The SDC read with the FF libraries. Both modes were read once, at SS.
