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
Top synthesis: 14,770 flip-flops (14,767 before; the synchroniser's two stages and ``snapshot_clear``).
``make xcheck-top-rtl`` passes.
The top has not yet been laid out with this RTL.
