Integration notes
=================

Horsens-FSA is hardened as one flat block, ``fsa``, whose top module is
``fsa_top``. It is built in ASAP7 for 1.125 GHz and holds about 97,000
synthesized standard cells and 20 SRAM macros in a die of 483.84 x
96.66 um. The long edges face north, towards the sync-link PHY, and south,
towards the waveform engines. Signals are routed on M1 to M7, and the power
grid reaches M9, where the block's supply pins lie. The block is not signed
off, and the open items are listed at the end of this chapter.

What the ports do is specified in the chapter "Interface", and how the block
is built in "Horsens-FSA specification". This chapter gives what the chip
needs to place, connect, time and test the block.

Pins
----

Every signal pin is placed by the floorplan and stays where it is through
the flow. Lane pins sit on the north edge above their lane's slice, in the
part of the edge that no SRAM occupies. Sample pins sit on the south edge
below their bank, and the clock, reset and status pins at the centre of the
south edge. Scan pins are split between the west and the east edge. Pins on
the north and south edges are on M5, and those on the west and east edges on
M4. Each pin is a 0.024 x 0.084 um shape that touches the die edge.

.. include:: pins.rst

The abstract obstructs M1 to M9 over the whole outline, apart from the pin
shapes, so no chip wire can cross the block. The chip joins the block's
supply only at the M9 pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk_core``
     - Chip PLL, 1.125 GHz
     - 888 ps
     - All core logic, the read side of every elastic buffer, 16 of the 20
       SRAMs.
   * - ``rclk0`` to ``rclk3``
     - Recovered by the PHY for each lane, 562.5 MHz within 200 ppm
     - 1777 ps
     - The input registers, the buffer's write side and the write-side
       synchronizers of lane K.
   * - ``clk_scan``
     - Tester, 200 MHz, scan shift only
     - 5000 ps
     - Every register, in the ``shift`` mode.

The five functional clocks are asynchronous to each other. The constraints
use no clock groups. Every crossing between them (the eight Gray pointer
buses, the restart-handshake flags and the reset inputs) carries
``set_max_delay -ignore_clock_latency`` of 800 ps and ``set_false_path
-hold``. Setup uncertainty is 25 ps on ``clk_core`` and ``clk_scan`` and
50 ps on the lane clocks, and hold uncertainty is 8 ps on every clock.

Each clock root has a clock mux (``fsa_clkmux``), an AO22 cell with an
inverter, which passes the functional clock while ``test_mode`` is low and
``clk_scan`` while it is high. The mux is not glitch-free, so ``test_mode``
must only change while the clocks on both of its inputs are stopped.

Port delays count from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The written constraints express this with
``-reference_pin`` on every port delay, naming the register clock pin nearest
that mean at both SS and FF. The timing models carry the same latency in
their arcs. The flow moves and pads the port registers of each clock towards
its mean, aiming at 25 ps, and the second table below gives what it reached.

The mean arrivals below were measured by ``make views`` on the final
database of run flow-f15a179 (the flow of release 1.1), with its extracted
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 12 17 17

   * - Clock
     - Mode
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``clk_core``
     - ``func``
     - 286.3 ps
     - 195.7 ps
   * - ``rclk0``
     - ``func``
     - 97.1 ps
     - 64.4 ps
   * - ``rclk1``
     - ``func``
     - 90.6 ps
     - 60.8 ps
   * - ``rclk2``
     - ``func``
     - 91.7 ps
     - 61.2 ps
   * - ``rclk3``
     - ``func``
     - 111.2 ps
     - 80.8 ps
   * - ``clk_scan``
     - ``shift``
     - 290.1 ps
     - 199.5 ps

The clock report of the same run (``make report_timing_own``) gives these
figures of the trees.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 38

   * - Clock
     - Mode
     - Latest register at SS
     - Skew at SS and FF
     - Port registers from the mean at SS and FF
   * - ``clk_core``
     - ``func``
     - 329.5 ps
     - 71.1 and 50.0 ps
     - 18.3 and 21.3 ps
   * - ``rclk0`` to ``rclk3``
     - ``func``
     - 92.4 to 115.4 ps
     - up to 17.5 and 18.7 ps
     - within 4.2 and 4.7 ps
   * - ``clk_scan``
     - ``shift``
     - 336.1 ps
     - 71.1 and 50.0 ps
     - 18.0 and 21.5 ps

Resets
------

Every reset input is active low, asserted asynchronously and released through
a synchronizer (``fsa_rst_sync``) in each domain that it reaches. A domain's
registers enter reset at the second rising edge of its clock after the input
falls, and leave it at the fourth edge after the input rises. The domain's
clock must therefore run while its reset is low and for four cycles after.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Domains
     - Seen at the ports when it is asserted alone
   * - ``rst_n``
     - ``clk_core``, and both sides of every elastic buffer
     - ``smp_valid`` and ``sts_valid`` go low, and every bank's correction
       returns to zero. Words on all four lanes are dropped until each
       buffer's restart handshake has completed. A partial configuration
       packet is discarded. The lane input registers keep running.
   * - ``laneK_rst_n``
     - ``rclkK``, and both sides of lane K's elastic buffer
     - Words on lane K are dropped, the lane leaves the deskew group and the
       group realigns without it. A bank that follows lane K holds its
       correction until the lane tracks again. For lane 0 a partial packet
       is discarded and counted in ``ERRORS.ABORTS``. Other lanes and banks
       run on.

The resets need no order. Each buffer's restart handshake lets its two sides
restart in either order and with pulses of any length, and no word written
before a reset is read after it. A lane accepts every word presented from
the 13th ``rclkK`` cycle after both ``rst_n`` and ``laneK_rst_n`` have risen,
unless its buffer is full. ``smp_valid[K]`` rises no earlier than 48 core
cycles after the core reset ends. At power-up all five resets should
be held low until every clock runs. Configuration travels on lane 0, so the
block can be configured only once ``rst_n`` and ``lane0_rst_n`` are both
released.

Port budgets
------------

A budget is the latest arrival at an input, or for an output the time before
the next clock edge by which it must be valid, counted from the mean arrival
of the port's clock at the registers. Every minimum is 0 ps. Every input is
driven by a ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF, which are the
block's assumptions and are replaced by the chip's own drivers and loads.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports in ``func``
     - Clock
     - Input
     - Output
     - Edge
   * - ``laneK_data``, ``laneK_ctl``
     - ``rclkK``
     - 710 ps
     -
     - north
   * - ``frame_tick``
     - ``clk_core``
     - 445 ps
     -
     - north
   * - ``smpK_i``, ``smpK_q``, ``smp_valid``
     - ``clk_core``
     -
     - 400 ps
     - south
   * - ``sts_data``, ``sts_valid``
     - ``clk_core``
     -
     - 450 ps
     - south
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - ``clk_core``
     - 445 ps
     - 400 ps
     - west and east
   * - ``scan_in[12+K]``, ``scan_out[12+K]``
     - ``rclkK``
     - 710 ps
     - 400 ps
     - west and east
   * - ``rst_n``, ``laneK_rst_n``
     - ``clk_core``, ``rclkK``
     - 0 ps, and 800 ps to every synchronizer
     -
     - south, north

In ``func``, ``test_mode``, ``scan_en`` and ``clk_scan`` are held at 0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports in ``shift``
     - Clock
     - Input
     - Output
     - Edge
   * - Every data input and ``scan_in``
     - ``clk_scan``
     - 1500 ps
     -
     - north, west and east
   * - Every output
     - ``clk_scan``
     -
     - 1500 ps
     - south, west and east
   * - ``rst_n``, ``laneK_rst_n``
     - ``clk_scan``
     - 0 ps, and 800 ps to every synchronizer
     -
     - south, north

In ``shift``, ``test_mode`` and ``scan_en`` are held at 1, and the
functional clocks stop at the clock muxes.

Scan
----

The block has 16 scan chains, stitched after placement by location. Chains 0
to 11 hold the ``clk_core`` registers and chains 12 to 15 those of lanes 0
to 3, so no chain crosses a clock domain and none needs a lockup latch.
At RTL freeze the core chains held 1,110 or 1,111 flops and the lane chains
80 each. The scan flop (SDFH) has only an inverted output, so a chain of odd
length inverts its data. No chain ends on a synchronizer's first stage, and
the first two flops of each reset synchronizer, which have an asynchronous
clear, are in no chain.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - Selects ``clk_scan`` at all five clock muxes. Static, low in
       functional use.
   * - ``scan_en``
     - Shift enable of every scan flop and test enable of every clock gate.
       Low in functional use.
   * - ``clk_scan``
     - Shift clock, held low in functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Chain K runs from ``scan_in[K]`` to ``scan_out[K]``. Chains 0 to 5,
       12 and 13 have their pins on the west edge, the others on the east
       edge.

Shift is the only test mode of the constraints. Capture also runs on
``clk_scan``, with ``scan_en`` low, and has no constraints of its own.
OpenSTA passes no clock edge through an ICG cell whose test enable is held
at 1, so a chip analysis in that tool leaves the registers behind a clock
gate untimed in ``shift`` unless ``scan_en`` is left free. The ``shift``
timing models are written with ``scan_en`` free for this reason.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power ring. Its
supply pins are the M9 straps of the grid, 45 for each net, 1.6 um wide at
a pitch of 10.8 um (table above). The grid below them has M1 and M2 rails,
M5 and M6 straps over the core and over the macros, and M7, M8 and M9
straps, as the specification gives them in its section "Floorplan".

Static IR drop is held within 3% on each rail, with 1.5 mW for each
``fakeram_256x64`` and ``fakeram7_128x64`` macro and 0.8 mW for each
``fakeregfile_32x46``, 27.2 mW for the 20 macros. In run flow-f15a179,
sign-off measured 144.3 mW for the block at TT on the workload (146.4 mW in
release 1.0), and a drop of 1.57% on ``VDD`` and 1.83% on ``VSS`` with every
M9 strap as an ideal source.
The chip's own drop up to the M9 pins adds to these figures, so the limit
must be shared between the chip grid and the block.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/fsa/views``, with a list of what it holds (``fsa_views.txt``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``fsa.gds``
     - Layout, top cell ``fsa_top``, the kit's cell layouts merged. The SRAM
       cells are empty, because the kit has no layout for them.
   * - ``fsa.lef``
     - Abstract (``write_abstract_lef -bloat_occupied_layers``).
   * - ``fsa.v``
     - Netlist of the final database.
   * - ``fsa.spef``
     - Parasitics of the final layout. The flow extracts once with one rule
       set, so the same file serves SS and FF.
   * - ``fsa_func.sdc``, ``fsa_shift.sdc``
     - Constraints of each mode, written by the tool after the clock trees
       are built. Every object is named and every port delay carries its
       reference pin, so they read without any script. Times are in ps and
       loads in fF, the units of the kit's cell libraries, which must be read
       before the SRAM libraries.
   * - ``fsa_func_SS.lib``, ``fsa_func_FF.lib``, ``fsa_shift_SS.lib``,
       ``fsa_shift_FF.lib``
     - Timing models (``write_timing_model``), each written in a session of
       its own with one corner loaded, because with both loaded the tool
       gives the FF model the SS clock-to-output. They are written from the
       mode's constraints without the port driving cell, which the tool
       would otherwise count into every arc. The models list ``VDD`` and ``VSS``
       as plain input pins without arcs.

The timing models hold the block's clock latency in their arcs only when the
chip's clocks are propagated. With an ideal clock, OpenSTA leaves the latency
out of the clock-to-output arcs, so a chip analysis must propagate its
clocks.

``make check_views`` reads every view back once, in sessions that load none
of the flow's scripts, and fails if any is missing or unreadable. OpenROAD
reads the kit's technology and cell LEF with the block's abstract, each
timing model, and a wrapper that instantiates ``fsa_top``. The checks hold
every signal pin to its edge and layer and the supply pins to M9, compare
the pins of the abstract and of each model, and look for the arcs that each
mode must have. The netlist is linked against the kit's SS libraries, each
mode's constraints are read on it with no warning allowed, and the SPEF must
be read without a warning and annotate every loaded net. KLayout checks the
GDS for its top cell, its outline against the abstract, and shapes on M1 to
M9 and V1 to V8. The record "Views read back" gives the tool's lines.

The three SRAM macros have a typical timing view only (0.7 V, 25 C), which
the flow and sign-off use at SS and FF with a cell derate of 10%, and no
layout. Figures that rest on them are estimates. These are setup and hold on
paths into and out of the SRAMs, the block's power and the IR drop. A
simulation of the netlist needs the functional models of the three macros
in ``sim/``, because the kit's model of ``fakeram7_128x64`` is an empty
black box.

Open items
----------

Release 1.0 (run flow-6f29234) ended ``SIGNOFF PASS`` in both modes and
was released with nothing pending; its setup at SS had 0.7 ps of margin.
Release 1.1 (run flow-7bdfe99, commit 7bdfe99, whose figures equal those
of run flow-f15a179) ended ``SIGNOFF PASS`` under ``--release`` with +11.8 ps of
setup at SS and +2.3 ps of hold at FF in both modes, so a chip that adds
load or noise to the block's internal paths has about 12 ps of setup and
2 ps of hold to spend on them. The views of run flow-6f29234 were read back
by ``make check_views`` with every step passing (record "Views read back"),
and those of runs flow-f15a179 and flow-7bdfe99 as well (8 of 8 steps). ``signoff/pending``
keeps one row of the project's own, ``clock_aims``, since
``clk_scan`` insertion (336.1 ps) and the skew of both core clocks
(71.1 ps) miss closure's aims of 330 and 70 ps while meeting the targets.
The incremental detailed route after a change to the routed database does
not converge at this size, so a routed hold step that had to add buffers
would stop (release 1.1's database did not need it, and release 1.2's ECO
routes the whole block again instead).

Release 1.2, which changes the deskew rule after a realignment
(specification, Release 1.2), is made as an ECO on release 1.1's routed
database and is not yet signed off. Until it is, the views to integrate
are release 1.1's. Its ports, pins, outline, clock trees and every placed
cell of release 1.1 stay as they are (the ``[frozen]`` table of
``signoff/fsa_eco.toml``), so its views will differ from release 1.1's in
the function of the deskew rule, in timing and in the wiring of the
rerouted nets.
