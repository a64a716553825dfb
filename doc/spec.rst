========================
Belchen-ENC specification
========================

Belchen-ENC prepends a VXLAN or Geneve outer header to every frame that leaves the packet buffer for a group of eight 200GbE MAC ports.
It is built in ASAP7 at 1.0625 GHz (941 ps) as eight copies of one hardened port partition, ``enc_port``, under the top level ``belchen_enc``.
Each port moves one 32-byte beat per cycle.
The ports, registers and ring messages are listed in the interface description (doc/interface.rst).
This page gives the function, the pipeline, the memories, the clocks and resets, the floorplan and the budgets from which the constraints and the flow are written.

Levels and modes
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
   * - top
     - ``belchen_enc``
     - 1
     - ``signoff/belchen_enc.toml`` with ``design.json``
   * - partition
     - ``enc_port``
     - ``u_port0`` to ``u_port7``
     - ``signoff/enc_port.toml`` with ``designs/enc_port.json``

There are two modes, ``func`` and ``shift``.
In ``func``, ``clk`` runs at 941 ps and ``ring_clk`` at 5.0 ns, asynchronous to each other.
In ``shift`` both clock pins carry the 100 MHz scan clock and ``scan_en`` and ``test_mode`` are held at 1.
The partition has ``clk`` only.

Corners are the kit's SS (0.63 V, 100 C), TT and FF.
Every timing target holds at SS with 5% on-chip variation and at FF.
The SRAM macros have a typical view only, so they are timed with a 10% derate, and every figure that depends on them is an estimate.

Function
========

Outer header
------------

Every inner frame is sent with an outer header of H bytes in front of it.
The header is built from the frame's tunnel template (selected by ``in_tunnel``), its option set (selected by ``in_optset``, Geneve only) and the frame's length and flow key.
All multi-byte fields are in network order.

A template is 64 bytes, ``T[0]`` to ``T[63]``.
``T[63]`` is the flags byte:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``geneve``
     - 1 for Geneve (options follow the base header), 0 for VXLAN
   * - 1
     - ``vlan``
     - 1 when the outer header carries an 802.1Q tag
   * - 2
     - ``id_hash``
     - 1 to fill the IPv4 identification from the flow hash, 0 to send the template's value
   * - 7:3
     - reserved
     - ignored

The base header is B = 50 + 4 * ``vlan`` bytes, held in ``T[0]`` to ``T[B-1]`` exactly as sent: outer destination and source MAC, the optional tag, EtherType, IPv4 header (20 bytes, no options), UDP header and the 8-byte VXLAN or Geneve header.
Bytes ``T[B]`` to ``T[62]`` are ignored.
With I = 14 + 4 * ``vlan`` (IPv4), U = I + 20 (UDP) and G = U + 8 (tunnel header), the header builder changes these fields and keeps every other byte of the template:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - I+2, I+3
     - IPv4 total length
     - 20 + UDP length
   * - I+4, I+5
     - IPv4 identification
     - the 16-bit flow fold F when ``id_hash`` is 1, else the template's
   * - I+10, I+11
     - IPv4 header checksum
     - ones' complement of the ones' complement sum of the ten 16-bit words of the outer IPv4 header as sent, with this field taken as 0
   * - U, U+1
     - UDP source port
     - the flow's source port P
   * - U+4, U+5
     - UDP length
     - 16 + O + ``in_len``
   * - U+6, U+7
     - UDP checksum
     - 0
   * - G (Geneve only)
     - version and option length
     - bits 7:6 from the template, bits 5:0 the option length in 4-byte words

The option length W (0 to 16 words) comes from the option length table at ``in_optset``; a stored value above 16 is used as 16.
For VXLAN, W is 0.
The options are O = 4 * W bytes, taken from the start of the option set, and follow the base header.
The header length is H = B + O, between 50 and 118 bytes and always even.
The outer frame is the header followed by the ``in_len`` bytes of the inner frame, so ``out_len`` = H + ``in_len``.

Flow key and source port
------------------------

The key extractor reads the first 64 bytes of the inner frame (beats 0 and 1).
Bytes at positions ``in_len`` and above, and bytes of a beat that did not arrive, are read as zero.
The inner EtherType is at bytes 12 and 13; if it is 0x8100 the frame has one VLAN tag, the EtherType is at bytes 16 and 17 and the network header starts at byte 18 instead of 14.
Only one tag is parsed.

The key is 40 bytes, ``K[0]`` to ``K[39]``, with every byte not listed here zero:

.. list-table::
   :header-rows: 1

   * - inner frame
     - K[0]
     - K[1]
     - K[2..3], K[4..5]
     - addresses
   * - IPv4 (EtherType 0x0800)
     - 0x04
     - protocol
     - source and destination port
     - K[8..11] source, K[12..15] destination address
   * - IPv6 (EtherType 0x86DD)
     - 0x06
     - next header
     - source and destination port
     - K[8..23] source, K[24..39] destination address
   * - any other
     - 0x00
     - 0
     - 0
     - K[8..13] destination MAC, K[14..19] source MAC, K[20..21] EtherType

The ports are read from the first four bytes after the network header (IPv4 at its byte 20, IPv6 at its byte 40).
They are taken as zero unless the protocol is TCP (6), UDP (17) or SCTP (132), and for IPv4 also unless the header length field is 5 and the datagram is not a fragment (the MF flag and the fragment offset are both zero).
This keeps every fragment of a datagram, the first included, and every ICMP message of a flow on one source port, because the bytes at the port position are not ports there.
IPv6 extension headers, the fragment header among them, are not parsed, so such frames hash without ports.

The hash is the Ethernet CRC-32 of ``K[0]`` to ``K[39]`` in that order (reflected, initial value 0xFFFFFFFF, final inversion; the value of ``zlib.crc32`` in Python).
With C the 32-bit result, the fold is F = (C >> 16) XOR (C AND 0xFFFF) and the source port is P = 0xC000 OR (F AND 0x3FFF), which lies in 49152 to 65535.

Frame stream
------------

A frame is a start beat, the beats that follow it, and an end beat; a frame of up to 32 bytes is one beat with both flags set.
Byte k of a beat is ``data[8k+7:8k]`` and frame byte i lies in beat i / 32 at byte i mod 32.
``in_len``, ``in_tunnel`` and ``in_optset`` are read on the start beat only.
On the output, ``out_len``, ``out_tunnel`` and ``out_optset`` hold the frame's values on every beat of the frame, and ``out_empty`` is 32 * M - H - ``in_len`` on the end beat and 0 on other beats.

The inner frame takes N = ceil(``in_len`` / 32) beats and the outer frame M = ceil((H + ``in_len``) / 32) beats.
Bytes of the last output beat above ``out_len`` carry no meaning.

Pacing and latency
------------------

Every frame owns a window of S = max(M, 6) cycles at the top's input port, counted from its start beat.
The next start beat is accepted at the earliest S cycles after this one's, so output frames never overlap and no stage waits for header beats.
The top's input slice closes ``in_ready`` by itself in the cycle after it takes an end beat, since every frame needs at least one gap cycle (H > 32), and the partition reopens it with a registered signal (``in_open``) so that the next start beat can be taken in the first cycle of the next window.
Every inner frame of 128 bytes or more under a 54-byte header has M of at least 6 and loses no cycle to the window rule.

The latency is fixed, because the MAC's timestamp correction assumes a fixed delay.
With ``out_ready`` high, the first output beat of a frame is transferred at the top's ``out_*`` ports exactly L = ``DELAY_DEPTH`` + 3 cycles after its start beat was transferred at ``in_*`` (14 at the chosen depth of 11).
Under back-pressure, a start beat transferred in cycle T\ :sub:`in` leaves in the earliest cycle T\ :sub:`out` in which ``out_ready`` is high and T\ :sub:`out` = T\ :sub:`in` + L + K, where K is the number of cycles from T\ :sub:`in` - 1 to T\ :sub:`out` - 1 in which ``out_ready`` is low.
Every later beat of the frame leaves in order, one beat per cycle in which ``out_ready`` is high.

``out_ready`` low stalls the whole partition through the clock-gate enables.
Both slices have a registered ``ready``, so the stall reaches the partition one cycle after ``out_ready`` falls.
Both slices move idle cycles like beats: the input slice takes one slot (a beat or an idle) in every cycle in which ``in_ready`` is high or it is closed for the window rule, and gives one slot to the partition in every cycle in which the partition advances.
The output slice takes one slot in every cycle in which the partition advances and gives one in every cycle in which ``out_ready`` is high.
The path from ``in_*`` to ``out_*`` is then a rigid pipeline that advances in steps, so a stall during a gap delays the next frame with the frame before it.
A cycle s with ``out_ready`` low freezes the partition in cycle s + 1, and the input slice, then full, holds ``in_ready`` low in cycle s + 2.

Malformed input
---------------

No input hangs the pipeline, and the next window always opens.
The output for each accepted start beat is decided by its ``in_len`` alone:

- A frame with ``in_len`` of 0 or above 16265 is dropped: its slots are consumed and nothing is sent. Above 16265, H + ``in_len`` could exceed the 14-bit ``out_len``.
- Otherwise the outer frame has exactly M beats and ``out_len`` = H + ``in_len``. Frame beat j (j = 0 to N - 1) is the beat that arrived in slot j after the start beat, counting the start beat as slot 0.
- A slot without a beat (``in_valid`` low inside a frame, or an end beat before slot N - 1) is sent as zero bytes.
- Beats in slots N and later, up to the end beat, are dropped.
- A start beat that arrives inside the current frame's window, before an end beat has closed the input, is taken as a body beat; its start flag and fields are ignored by the pipeline.
- Beats outside any frame (no start beat before them) are dropped.
- Short inner frames are sent as they are, and the MAC pads an outer frame shorter than 60 bytes.

The per-port counters count what was transferred at the ports, so a dropped frame shows as a difference between the input and output counts.

Tables and configuration
------------------------

Each partition holds 256 templates and 64 option sets in SRAM and 64 option lengths in flops.
The tables are write-only from the ring.
A write fills one 256-bit half of a template, one 256-bit half of an option set, or one option length.
A lookup reads every table in the first cycle in which its start beat sits in the partition's input register, and in no other cycle, since the staging registers keep the data through a stall.
Every other cycle is free for a write, stalled cycles included, so a port held by its MAC never blocks table writes.
The write path and ``cfg_free`` stay outside the stall's clock gating.

A lookup sees every write performed before its own cycle.
A write and a lookup of the same entry are never in one cycle, so a frame sees the entry either wholly before or wholly after one write, in an order that the ring cannot observe.
A lookup between the two half-writes of one entry, or between an option set's data and its length, sees one part old and one part new; software changes a live entry make-before-break (writes a spare entry, then points the traffic at it).

Table contents are undefined after power-up and are kept through both resets.

Counters
--------

Each port has four 64-bit counters in the top: frames in, bytes in, frames out and bytes out.
A start beat transferred at ``in_*`` adds one frame and its ``in_len`` bytes, also when it is taken as a body beat; a start beat transferred at ``out_*`` adds one frame and its ``out_len`` bytes.
Counters wrap at 2\ :sup:`64` and are cleared by ``rst_n``.
A snapshot request copies all 32 counters into the snapshot registers at one ``clk`` edge, including every count of that cycle, and the ring reads the snapshot one 32-bit half at a time.
A snapshot while counters move is consistent across ports and counters for that edge.

The snapshot registers sit on ``clk`` and the ring node samples their word on ``ring_clk``, so the ring node reads a counter word as 0 in every ring cycle in which the word may be changing: while ``snapshot_pending`` or ``core_reset`` is set in status.
A core reset clears the snapshots only once the ring node has seen it, through a synchroniser of the ring side's reset state back on ``clk``, so a counter read before that still returns the last snapshot.

Register ring and crossings
---------------------------

The ring node runs on ``ring_clk``.
It forwards every message two cycles later, answers reads addressed to it in place, and has no back-pressure.
Configuration data is written as eight 32-bit staging words and a commit, which copies the staging words and the commit fields into a hold register.
The staging words are free for the next write at once.
The commit request crosses to ``clk`` as a toggle through a two-flop synchroniser; the configuration writer then copies the hold register (qualified data, held stable by the ring side until the acknowledge), broadcasts it to all partitions on the north strip and strobes each port named in the commit's port mask.
Each partition performs its write in its next free cycle and raises ``cfg_free`` again.
When every named port is free, the writer toggles the acknowledge, which crosses back through a two-flop synchroniser and clears the pending flag.
The snapshot request and its done use the same kind of toggle handshake.
A commit or snapshot request that arrives while one of its kind is pending is dropped and sets a sticky status bit.

The broadcast data, index and target are loaded at least three cycles before any write strobe and are not changed until every strobed port has raised ``cfg_free``.
The constraints time them as a multicycle path of three cycles, and an assertion in ``enc_cfg_writer`` checks the rule in every simulation.

Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low.
They may change at any time, and each is synchronised inside by ``enc_reset_sync`` (two flip-flops).
The core reset has one synchroniser for each port, placed beside that port's slices and counters, and one more for the configuration writer and the snapshot logic.
The pin reaches them up to one ``clk`` cycle apart, so a port may enter or leave reset one cycle apart from the others.
ASAP7's scan flip-flops have no asynchronous reset, so every reset in the design is synchronous and the clocks must run during reset.
Control flip-flops are reset; data flip-flops (delay line, staging, header and slice data) are not, since reset valid bits qualify them.
Reset is ORed into every clock-gate enable (for the snapshot registers, the core reset once the ring node has seen it), and the register that drives the enable tree resets to open, so that no stalled flip-flop misses its reset edge.

Minimum lengths are 32 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk`` cycles for ``ring_rst_n``.
32 cycles cover the two synchroniser stages, the reset register in front of each partition, the longest pipeline (``DELAY_DEPTH`` + 6 stages is under 20) being cleared in one edge, and the 5 ns ring clock seeing the core reset through its own synchroniser, with the snapshot clear seeing that back on ``clk`` (two ring edges and three ``clk`` edges, under 14 ns, against 30 ns).
8 ring cycles (40 ns) cover the ring node's two stages and the core seeing the ring reset (three ``clk`` edges).

Edges are counted on each reset's own clock.
Call f0 the first rising edge at which the reset pin is sampled low, and e0 the first rising edge at which it is sampled high again.
The synchroniser's output is low in every cycle that begins at an edge from f1 to e0, so the logic of that domain is in reset in those cycles and leaves reset in the cycle that begins at e1.

- Core reset: ``in_ready`` is low in every cycle from the one after f1 and is first high in the cycle after e4 at the earliest, so the first start beat after a core reset can be transferred at edge e5 at the earliest. From that cycle on, ``in_ready`` is high in a cycle only if ``out_ready`` was high two cycles earlier and in at least one cycle from the cycle after e1 to three cycles earlier. In the cycle after f1 the output still offers the beat it holds, and the MAC may take it. ``out_valid`` is low from the cycle after f2 until the first frame after reset leaves. Counters, snapshots, the pipeline and the writer are cleared. While the ring node sees the core reset (from its own f1 on ``ring_clk``), it refuses commits and snapshot requests, sets the sticky status bit ``refused`` and shows ``core_reset`` in status. Staging words are kept.
- Ring reset: a message sampled at ``ring_in_*`` at any ``ring_clk`` edge from f1 to e1 is neither performed, answered nor forwarded, and ``ring_out_valid`` is low from the cycle after f2 until forwarded messages reach it again. A message sampled at e2 or later is handled. Staging words, the hold register and status are cleared. Traffic on the ports goes on.
- While either reset is seen, both ends of both handshakes are held in reset. A commit or snapshot that is pending when either reset arrives is lost: the ring side clears its pending flags, and a commit that was being carried out may have written some of its ports and not others, so software repeats it. The ring node sees a core reset up to two ring cycles after the core does, so it may accept a request in that time that the core never takes. It therefore sets ``refused`` in the ring cycle in which it first sees a core reset if a commit or snapshot was pending, or was accepted, in the cycle before. A commit that the core completed just before the reset may set it too, and repeating that commit writes the same data. A ring reset clears status, so after a ring reset software repeats every commit and snapshot that it has not seen complete. A one-sided reset never makes the other side see a false request or a false acknowledge.

Pipeline
========

Cycles count from c0, the cycle in which a start beat sits in the partition's input register.
c0 is two cycles after the start beat's transfer at the top's ``in_*`` ports (T + 2).

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - cycles
   * - input register
     - ``enc_port``
     - registers the stream, keeps the slot count and window
     - c0
   * - key extractor
     - ``enc_key_extract``
     - key from slots 0 and 1
     - key at c2
   * - hash
     - ``enc_hash``
     - CRC-32 of the 320-bit key in two XOR stages, fold
     - source port at c5
   * - template store
     - ``enc_template_store``
     - four 256x128 macros read in parallel at ``in_tunnel``, 512-bit staging register
     - data at c2
   * - option store
     - ``enc_option_store``
     - two 64x256 macros read at ``in_optset``, 512-bit staging register, 64-entry option length table
     - data at c2
   * - header builder
     - ``enc_header_build``
     - lengths, checksum, source port, options after the base header
     - header by the cycle before header beat 0 enters the aligner
   * - frame delay line
     - ``enc_delay_line``
     - ``DELAY_DEPTH`` slots (11, range 7 to 11), tapped at the last three stages
     -
   * - aligner
     - ``enc_aligner``
     - header beats, then the frame rotated by H mod 32 in 2-byte steps and merged with the previous beat's residual
     - two stages
   * - output register
     - ``enc_port``
     - registers the stream toward the top
     -

Frame beat j is needed h = floor(H / 32) beats after its own slot (h is 1 to 3), so the aligner reads the delay line at the tap for h, chosen once per frame, and keeps the previous beat's residual for the merge.
The residual-merge loop is one cycle.
With the deepest tap at the last stage, a two-stage aligner, the partition's output register and the top's output slice, L = ``DELAY_DEPTH`` + 3.

The header must be complete by the cycle before header beat 0 enters the aligner, which is c4 at depth 7, and the source port is needed one cycle later, in header beat 1.
The header register holds a frame's header until its last header beat has entered the aligner.
At depths 10 and 11 a following short frame's header is built before the first frame's last header beat has left, so the final header register is loaded at a fixed offset before the aligner reads it.

M is needed for the window two cycles before the next start beat can be taken.
The template flags reach the staging register at c2 and the option length at c1, so M (and S) are computed at c2 and the reopen register ``in_open`` is set at the end of c2 for a frame with S = 6.

Memories
========

.. list-table::
   :header-rows: 1

   * - macro
     - per partition
     - use
     - read
     - write
   * - ``fakeram_256x128``
     - 4
     - templates; macro k holds bytes 16k to 16k+15 of every entry
     - address in c0, data in c1
     - free cycles
   * - ``fakeram7_64x256``
     - 2
     - option sets; macro k holds bytes 32k to 32k+31 of every entry
     - address in c0, data in c1
     - free cycles

Read data is valid for one cycle only (the macro drives X while ``ce_in`` is low), so each staging register loads in the cycle after its read whether or not the pipeline stalls.
The macros sit behind ``enc_sram_256x128`` and ``enc_sram_64x256``, which hold ``ce_in`` and ``we_in`` low while ``test_mode`` is high, so that scan shifting never reads or writes the tables.
The 64x256 macro ships no simulation model, so the project has its own models of both macros (``rtl/models``), with plain writes (the kit's 256x128 model ORs them).

Clock gating
============

The pipeline registers of the partition sit behind ``enc_clock_gate`` (the kit's ICG), one gate for each group of about 64 flip-flops.
Each enable is ``advance`` OR reset, where ``advance`` is the output slice's registered ready.
The ICG's test enable is ``scan_en``, so every gate is open in ``shift``.
Staging registers, the write path and ``cfg_free`` have enables of their own.

Size
====

.. list-table::
   :header-rows: 1

   * - block
     - planned cells
     - flip-flops
     - main contributors
   * - ``enc_port``
     - 26,000
     - about 6,500
     - delay line (about 290 flip-flops a stage), staging (1,024), header (about 950), aligner, CRC
   * - ``belchen_enc`` own
     - 16,000 in the requirements, 22,000 to 27,000 from its contents
     - about 13,600
     - 16 slices (about 9,400 flip-flops), counters and snapshots (4,096 flip-flops, 32 64-bit incrementers), ring node and hold register

``DELAY_DEPTH`` is the sizing parameter, moving the partition by about 1,200 cells over its range.
The top's own contents (two-entry slices of about 290 bits on 16 buses, 32 counters with their snapshots) already exceed 16,000 cells, so the top is planned from its contents.
The measured counts of the first synthesis are in the section below.

Measured size
-------------

The first synthesis (run S1 in runs/, yosys with ABC mapping for delay at 941 ps on the SS LVT cells) gave these counts, with every ``DELAY_DEPTH`` of the range for the partition:

.. list-table::
   :header-rows: 1

   * - block
     - ``DELAY_DEPTH``
     - cells
     - without buffers and ties
     - flip-flops
     - clock gates
   * - ``enc_port``
     - 7
     - 22,312
     - 20,857
     - 6,172
     - 164
   * - ``enc_port``
     - 9
     - 23,350
     - 21,878
     - 6,686
     - 172
   * - ``enc_port``
     - 10
     - 23,884
     - 22,416
     - 6,943
     - 176
   * - ``enc_port``
     - 11
     - 24,327
     - 22,854
     - 7,200
     - 180
   * - ``belchen_enc`` own
     -
     - 38,778
     - 34,556
     - 14,729
     - 242

Depth 11 comes nearest the planned 26,000 cells, so ``DELAY_DEPTH`` is 11 and L is 14, within the limit of 15.
The partition stays about 1,700 cells under the estimate, which stands as measured.

The top's own logic is 2.4 times the requirements' 16,000 and 1.3 to 1.6 times the contents-based estimate.
The kit has no two-input multiplexer cell and its flip-flops have only an inverted output, so every slice bit costs a flip-flop and about two gates, and the 32 64-bit counters with their snapshots cost about 1,400 gates a port.
The planned size of the top is corrected to the measured count, within the locked ceiling of 48,000 synthesised cells.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - sinks
   * - ``clk``
     - ``clk``, north edge centre
     - 941 ps (53.125 Gb/s over 50)
     - 10 ns
     - partitions, slices, counters, writer, core side of the crossings
   * - ``ring_clk``
     - ``ring_clk``, west edge
     - 5.0 ns, asynchronous
     - 10 ns
     - ring node, ring side of the crossings

Uncertainty is 28 ps for setup and 8 ps for hold at every corner.
``clk`` enters at the centre of the top's north edge and runs as a balanced binary trunk along the north strip to one tap above each partition, with repeaters (BUFx16f) at most 150 um apart and double spacing on the trunk nets.
Each tap feeds the partition's clock pin through one buffer and two strip taps, one in the north strip and one in the south strip below the partition, reached over the partition on M7.
The tree builder works below the strip taps only, so that no tree spans both strips.
Below each strip tap the builder gives the ungated registers a tree of their own and the gated registers a clock gate and a second tree, so delay buffers in front of the ungated tree bring its mean arrival to that of the gated registers.
Delay buffers in front of the strip taps then bring the mean arrival of every strip tap's registers to the mean arrival of the partitions' registers, which is the pin's arrival plus the mean of the view's minimum and maximum clock tree paths at SS.
The partition's tree is built for the slow corner's slew limit, with the SRAMs' clock pins on the register tree, not on a macro tree of their own.
``ring_clk`` has a buffer at its pin on the west edge, its own small tree in the west column, and a tap in the north strip for the staging and hold registers, reached through repeaters along the strip; delay buffers in front of the column tap bring the two taps together.
Registers on port paths must lie within 47.05 ps (5% of the period) of the mean arrival of the top's registers at every corner.
Each port budget counts from a reference register at that mean, and no common clock path is credited between it and a port register, so the 5% derates act on the whole tree on both sides: about 70 ps at SS for a tree of about 700 ps.
An input taken straight into a register therefore needs hold buffers however well the tree is balanced.
The input slices' clock gates, whose registers take the ``in_*`` ports, have a north tap of their own that is balanced 40 ps early at SS and 24 ps at FF, within the port rule once the mean moves with them; the partition inputs that the same registers drive keep about 90 ps of hold at SS and 23 ps at FF (run T2c less the offset).
The crossings between the two clocks are bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period on the synchroniser inputs and on the qualified data, with the hold check removed.
Each reset pin's path into the other clock's synchroniser has half a ring period instead, since its input delay counts from a register's clock arrival in its own domain.

Budgets
=======

A cycle is 941 ps, of which 913 ps remain after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside
   * - top ``in_*`` inputs from the packet buffer
     - 425 ps
     - 488 ps
   * - top ``in_ready`` output
     - 425 ps
     - 488 ps
   * - top ``out_*`` outputs to the MAC
     - 375 ps
     - 538 ps
   * - top ``out_ready`` input
     - 375 ps
     - 538 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 2.5 ns
     - 2.472 ns of the 5.0 ns ring period
   * - top register to partition register, either way
     - 250 ps at each partition port
     - 663 ps in the partition
   * - output slice's ready to the partition's clock-gate enables (``out_ready``)
     - 150 ps, the ready register standing at the pin
     - 763 ps in the partition, less the clock gates' early clock
   * - ``cfg_wr_data``, ``cfg_wr_index``, ``cfg_wr_target`` to the macros
     - multicycle of 3
     - 2,573 ps after 250 ps outside
   * - SRAM read to staging register
     - 240 ps clock to data (218 ps and 10%)
     - 913 - 240 - setup, with wires under about 40 um

The partition's port budget is its share of a top-to-partition path: the slice register's clock to output and about 100 um of north-strip wire fit in 250 ps at SS.
Flat timing of the top with all eight partitions checks that both sides of each boundary fit.

Cells are LVT, with SLVT on at most 25% of the cells where a path needs it.
The kit's HB delay cells are xp67 cells, which the late kit update bans, so hold is fixed with ordinary buffers.
The SRAMs need 50 ps of hold at every corner, so room is left for about five buffers at each macro input.

Floorplan
=========

Partition
---------

Utilisation is (standard cells + macros) / core area = 48%.
The macros take 4 x 1,404.5 + 2 x 1,556.1 = 8,730 um2.
ASAP7 allows no rotation of a macro by 90 degrees (fins and gates run in one direction), so every macro is placed in R0, MY, MX or R180.
The option macros therefore stand upright (33.25 um wide, 46.8 um tall), and a column of two template macros and one option macro is 214.8 um tall.

- Core height 201.96 um (748 rows of 0.27 um), set by the top's outline of about 5:1: with the top's strips and channels, eight partitions of the same area in a row give 5:1 at a core about 131 um wide and 202 um tall.
- Template macros stand in a column at each side edge, flush with the north edge: T0 above T1 in the west (MY, so that the pins on the macro's left edge in R0 face the centre) and T2 above T3 in the east (R0). The column of two macros and their 2 um gap is 170 um tall.
- The option macros stand side by side above a south strip of 15 um, O0 west of the centre in MY and O1 east of it in R0, with their pin edges facing each other across a 21.6 um channel that holds the option staging register, next to the header builder that reads it. Each lies 6 um from the pin edge of the template macro beside it, so that those pins escape.
- The core width follows from the cell area at 48%: width = (8,730 + g x synthesised cell area) / (0.48 x 201.96), where g is the growth from the synthesised netlist to the routed partition. The first outline took g = 1.20 and ended at 51.6% after routing (run R7), where the measured growth was 1.48. With g = 1.45 and the synthesised 3,505.7 um2, the core is 142.506 um wide and the die 144.666 x 204.12 um (29,529 um2), which makes the top 1,244.3 x 246.2 um (5.05:1).
- The first floorplan had two full columns (T0, T1 and O0 in the west, T2, T3 and O1 in the east), 221.4 um tall, which made the partition 121.8 um wide and the top 4.29:1 (run P1). A variant with the option macros at the north centre reached 5:1 but missed timing at global route, because the key extractor was pushed into the option channel.
- The delay line, key extractor and hash run down the central channel from the input registers at the north edge. The template staging registers sit in the centre below the template pins, the option staging register between the option macros, the header builder in the lower centre, and the aligner and output registers at the south edge.
- Pins: every ``in_*`` port, ``in_ready``, ``in_open``, the ``cfg_*`` ports, ``cfg_free``, ``rst_n``, ``scan_en`` and ``test_mode`` on the north edge, with ``clk`` at its centre; every ``out_*`` port and ``out_ready`` on the south edge; ``scan_in`` on the west edge and ``scan_out`` on the east edge, so that chains run through the row of partitions.
- Layers: signals on M1 to M6. Supply: M1 and M2 rails, M5 straps (vertical) and M6 straps (horizontal), with the supply pins on M6. The macros' supply stripes are horizontal M4, so M5 straps over each macro drop to them. The macros' obstructions stop at M4, so M5 and M6 may cross them.

Top
---

- The eight partitions stand in one row at a pitch of 152.496 um (channels of 7.83 um), after a west column of 30 um, so the top is 1,244.3 um wide (die). With a north strip of 28.1 um and a south strip of 11.9 um around the 204 um partition dies, it is 246.2 um tall, 5.05:1, and 306,402 um2.
- The north strip holds the input slices, each port's counters above its own partition, the configuration writer's broadcast registers and its control at the middle of the row, and the per-port write strobes. The ring node's staging and hold registers stand in the two rows above the broadcast register of the same bit, so that the 274 hold nets stay local and only the 32-bit write word, the commit fields, the enables and the 32-bit read-back run along the strip to the ring node (runs TP8, TP9). The south strip holds the output slices. The west column of 30 um holds the rest of the ring node with its ports, the crossings between ``clk`` and ``ring_clk``, and the test ports. ``ring_clk`` gets a second tap in the north strip for the staging and hold registers' gates. Global placement puts the counters, the ring node and the writer where the wiring draws them, which packed the middle of the north strip (runs TP1 to TP5 in runs/), so the flow seeds their flip-flops in these places and holds them while the rest is placed around them.
- Horizontal wiring cannot cross a partition (M2, M4 and M6 are the partition's own), so each strip carries its own; wires from strip to strip cross the partitions on M7. The default global router offers M7 over a hardened block only when a higher layer is in its range, so the top's flow gives it M8 at no capacity (run TP7); detailed routing stays on M1 to M7. A north strip of 14 um (5.05:1) overflowed global routing by 228,108 units (run TG2 in runs/), nearly all of it spilled over the partitions, and one of 21.6 um still carried about 1,000 nets across the middle against about 760 tracks (run TP2).
- The ring node reads one 64-bit counter word at a time over a shared read bus with a word select (about 75 wires), since 2,048 snapshot bits could not pass along a strip.
- Layers: signals on M1 to M7 (M7 vertical only, so horizontal top wiring stays in the strips). M8 and M9 carry power only, fed from bump landing points on M9.
- Static IR drop: 3% per rail in all, shared as 1% to the partition and 2% to the top, since the drops add. Macro power is 2.0 mW per 256x128 and 1.2 mW per 64x256 (10.4 mW per partition). The top's analysis loads each ``enc_port`` instance with the partition's own signed-off power, SRAMs included, and a top run without a partition's power does not pass.

Top power grid
--------------

The top may take 2% of 0.63 V, 12.6 mV per rail from a bump to each partition's M6 supply pins.
It draws 0.64 A per rail at SS (400.4 mW in T1), 358.0 mW of it in the partitions.
``power/instances.tsv`` shows 0 W for ``u_port0`` to ``u_port7``, since the partition's timing views carry no power, and the drop analysis adds 44.76 mW to each of them, the power of the partition's own run R7.
The analysis draws a partition's current at the middle of each of its 38 M6 pins per net, on the partition's centre line, so the current runs along the pins to the centre.
Its resistances are 0.401 ohm a square on M7, M8 and M9 (the extraction rules give 0.400, 0.338 and 0.356), 0.38 on M6, and 8.2, 8.2 and 6.3 ohm a cut on V6, V7 and V8.

T1 had 6 M8 and 29 M9 straps a net, 1.6 um wide at a 40 um pitch, and M7 straps at 10.8 um.
The table splits the VDD drop at ``u_port3`` along the path of largest current from a landing point (each run's ``ir/VDD.current.csv``).

.. list-table::
   :header-rows: 1

   * - Step
     - T1 (mV)
     - G2a, landing points (mV)
     - G2b, 16 um pads (mV)
   * - M9, landing point to M8
     - 27.2
     - 7.9
     - 2.6
   * - M8
     - 5.8
     - 7.0
     - 7.7
   * - M7
     - 12.4
     - 0.8
     - 0.8
   * - M6 pin, M7 strap to the centre line
     - 26.4
     - 0.7
     - 0.7
   * - Vias
     - under 0.1
     - under 0.1
     - under 0.1
   * - Total
     - 71.8
     - 16.3
     - 11.7

Two effects of the analysis's network set most of T1's drop.
T1's V8 arrays (14 x 14 cuts) were split into several nodes, and each M9 segment between two M8 straps was then joined at one end only, so a landing point's whole current (14.5 mA) ran 7.5 um up one 1.6 um strap.
With arrays of 6 x 6 cuts (0.61 um) the nodes stay on the strap's centre line and M9 conducts both ways.
And the nearest M7 straps stood 3.8 and 7.0 um from a partition's centre line.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch of a pair (um)
     - Placement
     - Resistance
   * - M7
     - 0.544
     - 0.128
     - partition pitch / 12 (11.952 in T1, 12.708 with R8's partition)
     - VDD 0.336 um west and VSS 0.336 um east of each partition's centre line
     - 0.74 ohm/um
   * - M8
     - 2.0
     - 1.0
     - 6.0
     - VDD from y = 4.5 um, VSS 3 um above each
     - 0.20 ohm/um
   * - M9
     - 2.0
     - 1.2
     - 8.0
     - VSS at x = 11.08 + 8k um, VDD 3.2 um east of each
     - 0.20 ohm/um

.. list-table::
   :header-rows: 1

   * - Via
     - Cuts
     - Cut pitch (um)
     - Resistance (ohm)
   * - V6, M7 onto M6
     - 3 x 7
     - 0.08
     - 0.39
   * - V7, M8 onto M7
     - 26 x 7
     - 0.078
     - 0.045
   * - V8, M9 onto M8
     - 6 x 6
     - 0.114
     - 0.175

- M8 and M9 carry power only, and their straps are as wide as the deck allows.
- An M7 pair blocks 22 of the 187 tracks in its pitch, 240 of the 2,120 tracks over a T1 partition (11.3%, against 13.0% in T1). At most 86 of T1's signal wires cross the middle of a partition on M7 (``u_port7``).
- The partitions' grid keeps 0.5 um clear of them. With the 1 um keep-out as its halo, the first rail above each partition got no via over the partition and dipped 20 mV (T1, above ``u_port1``).

.. list-table::
   :header-rows: 1

   * - Run
     - Bumps in power.sources
     - VDD
     - VSS
   * - T1
     - the configuration's 3 rows of landing points
     - 71.8 mV (11.39%), ``u_port3``
     - 66.8 mV (10.60%), south strip, east end
   * - G2a
     - the configuration's 3 rows of landing points
     - 16.3 mV (2.59%), ``u_port3``
     - 19.7 mV (3.13%), south strip, east end
   * - G2b
     - 3 rows, each bump as 10 points over 16 um of its strap
     - 11.7 mV (1.85%), ``u_port3``
     - 13.2 mV (2.09%), south strip, east end
   * - G2c
     - 40 um area array, rails alternating in both directions (6 rows), one point a bump
     - 9.7 mV (1.54%), ``u_port7``
     - 9.9 mV (1.57%), ``u_port7``
   * - G2d
     - 40 um area array, each bump as 10 points over 16 um
     - 7.4 mV (1.17%), ``u_port4``
     - 7.4 mV (1.18%), ``u_port4``

With M8 and M9 at their widest, the drop left is the spread from the bumps through M8 to the partitions' centre lines, which lie up to 40 um from a bump column of their net.
Three bump rows 84 um apart, with each rail every 80 um, miss 2% at this power, and the worst spot is the south strip east of the last VSS column, 80 um from the die's edge.
The full area array at the same 40 um pitch meets 2% with one landing point a bump and leaves 2.7 mV.
The top therefore takes the area array: 31 columns and 6 rows at 40 um from (14.28, 23.12) um, the rails alternating in both directions, 93 bumps a rail, each landing on an M9 strap of its net (``scripts/bump_plan.py`` writes the list in ``signoff/belchen_enc.toml``).

The G2 runs are ``signoff run --only ir`` on a scratch database, estimates: T1's routed database with its supply wiring replaced by this grid, since the check cannot judge a placed database (power stops at ``extraction found no routed net``).
T1's signal wires stay as they were routed, so some cross the new M7 straps; the drop analysis reads only the supply nets.
On the top's floorplan around R8's partition (pitch 152.496 um) the M7 pairs stand astride all eight centre lines at a pitch of 12.708 um. Its drop was not run, nor DRC on the new straps and vias, nor routing with them.

Test
====

Full scan.
Flip-flops are swapped to the kit's scan flip-flops after synthesis and stitched by placement.
The partition has 8 chains of 900 flip-flops.
Consecutive flip-flops of a chain share a clock gate wherever possible, since a chain that joins neighbours under gates up to 130 ps apart needs hold buffers on most of its scan inputs.
Each gate's flip-flops form a group, the groups are sorted by the north of their centroid and cut into the 8 chains, and each group's flip-flops follow a nearest-neighbour path.
Top chain k (k = 0 to 7) enters at ``scan_in[k]``, runs through chain k of partitions 0 to 7, and then through the top's own ``clk`` segment k to ``scan_out[k]``.
The top's segments group their flip-flops the same way, by clock gate or, for ungated flip-flops, by strip tap, and run from the east end to the west.
Chain 8 holds the ``ring_clk`` flip-flops, those of the west column first.
No chain ends on a synchroniser's first stage.
``test_mode`` makes each reset synchroniser pass its pin straight through, so that scan controls the resets, and keeps the SRAMs disabled.

Late kit update
===============

The frozen design uses the installed kit, with a dont-use list whose every entry has a reason.
The update bans the xp33 and xp67 cells in every Vt and SLVT cells with more than four inputs, and raises wire capacitance by 12% on M1 to M5 and 8% on M6 and M7.
A script derives the updated kit from the installed one under build/.
The ECO swaps banned cells and repairs timing on the routed partition, then on the top, with RTL, outline, macros and pins unchanged.
The frozen design closes with setup margin and local density low enough for upsized cells, so that the ECO fits the same outline.
