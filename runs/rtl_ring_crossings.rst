=============================================================
RTL after freeze: lost requests and counter reads at the ring
=============================================================

Two faults at the ring node's crossings with the core domain, found by reading the RTL against the interface's table of requests that meet.
Both lie in the top level (``enc_ring_node``, the snapshot logic of ``belchen_enc``, ``enc_port_counters``); the partition's synthesised netlist is byte for byte the same after the change.

Failing cases
=============

The testbench gained these checks, written from the stated behaviour and run on the RTL of ``f52d5fb``:

- ``reset_core`` run, requests across a core reset (11 commits and 7 snapshots, ``rst_n`` falling 0.6 to 8.8 ns before the request's ring edge or 0.9 to 7.9 ns after it). With the pin less than about 5 ns ahead of the edge, or after it, the request is accepted, ``commit_pending`` falls when the ring node sees the reset, and nothing stays set::

    ERROR ... commit with rst_n falling 0.6 ns before its ring edge: STATUS slot 1 reads 04 as core_reset is first seen (slots after the request 04 04 04 04 04 04 04 00 ...)
    ERROR ... register 0001 (commit with rst_n falling 0.6 ns before its ring edge, after the reset) reads 00000000, expected 00000020

- ``reset_core`` run, counter reads across a core reset (6 phases). The snapshot registers loaded the live count and then zero at the core side's first reset edges, while the ring node still answered from them::

    ERROR ... counter reads of word 30 across a core reset 5.8 ns before a ring edge: slot 5, sampled at ring edge 1318 with rst_n first sampled low at 1318, reads 00000000, expected 0000121e

- ``config`` run, counter reads in the slots after a ``SNAPSHOT`` write. RTL simulation resolves the crossing ideally, so the read returns the old word, where the hardware can return a mix of old and new bits::

    ERROR ... counter reads of word 18 after a SNAPSHOT write: slot 1, right after the SNAPSHOT write, reads 00004a16

- ``collide`` run: its counter read during a pending snapshot now expects 0 and fails on the old RTL with the old value.

The other eight runs pass on the old RTL. 35 errors in ``reset_core`` in all.

Cause
=====

``commit_accept`` and ``snapshot_accept`` qualify a request with ``core_reset_n``, the ring side's two-flop copy of the pin, which reads high for up to two ring edges after the core side is already in reset.
When it falls, the handshake reset clears the toggle, so the pending flag falls as if the request had completed.

The read path from the snapshot registers to the response register had only a 4,500 ps maximum delay, with no bound on the spread between bits, and the snapshot registers change at a capture (while the ring node shows ``snapshot_pending``) and at a core reset (before the ring node knows of it).
The sign-off's crossing entry gave a reason that was not true of the RTL.

Fix
===

- The ring node keeps the pending flags of the cycle before, with a request accepted at that edge, and sets ``refused`` in the first cycle in which it sees a core reset if one was set. ``STATUS`` shows the bit in that same cycle. The flags of the cycle before are used because the core side's reset of its done toggle can reach the done synchroniser at the same edge as the reset itself.
- The ring node answers a counter read with 0 while ``snapshot_pending`` or ``core_reset`` is set.
- The snapshot clock gates open in a core reset only once the ring node has seen it: a new ``enc_sync`` takes the ring side's reset state back to ``clk``, and a register ANDs it with the core reset (``snapshot_clear``). The minimum core reset (about 30 ns) covers the ring side's two stages and this synchroniser (under 14 ns), so the clear always falls while the counters are held cleared.
- The crossing entries in ``signoff/belchen_enc.toml`` and ``signoff/belchen_enc.eco.toml`` name the new synchroniser and give the snapshot crossing's true reason; the constraints' comments follow.

A first form of the fix took the pending flags from the XOR of toggle and synchronised done in the first reset cycle. The new checks failed on it in 25 cases: the core side's reset of its done toggle reached the ring side at the same edge as the reset and matched the toggle, so a lost commit went unseen, and a reset with nothing pending set ``refused``. The form above passes them.

Results
=======

Verilator bench (the twelve runs of ``design.json``, an unoptimised build) on the fixed RTL: every run passes, ``reset_core`` included.
Top synthesis (``make synth-belchen_enc``): 38,893 cells, 14,771 flip-flops (14,767 before: the synchroniser's two stages, ``snapshot_clear`` and the ring node's pending flag of the cycle before).
``make xcheck-top-rtl`` passes.
The top has not yet been laid out with this RTL.

Bench, coverage and mutants
===========================

``make bench-belchen_enc SIGNOFF_ARGS="-j 4"`` on the fixed RTL with the bench of the commit that adds this section:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 909 s
   figures: bench_line_rate_gbps=270.51 bench_latency_cycles=14 bench_delay_depth=11

The runs took 50 s together beside the partition's build (the sign-off notes that over 40 s slows its gate and mutant runs).
The new RTL moved the draw: 27 of 30 caught over all modules, 19 of 20 in control logic.
With the bench of ``b3751ba`` the draw had a fourth survivor, mutant 29 (``status_clear`` without its ``write`` term, so that any message at the ``CLEAR`` address to this node clears the sticky bits).
The ``collide`` run now sends a read, a write to another node and the two other ops to ``CLEAR`` with every bit set while ``commit_dropped`` is set, and checks that the bit stays; on a copy of the RTL with that mutant made by hand the run fails (``register 0001 (commit_dropped kept by messages other than a write to this node) reads 00000000, expected 00000008``), and on the real RTL all sixteen items pass.

The survivors left, each with the reason that no port-level test reaches it:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 8 (all)
     - the writer's load history reset stuck, so the history stays 0
     - the strobe comes one cycle after the broadcast load instead of three; only the multicycle margin changes, which zero-delay simulation does not see (the class of B1's top 9)
   * - 20 (all)
     - port 4's pipeline enable (``advance | ~rst_n``) without its ``~rst_n`` term
     - from the second cycle of the partition's reset on, the output slice after it has room (reset to 1) and drives the partition's ``out_ready``, and so ``advance``, high, so the term differs only in the reset's first cycle; no output was found that this changes, and no test here reaches one
   * - 25 (all)
     - bit 5 of a plain header's constant byte inverted
     - the byte is past the longest plain header (114 bytes), so it never reaches ``out_data`` (the class of B1's top 26)
   * - 90 (control)
     - an option macro's chip enable high in every cycle outside test mode
     - idle reads, whose data no staging register loads (B1's top 90)
