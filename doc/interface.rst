=======================
Belchen-ENC interface
=======================

This page lists what is seen at the ports and registers of ``belchen_enc`` and ``enc_port``.
A testbench can be written from it together with the specification (doc/spec.rst), which gives the header, key and hash rules and the pacing and latency rules.

Top ports
=========

Per-port signals are packed vectors: port p of a signal of width w is ``signal[w*p+w-1:w*p]`` (for example ``in_data[256*p+255:256*p]``).

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 941 ps
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, at least 32 ``clk`` cycles
   * - ``ring_clk``
     - 1
     - in
     -
     - register ring clock, 5.0 ns
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low, at least 8 ``ring_clk`` cycles
   * - ``in_valid``
     - 8 x 1
     - in
     - ``clk``
     - beat offered by the packet buffer
   * - ``in_ready``
     - 8 x 1
     - out
     - ``clk``
     - beat taken when ``in_valid`` and ``in_ready`` are high
   * - ``in_data``
     - 8 x 256
     - in
     - ``clk``
     - inner frame bytes, byte k in bits 8k+7:8k
   * - ``in_start``, ``in_end``
     - 8 x 1 each
     - in
     - ``clk``
     - first and last beat of a frame
   * - ``in_empty``
     - 8 x 5
     - in
     - ``clk``
     - unused bytes of the end beat
   * - ``in_len``
     - 8 x 14
     - in
     - ``clk``
     - inner frame length in bytes, read on the start beat
   * - ``in_tunnel``
     - 8 x 8
     - in
     - ``clk``
     - template index, read on the start beat
   * - ``in_optset``
     - 8 x 6
     - in
     - ``clk``
     - option set index, read on the start beat
   * - ``out_valid``, ``out_data``, ``out_start``, ``out_end``, ``out_empty``, ``out_len``, ``out_tunnel``, ``out_optset``
     - as the inputs
     - out
     - ``clk``
     - outer frame toward the MAC; ``out_len`` is the outer length
   * - ``out_ready``
     - 8 x 1
     - in
     - ``clk``
     - the MAC takes a beat when ``out_valid`` and ``out_ready`` are high
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 64
     - in
     - ``ring_clk``
     - ring message in
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 64
     - out
     - ``ring_clk``
     - ring message out
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - static
     - scan shift enable and test mode, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - 9 each
     - in, out
     - scan clock
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

The module has one parameter, ``NODE_ID`` (6 bits, default 1), the ring address of the node.

Stream protocol
---------------

Both streams follow valid/ready rules: a beat moves in a cycle in which valid and ready are both high, and the sender keeps a beat and its flags unchanged until it moves.
``in_ready`` and the ready seen by the partition are registered.
In func mode no output follows an input within a cycle.
The input side holds ``in_ready`` low in the cycle after every end beat it takes and reopens it for the next window, as the specification's pacing rule states.
With ``out_ready`` high throughout, a packet buffer that offers back-to-back frames has each start beat taken exactly S = max(M, 6) cycles after the one before.
``out_valid`` is high on all M beats of a frame, which leave one in each cycle in which ``out_ready`` is high, and low between frames.
The MAC may lower ``out_ready`` in any cycle; ``out_valid`` and the beat are then held.

Partition ports
===============

``enc_port`` has the same ``in_*`` and ``out_*`` names at one port's width, plus:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset from the top, active low
   * - ``in_open``
     - 1
     - out
     - registered; high when the input slice may take the next start beat from the packet buffer in the next cycle
   * - ``cfg_wr_en``
     - 1
     - in
     - one-cycle write strobe, only while ``cfg_free`` is high
   * - ``cfg_wr_target``
     - 2
     - in
     - 0 template bytes 0 to 31, 1 template bytes 32 to 63, 2 option set half, 3 option length
   * - ``cfg_wr_index``
     - 8
     - in
     - template index; for targets 2 and 3, bits 5:0 are the option set and bit 6 the half (target 2 only); bit 7 is ignored for targets 2 and 3, and bit 6 for target 3
   * - ``cfg_wr_data``
     - 256
     - in
     - byte k in bits 8k+7:8k; for target 3, bits 4:0 are the length in 4-byte words and the other bits are ignored
   * - ``cfg_free``
     - 1
     - out
     - registered; low from the cycle after a strobe until the cycle after the write is performed
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - chains 0 to 7

The partition's ``out_ready`` is the output slice's registered ready, which is the partition's advance enable. Its ``in_ready`` is that advance ANDed with a registered flag that rises once the partition is out of reset, so the input slice gives up a slot exactly when the partition advances; the path from ``out_ready`` to ``in_ready`` crosses the partition within the two port budgets.
``cfg_wr_target``, ``cfg_wr_index`` and ``cfg_wr_data`` are stable from three cycles before the strobe until ``cfg_free`` is high again.

Register ring
=============

Messages
--------

A message is 64 bits, qualified by ``ring_*_valid``.
Every message sampled at ``ring_in_*`` leaves at ``ring_out_*`` exactly two ``ring_clk`` cycles later, in order, with no back-pressure.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - ``op``
     - 1 write, 2 read, 3 read response, 0 other
   * - 61:56
     - ``node``
     - ring address; only messages with ``node`` = ``NODE_ID`` are handled here
   * - 55:48
     - ``tag``
     - passed through unchanged
   * - 47:32
     - ``address``
     - register address
   * - 31:0
     - ``data``
     - write data, or read data in the response

A handled write is forwarded unchanged after it takes effect.
A handled read leaves with ``op`` set to 3 and ``data`` set to the register's value; every other field is kept.
Messages for other nodes, and responses and other operations, pass unchanged.
Messages are handled in order, so a read sees every write sampled before it.

Registers
---------

All registers are 32 bits.
Reads of unmapped addresses return 0, and writes to them or to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``ID``
     - R
     - 0x42454E43
   * - 0x0001
     - ``STATUS``
     - R
     - see below
   * - 0x0002
     - ``STATUS_CLEAR``
     - W
     - a 1 clears that sticky bit of ``STATUS``; reads 0
   * - 0x0003
     - ``PARAMS``
     - R
     - bits 3:0 ``DELAY_DEPTH``, bits 7:4 the number of ports (8), bits 13:8 ``NODE_ID``
   * - 0x0008 to 0x000F
     - ``STAGE0`` to ``STAGE7``
     - RW
     - staging words; ``STAGEk`` is bits 32k+31:32k of the 256-bit write data
   * - 0x0010
     - ``COMMIT``
     - W
     - bits 7:0 index, bits 9:8 target, bits 23:16 port mask; reads 0
   * - 0x0011
     - ``SNAPSHOT``
     - W
     - any value requests a snapshot; reads 0
   * - 0x0100 + 8p + 2c + h
     - counter c of port p
     - R
     - h = 0 low and h = 1 high half of the snapshot of counter c (0 frames in, 1 bytes in, 2 frames out, 3 bytes out), p = 0 to 7; reads 0 in every ring cycle in which ``snapshot_pending`` or ``core_reset`` is set

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``commit_pending``
     - a commit is being carried out
   * - 1
     - ``snapshot_pending``
     - a snapshot is being taken
   * - 2
     - ``core_reset``
     - the core domain is in reset
   * - 3
     - ``commit_dropped``
     - sticky: a commit arrived while one was pending
   * - 4
     - ``snapshot_dropped``
     - sticky: a snapshot request arrived while one was pending
   * - 5
     - ``refused``
     - sticky: a commit or snapshot request arrived during a core reset, or a commit or snapshot was pending, or accepted, in the ring cycle before the one in which the ring node first saw a core reset
   * - 31:6
     - reserved
     - 0

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and lookup of one template or option set
     - never in one cycle; the lookup sees the write if it was performed in an earlier cycle, else the old entry; the order is free and not visible on the ring
   * - lookup between the two half-writes of one entry
     - one half old, one half new
   * - lookup between an option set's data and its length
     - the old length with the new data, or the reverse
   * - commit while a commit is pending
     - the new commit is dropped, ``commit_dropped`` is set, the pending commit completes unchanged
   * - write to ``STAGEk`` while a commit is pending
     - allowed; the pending commit uses the hold register, so it is unchanged
   * - snapshot while a snapshot is pending
     - dropped, ``snapshot_dropped`` is set
   * - snapshot while counters move
     - all 32 counters are copied at one ``clk`` edge, with every count of that cycle
   * - counter read while a snapshot is pending
     - reads 0; software reads after ``snapshot_pending`` falls
   * - counter read during a core reset
     - the last snapshot's word until the ring node shows ``core_reset``, then 0; after the reset every word reads 0 until the next snapshot
   * - commit or snapshot during a core reset
     - refused, ``refused`` is set
   * - commit or snapshot pending when a core reset arrives
     - lost, ``refused`` is set; a lost commit may have written some of its ports
   * - commit naming ports that are stalled by their MAC
     - completes, since stalled cycles are free for writes
   * - commit with port mask 0
     - completes through the usual handshake and writes nothing

Programming
-----------

A template is written with two commits (target 0 and target 1), each after its eight staging words.
An option set takes up to two data commits (target 2, index bit 6 for the half) and one length commit (target 3).
Software waits for ``commit_pending`` to fall before the next commit, and for ``snapshot_pending`` to fall before reading counters.
After a core reset, software that finds ``refused`` set repeats its last commit or snapshot.
A commit takes a few ``ring_clk`` cycles for the crossings and at most a few ``clk`` cycles at the ports.
