Interface
=========

This chapter specifies what is seen at the ports of ``fsa_top`` and in its
registers, fully enough to verify the block from outside. Times are given in
core cycles (1/1.125 GHz) unless stated otherwise. A lane word lasts two core
cycles, called a slot. One lag is one marker bit, and one output sample
(one core cycle) is 16 lags.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 1.125 GHz.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer.
   * - ``rclk0`` to ``rclk3``
     - in
     -
     - Recovered lane clocks, 562.5 MHz within 200 ppm, asynchronous to each
       other and to ``clk_core``.
   * - ``lane0_rst_n`` to ``lane3_rst_n``
     - in
     - async
     - Lane resets from the PHY, active low.
   * - ``laneK_data[31:0]``
     - in
     - ``rclkK``
     - Lane word, one per ``rclkK`` cycle.
   * - ``laneK_ctl[3:0]``
     - in
     - ``rclkK``
     - Control code of the lane word (see Lane words).
   * - ``frame_tick``
     - in
     - ``clk_core``
     - Local frame start, a pulse of one or more cycles. Each pulse
       restarts the local frame (see NCO and interpolator).
   * - ``smpK_i[13:0]``, ``smpK_q[13:0]``
     - out
     - ``clk_core``
     - Complex sample of bank K, two's complement, one per cycle.
   * - ``smp_valid[3:0]``
     - out
     - ``clk_core``
     - Bit K is high when bank K's sample in this cycle is valid.
   * - ``sts_data[31:0]``
     - out
     - ``clk_core``
     - Read data of a configuration read.
   * - ``sts_valid``
     - out
     - ``clk_core``
     - High for one cycle with each read result.
   * - ``clk_scan``
     - in
     -
     - Scan shift clock, 200 MHz.
   * - ``test_mode``
     - in
     - static
     - Selects ``clk_scan`` at every clock root. Low in functional use.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Low in functional use.
   * - ``scan_in[15:0]``
     - in
     - ``clk_scan``
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - ``clk_scan``
     - Scan chain outputs. Driven low in the RTL and connected when the chains
       are stitched.

Lane words
----------

Every ``rclkK`` cycle carries one 32-bit word and a 4-bit control code.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Code
     - Name
     - Meaning
   * - 0
     - ``DATA``
     - Payload of the frame's data part. Ignored by the aligner.
   * - 1
     - ``FRAME``
     - Frame marker, the first word of every frame. Its data is ignored.
   * - 2
     - ``MARK``
     - Marker word, 32 bits of the marker sequence.
   * - 3
     - ``SKIP``
     - Rate-matching skip. It may stand anywhere and is not part of the frame.
   * - 4
     - ``CFG``
     - Configuration packet word. Only lane 0 carries packets; on other lanes
       it is treated as ``DATA``.
   * - 5 to 15
     -
     - Reserved, treated as ``DATA``.

A frame holds ``FRAME_LEN`` words, skips not counted. Word 0 is ``FRAME``,
words 1 to ``MARK_LEN`` are ``MARK``, and the rest are ``DATA`` or ``CFG``.
Frames are common to all lanes in chassis time. Each lane's transmitter
inserts its own skips, so a lane whose clock is fast carries more of them.
The aligner requires at least one skip in every 2,000 words of a lane
running 200 ppm faster than the chassis word rate, and tolerates any number.

Marker sequence
---------------

The marker sequence ``s[n]`` is PRBS31 restarted at every frame. With the
31-bit seed ``SEED`` (register ``SEED``), ``s[n] = SEED[n]`` for n from 0 to
30, and ``s[n] = s[n-28] xor s[n-31]`` for n of 31 and above.

A lane whose lag is L lags (0 to 511) carries in bit i of its j-th marker word
of a frame (j counted from 0) the bit

    ``s[32*j + i + 544 - L]``

The lag L of a lane is therefore the delay, in marker bits, of its marker
sequence against the frame marker. It does not depend on when the words
arrive, on skips, on buffer fill or on deskew. A transmitter may present a
fractional lag by sending some marker words of a frame at lag L and the
others at L+1, and the aligner then reports the fraction described under Lag
estimate.

Lane ports and resets
---------------------

Lane K writes every word that it receives into its elastic buffer, skips
included, while both sides of the buffer run. Words are dropped, and nothing
of them reaches the core, in these cases:

* while ``laneK_rst_n`` or ``rst_n`` is low, and until the buffer's restart
  handshake has completed after both are high again (at most 12 ``rclkK``
  cycles and 12 core cycles after the later of the two rises),
* while the buffer is full (32 entries). The buffer then records an
  overflow, and the core realigns the lane at its second frame marker.

Words presented in the first 12 ``rclkK`` cycles after the later of the two
rises are always dropped, the n-th cycle being the one whose word is sampled
at the n-th rising edge of ``rclkK`` after that rise. Words presented from the
13th ``rclkK`` cycle after both resets have risen are always accepted, unless
the buffer is full. No word written before a reset is ever read after it.

Skips are removed on the read side and never reach the correlator or the
configuration parser. Each lane delivers its other words in order, each
exactly once.

Deskew
------

The core reads the lanes that are enabled (``CTRL.LANE_EN``) and out of reset
as one group. After reset, after a lane joins or leaves the group, and after
any misalignment, the group aligns. In alignment each lane's words are read
and discarded until a ``FRAME`` in phase is at its head, and then the lane
waits. A ``FRAME`` is in phase when it comes exactly ``FRAME_LEN`` words after
the lane's previous ``FRAME``, or, once the lane is locked, a whole number of
frames of ``FRAME_LEN`` words after its last marker in phase. Any other
``FRAME``, an extra or moved marker, is read and discarded as data is. A lane
locks at its first marker in phase. A reset, a lane reset, a change of
``FRAME_LEN``, a sequence gap on the lane or two missed markers unlock it.
After a reset, a lane reset or a sequence gap the lane's first ``FRAME`` is
never in phase, so the lane aligns on its second marker, one frame later than
on its first. When every lane of the group has a ``FRAME`` in phase at its
head and the lane with the least fill holds at most 16 entries, a lane whose
fill is more than 13 above the least fill holds an older marker than the
others. It drops that marker and hunts for its next one, while the other
lanes wait at theirs. Otherwise the group is aligned, and from then on one
word of every lane is read in the same slot. The group reads a slot only when every lane has a
word, and when the lane with the least fill holds at least 14 entries,
resuming after a stop only at 16. Up to 8 words of lane-to-lane skew are
absorbed, with 4 words of wander at ±200 ppm, after any realignment as after
reset. Skips count as wander: between two markers, the skips of one lane may
exceed those of another by at most 4 words. At every frame marker the alignment is checked again: if the lanes do
not all show ``FRAME`` in the same slot, the realignment counter increments
and the group aligns again.

When every lane shows ``FRAME`` but the least fill is above 16 entries, as
after an overflow when the markers are already in the buffers, those markers
are read and discarded, and the group aligns on the next one. A lane that
holds a ``FRAME`` at its head while its fill reaches 30 entries discards that
marker too and waits for the next. A lane that leaves the group through an
overflow or a misplaced marker is shown in the group again in ``LANE_STS_K``
within ``2 * (3 * FRAME_LEN + 8 + n) + 16`` core cycles of the cycle in which
it left, where n is the number of skips received in that time (420 cycles at
``FRAME_LEN`` 64 with two skips).

A lane outside ``LANE_EN`` is read and discarded at one word a slot, and
``LANE_STS_K`` shows it in state 0 and out of the group. Lane 0's words reach
the configuration parser in order whether or not lane 0 is enabled or the
group is aligned, including words discarded during alignment.

Lag estimate
------------

For each lane, a correlation window is the ``MARK_LEN`` marker words of one
frame. For a lag l, the window sum is

    ``S[l] = sum over j < MARK_LEN, i < 32 of xnor(w_j[i], s[32*j + i + 544 - l])``

where ``w_j`` is the lane's j-th marker word. A lane starts in acquisition.
Each window that starts while one of its two history SRAMs is free is
captured, and captured windows are searched in the order of capture, each
against the ``SEED`` in force at its own ``FRAME`` word. A search covers lags
0 to 511 and takes the peak p as the lag of the largest sum, the lowest lag
on a tie. Lags 0 and 511 are searched but cannot be the peak. After a valid
search the lane tracks: each following window is evaluated at the 16 lags
from ``B`` to ``B+15`` with ``B = min(max(p-8, 0), 496)`` from the previous
peak, and the peak is searched among lags ``B+1`` to ``B+14``.

The fraction uses the sums beside the peak. With ``a = S[p-1]``, ``c = S[p]``,
``b = S[p+1]``, ``e = c - min(a, b)`` and ``d = b - a``,

    ``q = floor(64 * |d| / (e + |d|))`` (0 when ``e + |d|`` is 0)

and the lag estimate, in units of 1/64 lag, is ``64*p + q`` when ``d`` is
positive and ``64*p - q`` otherwise. ``q`` is at most 32 when both neighbours
lie below the peak, and at most 64 otherwise. For a triangular peak, the
estimate equals the true fraction within one code.

A window is valid when ``c`` is at least ``THRESH * MARK_LEN``. A valid window
updates the loop. An invalid one leaves the bank that follows the lane at its
last correction and returns the lane to acquisition.

Loop filter
-----------

Bank K follows the lane selected by ``BANK_K.LANE_SEL`` (lane K after reset).
It keeps its correction ``C`` (unsigned, 15 bits, 1/64 lag) and integrator
``I`` (signed, 18 bits), both zero after reset. For each valid lag estimate
``E`` of the followed lane, in order:

    | ``err = E - C`` (signed)
    | ``I = sat18(I + g)``
    | ``step = (err >>> KP) + I``
    | ``S = C + step``
    | ``C = clamp(S, 0, 32767)``
    | ``I = I - (S - C)``

where ``>>>`` is an arithmetic shift, ``KP`` and ``KI`` come from the register
``LOOP``, and ``g`` is ``err >>> KI``, or 1 when that is 0 and ``err`` is 3 or
more. The last line takes off the integrator what the clamp removed from the
step, and uses the new ``C``. The loop therefore rests only with ``err`` from 0
to 2. It settles for ``KP`` from 0 to 6; at 7 and above it can stay in a
limit cycle. The delay word is ``D = min((C + 2) >> 2, 8191)`` (13 bits), the
correction rounded to the nearest code, so that a rest lies within 0.75 codes
of ``E/4``. It has a whole-sample
part ``W = D[12:8]`` (0 to 31 samples) and a code ``c = D[7:0]`` in units of
1/256 sample. When ``BANK_K.PHASE_EN`` is set, the NCO of bank K also adds
the phase step ``P = sign_extend(step) <<< BANK_K.PHASE_SHIFT`` to its phase
once, in one cycle, so that ``phi(t-5) = phi(t-6) + FREQ_K + P``, where t is
the first output cycle that uses the delay word of the same update. A
coefficient write that takes the bank's SRAM port in the cycle that would
read that delay word postpones the read by one cycle, and t with it, so that
``phi(t-6) = phi(t-7) + FREQ_K + P``. When ``CTRL.NCO_SYNC`` sets ``phi`` to
zero in the cycle that would include ``P``, ``P`` is lost.

A valid lag estimate of a lane reaches the bank that follows it no more than
32 cycles after the window's last marker word leaves the elastic buffer's read
register. This bound applies in tracking. The end of an acquisition includes
the search and is not bounded by it.

NCO and interpolator
--------------------

The NCO of bank K has a 32-bit phase ``phi``, zero in reset. Every cycle
``phi`` advances by ``FREQ_K`` and by the phase step of that cycle.
``frame_tick`` first high in cycle r (sampled high at the edge that ends it)
starts the local frame in cycle r + 3, and when ``CTRL.NCO_SYNC`` is set,
``phi`` is zero in that cycle. The table entry at address
``phi[31:25]`` gives the sample ``x``: I in entry bits 13 to 0 and Q in bits
29 to 16.

The interpolator computes, for each output cycle t,

    ``y(t) = sat14((sum over n < TAPS of h_c[n] * x(t - 7 - W - n) + 64) >>> 7)``

separately for I and Q, where ``x(u)`` is the table sample of the phase that
the NCO held in cycle u, ``TAPS`` is the tap count (3), ``h_c[n]`` is the
signed 8-bit coefficient in bits ``8n+7`` to ``8n`` of coefficient entry
``c``, and ``W`` and ``c`` come from the same delay word. A new delay word
applies to both parts from the same output sample on. Bank K's outputs are
zero while ``CTRL.BANK_EN[K]`` is low.

Table and coefficient contents are undefined at power-up and are kept through
every reset. Samples mean something only once the bank's table and the
coefficient phases in use have been written, which ``smp_valid`` does not
track.

``smp_valid[K]`` is high when ``BANK_EN[K]`` is set, the core is out of reset,
and 48 cycles or more have passed since the later of the fourth rising edge of
``clk_core`` after ``rst_n`` rises, the setting of ``BANK_EN[K]``, and the last
write to bank K's table or coefficients. A table or coefficient write uses
the SRAM's only port in its cycle, and the read that it displaces makes no
sample valid.

Configuration packets
---------------------

Packets travel in ``CFG`` words on lane 0. The first word of a packet is its
header.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Header bits
     - Field
   * - 31 to 28
     - Operation: 1 write, 2 read. Other values are malformed.
   * - 27 to 24
     - Length, the number of data words that follow: 1 or 2 for a write, 0
       for a read.
   * - 23 to 16
     - Zero. Other values are malformed.
   * - 15 to 0
     - Word address.

A write of one data word writes a register. A write of two data words writes
one 64-bit table or coefficient entry, the first word giving bits 31 to 0 and
the second bits 63 to 32. A register write with two words, a table or
coefficient write with one, and a two-word write to an odd address are
malformed.

A write is committed only after its last data word has been received intact.
The packet is aborted, and nothing of it is written, when the header is
malformed, when a word that is not ``CFG`` arrives before the last word, when
a word fails its buffer parity, when the write-side sequence count shows a
gap, or when lane 0 or the core is reset. Each abort increments
``ERRORS.ABORTS``. After an abort the next ``CFG`` word is taken as a header.
A ``CFG`` word outside a packet that fails its buffer parity or follows a
sequence gap is dropped and counted in ``ERRORS.ABORTS``.

A read returns the register's value on ``sts_data`` with ``sts_valid`` high
for one cycle, 2 to 4 cycles after its header word reaches the parser. Reads
of undefined addresses and of the table and coefficient spaces return zero.
Results leave in the order of their packets. A read that follows a write to
the same register returns the written value. ``sts_valid`` is low while the
core is in reset.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Address
     - Space
   * - ``0x0000`` to ``0x0FFF``
     - Registers.
   * - ``0x1000`` to ``0x1FFF``
     - NCO tables. Bits 11 to 9 select the bank (0 to 3, or 4 for all four
       at once), bits 7 to 1 the entry, and bit 0 is zero. A write with
       bit 8 set is committed and has no effect.
   * - ``0x2000`` to ``0x2FFF``
     - Interpolator coefficients. Bits 11 to 9 select the bank (0 to 3, or 4
       for all four), bits 8 to 1 the phase, and bit 0 is zero.

Writes with other bank numbers or to other spaces are committed and have no
effect.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x46534101``
     - Block identifier.
   * - ``0x01``
     - ``CTRL``
     - RW
     - ``0x000000FF``
     - [3:0] ``LANE_EN``, [7:4] ``BANK_EN``, [8] ``NCO_SYNC``.
   * - ``0x02``
     - ``FRAME``
     - RW
     - ``0x00200080``
     - [9:0] ``FRAME_LEN`` (48 to 1023), [23:16] ``MARK_LEN`` (8 to 255, and
       at most ``FRAME_LEN`` minus 16).
   * - ``0x03``
     - ``SEED``
     - RW
     - ``0x2AC3E5F1``
     - [30:0] marker sequence seed, not zero.
   * - ``0x04``
     - ``LOOP``
     - RW
     - ``0x00001441``
     - [3:0] ``KP`` shift, [7:4] ``KI`` shift, [13:8] ``THRESH`` (bits per
       marker word, 17 to 32).
   * - ``0x08`` + K
     - ``BANK_K``
     - RW
     - K
     - [1:0] ``LANE_SEL``, [2] ``PHASE_EN``, [7:4] ``PHASE_SHIFT``.
   * - ``0x0C`` + K
     - ``FREQ_K``
     - RW
     - 0
     - NCO frequency word of bank K.
   * - ``0x10`` + K
     - ``LANE_STS_K``
     - RO
     - 0
     - [1:0] state (0 idle or reset, 1 acquisition, 2 tracking), [2] in the
       aligned group, [3] overflow seen since the last read of this register,
       [13:4] slots since the local frame started, counted from 0 and held
       at 1023, when the lane's last ``FRAME`` was read, [31:16] peak sum
       ``c`` of the last window.
   * - ``0x14`` + K
     - ``LAG_K``
     - RO
     - 0
     - [15:0] last valid lag estimate of lane K, [31] set once one exists.
   * - ``0x18`` + K
     - ``DELAY_K``
     - RO
     - 0
     - [12:0] delay word ``D`` of bank K, [31:14] integrator ``I``.
   * - ``0x1C``
     - ``ERRORS``
     - RO
     - 0
     - Saturating counters: [7:0] ``ABORTS``, [15:8] parity errors,
       [23:16] sequence gaps, [31:24] realignments. Realignments count
       failed marker checks and overflows of lanes in the aligned group, and
       not the alignment after a reset or after a change of the group's
       members.

Bits outside the named fields read as zero and ignore writes. A register
write takes effect in the cycle after the packet's last word is committed. A
lane's status fields that change in the same cycle as a read of them are
returned with their value before the change.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Table write and the NCO's read of the same bank
     - The write takes the port. The displaced read gives no valid sample,
       and the bank's ``smp_valid`` stays low for 48 cycles.
   * - Coefficient write and the interpolator's read of the same bank
     - As for the table.
   * - Broadcast write (bank 4)
     - All four banks are written in the same cycle, each as above.
   * - Register write and the unit that uses the register
     - The unit sees the new value from the next cycle on. A ``FRAME`` or
       ``SEED`` change applies from the next frame marker of each lane. An
       update that is under way in the loop when ``BANK_K`` or ``LOOP``
       changes completes, with the old or the new value of each field.
   * - Read and write of the same register in successive packets
     - In packet order.
   * - Two lag updates for banks that follow the same lane
     - Both banks update in the same cycle, each from its own state.
   * - Status port
     - Only reads drive it, in packet order.
