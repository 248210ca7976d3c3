r22: release 2.0 again, CI alone and the dispatch monitors
=========================================================

Release 2.0 was built and judged again on a fresh machine of the same kind, with nothing carried over from r21's build.
``make release`` ran on a fresh clone of commit ed4ff6b with an empty build folder and the default 8 threads, and exited 0 after 3,298 s (r21: 4,585 s beside CI and the extra-rule DRC).

.. code-block:: text

   SIGNOFF PASS evb_slice: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS imola_evb: 32 passed; not applicable: frozen, rebuilt
   flat_timing: func slow setup: worst slack 1.334 ns, total negative 0.000 ns, margin 0.50 ns
   flat_timing: func fast hold: worst slack 0.042 ns, total negative 0.000 ns, margin 0.03 ns
   handoff: 15 views and the manifest in build/handoff

Every figure that sign-off records came out as in r21, and the ``record`` check passed at both levels (18 and 19 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, r21
     - Slice, r22
     - Top, r21
     - Top, r22
   * - power on the workload run
     - 6.13 mW
     - 6.126 mW
     - 37.08 mW
     - 37.077 mW
   * - setup, slow corner
     - +1.393 ns
     - +1.393 ns
     - +1.334 ns
     - +1.334 ns
   * - hold, fast corner
     - +0.042 ns
     - +0.042 ns
     - +0.089 ns
     - +0.089 ns
   * - die area
     - 1,037,517 um2
     - 1,037,517 um2
     - 5,703,095 um2
     - 5,703,095 um2

Coverage and mutants came out as in r21: the slice at 100% of lines and branches with every configured and control mutant caught, the top at 100% of lines and 99.1% of branches with 28 of 30 mutants (17 and 32 survive) and every control mutant caught.
Every own check passed, with each refusal refusing its bad input.
The Liberty model gave the flat slack of every port within -0.238 to +0.007 ns at the slow corner (limits -0.292 and +0.030 ns), -0.155 to +0.006 ns at the typical corner and -0.108 to +0.005 ns at the fast corner.

CI alone
--------

``bash .ci/run`` on a fresh clone of 13c5290 (documents only after ed4ff6b), with an empty HOME and an empty build folder, passed in 1,003 s (``ci: 6 passed, 0 failed``).
No other build ran beside it, and only a formal proof of one or two processes shared the 15 cores, so this is CI's time alone, under the aim of 20 minutes.

The dispatch monitors
---------------------

The held-register monitors of the slice's ``dsp_window_port`` and ``dsp_delay_port`` had been tried only with the workload run, which never changes the window or the hit delay.
On a copy of the RTL in which both registers keep their old value at each dispatch of an odd trigger ID, the ``close`` and ``config`` runs change both settings, and each monitor fired:

.. code-block:: text

   close:  %Error: evb_slice_held_check.sv:33: ... u_dsp_window_check: held register dsp_window_port read while stale: 0, release 1.1 holds 7
   config: %Error: evb_slice_held_check.sv:33: ... u_dsp_delay_check: held register dsp_delay_port read while stale: 7, release 1.1 holds 0

The copy was made in ``build/held_probe`` from ``rtl/`` with ``sed`` on ``rtl/evb_trigger_receive.v`` (``dsp_window_port <= dsp_id[0] ? dsp_window_port : dsp_window;`` and the same for ``dsp_delay_port``), and run by ``make sim SIM_DIR=build/held_probe/sim SIM_FILES=build/held_probe/tb.f SIM_RUNS="close config workload"``.
The workload run passed on it, as expected.

What was not run
----------------

* The extra-rule DRC runs were not repeated; r21's stand for the same layouts.
* Byte-level comparison with r21's layouts was not possible, because r21's build did not survive the machine; the recorded figures agree to every digit that sign-off records.
