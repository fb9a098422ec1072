Bench closure: overflow rejoin and mutant survivors
===================================================

The frozen RTL (commit b0ae861) was held to a tighter overflow test, and the
four mutants that survive the bench were answered by a check or a proof. The
RTL was not changed. Every command ran from the repository's root on one to
three threads.

Overflow rejoin
---------------

``test=overflow`` allowed 8,000 cycles for lane 0's return to the aligned
group and started counting at a status read made after the return, so it
read 0 cycles and would have passed a rejoin of any length. The rejoin bound
is now derived under Deskew in the specification: ``2 * (FRAME_LEN + 8 + n)
+ 16`` cycles from the cycle in which the lane leaves the group, 164 cycles
at ``FRAME_LEN`` 64 with two skips. The run now reads ``LANE_STS_0`` after
every write and read pair on lane 0 and counts from the last poll that shows
the lane in the group to the first that shows it back and tracking::

  [2739] lane 0 leaves the aligned group after cycle 2086, is seen out at 2093 and back at 2148
  [2739] lane 0 rejoins within 62 cycles, limit 164

The frozen RTL meets the bound. A scratch copy of the bench with probes on
the deskew unit (not kept, since the bench must not reach inside the design)
showed the group leaving alignment at cycle 2088, on lane 0's misplaced frame
marker five cycles ahead of the sequence gap, and aligning again at 2104.
The 62 cycles are that interval plus the polls' spacing, whose largest gap
is the 17 marker words of a frame.

To see the check fail, a copy of the RTL in ``build/slow`` had ``FILL_EARLY``
lowered from 30 to 16, so every lane dropped the marker it held and rejoined
one frame late. The new run failed on it and the old one passed::

  BENCH FAIL lane 0 rejoins the aligned group 168 cycles after it left, limit 164 (test overflow, cycle 2691)
  [2563] lane 0 tracks in the aligned group 0 cycles after the overflow was read    (old run, BENCH PASS)

``signoff run signoff/fsa.toml --only bench`` on a scratch copy of the
project with that RTL ended ``FAIL bench 19 of 20 items passed`` with the
item ``run/test=overflow`` and ``SIGNOFF FAIL`` (exit 1). With the row
``fsa:bench:run/test=overflow`` in ``signoff/pending`` the same run ended
``OPEN bench`` with ``[open: ...]`` on the item and ``SIGNOFF PARTIAL``
(exit 0). Sign-off reads ``tb/pending`` as well, but not beside
``signoff/pending``: with both present it stopped with ``SIGNOFF ERROR:
there are two lists of open items, tb/pending and signoff/pending; keep
one`` (exit 2). The project keeps its rows in ``signoff/pending``, and no row
is needed for the rejoin, so no ``tb/pending`` was created.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``test=overflow``
     - Before
     - After
   * - Limit on the rejoin
     - 8,000 cycles
     - 164 cycles
   * - Counted from
     - a read after the rejoin
     - the last poll in the group
   * - Frozen RTL
     - 0 cycles, pass
     - 62 cycles, pass
   * - RTL copy that rejoins a frame late
     - pass
     - fail, 168 cycles

Sign-off's mutants
------------------

``signoff run signoff/fsa.toml --only design,bench,coverage,mutants -j 2``
after the bench change gave the same verdicts as the run before it (same
draw, same mutant numbers, same runs catching each)::

  PASS  mutants      2 of 2 items passed, 860 s
  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Coverage stayed at 97.75% of lines and 96.24% of branches. Sign-off's own
equivalence attempt runs ABC's ``dprove`` for 20 s of CPU on the whole flat
design, which leaves all four survivors undecided.

Survivor 90, the history register's clock gate
----------------------------------------------

The mutant holds the enable of ``u_corr1.u_history_gate1`` open, so history
output register 1 loads on every cycle. The register is loaded in every
cycle of a replay of SRAM 1 before it is read, so no output changes and a
port-level test cannot catch it. ``make check_clock_gates`` binds a checker
into every correlator that counts the pulses of both history clocks against
the cycles that replay that SRAM or reset, over ``test=history`` and
``test=workload``, and requires some replay of SRAM 1 so that the check is
not empty. On the RTL (``bash scripts/check_clock_gates.sh``)::

  GATE fsa_tb.dut.u_corr1.u_history_gate_check history 1: 2861 pulses, 2861 cycles of replay or reset, 2832 of replay
  GATES PASS

On a copy of the RTL with ``tests/cases/corr_history_gate.patch`` applied
(``bash scripts/check_clock_gates.sh build/gate_mutant/rtl build/gates_mutant``),
exit status 1::

  GATE fsa_tb.dut.u_corr1.u_history_gate_check history 1: 14316 pulses, 29 cycles of replay or reset, 0 of replay
  GATE FAIL fsa_tb.dut.u_corr1.u_history_gate_check
  GATES FAIL

The check runs outside sign-off, because sign-off's bench must not reach
inside the design and its mutants are applied to a flattened netlist, so
sign-off still counts 90 as a survivor. A miter proof of the module
against the mutant ran for 15 minutes of PDR, and for 12 more with every
other register held equal, without a result, and was stopped. Its
port-level equivalence is argued, not proved.

Survivors 2 and 105, proofs kept in the repository
--------------------------------------------------

The earlier k-induction proofs of these two survivors were not in the
repository. Each is now a patch in ``tests/cases`` (the mutation against a
copy of ``rtl``) run by ``tests/cases/prove_mutant.sh``, which builds a miter
of the module against its unchanged copy and proves it with ``abc pdr`` in
SymbiYosys. ``make proofs`` runs every case. Both proofs passed::

  PROOF PASS deskew_stop_after_overflow: fsa_deskew with the patched fsa_deskew equals the RTL at every compared output
  PROOF PASS loop_bank_waiting: fsa_loop_bank_nco with the patched fsa_loop_bank equals the RTL at every compared output

The loop bank proof did not hold at the bank's own outputs. On
``fsa_loop_bank`` alone PDR found a counterexample at step 5, where the
mutant's waiting flag selects the held estimate into the error registers in
a cycle that accepts nothing, and ``phase_step`` then differs while
``step_valid`` is low. The proof therefore takes the bank together with
``fsa_nco``, which adds the phase step only under ``step_valid``
(``tests/cases/fsa_loop_bank_nco.sv``). The earlier claim that the mutant was
equal at the loop bank's outputs was wrong in that detail.

Each script was run once on a mutation of the same module that changes an
output, and each ended in a counterexample::

  PROOF FAIL deskew_stop_after_alignment: counterexample, the outputs differ (step 3)
  PROOF FAIL loop_bank_waiting_never: counterexample, the outputs differ (step 4)

The first choice for the loop bank, ``waiting`` without its own term
(``estimate_valid && error_valid``), was proved equal instead (PDR, 49 s).
An estimate that only this term holds is always replaced or dropped before
it can be accepted, so the term is redundant. The bad input became a flag
that never rises.

Survivor 100, the pass base after the last pass
-----------------------------------------------

The mutant lets the pass base advance from 504 to 6 in the cycle that ends
the last pass, and the next replay loads it with 0 before any pass reads it.
The plain miter of ``fsa_corr`` against the mutant ran 15 minutes of PDR
without a result. The case now holds every register equal except the pass
base and the tag registers that carry it, and ``corr_pass_base_observers``
adds observers that state when those agree (the pass base while a pass runs,
a tag's pass flags in a replay's tag) and lemmas on the pipeline. It also
assumes what ``fsa_top`` guarantees and what the register map requires: at
most one word a slot, and ``MARK_LEN`` of 8 or more. Without them the claim
fails in the module alone, since back-to-back words with a short window let
a tracking result land inside a replay, and the correlator then restarts its
generator from the pass base.

Each round of k-induction returned a counterexample to induction that named
a missing lemma (a replay window of one word, a fraction unit counting from
6, a tracking result outstanding in acquisition, two last-pass words in the
pipeline). With those added, the base case passed and the induction step
did not finish::

  SBY  2:29:06 [proof] engine_0 (smtbmc yices) returned pass for basecase
  SBY  2:29:06 [proof] DONE (TIMEOUT, rc=8)
  PROOF FAIL corr_pass_base_l: sby ended TIMEOUT, so nothing is proven

That was depth 5 with a limit of 40 minutes, run under a copy of the patch
named ``corr_pass_base_l``. A run at depth 2 was stopped by the same
limit. The survivor therefore stays open, and ``make proofs`` fails on this
case until the induction closes. The miss stands in ``signoff/pending`` as
``proof_corr_pass_base``. The same settings on a mutation that writes
every captured word ended in a counterexample at step 3, so the assumptions
do not make the proof empty.

The induction was slow because the miter held two full copies of the
correlator's data path (popcounts, window sums, peak search and divider),
and the solver had to show them equal bit by bit. From commit 341f3c2 on,
a case with registers that may differ has both copies read every register
that is held equal from the unchanged copy. Each copy's own register is
still compared, so the first cycle in which they part fails the compare,
and until then the substitution changes nothing. The data path then merges
into one copy (3,270 cells fell to 1,625), and with the same observers and
lemmas the induction closed at depth 5 in 9 s. ABC's PDR proved the same
miter in 6 minutes 37 s. ``make proofs`` on main at 2b8a831::

  PROOF PASS corr_pass_base: fsa_corr with the patched fsa_corr equals the RTL at every compared output
  PROOF FAIL corr_capture_every_word: counterexample, the outputs differ (trace in build/proofs/corr_capture_every_word/proof/engine_0)
  6 passed, 0 failed

The whole target took 58 s on one core. The two other cases build the same
miter as before. The proof rests on the two assumptions above, and nothing
is proved for a ``MARK_LEN`` below 8, which the register map forbids but the
hardware does not stop.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Survivor
     - Before
     - After
   * - 2
     - proof argued, not in the repository
     - proved, ``make proofs``
   * - 90
     - reasoning
     - ``make check_clock_gates`` fails on it, equivalence not proved
   * - 100
     - reasoning
     - proved, ``make proofs`` (from 2b8a831)
   * - 105
     - proof argued at the bank's outputs, not in the repository
     - proved where the NCO adds the phase step, ``make proofs``

Weaknesses and what went unchecked
----------------------------------

* ``test=overflow`` exercises one overflow, in which the frame marker is
  already in every buffer when the group realigns. The case that sets the
  bound, a marker held only by the overflowed lane and dropped at a fill of
  30, is derived but not run.
* The polls can overstate the rejoin by up to about 40 cycles at each end, so
  a rejoin a little inside the bound could fail the run. None can pass it
  that is over the bound.
* The drop of a held marker at a fill of 30 was not in the specification
  and is still not in the interface chapter, from which the bench is
  written.
* Sign-off reads either ``tb/pending`` or ``signoff/pending``, never both.
  Open bench items must go in ``signoff/pending``.
* Survivor 90 is caught only by ``make check_clock_gates``, outside
  sign-off, which still counts it as a survivor. Its equivalence at the
  ports is argued, not proved.
* Survivor 100's proof rests on two assumptions about the inputs. The
  hardware does not stop a ``MARK_LEN`` below 8 from being written, and the
  proof says nothing about such a setting.
* Every proof cuts the SRAMs at their pins and models each ICG as an enable
  flop, starts both copies from zeros, and patches every instance of the
  module, where sign-off's mutant sits in one instance.
* ``make check`` and ``make proofs`` were not run whole, and not from a
  clean clone. Their steps were run one by one as above. Gate-level
  simulation, equivalence and the layout checks were not rerun, since the
  RTL did not change.
