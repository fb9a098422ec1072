Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and worked from the requirements and the plan alone. A second review of
the plan followed, and the specification added findings of its own while the
plan was made precise. Each row gives the failing case, its severity, the fix,
and the test or run that covers it. Bench runs are named by their plusargs.
A row whose covering check misses its target stays open, and the miss is
listed in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The loop filtered the lag against the fixed local frame. A steady lag
       was measured again after every slew, so the integrator ran away.
     - high
     - Each bank keeps its applied correction, and the filter works on the lag
       minus that correction.
     - ``test=steady_step``: a steady lag settles and stops moving, then a lag
       step settles again.
   * - DR-02
     - The six fraction steps compared the same two sums, so the result was
       only a sign.
     - high
     - A restoring division of the adjacent-sum difference, one step a cycle.
       The divisor was changed again (SR-01).
     - ``test=fraction_sweep``: fractions from -0.5 to 0.5 lag.
   * - DR-03
     - Replay met the live sequence at the wrong position and rate, and no
       pass had its lag offset.
     - high
     - Each correlator has its own generator. Each pass starts it from the
       window's restart state, advanced to the pass's base.
     - ``test=search_ends``: lags 1 and 510.
   * - DR-04
     - Skips at shared positions and a half-full rule undid deskew, and the
       early lane's buffer overflowed near 20,000 cycles.
     - high
     - Each lane carries its own skips, removed on the read side. The group
       reads in lockstep against a fill target, with a dead band of two.
     - ``test=workload``: +200 and -200 ppm lanes with 8 words of skew, no
       realignment after settling.
   * - DR-05
     - A skip deletion moved the lane one word against a time-stepped
       sequence, outside the tracking lags.
     - high
     - The generator steps with marker words only, and the lag is carried in
       the marker bits (SR-02).
     - ``test=workload``: skips fall inside windows at both ppm extremes
       without loss of lock.
   * - DR-06
     - The code wrapped one or two cycles before the whole-sample step reached
       the samples.
     - high
     - One delay word, whose two parts take effect on the same output sample.
     - ``test=delay_ramp``: a delay ramp through several wraps on a tone.
   * - DR-07
     - A lane 0 reset inside a write packet left the parser waiting, and the
       next word was written to a register.
     - high
     - The parser returns to idle and drops the packet. Writes commit after
       the last word. Parity errors and sequence gaps abort.
     - ``test=lane_reset`` and ``test=registers``.
   * - DR-08
     - Registers behind a clock gate never took their synchronous reset.
     - high
     - A gate's enable is its group's enable or its domain's reset.
     - ``make check_xprop``, a four-state Icarus run of the whole design
       through three resets. Icarus takes the else branch of an ``if`` on an
       unknown condition, so a unit can hide an unknown enable, and the run
       is too short to reach tracking.
   * - DR-09
     - Only the Gray buses had a bound, and the reset inputs were
       unconstrained.
     - high
     - No clock groups. Every crossing and reset input has a bounded maximum
       delay and a false hold path, each with its comment and crossing entry.
     - ``signoff run --early`` in CI, and the crossings check of the whole
       sign-off run on the routed netlist (run flow-6f29234).
   * - DR-10
     - The kit has no mux cell, and the don't-use list bars scan and gate
       cells.
     - medium
     - ``fsa_clkmux`` is an AO22 and an inverter. The flow lifts the bar for
       scan flops and clock gates alone.
     - First synthesis links both. ``make check_scan`` shifts every chain of
       the stitched and the routed database.
   * - DR-11
     - An LVT tree behind the root mux and a gate came to about 360 ps of
       insertion.
     - high
     - SLVT tree cells, M5 wire parasitics, gate stages counted.
     - ``make report_timing_own``, the clock report per clock, mode and
       corner (run flow-6f29234, every clock within its targets).
   * - DR-12
     - One loop controller took four window ends in turn, and the ledger left
       out two transports.
     - high
     - Peak search and fraction sit in each correlator, and the ledger counts
       every transport.
     - Loop-latency assertion in ``fsa_top``, active in every bench run.
   * - DR-13
     - Port registers could sit 46 ps from their clock's mean arrival.
     - high
     - Each clock's port registers are balanced as one group within 25 ps.
     - Sign-off clocks check and the clock report's port-register spread
       (run flow-6f29234).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Deskew holds and idle slots counted as lag. A lane that rejoined late
       moved the other banks by 16 samples, and an ordinary idle slot added 32
       lags in every frame.
     - high
     - The lag is carried in the marker bits against the frame marker and
       measured from the bits alone. No event is accumulated.
     - ``test=lane_reset``: a lane rejoins and the banks of the other lanes
       do not move.
   * - R2-2
     - One misread marker word left tracking a word off its peak for good,
       with the bank following noise.
     - high
     - The generator restarts from the seed for every window. A window below
       the threshold holds the bank and returns the lane to acquisition.
     - ``test=misread``.
   * - R2-3
     - The window select reached only 0 or 1 sample of delay.
     - high
     - The delay line covers every whole-sample delay of the lag range.
     - ``test=delay_ramp`` and ``test=workload`` (lags of several samples).
   * - R2-4
     - After a short core reset the read side restarted before the write side
       had flushed, and old entries were read again.
     - high
     - Restart handshake: each side waits to see the other's flag low since
       its own reset began, and then high.
     - ``test=core_reset``: a two-cycle ``rst_n`` pulse during packets.
   * - R2-5
     - The asynchronous assertion of a reset synchronizer reached synchronous
       resets and gate enables inside their setup window.
     - high
     - Two ordinary flops follow each synchronizer and drive every synchronous
       reset.
     - By structure of ``fsa_rst_sync``, and the sign-off slack checks, which
       time those paths as ordinary synchronous paths (run flow-6f29234).

Review of the release 1.1 plan
------------------------------

The plan of release 1.1, which removes hold buffers at their causes and
restores the setup margin, was reviewed by one reviewer with the
requirements, the plan and the records of release 1.0, looking for cases in
which the plan as written would fail or undo a met target.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A post-route hold step that adds cells while the ECO stage carries
       only swaps, or that extracts in place, loses the router's patches
       (run flow-f104b8c) or stops.
     - high
     - The hold step reads the routed database with the SPEF of a separate
       extraction, legalizes its buffers, reroutes only the touched nets and
       writes that database; a new extraction runs before every later step.
       It buffers only endpoints below zero, and the margins before routing
       (10 ps at global routing, 25 ps on paths from input ports) carry the
       routing loss measured on run trial-3f88af3, because the incremental
       detailed route did not converge there in three attempts.
     - Partly. Runs flow-f15a179 and flow-7bdfe99 (release 1.1, same databases): the step read the routed database with the
       SPEF of a separate extraction, found no endpoint below zero in either
       mode (hold at FF 2.3 ps) and added no cell, the later steps read a new
       extraction, and sign-off passed routing (6 of 6), DRC (3 of 3) and
       LVS (7 of 7). Insertion and legalization ran on run trial-3f88af3
       (25 buffers in ``func``), but its incremental detailed route has not
       converged, for the cause given in record "Release 1.2 ECO, the
       deskew rule".
   * - R3-2
     - A setup resize swapped in place on the routed database overlaps its
       neighbour and leaves its wires.
     - high
     - The setup step makes same-width threshold-voltage swaps only, and
       every swap session fails if a master changed width or a cell was
       added.
     - Runs flow-f15a179 and flow-7bdfe99 (release 1.1, same databases): 8 same-width swaps from RVT to SLVT, and sign-off
       passed placement (4 of 4), routing (6 of 6), DRC (3 of 3) and LVS
       (7 of 7) after them.
   * - R3-3
     - Ordering chains by leaf moves chain-end flops, which are port
       registers, onto leaves 27 ps early to 45 ps late of the mean.
     - high
     - The tree stage reorders only the inner flops of each chain, after its
       clock edits and before its hold repair, and keeps every chain's first
       and last flop.
     - Runs flow-f15a179 and flow-7bdfe99 (release 1.1, same databases): sign-off's ``clocks`` passed (22 of 22), and the
       own clock report on the final extraction puts the port registers of
       ``clk_core`` within 18.3 ps at SS and 21.3 ps at FF of the mean, and
       those of ``clk_scan`` within 18.0 and 21.5 ps (plan 25 ps).
   * - R3-4
     - Global-route slack moved by 3 to 12 ps to the extraction in the last
       two runs, so margins and a setup step judged there are guesses.
     - medium
     - Chain order is judged at global routing, and the margins and the
       setup step on a detailed-routed, extracted trial with a histogram of
       the scan hops' hold slack per stage.
     - The record of run trial-3f88af3 judges the chain order at global
       routing, gives the scan hops' hold slack per stage through the routed
       extraction, and sets the hold margins before routing from the
       endpoints' loss between global route and extraction. The record of
       run flow-f15a179 gives the same histogram per stage for the release
       flow, and its setup step ran on the detailed-routed extraction
       (+2.9 to +11.8 ps at SS, sign-off +11.8 ps).
   * - R3-5
     - The ECO port step keeps a swap while setup stays above the lower of
       its slack and 5 ps, so it can spend a restored margin, and clock
       swaps tuned before a hold step use stale parasitics.
     - medium
     - ECO order: hold repair and reroute, new extraction, clock swaps, setup
       swaps last. The port step's setup floor is the setup target.
     - Runs flow-f15a179 and flow-7bdfe99 (release 1.1, same databases): setup at SS 2.9 ps before and after the port step
       (one swap) and the lane step (four swaps), 11.8 ps after the setup
       step, and +11.8 ps at sign-off; the port step kept its swap only at
       or above the lower of the slack before it and 10 ps.

Review of the release 1.2 plan
------------------------------

The plan of release 1.2, a functional change to the deskew rule made as an
ECO on release 1.1's routed database, was reviewed in the same way, with the
requirements, the plan and the records of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - Any copied cone changes the pins of some nets, so the ECO must route,
       and the incremental route that the plan names has never converged on
       this block (run trial-3f88af3: 641 and then 622 violations at 30
       minutes and 38 GB an iteration).
     - high
     - The incremental route is tried first and judged on its first
       iteration, with the cause read from the router's log before a second
       attempt. The fallback is a new global and detailed route with every
       cell where it stands, which ``[frozen]`` allows since it keeps no
       wire layers.
     - Record "Release 1.2 ECO, the deskew rule": four incremental
       attempts stopped. Of the first iteration's 682 violations, 604 lie
       among untouched wires and cells, which the router can never clear,
       and a second pass on the nets of the other 78 left 28. The
       whole-block route with every cell locked then ended with 0
       violations after 8 iterations (``make eco_route`` at 5a4f843, run
       eco-5a4f843), and sign-off of that database passed ``routing`` 6 of
       6, ``drc`` 3 of 3 and ``lvs`` 7 of 7 (run eco-1dc6560).
   * - R4-2
     - With a dead band of two entries the group still aligns at 17 or 18
       entries, and the earliest lane then reaches 30 with 8 words of skew
       and 4 of wander.
     - medium
     - Markers are dropped whenever the smallest fill is above 16, with no
       dead band. At the shortest frame the next marker reaches the head
       with at most 11 words behind it, so the rule cannot fire twice.
     - ``test=overflow``, case with full skew: the latest lane at 2 entries
       at the realigning marker and at 16 after it, no second overflow, on
       the patched RTL (``bench`` of the ECO configuration, record "Release
       1.2 ECO, the deskew rule"), and ``gatesim`` 24 of 24 on the ECO's
       synthesized and final netlists (run eco-1dc6560).
   * - R4-3
     - The final database has fill or decap in every free site, so with
       every unchanged cell locked the new cells have nowhere to go.
     - medium
     - The ECO starts from the routed database before fill and decap
       (``5_3_eco.odb``), which is also the ``[frozen]`` start.
     - The cone step's own check, which stops on any moved start cell (0
       moved, 52 new cells legalized, record "Release 1.2 ECO, the deskew
       rule"); ``frozen`` placement (0 changes besides the 8 removed gates)
       and ``placement`` 4 of 4 on the ECO's final database (run
       eco-1dc6560).
   * - R4-4
     - A new register kept out of the chains is a plain flop, which the
       floorplan and scan check fails.
     - medium
     - The change adds no register. The cone copy rewires the data pins of
       five existing registers and adds only gates.
     - The cone report (no flop added); ``frozen`` clock tree (no sink
       added; four lane-clock buffers' threshold voltage under ``except``)
       in run eco-1dc6560; ``make check_floorplan`` (13,645 scan flops, 0
       plain flops) and ``make check_scan`` (16 of 16 chains shift) on the
       ECO's database (record "Release 1.2 ECO, the deskew rule", section
       Sign-off).
   * - R4-5
     - CI without coverage of the patched copy lets an unreached branch
       land.
     - medium
     - ``make check`` runs lock, design, bench, coverage and mutants on the
       ECO configuration too.
     - CI dry run on a clean clone of ed148cc, alone on the machine: both
       configurations' checks pass, 8 steps in 18 minutes; the landing CI of
       f27f434 passed with both in 1,206 seconds. ``coverage`` 3 of 3 on the
       patched copy in run eco-1dc6560 (97.98% of lines, 96.55% of
       branches).
   * - R5-1
     - Sized from the synthesized area at 52%, the core grows on the first
       added flop, and the die breaks its goal of 46,800 um2 at both
       grades. Held at a fixed outline, 10% more cells leave the floorplan
       band.
     - high
     - The floorplan holds release 1.2's core, 482.976 by 96.120 um. The
       growth bar is the band's upper edge, about 14,325 um2 of cells with
       scan flops, every added flop counted.
     - ``make check_floorplan`` (its new ``core`` line, seen to fail with
       the core set 0.54 um taller) on run trial-f68cc31: core fixed, die
       483.84 by 96.66 um, cells 13,180.0 um2 with 220 added flops. The
       starting utilization fell to 50.6%, below the band; with the
       corrections of b28c48e it is 51.2% at global placement (CI dry run
       of a7ae4ab), inside it. ``die_area_um2`` at both grades not
       yet run.
   * - R5-2
     - The lock held release 1.1's RTL, constraints, flow and design list,
       so no speed fix and no period variable could land.
     - high
     - The lock holds the two limit files, the reference model and release
       1.2's patched testbench. ``rtl/``, ``constraints/``, ``flow/`` and
       ``design.json`` left it, and the bench list keeps every release 1.2
       run.
     - ``signoff lock`` passes at 03c368d; ``make check`` runs ``lock``,
       ``design`` and ``bench`` for both configurations (run
       function_t1 at 509ebb9: lock 3 of 3, bench 20 of 20).
   * - R5-3
     - Synthesis merges flops with the same next-state logic, ``(* keep
       *)`` included, so plain copies of ``replay_word`` vanish.
     - high
     - Each byte of the feed word has its own select registers and its own
       copy of ``replay_word[0]``, which steps from its own Q.
     - Netlist count in run trial-f68cc31: 24 copy flops in each
       correlator, 96 in all. Placed array cycle 1 from -9.3 to +72.4 ps
       (record "Release 2.0 trials at 833 ps").
   * - R5-4
     - ``coef_bank`` is already the register beside the macro, and a second
       register on the coefficient side alone meets the previous phase's
       window at a code wrap.
     - medium
     - The multiply's registers move within the existing stages: Booth
       digits in ``coef_bank``, carry-save products, the carry chain in the
       first adder stage. No cycle is added to the output path.
     - ``fsa_wrap_tb`` (``+test=code_wrap``) steps each bank across a
       whole-sample boundary in single codes with every output compared,
       and fails on ``tests/cases/interp_coef_register.patch``; it runs in
       ``coverage`` and ``mutants``, not in ``bench``. The locked runs
       ``delay_ramp``, ``steady_step`` and ``workload`` cross wraps in
       larger steps with every output compared. Placed products from -33.6
       to +73.1 ps.

Review of the release 2.0 corrections
-------------------------------------

The corrected deskew rule, replay seed and loop filter (section Release 2.0
of the specification, and record "Release 2.0: four RTL defects and their
corrections") were reviewed in the same way, on the RTL and the reference
model of b28c48e, with scratch models and benches.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - KP 1, KI 4, a constant estimate of 6417 (1 modulo 4): the loop rests
       at C 6415, I -1, so D is 1603 and 4D - L is -5, outside the settled
       band. Most estimates that are 1 modulo 4 rest there.
     - high
     - The delay word rounds the correction, ``(C + 2) >> 2`` saturated at
       8191, so every rest lies within 0.75 codes of ``E/4``.
     - ``test=rest_band`` of the recovery bench; the locked bench's
       ``test=steady_step`` passes with the rounded word.
   * - R6-2
     - KP 7, KI 4, a constant estimate of 4656: after 977 updates the loop
       cycles with a period of 25, C from 4528 to 4772. Cycles also at KP 8
       to 12.
     - medium
     - The specification limits KP to 0 to 6.
     - Reasoning on the reviewer's model; no bench runs KP above 1.
   * - R6-3
     - KP 1, KI 4, estimates alternating 6402 and 6400: a cycle of four
       updates in which D is 1599 in one window, 4D - L -5.
     - medium
     - The rounded delay word of R6-1.
     - ``test=rest_band``, second phase.
   * - R6-4
     - Skips on one lane 14 words beyond another's between markers: after a
       realignment every set of markers shows a spread of 14, the true
       marker is dropped 32 times, and the group is back after 8,266 cycles
       against a bound of 544.
     - medium
     - The interface counts skips against the 4 words of wander.
     - Interface, Deskew. A burst of 13 words rejoined in 72 cycles.
   * - R6-5
     - A marker moved or added 8 to 13 words before the next true one is
       taken with that spread. When the other lanes then skip 4 words, the
       lane overflows (FRAME_LEN 128, MARK_LEN 32, no skew).
     - high
     - Each lane keeps its marker phase, and alignment waits only on
       markers in phase.
     - ``test=marker_skips`` of the recovery bench.
   * - R6-6
     - A stale drop and a drop above the resume level in one realignment:
       "the rule cannot fire twice in a row" was false.
     - low
     - The sentence is corrected; the bound held (170 of 224 cycles).
     - ``marker_error``.
   * - R6-7
     - In tracking, a SEED write up to 16 cycles before a FRAME leaves the
       generator seeking at the FRAME, and that window gives no estimate.
     - low
     - The specification states it.
     - Reasoning; ``test=seed_change`` passes.
   * - R6-8
     - The marker of R6-5 before the lane locks: after a reset, a lane
       reset, a change of FRAME_LEN, a sequence gap or a second missed
       marker, the unlocked lane waits at the moved marker and overflows.
     - high
     - A ``FRAME`` is in phase only exactly FRAME_LEN words after the
       previous one, or on a locked lane's frame position. The count starts
       saturated after a reset or a gap, so alignment there takes one frame
       more, and the rejoin bound grows by one frame.
     - ``test=unlocked_lane_reset``, ``unlocked_core_reset``,
       ``unlocked_frame_len``, ``unlocked_gap`` and ``unlocked_missed`` of
       the recovery bench.

Specification findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-01
     - The plan's divisor, twice the peak's excess, gives f/(2(1-f)) on a
       triangular peak: 0.17 for a quarter lag.
     - medium
     - Divide by the excess plus the difference, exact on a triangle.
     - ``test=fraction_sweep``.
   * - SR-02
     - A lag measured from word arrival times inherits a word of jitter from
       the clock crossing and from skip insertion.
     - high
     - The chassis encodes the lag in the marker bits, 0 to 511 lags.
     - ``test=workload``.
