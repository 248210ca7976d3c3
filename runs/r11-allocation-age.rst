r11: the unreached truncation at allocation, and the slice's last surviving mutant
====================================================================================

Since the trigger queue expires every trigger for a BX before a restart (S3), no run reached the slice's truncation at allocation, and slice coverage stood at 147 of 148 branches (r06).
A proof by induction from a core reset at the top's ports shows that it cannot be reached.
Every trigger that takes a context is at most as old as the index words written in its slice since the last core reset or BX reset.
A first run of the proof, on the RTL that still had the check, also showed that the monitor's count equals the slice's own count and that the truncation signal never rises at an allocation.
The check, the written-word count in the index write, and the input that carried the check to the contexts were removed.
``make formal-alloc-age-refusal`` shows that the proof fails on a queue without the first-half rule: a trigger for BX 513 right after a core reset is allocated 512 BX old against a count of 3.

The sign-off mutant that survived, the written-word term of context 1's offer for the next index read held at 1, offers a context whose next word is being written in the BX start cycle.
A lone context with an open range then takes each word one cycle earlier, and its first cluster word comes one cycle earlier.
The latency run now sends one trigger with an open range to each of the nine contexts in turn, clears ``LATENCY_MAX`` before each, and requires the same latency for all.
On a copy with the mutant it fails: ``latency: open range in context 1, first word after 57 cycles, context 8 took 58``.

.. list-table::
   :header-rows: 1

   * - Slice, ``--only design,bench,coverage,mutants``
     - before (r06)
     - after
   * - lines
     - 100% (386 of 386)
     - 100% (372 of 372)
   * - branches
     - 99.3% (147 of 148)
     - 100% (139 of 139)
   * - mutants
     - 29 of 30, control 20 of 20
     - 30 of 30, control 20 of 20

These figures come from ``signoff run signoff/evb_slice.toml --only design,bench,coverage,mutants`` on the changed RTL and bench, before the slice layout was rebuilt; the rebuilt layout of both levels is signed off in r13.

Two limits remain.
The new section compares the nine contexts with each other and has no expected value of its own, so a fault that delayed every context alike would pass it (the run's isolated triggers still check the 64-cycle bound).
The proof leaves the context credits, the merge's ready and ``EXPIRY_AGE`` free in every cycle, treats the SRAMs as black boxes and runs on the core clock alone, with ``scan_en`` and ``test_mode`` held at 0.
Found by reasoning while writing it: right after a core reset the slice sees three BX starts in its first three cycles and writes index address 0 three times.
This is harmless, because the next real write overwrites that word and the trigger queue expires every trigger for a BX before the reset.
