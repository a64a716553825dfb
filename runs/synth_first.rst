=====================================
S1: first synthesis and the delay depth
=====================================

Yosys (read_slang, ABC for delay at 941 ps on the SS LVT cells, macros as black boxes) on the RTL of commit 9757ffc.
The partition was synthesised at every ``DELAY_DEPTH`` from 7 to 11 from copies of the tree with ``rtl/enc_params.vh`` changed, one thread each, 16 s a run.

.. code-block:: text

   design enc_port        DELAY_DEPTH 9
   cells 23350
   cells_without_buffers_ties 21878
   flip_flops 6686
   clock_gates 172
   macros 6

   design belchen_enc
   cells 38778
   cells_without_buffers_ties 34556
   flip_flops 14729
   clock_gates 242
   macros 8

.. list-table::
   :header-rows: 1

   * - DELAY_DEPTH
     - cells
     - flip-flops
   * - 7
     - 22,312
     - 6,172
   * - 9
     - 23,350
     - 6,686
   * - 10
     - 23,884
     - 6,943
   * - 11
     - 24,327
     - 7,200

Each stage of the delay line costs about 257 flip-flops and 500 cells.
Depth 11 is nearest the planned 26,000, so ``DELAY_DEPTH`` was set to 11 (latency 14 cycles).
The top's own logic came out at 38,778 cells against the requirements' 16,000; the specification records the cause (slice and counter bits in a kit without a two-input multiplexer and with inverted-output flip-flops) and corrects the planned size.
No logic was added or removed to move either count.
