Release 2.1: marker phase and rounded delay word
================================================

Two defects of the RTL at 680cce0 were shown at the ports of ``fsa_top``
with legal input, each a case that release 2.0's corrections of the same
causes left. A marker moved or added 8 to 13 words before the next true one
was taken with that spread, and 4 skips on the other lanes in the next frame
then overflowed its lane. The loop rested with the delay word 1.25 codes
below ``E/4`` for estimates of 1 modulo 4. Both corrections went into one
change of the RTL (2f59bca, 08646ff and 51573cc), laid out again from an
empty build (run flow-51573cc). Each has a test in the recovery bench that
fails on 680cce0 and passes on 51573cc (Verilator, ``+verilator+seed+1``):

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - On 680cce0
     - On 51573cc
   * - ``marker_skips``
     - ``BENCH FAIL 2 status reads get no result after the marker moved at
       word 116 of frame 9 on lane 0 (FRAME_LEN 128), 4 skips after word 6
       of frame 10 on the other lanes, ERRORS 0x00000000 -> 0x02020001``
     - pass, 41 cases, 74,928 cycles; worst rejoin 243 of 552 cycles at
       ``FRAME_LEN`` 128, 93 of 232 at 48
   * - ``rest_band``
     - ``BENCH FAIL DELAY_0 reads 5255 (integrator -1), -1.25 codes from L/4
       = 5256.25, 50194 cycles after the first valid estimate of lane 0 at
       true lag 21025``
     - pass, 103,214 cycles; banks settled 9,222 to 11,270 cycles after the
       first valid estimate, ``4D - L`` of -1 units while steady and while
       the estimates alternate

``marker_skips`` also failed on 680cce0 with the reported case left out, on
12 of 12 seeds, and passed on 51573cc with seeds 1 to 30; ``rest_band``
passed with seeds 1 to 7. ``marker_error``, ``replay_seed``, ``settle_far``
and ``lag_step`` pass on 51573cc, and so do the locked bench's twelve runs
(``signoff run signoff/fsa.toml --only bench``, 20 of 20 items).

Marker phase
------------

The spread rule of release 2.0 takes every set of markers whose fills lie
within 13 entries: 8 words of skew, 4 of wander and one of pointer
synchronization. That is the whole margin, so a moved or extra marker within
13 entries of the true one, which the fills cannot tell from legal skew,
left its lane up to 12 entries too high, and the wander that may follow
overflowed it before the next marker check. With exact clocks and no skew
the take came at fills 15, 3, 3, 3, and the check failed with lane 0 at 32
entries.

Two rules that act on the fills alone were tried first, in scratch builds,
and dropped. Aligning again when an aligned lane reaches the early level of
30 kept the lane from overflowing, but the paused lanes of the locked
bench's ``test=overflow`` then no longer made lane 0 overflow (``ERRORS
reads 0x01000000 after the overflow``), and with skew 0, 8, 8, 8 and 4
skips on lanes 1 to 3 it realigned in 3 of 10 rounds with no bad marker. Reading on while every lane has a word and
one is at 30 failed the same test's case with skew (``lane 1 does not
overflow``).

The lanes' read sides now keep their marker phase (08646ff): a count of words
since the last marker in phase, modulo ``FRAME_LEN``, and a count since the
last ``FRAME`` of any kind. A ``FRAME`` at neither is stray, a hunting lane
reads past it, and the alignment decision waits only on markers in phase.
The first form took its phase from the first marker after a reset, and the
restart bench then failed (``lane 2 drops the word of cycle 13 after
lane2_rst_n rises``): it probes with single markers that never come
``FRAME_LEN`` words apart. A lane now locks only once two markers come
exactly ``FRAME_LEN`` words apart, and two missed markers unlock it
(51573cc); an unlocked lane takes every marker, as before. With the lock
the moved marker's episode costs one realignment and the take comes at
fills 3, 3, 3, 3.

The spread rule still serves an unlocked lane, and ``stale_unlocked`` tests
it: two lost markers unlock the lane, and the moved marker that follows,
14 to 17 entries above a lane 8 words late, must be dropped (with the rule
disabled: ``lane 0 is back in the group 266 cycles after it left, limit
224``). ``lost_marker`` shows that one lost marker keeps the lane locked
(with the unlock after one miss: ``2 status reads get no result after the
extra marker at word 116 of frame 10 on lane 0``). Both were written for the
two mutants that survived every bench after the change, and each fails with
its own mutant, made by hand in the RTL, only. Sign-off's mutant run (CI dry
run of dbe9270) now catches mutant 1, but mutant 103 (``missed`` inverted in
lane 3) still survives it, and the difference from the hand-made form has
not been found.

Markers before the lock
-----------------------

The lock of 51573cc left the same cause wherever a lane was not locked. An
unlocked lane took every ``FRAME`` as in phase, so after a reset, a lane
reset, a ``FRAME_LEN`` change, a sequence gap or a second missed marker a
moved or extra marker 8 to 13 words early was taken with that spread, and 4
skips on the other lanes then overflowed the lane. The count since the last
``FRAME`` also started at 0, so a ``FRAME`` exactly ``FRAME_LEN`` words after
the lane started locked it, moved or not.

Since b7062d3 a ``FRAME`` is in phase only when it follows the previous
``FRAME`` by exactly ``FRAME_LEN`` words, or when a locked lane's frame
position expects it. The count since the last ``FRAME`` starts saturated
after a reset and after a sequence gap, and a ``FRAME`` that carries a gap
is stray. Alignment after a reset, a lane reset or a gap therefore takes one
frame more, and the interface's rejoin bound grows by one frame to
``2 * (3 * FRAME_LEN + 8 + n) + 16`` cycles. The restart bench probed the
first written word with a single ``FRAME``, which is now never in phase; its
probe now sends two, ``FRAME_LEN`` words apart, with the same checks.
``stale_unlocked`` failed the old bound (``lane 0 is back in the group 282
cycles after it left, limit 224``) and passes the new one (283 of 320).

Five new runs of the recovery bench, one for each window, put a moved or an
extra marker 8 to 13 words early in the first or second frame after the
event, on each lane, with 4 skips on the other lanes in the next frame; 8
cases with exact clocks and 4 with skew and ppm (12 and 4 for the gap).
``lost_marker`` now checks at which marker the group is taken again: one
lost marker keeps the lane locked, so the take must come at the first true
marker after the stray one, and two lost markers a frame later. It fails
with lane 3's ``missed`` flag alone inverted (mutant 103), stuck at 1 or
stuck at 0, in a scratch copy of the RTL. No run failed with the stale rule
disabled until ``stale_overflow``, in which a lane overflows while its next
marker in phase is still in the buffer. Verilator, ``+verilator+seed+1``,
one core:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - On df49cd8
     - On 02ce086
   * - ``unlocked_lane_reset``
     - ``LANE_STS_3 reads 0x00001a99, an overflow, after the extra marker at
       word 117 of frame 37 on lane 3 (FRAME_LEN 128), frame 1 after a lane
       reset``
     - pass, 12 cases, worst rejoin 317 of 808 cycles, 2.2 s
   * - ``unlocked_core_reset``
     - ``LANE_STS_3 reads 0x00000fe9, an overflow``, the same marker, frame 1
       after a core reset
     - pass, worst rejoin 417 of 808, 1.7 s
   * - ``unlocked_frame_len``
     - ``LANE_STS_3 reads 0x040023ba, an overflow``, the same marker, frame 1
       after a ``FRAME_LEN`` change
     - pass, worst rejoin 330 of 856, 1.7 s
   * - ``unlocked_gap``
     - ``2 status reads get no result after the marker moved at word 118 of
       frame 86 on lane 0 (FRAME_LEN 128), frame 1 after a sequence gap``,
       ``ERRORS 0x10090000 -> 0x120a0001``
     - pass, 16 cases, worst rejoin 299 of 808, 2.1 s
   * - ``unlocked_missed``
     - ``ERRORS reads 0x02000000 after the marker moved at word 120 of frame
       10 on lane 0 (FRAME_LEN 128) after 1 lost marker(s) ... and not 1
       realignment(s) more``
     - pass, worst rejoin 314 of 808, 2.5 s
   * - ``lost_marker``
     - ``ERRORS reads 0x05000000 after the marker moved at word 119 of frame
       27 on lane 2 (FRAME_LEN 128) after 1 lost marker(s) ... and not 1
       realignment(s) more``
     - pass, every take at the due frame, worst rejoin 188 of 328 at
       ``FRAME_LEN`` 48, 1.6 s
   * - ``stale_overflow``
     - pass (the stale rule is the same); with ``stale`` held at 0:
       ``ERRORS reads 0x02010000 after the extra marker at word 41 of frame
       15 on lane 1 ... and not 1 realignment(s) more``
     - pass, worst rejoin 169 of 384, 0.2 s

The rejoin is timed from the misplaced marker. After a reset the lane has
left the group at the reset, and timed from there it came back within 1,089
cycles (lane reset), 1,185 (core reset) and 1,275 (two lost markers); the
interface gives no bound for a rejoin after a reset. Under the new rule
``stale_unlocked``'s moved marker is read past, so it no longer reaches the
spread rule, which ``stale_overflow`` now covers. The fourteen recovery runs
take about 45 s together, over the 40 s that sign-off asks of all bench runs
together.

Rounded delay word
------------------

The loop rests with the correction 0 to 2 units below the estimate, and the
truncated delay word ``C >> 2`` left a rest 2 units below an estimate of 1
modulo 4 at 1.25 codes below ``E/4``. The delay word is now ``(C + 2) >> 2``,
saturated at 8191 because the two largest corrections would round to 8192,
to the transport and to ``DELAY_K``, with the model's delay word the same
(2f59bca). Every rest then lies within 0.75 codes of ``E/4``. The locked
bench's rest test, renewed for this change, passes.

Layout of the corrected RTL, run flow-51573cc
---------------------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record RUN=51573cc`` from an empty
build with the RTL, flow and constraints of 51573cc, on 12 threads with
short bench runs and one CI dry run beside it. The flow builds at 833 ps, so
the slacks below are at 833 ps; the customer's grade runs ``clk_core`` at
888 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - flow-51573cc
     - flow-b28c48e (release 2.0)
   * - Floorplan
     - 93,939 instances, starting utilization 51.5%
     - 92,980, 51.2%
   * - Placement, setup at SS (ideal clocks)
     - +0.6 ps, no failing endpoint
     - +0.4 ps
   * - Clock trees, ``func`` at SS and FF
     - setup -1.0 ps (6 endpoints), hold +0.1 ps at FF
     - setup -3.0 ps (9 endpoints)
   * - Global route
     - overflow 0, 818,663 um; setup -22.3 ps at SS (one endpoint, the
       enable of ``u_corr0.u_prbs.u_gate``), hold +24.6 ps SS and +8.7 ps FF
     - overflow 0, 802,162 um; setup +1.0 ps
   * - Detailed route
     - 0 violations after 7 iterations (27,146 after the first), 653,921 um,
       2 h 9 min, peak 39.0 GB
     - 0 after 7 (27,105 after the first), 1 h 57 min on 10 threads
   * - Routed extraction, ``func``
     - setup -11.6 ps at SS, hold +19.7 ps SS and +2.5 ps FF; the hold
       step's ``func`` session changed nothing
     - hold step of the same form
   * - Hold step, ``shift``
     - 13 threshold-voltage swaps and 6 hold buffers in lane 3's chain
       (worst -8.4 ps at ``u_lane3/u_read_gray_sync.stage1[3]_reg/D``
       before); the router pass stopped at 70% of its first iteration,
       after 23.5 minutes at 40.0 GB, with ``DRT-1231``
     - 14 swaps and 1 buffer; one pass of 39 minutes, no marker of its own

The one setup miss at 833 ps is a clock-gating check: the enable path of the
PRBS generator's clock gate in correlator 0 starts at a leaf at 364.7 ps and
ends at the gate's clock pin at 200.7 ps, early in the tree, so it has 164
ps less than a flop-to-flop path. At the customer's 888 ps it has about
+33 ps.

The hold step's router pass ended the run:

.. code-block:: text

       Completing 70% with 858 violations.
       elapsed time = 00:23:31, memory = 39989.41 (MB).
   [ERROR DRT-1231] Pin u_lane3/buffer_wdata\[37\]_reg/SE does not have access point
   Error: eco_hold.tcl, 243 DRT-1231

The pin is the scan enable of a lane 3 flop near the six new buffers and the
swapped cells. Whether a buffer's legalized place or a swapped master left
it without an access point has not been examined, since the session's
report is written only at its end. The clock and setup steps, finishing,
views and sign-off have not run.

The pin belongs to ``net1441``, a scan-enable branch that the step did not
touch. The flop was not swapped, its master has 14,246 routed instances with
stored access points, and the nearest hold buffer stood 5.2 um away. A
scratch run of the same session stopped at the same pin after 37 minutes on
6 threads. Removing that net's wires and calling the router again in the
same session finished the pass in 9 seconds with 3 markers of its own, but
the call kept the stopped state and had not rewired the net. The hold step
therefore routes in sessions of its own since 62d67d3: the shift session
writes ``5_3_eco_hold_unrouted.odb``, a router session routes the touched
nets, and a pass that stops with ``DRT-1231`` lists the named pins' nets and
ends the session; make starts up to three sessions, each giving the listed
nets new guides first.

Layout of the corrected RTL, run flow-b7062d3
---------------------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record RUN=b7062d3`` from an empty
build with the RTL of b7062d3. Synthesis to detailed routing ran with the
flow of b7062d3. Make was then restarted with the flow of 62d67d3, whose hold
step differs only in the router sessions, and went on from the routed
database. The slacks are at 833 ps up to the final database.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - flow-b7062d3
     - flow-51573cc
   * - Floorplan
     - 93,956 instances, starting utilization 51.5%
     - 93,939, 51.5%
   * - Placement, setup at SS (ideal clocks)
     - +0.6 ps
     - +0.6 ps
   * - Clock trees, ``func``
     - setup -0.4 ps (4 endpoints), hold +0.4 ps at FF
     - setup -1.0 ps (6 endpoints), hold +0.1 ps at FF
   * - Global route
     - overflow 0, 815,494 um; setup +1.9 ps, hold +25.0 ps SS and +3.5 ps
       FF
     - overflow 0, 818,663 um; setup -22.3 ps
   * - Detailed route
     - 0 violations after 7 iterations (27,365 after the first), 1 h 53 min
       on 12 threads after a 9-minute pause at the start
     - 0 after 7 (27,146 after the first), 2 h 9 min
   * - Hold step
     - ``func``: 1 swap; ``shift``: 3 swaps; no buffer, no router session
       needed (``Nets routed: 0``)
     - stopped with ``DRT-1231``
   * - Setup swaps
     - +2.3 to +15.6 ps at SS (2 swaps); SLVT 10.4% of cells
     - not reached
   * - Final, flow's own extraction
     - setup +15.6 ps SS, hold +10.6 ps SS and +0.2 ps FF
     - not reached

Sign-off at 1.125 GHz, ``signoff run signoff/fsa.toml --record`` in the same
``make signoff``:

.. code-block:: text

   SIGNOFF PASS fsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +70.6 ps (``func``) and +633.8 ps (``shift``) at SS, hold
+1.0 ps and +1.1 ps at FF, IR drop 1.82% and power 144.56 mW. The own checks
passed 6 of 7. ``make report_timing_own`` failed its clock report:

.. code-block:: text

   clk_core   13947   287.0   310.2   350.4   63.4    20    291.8    355.7   173   40.2 over  over   FAIL insertion over 350 ps, port registers over 30 ps
   clk_scan   14283   296.4   319.9   359.8   63.4    24    301.2    365.2   323   39.9 over  over   FAIL insertion over 350 ps, port registers over 30 ps

Both figures come from one leaf. Its latest register,
``u_interp0/history[0][66]_reg``, and the register of ``scan_out[0]`` sit on
``clkbuf_leaf_24_clk_regs`` (55.0 ps), which hangs behind
``max_length4391`` (39.0 ps), one of the two buffers that the tree step's
clock-net repair put on long wires. Release 2.0 had the same two
long-wire buffers and met both limits (343.4 ps and 32.0 ps), so the
placement of this run put that leaf at the end of a long wire. Every clock
cell on the path is already at SLVT, so the clock step's same-width swaps
had nothing to offer. The next layout needs that leaf kept off the long
wire, for example a tree stage that splits the leaf or lets the repair
buffer drive fewer levels. That is open work, listed as
``clock_insertion`` and ``clock_port_spread`` in ``signoff/pending``.

The 1.2 GHz grade on the same database, ``signoff run signoff/fsa_1200.toml
--record`` after it:

.. code-block:: text

   SIGNOFF FAIL fsa_1200 (not signed off): 25 passed; failed: clocks; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail port_skew/func/FF/clk_core: 0.041993 ns (at most 0.04165), u_interp0/history[0][291]_reg/CLK at 0.2538, mean 0.2118; 1 of 173 port registers over

Setup and hold pass at 833 ps (``slack`` 42 of 42). The failing register is
the same one, and ``power`` and ``ir`` stay open as in release 2.0.

