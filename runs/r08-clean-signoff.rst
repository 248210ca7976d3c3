r08: make signoff from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit 2e272a3 with an empty build folder (8 threads, 52 minutes in all): both levels from the RTL to GDS, the sign-off command at the slice and then at the top, and the project's own checks.

.. code-block:: text

   SIGNOFF PASS evb_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS imola_evb: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: fast hold: worst slack 0.010 ns, total negative 0.000 ns
   check_channels: PASS every channel is plain and at most 30 um wide

Every own check passed (off-list cells, floorplan and utilization, scan shift through all 12 chains, four-state outputs after reset, flat timing at both corners, channels), and each check's refusal case was refused.
Every figure of both levels came out as in r06 and r07, so the build repeats exactly from the committed files.
By the project's definition the design is signed off as a whole at this commit.

The mutant draw at the top still left the pairwise age compare of slice 2's index select alive.
The close run then gained a scenario in which every ordered pair of a slice's contexts competes for index reads, an old trigger near the index depth against a young one (commit 6c71190).
It was seen to fail on copies of the RTL with that compare stuck at 1 and at 0, and on two other pairs.
Both levels were then judged again on that bench (``signoff run ... --record``):

.. code-block:: text

   SIGNOFF PASS evb_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS imola_evb: 30 passed; not applicable: frozen, rebuilt, faults, record
           note: survivor 28 (all): rtl/evb_issue.v:58: u_slice2.u_issue.age_order[25] stuck at 1 in '~index_eligible[j] | age_order[i*CONTEXTS+j]', in the logic of u_slice2.u_issue.index_winner

The figures and the mutant scores did not change (slice 29 of 30, top 27 of 30).
The drawn mutant still survives, because it holds the compare at 1 in context 2's select term only, not in context 7's, so with context 7 older both contexts win and the select is two-hot.
A copy of the RTL with that mutant passes the close run, so the new scenario catches the compare stuck in both terms but not this form.
How a two-hot select resolves is not settled, and the mutant is listed as open.
