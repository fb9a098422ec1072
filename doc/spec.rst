Horsens-FSA specification
=========================

Horsens-FSA is the frame-synchronous clock aligner of the qubit controller
chip. The chassis sends its reference as marker sequences on four sync lanes.
The aligner measures each lane's lag against the local frame, filters it, and
delays four NCO banks by the measured lag through fractional-delay
interpolators, so that every module's waveforms start on the same sample. It
is one flat level, ``fsa``, with the top module ``fsa_top``, built in ASAP7 at
1.125 GHz.

What the ports and registers show is specified in :doc:`interface`. This
chapter describes how the block is built and why. The lag detection and its
fractional refinement follow "Digital Compensation for Timing Mismatches in
Interleaved ADCs" (Yi, Wu, Asami, Kobayashi et al.), sections III.A and III.B,
with the departures listed at the end.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 52 22

   * - Unit (module, instances)
     - Copies
     - Function
     - Memory
   * - Lane front end (``fsa_lane``, ``u_lane0`` to ``u_lane3``)
     - 4
     - Input registers on ``rclkK``, parity and sequence count, elastic
       buffer with Gray pointers and restart handshake, skip removal and
       the lane's part of deskew on the read side.
     - ``fakeregfile_32x46``
   * - Deskew (``fsa_deskew``, ``u_deskew``)
     - 1
     - Group control: alignment on ``FRAME``, lockstep reads, fill control,
       realignment.
     - none
   * - Local timebase (``fsa_seq``, ``u_seq``)
     - 1
     - Local frame counter restarted by ``frame_tick``, slot phase, frame
       start pulse.
     - none
   * - Correlator (``fsa_corr``, ``u_corr0`` to ``u_corr3``)
     - 4
     - Own marker generator, 16 lags per word, XNOR and popcount, window
       sums, peak search, six-step fraction, acquisition by history replay,
       tracking on the live stream.
     - two ``fakeram_256x64``
   * - Loop controller (``fsa_loop``, ``u_loop``)
     - 1
     - Lane selection per bank, PI filter per bank on the lag minus the
       applied correction, delay word and phase step.
     - none
   * - NCO bank (``fsa_nco``, ``u_nco0`` to ``u_nco3``)
     - 4
     - 32-bit phase accumulator with frequency and phase step in one cycle,
       sine and cosine table.
     - ``fakeram7_128x64``
   * - Interpolator (``fsa_interp``, ``u_interp0`` to ``u_interp3``)
     - 4
     - Delay line of 31 plus ``INTERP_TAPS`` samples, window select, FIR with
       8-bit coefficients of 256 phases, rounding and output register.
     - ``fakeram_256x64``
   * - Configuration (``fsa_cfg``, ``u_cfg``)
     - 1
     - Lane 0 packet parser, registers, table and coefficient writes with
       broadcast, status reads.
     - none

Each lane writes one word per ``rclkK`` cycle into its elastic buffer, skips
included. The core reads each lane at most once per slot (two core cycles),
except while the group aligns, when a lane drops the words ahead of its frame
marker at up to one per core cycle. Skips are dropped at the head of the buffer and never leave the lane. The four
lanes are read as one aligned group, so the correlators see their frames in
the same slots, and the configuration parser sees every lane 0 word in order.
Each correlator turns one frame's marker words into a lag estimate, which goes
to the loop controller at the centre. The loop controller filters it for each
bank that follows the lane and sends the delay word and phase step to the
bank, whose interpolator delays the NCO's samples by that amount.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period, 1.125 GHz grade
     - Period, 1.2 GHz grade
     - Sinks
   * - ``clk_core``
     - 888 ps
     - 833 ps
     - All core logic, the read side of every elastic buffer, the other 16
       SRAMs.
   * - ``rclk0`` to ``rclk3``
     - 1777 ps
     - 1666 ps
     - Lane K input registers, the buffer's write side and its
       synchronizers.
   * - ``clk_scan``
     - 5000 ps
     - 5000 ps
     - Every register in the shift mode.

The block is built once, at the 1.2 GHz grade, and signed off at both
grades (section Release 2.0). The SDC takes the periods from the variables
``CORE_PERIOD`` and ``LANE_PERIOD``, which each sign-off configuration sets
for its modes and the flow sets for the 1.2 GHz grade. The lane clocks run at
half the core clock at +200 ppm (562.5 or 600 MHz), asynchronous to each
other and to ``clk_core``, so every cycle count of this specification holds
at both grades. Port budgets and uncertainties are absolute times and the
same at both grades. There are two modes. In ``func``, ``test_mode`` and ``scan_en``
are held at 0. In ``shift`` both are held at 1, and every clock root's
``fsa_clkmux`` selects ``clk_scan``. The kit has no mux cell, so the wrapper
is built from an AO22 cell and an inverter, marked dont_touch.

The SDC uses no clock groups. Every crossing has ``set_max_delay
-ignore_clock_latency`` of at most 800 ps and ``set_false_path -hold``: the
eight Gray pointer buses, the restart-handshake flags between each lane and
the core, and the reset inputs. Each is listed as a crossing in the sign-off
configuration.

The clock trees meet 80 ps of skew and 350 ps of insertion delay in every
domain and both modes. The root mux, clock gates and clock buffers are SLVT,
the tree is built with the M5 wire parasitics, and the extra stage of every
clock gate is counted in the balance. Insertion is planned at about 310 ps for
``clk_core``. In ``shift`` the ``clk_scan`` branch to each lane mux carries
balancing delay so that lane and core registers meet the skew together. The
registers on the ports of each clock form one balancing group, held within
25 ps of their mean arrival at SS and FF, inside sign-off's bar of 5% of the
period or 30 ps on ASAP7. Early leaves are padded
after the tree is built.

The flow builds the trees as follows. The SRAM clock pins are taken off their
nets while the tree builder runs, because it gives macros a tree of their own
that clocked them well ahead of their registers, and each is then driven by a
copy of the nearest leaf buffer of its own clock. The first stages of every
reset synchronizer are placed on the stage that they feed before the build,
since the placer pulls them towards the reset pin. The tree uses leaf
clusters of 30 registers within 40 um and trunk repeaters every 60 um
(runs/cts-trials.rst). The tree builder can still leave a leaf whose
registers spread across a macro or over 40 um, because clusters are formed
before the sinks' final legal places are known. Such a leaf is cut at the
macro that it spans, or else at its widest gap, until every group fits the
diameter, and each extra group gets a copy of the leaf buffer at its centre.
The leaf buffer itself moves to the centre of the group that it keeps. Each
group's buffer is then driven by the nearest node of the same tree at the
depth of the leaf buffer's own parent. Left on its old parent, a moved group
reached it over a long net and a repair buffer, and gave the latest register
of run flow-6f29234. A leaf whose registers arrive more than 60 ps before the latest gets a buffer
ahead of it. Port registers more than 10 ps after their clock's mean then get a
leaf of their own, because padding cannot make a register earlier: a copy of
the driver of a leaf of the same ungated tree whose registers arrive within
5 ps of the mean, hung on that leaf's parent and placed among the moved
registers. The parent nearest the registers is taken, and leaves that a pad
buffer drives are passed over. After that, port registers more than 10 ps
before the mean get a pad buffer ahead of them, and each such pad takes the
size among BUFx2 to BUFx10 (SLVT) that brings its registers nearest the mean.
A BUFx2 ahead of 23 port registers had taken them from early to 18 ps late,
and the late ones had then been hung on that pad's net, 30 ps after the mean. A balancing delay buffer that the tree
builder put ahead of a clock gate is removed again when every register behind
it still arrives at or after its clock's mean without it, since it only adds
insertion.

In ``shift`` one buffer beside the core mux drives a branch to each lane mux.
Small SLVT buffers of about 16 ps each at SS are added ahead of a lane mux
until its registers reach the core's mean arrival within half a step. The
HB delay cells were given up for this, because their delay grows far more
from FF to SS than that of the core tree's buffers, and a lane balanced with
them at SS came out up to 29 ps early at FF. The two buffers nearest the mux
are then tried in every size and threshold voltage of a short list, keeping
the choice that brings the lane's mean nearest the core's at both SS and FF.
The ECO stage repeats this choice on the routed and extracted database with
threshold-voltage swaps only, so footprints and wires stay as routed. Before
that, in a session of its own in ``func``, it takes every port register that
arrives more than 20 ps before its clock's mean at SS or FF, and swaps the
buffer that drives its leaf to a slower threshold voltage of the same width,
where that brings the leaf's port registers nearer the mean and no register
of the leaf later than the clock's latest. These swaps stand only if setup
stays at or above the lower of its value before and the setup target of
10 ps, and hold at or above the lower of its value before and 5 ps. The
modes need sessions of their own, because the timer cannot replace one
mode's port delays, which name a reference pin, by the other's. The order of
the ECO steps is given under Timing closure. The
shift stage leaves ``scan_en`` free, because a clock gate whose test enable is
held at 1 passes no rising edge in the timer and its registers would be left
out of the balance and the hold repair.

Clock gates are ICG cells behind ``fsa_clkgate``, used where 16 or more
registers share an enable, with the test enable driven by ``scan_en``. A
gate's enable is its group's enable or its domain's synchronized reset, so
gated registers receive their synchronous reset.

Resets
------

``rst_n`` resets the core domain and flushes all four elastic buffers.
``laneK_rst_n`` resets lane K's ``rclkK`` domain and flushes its buffer. Every
reset input is asserted asynchronously and released by ``fsa_rst_sync`` in
each domain that it reaches: two flops with asynchronous clear, followed by
two ordinary flops. Synchronous resets and clock-gate enables are driven from
the last ordinary flop, so an asynchronous assertion reaches them only at a
clock edge and never inside a setup window.

ASAP7's scan flops have no asynchronous reset, so every register that needs a
reset has a synchronous one. Pure datapath registers, whose contents are used
only under a valid or state register that is reset, or which are always
written before they are read, have none. The first two flops of each
``fsa_rst_sync`` are the only asynchronous-reset flops, and they stay out of
the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Core registers take their reset values. All four buffers are flushed
       and their lanes' words dropped. Correlators return to acquisition,
       banks to zero correction, ``smp_valid`` and ``sts_valid`` are low, a
       partial packet is discarded. Lane input registers keep running.
   * - ``laneK_rst_n`` alone
     - Lane K's buffer is flushed and its words dropped. Lane K leaves the
       deskew group, and the group realigns without it. Correlator K returns
       to acquisition. A bank that follows lane K holds its correction until
       the lane tracks again. An estimate that reached the loop before the
       lane's reset reached the core still updates the bank. For lane 0, the
       parser returns to idle and discards a partial packet. Other lanes and
       banks run on.

Buffer restart handshake
~~~~~~~~~~~~~~~~~~~~~~~~

Both sides of a buffer are reset by both ``rst_n`` and ``laneK_rst_n``. Each
side keeps a run flag that is low in its reset and for at least eight of its
own cycles after it, and sends it to the other side through ``fsa_sync``. A
side runs only when its own flag is high, it has seen the other side's flag
low since its own reset began, and it now sees that flag high. The other
side's flag goes low only after that side's pointers are zero, so neither
side can read or write against a pointer from before the reset, whatever the
lengths of the two reset pulses. Neither side waits for an event that the
other side may already have passed, so the handshake cannot deadlock.

Lane front end
--------------

The write side registers ``laneK_data`` and ``laneK_ctl`` in the input
registers, adds an 8-bit sequence count (one per word, skips included) and two
parity bits, and writes the 46-bit entry into the buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Entry bits
     - Field
   * - 31 to 0
     - Lane data.
   * - 35 to 32
     - Control code.
   * - 43 to 36
     - Sequence count.
   * - 44
     - Even parity of data bits 15 to 0.
   * - 45
     - Even parity of data bits 31 to 16, the control code and the sequence
       count.

Pointers are 6 bits (5 address bits and a wrap bit) and cross in Gray code
through ``fsa_sync``. The write side drops a word when the buffer holds 32
entries and records an overflow. Its six Gray source flops and the six first
synchronizer stages on the other side are placed together beside the buffer.

The read side reads one entry per core cycle at most. A ``SKIP`` at the head
is read past and dropped, within the slot when a word follows it. The entry's
parity and sequence count are checked. A parity error or a gap in the count
is counted in ``ERRORS`` and marked on the word, which the parser then
rejects. The head word waits in the lane word register until the deskew
control takes it.

The read side also keeps the lane's marker phase: the count of words, skips
not counted, since the last marker in phase, modulo ``FRAME_LEN``, and the
count since the last ``FRAME`` of any kind, which saturates at 2047. A
``FRAME`` is in phase when it follows the previous ``FRAME`` by exactly
``FRAME_LEN`` words, so a stream whose frames have moved is followed again
from its second marker. A locked lane also takes a ``FRAME`` in phase where
the first count expects one. Every other ``FRAME`` is marked stray on the
word when it arrives. The lane locks at its first marker in phase. Two missed
markers, a sequence gap, a change of ``FRAME_LEN``, a reset or a lane reset
unlock the lane. A reset, a lane reset and a sequence gap also set the
second count to its saturated value, because the words before them are not
known, so the next ``FRAME`` is stray and the one after it, ``FRAME_LEN``
words later, is the first in phase. A word with a sequence gap that is
itself a ``FRAME`` is stray for the same reason.

Deskew
------

``fsa_deskew`` sees each lane's head word (present, ``FRAME`` or not) and its
fill, and decides once per slot. In alignment every lane of the group drops
the words at its head until a ``FRAME`` in phase is there. The lane drops them itself,
one per core cycle, because a lane that is popped once per slot only keeps
pace with its input, so a full lane would never drain.

When every lane of the group shows ``FRAME`` and the smallest fill is at most
16, the spread rule compares each fill with the smallest. The copies of one
frame's marker lie within 13 entries of each other: 8 words of skew, 4 words
of wander and one word of pointer synchronization. A lane whose fill is more
than 13 above the smallest therefore holds an older marker than the others,
such as one left in the buffer from before an overflow. It drops that marker and hunts for its
next one, while the other lanes wait at theirs. Otherwise all are taken in
the same slot and the group is aligned, stopped until the smallest fill
reaches 16.
Aligned, the group takes one word from every lane in a slot when every lane
has one and the smallest fill is at least 14, resuming after a stop at 16.
The lane that arrives last thus runs near 16 entries and an earlier lane
holds its skew on top, up to 8 words, with 4 words of ppm wander on either
side within 32 entries. A frame marker that is not seen on every lane in the
same slot, an overflow, or a change of the group's members starts alignment
again.

A set of markers from one frame, taken with a spread of 13 or less, leaves
the earliest lane at most 29 entries when the group resumes at 16, below the
early level of 30 and the 32 entries. The fills alone cannot tell a marker
of the same frame from an extra or moved one within 13 entries of it. Taken
there, the lane with that marker would resume up to 12 entries higher than
its skew allows, and the 4 words of wander that may follow would overflow it
before the next marker check. Alignment therefore waits only on markers in
phase. A hunting lane reads past a stray ``FRAME`` as it reads past data, and
the slot decision treats it as data. A stray marker in the aligned group
still fails the marker check, which costs one realignment, and the group is
then taken at the next marker of every lane. An unlocked lane waits only on
a marker that follows its previous ``FRAME`` by exactly ``FRAME_LEN`` words,
so an extra or moved marker is never taken before the lane locks either. The
cost is one frame of alignment after a reset, a lane reset or a sequence gap,
when the first marker is never in phase.

When every lane shows ``FRAME`` but the smallest fill is above 16, the
markers are popped in that slot without being taken. The group stays
unaligned and every lane hunts for the next marker. This happens after an
overflow or a misplaced marker, when the group meets a marker that is already
in the buffers. Taken there, the latest lane restarts well above 16 (22
entries in ``test=overflow``, with the earliest lane at 30, the early level),
and an earlier lane with full skew and wander then overflows.
There is no dead band above 16, since two entries over it still let the
earliest lane reach 30 with 8 words of skew and 4 of wander. A lane holds
at most 35 words when its marker is dropped, and the next marker follows
``FRAME_LEN`` words later. Hunting drops the words ahead of it at one per
cycle while new words arrive at one per slot, so the marker reaches the head
with at most 35 minus ``FRAME_LEN`` / 2 words behind it, 11 at the shortest
frame of 48 words, and the group is then taken at 16 or below. With a
stale marker dropped as below, the rule can fire twice in one realignment,
which stays within the bound given below. It adds no register.

A lane that holds a ``FRAME`` at its head while its fill reaches 30 drops
that marker as well and waits for the next one. Such a marker is older than
any that the other lanes still hold, and waiting on it would overflow the
buffer.

Realignment ends at the first set of markers in phase that reaches every
lane with the smallest fill at most 16 and the other fills within 13 of it. A
lane that leaves the group through an overflow has a sequence gap, so its
first marker after the start is stray and its second is in phase, and a lane
that leaves it through a misplaced marker meets its next marker in phase
within the same two frames. With the set that may be dropped, as below, such
a lane rejoins within three frames. When alignment starts, a lane holds at most 35 words (32 entries and
three in the read pipeline). It drops them at one per cycle while new words
arrive at one per slot, so it meets every later marker at its head within 35
cycles plus half the time since the start, which lies inside the bound below.
A marker is sent every ``FRAME_LEN`` words, the lanes are at most 8 words
apart, and the skips received in that time add n words.

Markers that arrive after the start have no word lost behind them, so the
copies of one frame's marker among them lie within 13 entries of each other.
The spread rule therefore drops only a marker that was already in the
buffers at the start, where an overflow may have lost words behind one copy,
or a marker in phase of a lane whose words before it were lost. A lane that
drops one meets its next marker
within 35 cycles, or when that marker arrives, while the other lanes wait at
theirs. One set of the markers that arrive after the start can thus be
dropped, when the words left from before the start or that wait hold the
lanes above the resume level, or when the wait brings one of them to the
early level. This adds one frame. The set after it reaches every lane with at
most 11 words behind it and within 13 entries of each other, and is taken.

The buffer write, the pointer synchronizer, the read pipeline and the slot
decision take about 12 cycles, and a status read that shows the membership at
most 4 more. ``LANE_STS_K`` therefore shows the lane in the group again within

    ``2 * (3 * FRAME_LEN + 8 + n) + 16`` core cycles

of the cycle in which it left. This is 420 cycles at ``FRAME_LEN`` 64 with
two skips. It covers a marker that only the overflowed lane
holds and that it drops at fill 30, after which the group realigns on the
next marker.

Correlator
----------

Each correlator has its own PRBS31 generator, which produces one 32-bit word
per step through a fixed 32-step XOR network. The generator restarts from
``SEED`` at every ``FRAME`` word of its lane, so a misread marker word costs at
most one window.

The XNOR and popcount array compares one lane word with 47 local bits and
gives 16 sums per word, for the lags ``B`` to ``B+15``. For the lane's marker
word j these are the bits ``s[32*j + 529 - B]`` to ``s[32*j + 575 - B]``, which
lie in the generator words ``j + 15 - floor(B/32)`` to ``j + 17 -
floor(B/32)`` and are selected from them by a barrel shift of ``B mod 32``.
The first cycle ends after two levels of full adders, with 15 bits a lag (4
of weight one, 8 of weight two, 3 of weight four), and the second adds them
into the lag's count. Every byte of the word fed to the array has its own
registered one-hot selects among the live word and the four halves of the
history read data, so that no select drives a buffer tree into the XNORs.
Before the window starts, the generator steps from its restart state, one
word per cycle, until its three newest words are those for ``j = 0``, and then
steps once per marker word. The sums are accumulated over the window in 16
registers of 14 bits.

In acquisition, the window is captured into one history SRAM, two words to an
entry, while the other SRAM may be replayed. The correlator keeps the seed of
each history SRAM's window beside its length and gives it to the sequence
generator during that window's replays. The captured window is then
replayed at one word per cycle in 37 passes with bases ``14*n`` (n from 0 to
36), which covers lags 0 to 519. Each pass contributes its peak candidates at
its lags ``B+1`` to ``B+14`` that lie between 1 and 510, with the lags beside
each candidate taken from the same pass. At the end of the last pass the lane has its first lag estimate. A
valid estimate moves the lane to tracking, from the next window that starts
after it. An invalid one starts the replay of the other SRAM's window, if one
has been captured meanwhile, or a new capture.

In tracking, the array runs on the live stream at the 16 lags around the last
peak, and every window gives one estimate, except a window whose ``FRAME``
comes while the generator is still seeking after a ``SEED`` write (up to 16
cycles before it), which gives none. At the end of a window the peak
search takes two cycles (a four-way compare tree, then a final compare), and
the fraction takes six, one non-restoring division step each. The lag estimate,
about 17 bits, and a valid bit travel to the centre through two pipeline
registers.

Loop controller
---------------

``fsa_loop`` keeps each bank's correction and integrator, registers the
estimates of the lane that each bank follows, and computes the new correction
in two more cycles (error and integrator, then step and clamp). The error is
formed from a registered copy of the followed lane's estimate and an inverted
copy of the correction, written with it, so that neither the lane select nor
the correction's own wires to the delay transport lie on the error path. The delay word
and the phase step travel to the bank through two pipeline registers. Because
the loop filters the lane's lag minus the correction that the bank has already
applied, a steady lag settles and the correction then stops moving.

With the reset values (``KP`` 1, ``KI`` 4) the loop has real poles at 0.85 and
0.59 per update, so a step in lag settles to within one code in about 50
windows. At the reset frame length of 128 words a window is 256 cycles, and
the loop settles within 50,000 cycles of the first valid estimate.

Two rules keep the loop from stopping short. The integral term is at least 1
for every error of 3 or more, whatever ``KI`` is, so the loop rests only with
the correction 0 to 2 units below the estimate. The delay word rounds the
correction to the nearest code, ``(C + 2) >> 2`` saturated at 8191, so every
rest lies within 0.75 codes of ``E/4``, inside the settled band of section
Verification, and estimates that alternate by one unit around the lag stay
within one code as well. When the correction clamps, the integrator gives up what the
clamp removed from the step, so it holds ``32767 - C - (err >>> KP)`` at the
top and ``-C - (err >>> KP)`` at the bottom. Both fit 18 bits, and the
integrator does not wind up against the clamp near lags 0 and 511.

The loop is stable for ``KP`` from 0 to 6 with any ``KI``. From ``KP`` 7 the
proportional term, rounded down, can hold the loop in a limit cycle of a few
lags (at ``KP`` 7 and ``KI`` 4 a constant estimate gives a cycle of 25
updates), so ``KP`` 7 to 15 are not used.

NCO bank
--------

The phase accumulator adds the frequency word and the phase step in one cycle,
as required. The table SRAM is read every cycle at ``phi[31:25]``, and its
output is registered before any logic. The sample register feeds the
interpolator's delay line.

Interpolator
------------

The delay line holds the last ``31 + INTERP_TAPS`` samples: the NCO's sample
register and ``30 + INTERP_TAPS`` more, which is as far as a window reaches. A delay word from
the loop sets the coefficient SRAM's read address to its code. Its whole part
waits in a register for the two cycles that the SRAM read and the coefficient
register take, and then moves the window select and the coefficient register's
contents into use in the same cycle, so a code that wraps between 255 and 0
never meets an unshifted window. The coefficient register bank sits beside the
SRAM and holds each coefficient as four radix-4 Booth digits, recoded on the
way from the SRAM. It drives the ``2 * INTERP_TAPS`` multipliers (I and Q),
which register each product in carry-save form (6-bit chunks and the carries
between them), so that the long carry chain moves into the first adder stage.
The product, a two-stage adder tree, rounding and saturation, and the output
register take five cycles.

The delay range of 32 whole samples covers the whole lag range of 512 lags,
so no part of a correction is left to the NCO. The coefficient entry holds up
to eight 8-bit taps.

The tap count is the parameter ``INTERP_TAPS``, which the requirements allow
from 3 to 5. It is 3, the setting nearest the planned 50,000 cells. Trial
synthesis with the delay-oriented mapping of the flow gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``INTERP_TAPS``
     - Cells
     - Interpolator cells (four)
     - Cell area (um2)
   * - 3
     - 97,347
     - 35,318
     - 12,854
   * - 4
     - 104,973
     - 42,944
     - 13,795
   * - 5
     - 112,085
     - 50,056
     - 14,671

The requirements' figure of about 50,000 cells is an estimate, and the
planned size is corrected to 100,000 synthesized cells at three taps. No
function is padded or cut for the count.

The table gives the synthesized cells of every unit at freeze (run
flow-0efa348, ``make unit_cells``). The requirements give only the block's
total, so a unit's share of it is taken in proportion to its flops, which the
function fixes through widths, depths and pipeline stages. Every unit is over
its share because the block holds 1.95 times the estimate. The correlators
and the interpolators carry 39,265 of the 47,452 cells of excess.

.. include:: unit_cells.rst

The correlators are the densest logic, at 8 cells a flop. Each one's 16-lag
XNOR and popcount array, window sums and peak search come to about 11,000
cells. The interpolators hold 34 complex samples in flops for each bank, so
that the delay line covers the whole lag range, with a 32-way window select
for each tap ahead of the multipliers. The loop controller's four PI filters
take their gains through barrel shifters, which gives it 9.3 cells a flop.

Configuration
-------------

``fsa_cfg`` parses lane 0's words as they leave the lane, ahead of the deskew
hold, so a packet is accepted whether or not the group is aligned. It holds
at most two data words before it commits a write. Table and coefficient
writes go to the addressed bank, or to all four at once, through the bank's
write port, and the displaced read is marked invalid in that bank. Reads are
answered from the register file and the lanes' status in a fixed number of
cycles.

Loop latency
------------

The loop from the elastic buffer's read register to the first interpolated
sample takes at most 32 core cycles. An assertion in ``fsa_top`` measures it in
every testbench run, from the cycle in which a tracking window's last marker
word is in the read register to the first output sample that uses the
resulting delay word.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Read register to lane word register
     - 1
   * - Skip removal and deskew
     - 2
   * - XNOR and popcount
     - 2
   * - Lag-sum accumulation
     - 1
   * - Peak search over 16 lags
     - 2
   * - Fraction, six steps
     - 6
   * - Transport to the centre
     - 2
   * - Estimate register of the followed lane
     - 1
   * - Loop filter, phase step and delay word
     - 2
   * - Transport to the bank
     - 2
   * - Coefficient and NCO paths, aligned to the same sample
     - 4
   * - Multiply, adder tree, rounding and output register
     - 5
   * - Total, with 2 cycles spare
     - 30

Floorplan
---------

The outline is 5:1 with the long edges north and south. The core is fixed at
482.976 x 96.120 um, the size at which release 1.1's standard cells (with scan
flops) and macros filled 52% of it, so that every grade fits the same slot of
the chip. The starting utilization must stay within one point of 52%, which
bounds the standard cells with scan flops at about 14,325 um2. The die is
divided into four lane slices from west to east, lane K above bank K. Slices 2
and 3 mirror slices 0 and 1 about the centre, so that the loop controller, the
local timebase and the configuration sit in a clear region at the centre,
equally far from all four banks.

In every slice the lane's two history SRAMs are flush with the north edge, and
the bank's coefficient SRAM and NCO table are flush with the south edge,
staggered so that no vertical line meets both groups. The 42 um macros take
half of the core height, so a column with both would block every vertical
route. The lane pins and the elastic buffer sit in the part of the north edge
that has no macro, and the bank's sample pins in the part of the south edge
that has none. Macro pins (all on one edge, M4) face the logic that they
serve, with room for about five hold buffers at each input.

.. list-table::
   :header-rows: 1
   :widths: 32 20 10 38

   * - Macro
     - Size (um)
     - Count
     - Place
   * - ``fakeram_256x64`` (history)
     - 16.72 x 42.0
     - 8
     - north edge, two per lane
   * - ``fakeram_256x64`` (coefficients)
     - 16.72 x 42.0
     - 4
     - south edge, one per bank
   * - ``fakeram7_128x64`` (NCO table)
     - 16.72 x 21.6
     - 4
     - south edge, one per bank
   * - ``fakeregfile_32x46`` (elastic buffer)
     - 6.08 x 16.8
     - 4
     - north edge, beside the lane pins

The macros cover 10,280 um2. Signals use M1 to M7. The power grid has M1 and
M2 rails, M5 and M6 straps over the core and over the macros (whose supply
pins are on M4), and M7, M8 and M9 straps, with the block's supply pins on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each pair (um)
     - Direction
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - horizontal
   * - M5
     - 0.12
     - 5.4 (core), 2.4 (SRAMs), 1.2 (elastic buffers)
     - vertical
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M7
     - 0.544
     - 10.8
     - vertical
   * - M8, M9
     - 1.6
     - 10.8
     - horizontal, vertical

The core grid stops 1.296 um short of a macro's side edges and 0.54 um short
of its top and bottom edges. At the placement halo of 1.08 um the first
row's rail beside a macro would lie too close to the grid's edge to take a
via, and would be fed only from the far end of the row.
Static IR drop is at most 3% per rail with 1.5 mW per 256x64 or 128x64 macro
and 0.8 mW per 32x46 macro. The Vt plan is LVT for registers, SLVT for the
clock tree and critical paths (at most 35% of cells together), and RVT where
slack allows.

Timing
------

Every SDC is in ps and fF and is arranged by clock and interface. Setup is met
at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and
10% on the SRAMs, which have a typical view only. Uncertainty is 25 ps for
setup on ``clk_core`` and ``clk_scan``, 50 ps on the lane clocks and 8 ps for
hold. Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Budget
     - Edge
   * - ``laneK_data``, ``laneK_ctl`` to ``rclkK``
     - 710 ps input
     - north
   * - ``frame_tick``
     - 445 ps input
     - north
   * - ``smp*``
     - 400 ps output
     - south
   * - ``sts_*``
     - 450 ps output
     - south
   * - scan ports in ``shift``
     - 1500 ps
     - west and east

Every port is driven by ``BUFx4_ASAP7_75t_L`` and outputs see 5 fF. Each Gray
bus has ``set_max_delay -ignore_clock_latency 800`` with ``set_false_path
-hold``, and its bit-to-bit skew (launch latency plus data arrival minus
capture latency, spread over the bits) is at most 150 ps at SS and FF. No
multicycle or false path is used inside one clock.

The design is flat, so the one level ``fsa`` is every level, and flat timing
across a hierarchy is the block's own timing.

Timing closure
--------------

Setup is repaired at SS after placement, after the tree and after global
routing, the last with a 10 ps margin on the global route estimate. Hold is
repaired at SS and FF in ``func`` after the tree (5 ps margin, placement
estimate) and after global routing (10 ps, global route estimate), and in
``shift`` with ``scan_en`` free in the shift stage (5 ps, placement
estimate). The paths that an input port launches are then repaired endpoint
by endpoint to 25 ps, in ``shift`` in the shift stage and in ``func`` at
global routing. The last hold repair runs on the routed database with
extracted parasitics and buffers only endpoints below zero, and the last
setup repair follows it by threshold-voltage swaps.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Margin
     - Value
     - Basis
   * - Hold, tree and shift stages
     - 5 ps
     - With the chains ordered by leaf and the hold buffers taken out of
       the tree stage's database of run flow-6f29234, 8,158 of the 13,645
       scan inputs had 15 to 20 ps of hold slack at FF on placement
       estimates, which the earlier 20 ps margin buffered.
   * - Hold, global routing
     - 10 ps
     - In run trial-3f88af3 (5 ps here), register endpoints lost up to
       6 ps of hold at FF from the global route estimate to the extraction:
       22 fell below 3 ps and two below zero. Scan hops lost less: same-leaf
       hops kept 11.0 ps or more at FF.
   * - Hold, paths from input ports
     - 25 ps
     - Their input delays count from the clock's mean arrival, and in run
       trial-3f88af3 they lost about 16 ps from global route to extraction:
       scan_in hops from 8 ps or more to -7.6 ps in ``func``, and from
       4.1 ps to -12.1 ps in ``shift``.
   * - Hold, routed
     - 0 ps
     - Each buffer inserted here costs a pass of the router's first
       iteration over the whole die (39 minutes on 10 threads in run
       flow-b28c48e), so the margins before routing carry the routing loss
       and this step buffers only what is still below zero. The flow's extraction gave the same worst setup and
       hold slack as sign-off's in run flow-6f29234 (0.7 ps and 11.8 ps)
       and in run flow-f15a179 (11.8 ps and 2.3 ps).
   * - Setup, global routing
     - 10 ps
     - Global route slack moved by 3 to 20 ps, either way, to the
       extraction in the last three runs (-14.0 to +6.0 ps in run
       trial-3f88af3), so the routed setup step closes the margin.
   * - Setup, routed
     - 10 ps, aimed at 11 ps
     - The target of the release.
   * - Hold floor of the setup swaps
     - 2 ps
     - A new extraction and the shift session read hold within 0.1 ps of
       the functional session on the ECO database of run flow-6f29234.

The ECO margins are kept apart from the stage settings, so that changing
them reruns only the ECO stage and what follows it.

The ECO stage runs these steps in order, each in a session of its own:

#. The routed database is extracted in a session that writes only the SPEF.
   Extraction reorders the wires of the database that it runs on and drops
   the router's patches, and run flow-f104b8c, which saved a database after
   it, failed routing, DRC and LVS.
#. Hold is repaired in ``func`` at SS and FF on that SPEF, with the changed
   nets on placement estimates. Each endpoint below the margin first has
   the cells of its worst path, launching register included and clock gates
   excluded, tried in slower threshold voltages of the same width; a swap
   stands if hold improves and setup at SS stays at or above the lower of
   its value before and the setup target. Buffers then mend what the swaps
   left. Only new and resized cells are legalized,
   with every other cell locked, and the nets whose pins changed or moved
   lose their wires and get new global routes. That database is extracted,
   the nets without wires getting no wire parasitics, which is the
   pessimistic side for hold, and the same repair follows in ``shift`` with
   ``scan_en`` free, since the timer crashed on the port delays' reference
   pins with both modes loaded in one session. The shift session then
   routes every net without wires, touched in either session, and only if
   there is one: the router sweeps the whole die in each iteration however
   few nets it routes. With the other nets' wires kept and without guides,
   the router holds them fixed and reports markers among them that it can
   never clear, so its own iterations do not converge at this size (record
   "Release 1.2 ECO, the deskew rule"). It runs instead up to three passes
   of its first iteration. A marker counts only if it names a routed net or
   a cell that either session added; after a pass with such markers, the
   nets they name lose their wires and get new global routes for the next.
   The step fails on a marker of its own after the third pass, or on a net
   without a wire. Each pass takes about 40 minutes on 10 threads, which is
   why the margins before routing are set to leave it little to do. In run
   flow-b28c48e one hold buffer of ``shift`` gave 2 nets to route; the first
   pass left none of its own markers and 1,261 among the unchanged wires
   and cells.
#. The result is extracted again, and every later step reads that SPEF.
#. The clock swaps follow: the port step in ``func``, then the lane scan
   branches in ``shift``. A lane's retune that takes shift hold at SS or FF
   below zero, or below its value before where that is negative, is taken
   back, since the hold step repaired hold on the branches as they were; in
   run flow-b28c48e lane 3's retune was taken back (-0.8 ps at FF against
   0.0 ps before). The step then fails on any shift hold below zero.
#. The setup swaps come last, so that they spend nothing that the clock
   swaps need. Each cell of the worst path at SS is tried in the faster
   threshold voltages of its own width, and the swap with the largest gain
   is kept while no other endpoint falls below the path and hold stays at or
   above its floor at SS and FF, until setup reaches 11 ps.

Each swap step fails if it added a cell or changed a master's width, since
a wider cell would overlap its neighbour and leave its wires broken.

Scan
----

Scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), declared in the RTL
with their outputs tied low before insertion. Chains 0 to 11 hold ``clk_core``
registers and chains 12 to 15 hold lanes 0 to 3. No chain crosses a domain, so
no lockup latch is needed, and no chain ends on a synchronizer's first stage.
The platform's don't-use list bars ``SDF*`` and ``ICG*``, and the flow lifts
that bar for the scan swap and the clock gates alone.

The flow stitches the chains after placement. Each clock's scan flops are
split between the west and east edges by position, cut into one horizontal
band per chain in the order of that edge's pins, and ordered in a serpentine
inside each band, so every chain starts and ends at its own pins. At freeze
the twelve core chains hold 1,110 or 1,111 flops and the lane chains 80 each.

The tree stage orders each chain again once the leaves exist, after its
clock edits and before its hold repair. A chain keeps its flops, its length
and its first and last flop, which are port registers that nothing
rebalances later. Its inner flops are grouped by clock leaf, the leaf of the
first flop first and that of the last flop last, the others in the order of
a depth-first walk of the tree from the clock mux. Within a leaf the flops
follow the nearest neighbour, and of the two walk directions the one with
the shorter wire is kept. In location order a hop often joined two leaves
far apart in the tree, whose skew the hold repair had to cover with buffers.
The tree stage writes the chain listing that ``make check_scan`` reads.
``make check_scan`` shifts a pattern through every chain of a database in
Icarus, with cell models from the kit's Liberty, and fails on a chain whose
output is not its input delayed by its length (inverted for an odd length,
since SDFH has only QN).

RTL freeze
----------

The RTL is frozen at commit b0ae861. From then on an RTL change names, in its
commit, the report, review finding or failing test that calls for it.

At freeze, synthesis gives 97,432 cells and 12,861.8 um2 of standard cells,
and 13,856.5 um2 once the floorplan has swapped the 13,645 scan flops in. The
20 macros take 10,280.1 um2. At 52% utilization and 5:1 these give a core of
482.976 x 96.120 um and, with one placement step and one row of margin on
each side, a die of 483.840 x 96.660 um (46,768 um2).

Release 1.2
-----------

Release 1.2 changes only the deskew rule for markers met above the resume
level (section Deskew). Release 1.1, commit 7bdfe99, stays the frozen design:
its RTL, constraints and flow scripts are unchanged, and the change is a patch
in ``eco/`` that the build applies to copies of the RTL and the testbench.
The reference model does not model alignment and needs no patch.

In RTL the change is one more condition on ``take`` and ``aligned`` in the
unaligned branch, with the smallest fill already formed for the stop and
resume rule, and no register. The release's synthesis of the patched RTL
gives 330 cells for ``fsa_deskew`` against 331, and the next-state logic of
five registers differs (``aligned`` and ``take[3:0]``), proved register by
register against the released netlist. ``fsa_interp`` instance 1 maps to a
different but equal netlist, since the mapping of one unit depends on the
others, and is not copied.

The change is made on release 1.1's routed database before fill and decap.
The new cones are built from nets of the released netlist where a net of the
same or the inverse function exists, found by simulation over random patterns
and proved for the whole patched unit, which leaves 52 new cells. The data pins
of the five registers move to the new cones, and the 8 gates of the old
cones that then drive nothing are removed. No cell of the start moves, and
100 nets, those of the new cells and those whose pins changed, lose their
wires.

The block is then routed again as a whole, every wire removed and every
cell locked where it stands (``eco/route.tcl``, mode ``full``). The
incremental route of the 100 nets alone does not converge on this
database. With the other nets' wires kept and without guides, the router
treats them as fixed and reports about 600 markers among them that it
can never clear, mostly the power rails against clock nets on M1 and M2,
where release 1.1 passes the rule deck. Each further iteration then sweeps
the whole die, and the copy's own nets are hemmed in by neighbours that
cannot move. The route step fails on any marker that names a routed net or
an added cell, and on any net without a wire.

Release 1.1's hold, clock and setup steps then run on the new extraction,
followed by fill and decap, extraction, the GDS and the views. The new route
changes timing, and these steps mend it with same-width threshold-voltage
swaps only: no hold buffer is added and no net is routed again. Four of
the swaps fall on buffers of the lane clocks' scan branches, which the clock
step chooses again to balance those branches against the core clock; they
keep their places and nets.

The ECO's sign-off bounds the change by goals on the figures of its
``frozen`` check, each from the plan or the route: at most 52 cells added
(the cone plan, with no hold buffer), 8 removed (the old cones' dead
gates), none moved (every start cell is locked), 42 resized (the
threshold-voltage swaps of the hold, clock and setup steps on start cells,
as measured on the ECO's database), and 72,207 nets rerouted (every net that
the whole-block route wires anew, as measured). A rebuild at the same
thread count repeats these figures; any further cell or swap fails the
goal.

Departures from the plan
------------------------

The architecture plan was made precise here, and in these points it was
changed, each for the reason given. Every change is carried in the design
review table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - The lag is carried in the marker bits against the frame marker, 0 to
       511 lags, and measured from the bits alone. Idle slots and skips are
       not reported to the loop.
     - Counting deskew holds and idle slots as lag moved a bank when its lane
       had not moved, and an ordinary idle slot added 32 lags to a stationary
       lane in every frame.
   * - Each correlator's generator restarts at every ``FRAME`` word. A window
       below ``THRESH`` returns the lane to acquisition and holds its banks.
     - One misread marker word otherwise left tracking a word off the peak for
       good, with the bank following noise.
   * - The interpolator's delay line covers 32 whole samples.
     - One extra sample register allowed only 0 or 1 sample of delay, less
       than a single one-word lag step.
   * - The fraction divides the adjacent-sum difference by the peak's excess
       plus that difference.
     - Twice the excess gives f/(2(1-f)) on a triangular peak, 0.17 for a
       quarter lag. The changed divisor is exact on a triangle and still a
       six-step division.
   * - The buffer's two sides restart by the handshake above.
     - A short core reset could let the read side restart before the write
       side had flushed, and old entries with good parity were read again.
   * - Each reset synchronizer is followed by two ordinary flops that drive
       the synchronous resets.
     - The synchronizer's asynchronous clear otherwise changed synchronous
       reset and clock-gate enable inputs inside their setup window.
   * - Deskew holds words in the elastic buffers, and the group reads in
       lockstep.
     - It needs no separate deskew store, and the fill target then includes
       the hold by construction.
   * - ``fsa_seq`` keeps the local frame only. Each correlator has its own
       generator restarted by its lane's frame marker.
     - The lag is measured against the lane's own frame marker, so no
       generator state travels from the centre.

Verification
------------

The self-checking testbench ``fsa_tb`` drives the ports only, and its
scoreboard uses the behavioural reference model in ``model/``, which follows
this specification and :doc:`interface` at the level of windows, packets and
samples. For every output sample the scoreboard accepts the model's sample for
the delay word currently in use or for the next one that the model expects,
and moves on to the next one when it matches. It thus observes, from the
sample outputs alone, which delay word each bank applies.

The loop is settled when, for every bank, the delay word observed on its
outputs is within one code of ``L/4``, where ``L`` is the true lag of the lane
that the bank follows, in 1/64 lag, and stays so to the end of the run. The
settling time is counted in core cycles from the first cycle in which every
lane is out of reset and its transmitter is sending frames, to the first
cycle of that final settled stretch. The sustained throughput is the number of
valid complex samples over all four banks per core cycle, counted over the
part of the run after settling.

The workload run has 8 words of lane-to-lane skew, one lane at +200 ppm, one
at -200 ppm and the others in between, each lane carrying its own skips. It
prints ``FIGURE settle_cycles`` and ``FIGURE samples_per_cycle``. The required
values are at most 50,000 cycles and 4.0 samples per cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=workload``
     - Settling and throughput as above, tables and coefficients broadcast,
       a skip inside every window.
   * - ``test=registers``
     - Every register's reset value, read-back and read-only fields,
       malformed and truncated packets, a lane 0 reset inside a write packet,
       ``ERRORS``, a coefficient write invalidating its own bank for 48 cycles,
       and a window whose sums tie at lags 0, 1 and 2 (fraction code 0).
   * - ``test=core_reset``
     - A long ``rst_n`` in mid-traffic and a two-cycle pulse during write
       packets, with a read in the first accepted cycle after each.
   * - ``test=lane_reset``
     - Each lane reset alone, words sent during and right after it dropped,
       the lane rejoining at a new lag while the other banks run on.
   * - ``test=steady_step``
     - A steady lag settles and stops moving, then lag steps of +3, +150 and
       -2 lags.
   * - ``test=fraction_sweep``
     - Fractions from -0.5 to +0.5 lag in sixteenths on all four lanes.
   * - ``test=search_ends``
     - Acquisition at lags 1, 509, 510 and 256.25, the phase step path and
       ``NCO_SYNC``, after which every bank restarts its phase in the same
       cycle.
   * - ``test=delay_ramp``
     - A lag ramp through several code wraps on a full-scale tone.
   * - ``test=misread``
     - A marker word sent as a skip, tracking again within one frame.
   * - ``test=seed_change``
     - A ``SEED`` change while tracking, taken at the next frame marker, and
       aborted and skip-interrupted table writes.
   * - ``test=history``
     - Acquisition from the second history SRAM after an invalid first
       window, peaks on the last candidates of a pass.
   * - ``test=overflow``
     - Lane 0 overflows while the other lanes pause: no word written into a
       full buffer is read, packets before the overflow commit, the
       overflow, gap and abort counts show it, and the lane rejoins at its
       next frame marker, within the bound given under Deskew.

Of the 30 mutants that sign-off draws over all modules, one survives every
bench, and of the 20 drawn in control logic, two survive (sign-off of
``fsa_1200`` in run flow-b7062d3, whose bench list holds every bench; by the
locked bench alone 25 of 30 and 17 of 20 are caught, since the locked
``test=history`` no longer reaches correlator 2's second history SRAM). Each
is answered by a check of its own or by a proof case, as listed. The numbers
are those of sign-off's current draw.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Answer
   * - 27
     - ``fsa_deskew``: the stop flag cleared in the cycle that an overflow
       ends alignment.
     - Proved equal at every output (``deskew_stop_after_overflow``). The
       only way back to alignment sets the flag again.
   * - 90
     - ``u_corr1``: the clock-gate enable of history output register 1 held
       open.
     - ``make check_clock_gates`` counts the gated clock's pulses against
       the cycles that replay SRAM 1 or reset, and fails on it. The outputs
       do not change, since the register is loaded in every replay cycle
       before it is read, but that is not proved.
   * - 101
     - ``u_corr1``: the pass base advanced in the cycle that ends the last
       pass.
     - Proved equal at every output (``corr_pass_base``) by k-induction at
       depth 5 in 9 s, with observers that state when the pass base and its
       tags must agree. Every other register is held equal and both copies
       read it from the unchanged one, and the case assumes one word a slot
       and ``MARK_LEN`` of 8 or more.

Two more benches of ``fsa_top`` run in the coverage and mutant checks,
though not at a release. ``fsa_wrap_tb`` (``test=code_wrap``) steps each
bank's delay word across a whole-sample boundary and back in single codes
and compares every sample with the model. ``fsa_lag_sweep_tb``
(``test=lag_sweep``) puts every lag of every correlator's array at the peak
or beside it, with fractions on either side, and compares ``LAG_K`` and
``LANE_STS_K`` of every lane exactly with the model.
Its run ``test=history_buffers`` sends a window of noise while every lane
tracks, so that the next two windows of each lane are captured in history
SRAM 0 and SRAM 1 whatever the deskew and replay times. It first sends valid
windows at two lags, and the first new ``LAG_K`` must come from the one in
SRAM 0. It then sends noise before and after a single valid window, which lies in
SRAM 1, and the first new ``LAG_K`` must come from that window.

``make proofs`` applies each mutation in ``tests/cases`` to a copy of the RTL
and builds a miter of the module against its unchanged copy in Yosys. Every
output and every SRAM pin must agree. The SRAM read data is shared by both
copies, and a register behind an ICG becomes an enable flop on the core
clock. Both copies start from zeros with every input free, reset included,
unless a case assumes what ``fsa_top`` guarantees.
Where a register is allowed to differ, every other register is held equal
too, and observers patched into both copies state when the differing ones
must agree. The proof is by PDR or, with such observers, by k-induction in
SymbiYosys, on one thread within 30 minutes. A time-out or an undecided
result fails. Each case is also run on a mutation of the same module that
changes an output, and must end in a counterexample.

After an overflow the markers already in the buffers are dropped above the
resume level (section Deskew), so the group restarts at the next marker with
the least fill at 16 or below. ``test=overflow`` checks that the latest lane
holds 14 to 18 entries at its marker two frames after the rejoin.

``test=overflow`` polls ``LANE_STS_0`` after every write and read pair on
lane 0 and holds the rejoin to the bound under Deskew. It counts from the
last poll that shows the lane in the group before it leaves to the first
poll that shows it back and tracking, so the polling can only lengthen the
figure. Polls stop while lane 0 carries its 17 marker words, so the figure
can exceed the true time by up to about 40 cycles at either end.
