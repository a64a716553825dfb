====================================
B1: bench, coverage and mutant runs
====================================

``signoff run --only lock,design,bench,coverage,mutants`` at both levels on commit a3ec56f (bench of twelve runs, ``DELAY_DEPTH`` 11), then ``--only bench,mutants`` after the bench was extended for the survivors (commit 346a773).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 672 s
   figures: bench_line_rate_gbps=270.51 bench_latency_cycles=14 bench_delay_depth=11

The first sign-off bench build failed to compile (``declaration ... outside of class is not definition``) because the bench marked its functions not to be inlined and the sign-off build splits long functions into files of their own; without the pragmas the bench builds in about a minute.

The first draw left six survivors at the top and four in the partition.
Each got a better test or a reason why no port-level test can reach it:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - top 8
     - snapshot gate of a high counter half inverted
     - caught: ``reset_core`` reads every counter word during the first core reset, after the clocks have run from a random state
   * - partition 98
     - short window reload of 3 becomes 1
     - caught: ``malformed`` sends start flags in the last two slots of six-slot windows with valid lengths
   * - partition 93
     - ``test_mode`` ignored in an option macro's chip enable
     - caught: ``config`` sends frames and commits while ``test_mode`` is high and checks that the tables keep their entries
   * - top 9
     - the writer's load history always 0, so a strobe comes one cycle after the broadcast load instead of three
     - survives: only the multicycle timing changes, which the writer's assertion checks and the mutant check strips; no port sees it in zero-delay simulation
   * - top 20
     - hash clock gate not opened by reset
     - survives: the hash holds data only, and the difference reaches ``out_data`` only while ``out_valid`` is low
   * - partition 105
     - staging load flag without reset
     - survives: every lookup reloads staging before it is read, so only idle-cycle ``out_len`` differs
   * - top 26
     - header byte 117 of a plain (no tag) header
     - survives: a plain header is at most 114 bytes, so byte 117 never reaches the output
   * - top 90, partition 97
     - macro chip enable high in every cycle outside test mode
     - survives: idle reads, whose data no staging register loads
   * - top 107
     - snapshot gate of a frames-in high half stuck open
     - survives: the high half turns non-zero only after 2\ :sup:`32` frames, about 2.6 x 10\ :sup:`10` cycles

After the extension the verdicts were: top, 27 of 30 caught and 18 of 20 in control logic (one more proved equivalent); partition, 30 of 30 and 18 of 20.
All twelve runs took about 13 s together in the sign-off build on a loaded machine.
Coverage passed (lines, branches and toggles of the partition's and top's RTL) before the extension and was not rerun after it.

A gate-level run of the partition on its synthesised netlist (``--only gatesim``, commit 63f3903) passed every run from three random starts and from all ones: 12 of 13 items, the thirteenth being the final netlist, which did not exist yet.

``make depths`` (commit d154eab) rebuilt the bench with ``DELAY_DEPTH`` 7, 8, 9, 10 and 11 and ran all twelve runs at each depth; every run passed (``depths passed: 7 8 9 10 11``), so the latency follows the depth one for one (``bench_latency_cycles`` = depth + 3) and the header register holds at depths 10 and 11.
