Release 2.0: four RTL defects and their corrections
===================================================

Four defects of the RTL at 271d6bf were shown at the ports of ``fsa_top``
with legal input: a misplaced frame marker made its lane overflow, an
acquisition searched a window against a SEED written after its capture, the
loop settled too slowly at lags 508 to 510, and after a lag step the loop
could rest several codes away for good. The corrections went into
one change of the RTL (441bc59, with the deskew's timing restructured in
c58bf5b and b28c48e) so that the block is laid out and signed off once. Each
has a test in the recovery bench ``tb/fsa_recovery_tb.sv``, which fails on
271d6bf and passes after the change (Verilator, ``+verilator+seed+1``):

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - On 271d6bf
     - After the change (441bc59)
   * - ``marker_error``
     - ``BENCH FAIL LANE_STS_2 reads 0x01001aca, an overflow, after the extra
       marker at word 114 of frame 23 on lane 2 (FRAME_LEN 128)``
     - pass, 89,804 cycles; worst rejoin 499 of 544 cycles at FRAME_LEN 128,
       187 of 224 at 48
   * - ``replay_seed``
     - ``BENCH FAIL LAG_3 reads 0x80004789 (estimate 18313, lag 286.14), lane
       3 sends lag 455 (estimate 29120)``
     - pass, 150,120 cycles
   * - ``settle_far``
     - ``BENCH FAIL DELAY_0 reads 8191 (integrator 1659), 31 codes from 8160,
       50194 cycles after the first valid estimate of lane 0 at lag 510``
     - pass; lags 508 to 510 settle 5,100 to 6,400 cycles after the first
       valid estimate
   * - ``lag_step``
     - ``BENCH FAIL DELAY_0 reads 6396 (integrator -6), 4 codes from 6400, 60
       windows after lag 404 steps to 400``
     - pass; every step within one code in 10 to 27 windows

The marker and seed runs failed on 271d6bf with every seed tried (1 to 8) and
passed after the change with seeds 1 to 12 and 1 to 11.

Deskew after a misplaced marker
-------------------------------

With every lane showing ``FRAME`` and the smallest fill at most 16, the group
was taken whatever the spread of the fills. A lane that waited at an extra
marker was taken 18 entries ahead of the others and overflowed while the
group waited for the smallest fill to reach 16. A lane whose fill is now more
than 13 above the smallest holds an older marker: it drops it and hunts for
the next one while the others wait. The bound is 8 words of skew, 4 of wander
and one of pointer synchronization, and a marker taken within it leaves the
earliest lane at most 29 entries when the group resumes.

The first form compared each fill with the smallest fill plus 13. Placed at
833 ps (run flow-441bc59, stopped after placement) it left the slot decision
140.6 ps short, with 9 failing endpoints, all in ``u_deskew`` (``pop``,
``take``, ``aligned``), and every other endpoint passing:

.. code-block:: text

   Startpoint: u_lane3/running_reg
   Endpoint: u_deskew/pop[3]_reg
     ... u_deskew/_882_/Y (BUFx10_ASAP7_75t_SL)       825.1
     u_deskew/pop[3]_reg/D (SDFHx1_ASAP7_75t_L)       894.6   data arrival time
                                                      754.0   data required time
                                                     -140.6   slack (VIOLATED)

Comparing every pair of lanes (c58bf5b, the same function) brought it to
-20.3 ps at placement (run flow-c58bf5b, stopped after placement), still from
``u_lane3/running_reg`` across the block and back. The decision now reads the
registered group (b28c48e), which equals the group in every cycle but that of
a change, when the change branch decides. ``tests/cases/prove_mutant.sh``
proved the registered form equal to c58bf5b's at every output of
``fsa_deskew`` (PDR, 1 s).

Acquisition replay seed
-----------------------

Each replay pass restarted the sequence generator from the live ``SEED``, so
a window captured before a SEED write was searched against the new sequence.
At THRESH 17 the wrong search could pass and move the bank. Each history SRAM
now keeps the seed of its window, written at the window's ``FRAME`` word
beside its length, and the generator takes it during that window's replays
(62 flops in each correlator, without reset, since a seed is read only while
its buffer is full).

Loop filter
-----------

The integrator added ``err >>> KI``, zero for every error from 0 to
``2^KI - 1``, so with ``I = -(err >>> KP)`` such errors were resting points,
and the correction clamped at 32767 while the integrator kept what it had
wound up. The corrected loop takes off the integrator what the clamp removed
from the step, and gives a positive error of 3 or more an integral term of at
least 1. It rests only 0 to 2 units below the estimate.

The integral term's rule was chosen on the locked bench, each candidate
changed in the RTL and the model together (``signoff run signoff/fsa.toml
--only bench``, or the same Verilator build of the twelve runs):

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Integral term, with the clamp correction
     - Run
     - Locked bench
   * - rounded up for every positive error
     - fn29
     - 19 of 20: ``seed_change``, ``banks do not settle`` (cycle 45527)
   * - the same, errors of -1 to +1 counted as zero
     - fn29b
     - 18 of 20: ``steady_step`` reads integrator -1 against 0 (bank 2,
       cycle 17120), ``delay_ramp`` 1 against 0 (bank 0)
   * - rounded up, and errors of -1 to +1 hold the correction and clear
       the integrator
     - fn29c
     - 19 of 20: ``steady_step``, ``banks do not settle`` (cycle 42625)
   * - at least 1 for errors of 2 or more
     - fn29d
     - 19 of 20: ``steady_step`` as in fn29b
   * - errors of 0 and 1 hold and clear
     - var-G01
     - ``steady_step``, ``banks do not settle``
   * - at least 1 for errors of 2 or more, or of 1 with a negative
       integrator
     - var-th2n
     - ``seed_change``, ``banks do not settle``
   * - at least 1 for errors of 3 or more
     - fn29e, var-th3
     - 20 of 20

The failures are of the bench's inference, not of the samples. The bench
follows each bank's loop state from its samples and, at a rest, from the
lane's last acquired estimate. ``seed_change`` runs with KP 0 and KI 15, and
there lanes 1 and 3 each give two estimates one unit apart (7704 and 7705,
21160 and 21161). Bank 3 rested at 21161 while the bench's last estimate was
21160, and a loop that rests only at a zero error cannot rest under both. In ``steady_step`` bank 2 came to rest three updates
after its last visible delay change (22415, -1 to 22414, 0), one more than the
bench waits before it reads ``DELAY_2``. With the hold window bank 3 ended on
delay word 4800 from 4801, whose coefficients are equal, so the bench kept
4801 and waited for a change that it could not see. Monitors on
``fsa_loop_bank`` showed the RTL equal to the model in every update. With a
minimum of 1 from an error of 3 the bank comes to rest as the released loop
did, and a rest 2 units below an estimate that is 1 modulo 4 leaves the delay
word 1.25 codes below ``E/4`` (specification, Loop controller).

A rest 2 units below an estimate that is 1 modulo 4 leaves the truncated
delay word 1.25 codes below ``E/4``, outside the specification's settled
band, and at KP 1 and KI 4 most such estimates rest there (review R6-1).
Rounding the delay word to ``(C + 2) >> 2`` keeps every rest within one code,
but ``steady_step`` of the locked bench then failed (run fn_round, 19 of 20,
``banks do not settle``, cycle 42625), and by then the layout of b28c48e was
in detailed routing. It stays open.

The wrap bench's plan (``tb/fsa_wrap_tb.sv``) assumed that one update at KP 0
and KI 15 reaches its delay word and rests there. A step now takes up to two
more updates on the same word, and the plan allows them. It still prints 11
``BENCH FAIL`` lines on ``tests/cases/interp_coef_register.patch``.

Layout of the corrected RTL, run flow-b28c48e
---------------------------------------------

``make final views`` on 10 threads, from a build emptied by the change of
machine, with every stage at b28c48e's RTL, flow and constraints (started at
36ae6f9, whose tree is b28c48e's). Setup at 833 ps in ``func`` at SS, hold
at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Failing
     - Hold FF (ps)
     - Other
   * - placement (placement parasitics, ideal clocks)
     - +0.4
     - 0
     - not timed
     - 92,940 synthesized cells, 12,444.4 um2 before the scan swap
   * - tree
     - -3.0
     - 9
     - not reported
     - hold SS +23.1 ps
   * - global route
     - +1.0
     - 0
     - +6.1
     - no overflow on any layer, 802,162 um
   * - detailed route (the hold step's extraction)
     - +0.6
     - 0
     - +3.3
     - 0 violations after 7 iterations (27,105, 3,042, 1,643, 40, 2, 2, 0),
       636,960 um, 1 h 57 min, 37.0 GB peak

``release-2.0-route-units-flow-b28c48e.png`` is the routed database by unit
(``flow/lib/image.tcl`` on ``5_2_route.odb``, wires hidden): the lane slices
in green, yellow, cyan and pink, the loop, configuration, sequencing and
deskew logic in orange, and the upper levels of the clock trunk in blue.

ECO stage, finishing and sign-off of run flow-b28c48e
-----------------------------------------------------

The first attempt at the hold step (at b28c48e) was stopped in the shift
session: 14 threshold-voltage swaps and one hold buffer
(``u_lane3/buffer_wdata[34]_reg/SI``, fed by ``scan_in[15]``, -8.2 ps at FF
before the swaps and -4.3 ps after) left 2 nets to route, and the router's
own iterations swept the whole die, with 1,010 markers at 80% of the first
iteration and 37 GB, among wires that it holds fixed (the cause found for
release 1.2's ECO). From 4208b59 the shift session routes in passes of the
router's first iteration and counts only markers that name its own nets and
cells. The pass took 2,342 s on 10 threads and left 1,261 markers, none of
them the step's own, and no net without a wire (``eco_hold_shift.txt``).

The clock step then retuned the lane scan branches on the new extraction.
Lane 3's retune (``scan_delay_lane34101`` to SLVT) took two Gray-pointer
synchronizer hops, ``u_lane3/u_write.write_gray[0]`` and ``[4]`` to their
first stages, from +0.04 and +0.39 ps to -0.8 and -0.5 ps at FF in
``shift``, and the step's own check stopped the flow. From 67df7ab a retune
that takes shift hold below zero is taken back, which the rerun did for lane
3. The setup step made 8 swaps, from +0.6 to +11.6 ps at SS at 833 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``fsa`` (1.125 GHz), ``--record`` at 67df7ab
     - ``SIGNOFF PASS``, 28 passed, 6 do not apply
   * - ``fsa``, ``--release`` at 36fd812, same database
     - ``SIGNOFF PASS``, 29 passed (``record`` 18 of 18), 5 do not apply
   * - ``fsa_1200`` (1.2 GHz), ``--record`` in ``make signoff``
     - ``SIGNOFF FAIL``: 26 passed; ``power`` and ``ir`` fail because the
       workload runs ``clk_core`` at 888 ps against the mode's 833 ps
   * - setup at SS
     - +66.6 ps at 888 ps, +11.6 ps at 833 ps (``func``); +635.1 ps (``shift``)
   * - hold
     - FF +0.04 ps (``shift``), +3.3 ps (``func``); SS +5.2 and +14.8 ps
   * - power at TT, IR drop
     - 144.02 mW; 1.82%
   * - placed cells, cell area, wire
     - 99,803; 14,566.2 um2; 636,962 um
   * - hold buffers
     - 2,753 before the hold step, 1 in it
   * - own checks
     - ``check_xprop``, ``check_floorplan``, ``report_vt_mix`` (10.2% SLVT),
       ``check_scan`` and ``check_views`` (10 of 10) pass;
       ``report_timing_own`` fails on ``clk_scan``'s port registers at SS in
       ``shift``, 32.0 ps from the mean against the plan's 25 ps and the
       30 ps floor (``signoff/pending``, ``clock_port_spread``)

In ``make signoff`` the two sign-off runs and the own checks ran side by
side, and the kernel stopped the ``fsa`` run for want of memory (48 GB)
after its ``crossings`` check. It was run again alone on the same database,
and from 7e4aa67 ``make signoff`` runs the 1.2 GHz grade after the rest.
