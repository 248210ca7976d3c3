r12: surviving mutants at the top
=================================

The mutant check of the top was run on the bench of commit fee3fde with the configured draw and with seeds 1 and 2 (``signoff run signoff/imola_evb.toml --only mutants``, 3 or 4 threads).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 841 s
           pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)
   seed 1: pass all: 96.667 %, 29 of 30 caught (1 others proved equivalent); control 19 of 20
   seed 2: FAIL  all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); control 17 of 20

Seed 2 proved no mutant equivalent, not even the trigger queue's age bit 6 held at 1, which cannot change the compare with 512 that is its only load, so its proofs probably ran out of time on a loaded machine.

Each survivor was written as a mutated copy of the RTL (tests/mutants/, made by scripts/mutant_copy.py from the mutant's place and change) and either simulated with the bench (``make sim-mutant``) or compared with the RTL from reset (``make equiv-mutant``, registers free, SRAMs as boxes compared at their pins).

The drawn two-hot select (configured draw, 28) survived because a select of contexts 2 and 7 reads the OR of their ages, and context 7 takes a word only when the younger age is a bit subset of its own.
At 511 every age is, so the older trigger is never truncated, only delayed.
The delay is long when the older age is at least 256 and the younger below 256: nothing is read until the younger age reaches 256.
The close run now sets up every ordered pair that way, with late hits filling the hit SRAMs, so a stalled older trigger loses hits and its event is flagged overwritten.
The project's own simulations also assert in every slice that the index select is one-hot or zero.
Seed 2's 16 (context 8 ignored by context 1's select) is caught the same way.

Seed 2's 101 (context 4's age bit 10 held at 0 in slice 0) survived because the stall run's single lap began at context 4, whose hits are read before the link backs up, while context 3 stayed free.
A second lap, started two contexts further on, catches it.
Seed 2's 104 (a cluster entry's valid ignored in the join compare) survived because an entry that has been sent keeps its key and joinable bit.
Two triggers with the same keys and other rows now catch it in the burst run.

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Before
     - After
   * - configured, 28
     - survived
     - caught, close (overwritten flag), and by the select check
   * - seed 2, 16
     - survived
     - caught, close
   * - seed 2, 101
     - survived
     - caught, stall (second lap)
   * - seed 2, 104
     - survived
     - caught, burst
   * - seed 2, 13
     - survived
     - equivalent at the top's ports, from reset

On the new bench the configured draw gives 28 of 30 (93.3 %, 2 more proved equivalent, 2 set aside) and control 20 of 20, with 16 and 32 left.
Seed 2 gives 24 of 30 (80 %, below the 85 % bar of a configured draw) and control 19 of 20.
Its survivors 4, 9, 10, 15, 27 and 96 remain open, and 13 is proved equivalent by the equivalence check, which the sign-off's own proof did not settle.
Seed 1 was not run again.

The mutants that stay open either change no port in any reachable state, with no proof finished (the equivalence check with free registers ran out of time, and a change of SRAM pins alone cannot be proved with the SRAMs compared at their pins), or change only when the link or the event buffer acts after a reset, for which the specification sets no bound.

The survivors' places in ``tests/mutants/survivors.tsv`` were taken from the RTL of commit fee3fde and moved to the lines of the release RTL after the slice's allocation check was removed (r11), and the copies were written again from them.
The index-select check cannot stand in sign-off's bench, whose design check refuses a bench that reaches inside the design (``bench/inside``), so it is kept in ``tb/evb_select_check.sv``, which only the project's own simulations read.
Sign-off catches mutant 28 by the close run's overwritten flag alone.

.. list-table:: Survivors left open, with what was run on each
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Run and result
   * - configured, 32
     - ``oldest_busy`` term held at 1, slice 1
     - ``make equiv-mutant``: no answer (exit 2) after 806 s at the top's ports and 829 s at the slice's, a third run stopped at 1,140 s; a property-directed run on a miter of the slice did not converge
   * - configured, 16; seed 2, 96
     - the power-on reset of the link crossing with ``core_rst_n`` inverted, or never released
     - ``make equiv-mutant``: not equivalent (exit 1), first difference at ``u_event_ram0``'s read enable; every bench run passes
   * - seed 2, 10
     - slice 3's context credit inverted
     - ``make equiv-mutant``: not equivalent (exit 1), first difference at ``u_event_ram0``'s write enable; the order queue of 8 binds before the 9 context credits, so only the timing after a reset changes
   * - seed 2, 4
     - bit 2 of slice 0's end-word count
     - ``make equiv-mutant``: no answer (exit 2) after 529 s; the merge reads only bits 64, 9 and 8 of an end word
   * - seed 1, 24; seed 2, 15
     - the take term of slice 0's index read request
     - not run: only the index SRAM's pins change, which the equivalence check compares as they are
   * - seed 1, 98
     - a context's word count clear held off for its start address, slice 1, context 6
     - copy written, no proof run
   * - seed 2, 9
     - bit 1 of a restart offset constant, slice 2
     - not analysed to the end
   * - seed 2, 27
     - stage 1 of the link side's flush-acknowledge synchronizer without reset
     - by reasoning, the link side sees the acknowledge one link cycle earlier after a link reset, and nothing sent changes
