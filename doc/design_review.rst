=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked from the requirements and the plan alone.
Each finding below was shown with a concrete failing case, and the plan was fixed before the specification was written.
A second reading of the plan added the cases S1 to S5.
The last column names the bench run, own make target or flow run that covers the case (bench runs are ``+test=NAME`` of ``tb/belchen_enc_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A 128-byte frame under a 54-byte header (N 4, M 6) needs ``in_ready`` low at T+4 and T+5, but M is known only at c3 (T+5). The next frame waits in the input slice (latency 14) or overlaps; under a 118-byte header the latency reaches 16.
     - high
     - The input slice closes ``in_ready`` after every end beat and the partition reopens it with the registered ``in_open``. Frames with M under 6 take 6 cycles (S = max(M, 6)). M is computed at c2 for the S = 6 case.
     - ``workload`` (spacing S and latency L), ``headers``
   * - R2
     - Depth 11, a 64-byte frame under a 118-byte header followed six cycles later by another: the second header overwrites the single header register while the first frame's option beats are still being sent.
     - high
     - The final header register is loaded at a fixed offset before the aligner reads it (or has two entries).
     - ``headers`` and ``backpressure`` at every depth through ``make depths``
   * - R3
     - ``out_ready`` low for one cycle: the output slice's spare entry takes one more beat, the partition freezes a cycle later, and a start beat taken meanwhile comes out at L + 1 with no ``out_ready``-low cycle in its own window.
     - high
     - Latency under back-pressure is L plus the ``out_ready``-low cycles from T\ :sub:`in` - 1 to T\ :sub:`out` - 1 (spec, Pacing and latency).
     - ``backpressure``
   * - R4
     - 2,048 snapshot bits would have to pass the south strip's west end, against about 437 tracks on M4 and M6.
     - high
     - Each port's snapshot stays beside its counters; the ring node reads one 64-bit word over a shared read bus with a word select.
     - top floorplan and routing runs, ``config``
   * - R5
     - After an odd number of commits, a ring reset alone clears the request toggle and the core sees a false request (zeros written to index 0); a core reset alone clears the acknowledge and the ring sees a false done.
     - high
     - Each reset is carried into the other domain, both ends of both handshakes are held in reset while either is seen, and the ring node refuses requests during a core reset.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - R6
     - A template update is two halves of staging words and commits; the second half's words arrive while the first still waits for its slot and change the data being written.
     - high
     - A commit copies the staging words into a hold register; a request while one is pending is dropped with a sticky status bit.
     - ``collide``, ``config``
   * - R7
     - The MAC pauses mid-frame, the partition stalls, then ``rst_n`` is held: flops behind closed clock gates see no edge and keep the half-sent frame.
     - high
     - Reset is ORed into every clock-gate enable, and the register that drives the enable tree resets to open.
     - ``reset_core`` (reset during a stall), four-state reset simulation
   * - R8
     - Rotated 64x256 macros have vertical M4 supply stripes, which M5 straps cannot reach.
     - high
     - Superseded by S2: no macro is rotated, so every macro's stripes are horizontal M4 and M5 straps reach them.
     - partition floorplan run, ``check-floorplan``, sign-off grid check
   * - R9
     - 130 x 205 um at 48% leaves 0.087 um2 for each non-flop cell after 8,730 um2 of macros and 6,500 scan flops.
     - medium
     - The partition is sized from the measured cell area at 48%; the outline is fixed at RTL freeze.
     - partition floorplan run
   * - R10
     - The top's own contents exceed 16,000 cells (lower bound about 22,400).
     - medium
     - The specification plans the top from its contents and records the measured count; the locked ceiling holds.
     - top synthesis run
   * - S1
     - Frame A (M 6) is taken in cycle 0; ``out_ready`` is low in cycle 5 only, so the partition freezes in cycle 6, but frame B is taken in cycle 6 and reaches c0 after only five partition advances. B's first header beat meets A's sixth output beat.
     - high
     - Both slices move idle cycles like beats, so the path is a rigid pipeline that advances in steps and B waits with A (spec, Pacing and latency).
     - ``backpressure`` (single low cycle in the gap)
   * - S2
     - The plan rotated the option macros by 90 degrees, which a FinFET process cannot build; placement, DRC and LVS on abstracts would not show it.
     - high
     - Macros are placed in R0, MY, MX or R180 only. The option macros stand upright side by side above the south strip, between the template columns, so that the partition is 202 um tall and the top keeps its 5:1 outline.
     - ``check-floorplan`` (orientation), partition floorplan run
   * - S3
     - A port whose link is down freezes with a start beat in c0; if the table port counted as busy, ``cfg_free`` stays low, the single commit hold register stays pending and no port's tables can be changed.
     - high
     - Tables are read only in the first cycle a start beat sits in c0; every later cycle, stalled or not, is free, and the write path is outside the stall gating.
     - ``config`` (commits while one port is held by its MAC)
   * - S4
     - The top's IR analysis sees the partitions only as abstracts; with no power for them, the top's grid is loaded with its own cells alone and can pass 2% falsely.
     - high
     - Each ``enc_port`` instance is loaded with its own signed-off power, SRAMs included, which is the sign-off default for a hardened block; a top run without it does not pass.
     - top sign-off ``ir`` (not run yet)
   * - S5
     - IPv4 fragments after the first carry payload at the port position, and ICMP carries its checksum there, so one flow's packets get different source ports and can be reordered by ECMP.
     - medium
     - Ports are taken as zero for every IPv4 fragment (the first included), for IPv4 headers with options, for protocols other than TCP, UDP and SCTP, and for IPv6 extension headers.
     - ``headers``, ``vectors``
   * - S6
     - With upright option macros at the ends of the template columns, the partition is 221.4 um tall and, at 48%, 121.8 um wide, so the top is 4.29:1 against about 5:1 (run P1).
     - medium
     - The option macros moved between the template columns above the south strip (core 133.5 x 202 um, top 5.05:1); the variant with them at the north centre was rejected because the key extractor missed timing at global route.
     - ``check-floorplan-belchen_enc`` (outline ratio), run P2
   * - S7
     - One core reset synchroniser in the north strip drove every slice, counter and clock-gate enable of the row and the same-cycle ``in_ready`` term, 600 um each way: -281 ps after the top's clock tree (``stage2`` to the counters' gate enables and ``in_ready[7]``).
     - high
     - Each port has its own synchroniser beside its slices and counters, which reset from it; the writer and snapshot logic keep the central one. The ports' behaviour in simulation is unchanged.
     - top bench (reset runs), ``make xcheck``, top placement and clock tree runs
