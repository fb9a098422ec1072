Stale rule on every lane pair
=============================

Sign-off's mutant run on 5d5122e (``signoff run signoff/fsa.toml --only
mutants``) left one survivor in the deskew's spread rule::

    survivor 1 (all): rtl/fsa_deskew.sv:84: 'j != k && group_last[j] && {1'b0, fill[6 * k +: 6]} > {1'b0, fill[6 * j +: 6]} + FILL_SPREAD' stuck at 0, in the logic of u_deskew.stale

The mutated netlist places it in one unrolled comparison, lane 1 against
lane 3. ``stale_overflow`` reached the rule through an overflow of lane k
while every other lane lay 15 entries below it, so each of the three
comparisons alone made lane k stale and one of them held at 0 changed
nothing.

The run now covers the twelve ordered lane pairs. Lane j is set 8 words
behind the other lanes, and lane k overflows as before. Lane k fills to the
top of its buffer in either case, so at the decision its marker lies 15
entries above lane j and 6 to 9 above the other two lanes (probed in a
scratch copy of the bench). With the comparison of k against j held at 0 the
group is taken with lane k's old marker, and the overflow read after that
realigns it once more. When lane 0 overflows, the status polls pause from
word 24 of the frame until lane 0 has sent its own skips, because the
packet words that it receives while full are lost.

Verilator, sign-off's mutated netlist with the new bench, and the plain RTL:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Build
     - ``+signoff_mutant=1``
     - Without
   * - Mutated netlist, old bench (sign-off's binary)
     - pass
     - pass
   * - Mutated netlist, new bench, seeds 1 to 3
     - ``ERRORS reads 0x0c0b0000 after the extra marker at word 41 of frame
       158 on lane 1 (FRAME_LEN 48), 32 skips after word 36 on the other
       lanes, 0x0a0a0000 before it, and not 1 realignment(s) more``
     - pass, 0.5 to 1.1 s
   * - Plain RTL, new bench, seeds 1 to 3
     - (not applicable)
     - pass, 12 pairs, worst rejoin 199 of 384 cycles, 1.3 s

A scratch copy of the RTL that holds one comparison at 0, chosen by a
plusarg, failed ``stale_overflow`` in exactly the case of that pair for all
twelve pairs, with the same ERRORS message, and passed with none held.
Wall times were taken on a shared machine with one core per run.

The margin on the stale side is 2 entries (15 against more than 13), the
same as before, and it rests on exact clocks and no skew other than lane j's.
``stale_unlocked`` and the stale pairs of ``marker_error`` still say that they
cover every ordered pair, but under the current phase rule neither reaches
the spread rule: with probes at seed 1, the rule fired in none of their 17
and 85 decisions on a full set of markers in phase. Sign-off's mutant run
was not repeated.
