=================
Integration notes
=================

Belchen-ENC is delivered as the top block ``belchen_enc`` with its eight ``enc_port`` partitions already placed inside it.
The chip sees only the top's ports, listed in the interface description (doc/interface.rst).

Views
=====

``make back_end-enc_port`` builds the partition's views from its final database, and ``make views-belchen_enc`` the top's from the top's final database.
``make handoff`` gathers both levels, frozen and after the late kit ECO, under ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - GDS
     - ``build/enc_port/6_final.gds``
     - ``build/belchen_enc/6_final.gds``
   * - LEF abstract
     - ``build/enc_port/views/enc_port.lef``
     - ``build/belchen_enc/views/belchen_enc.lef``
   * - Liberty at SS, TT and FF
     - ``build/enc_port/views/enc_port_{SS,TT,FF}.lib``
     - ``build/belchen_enc/views/belchen_enc_{SS,TT,FF}.lib``
   * - netlist, SPEF, SDC
     - ``build/enc_port/views/``
     - ``build/belchen_enc/views/``

Each Liberty view is written in an OpenROAD session of its own with one corner loaded, from an SDC without driving cells, because a session with several corners gives the fast view the slow clock-to-output and a driving cell adds its delay to every arc.
The session reads back the SPEF that it extracts before it writes the model, since the timer otherwise has no wires.
OpenROAD's model gives the input pins no slew limit, so ``scripts/view_limits.py`` then writes the kit's ``default_max_transition`` (320 ps at every corner) into each input pin and bus of the view, the clock pin included; the view is removed when the script cannot do so.
A level that reads the view then holds the slew at every partition input to the limit of the cells behind it: without it, run T7 left 1,662 partition inputs over 320 ps (up to 2,495.9 ps on ``cfg_wr_data``) that neither the top's flow nor its sign-off saw.
The SRAMs have a typical view only, so every timing figure of a view is an estimate.

Partition pin order
===================

The partition's pins keep this order, west to east, in bit order (bit 0 first) within each bus.
Pins on the north and south edges alternate between M3 and M5 so that bit order is kept around the M5 straps.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``rst_n``, ``scan_en``, ``test_mode``, ``cfg_wr_en``, ``cfg_wr_target``, ``cfg_wr_index``, ``cfg_free``, ``cfg_wr_data[127:0]``, ``in_data[127:0]``, ``in_valid``, ``in_start``, ``in_end``, ``in_empty``, ``in_len``, ``clk`` (centre), ``in_tunnel``, ``in_optset``, ``in_ready``, ``in_open``, ``in_data[255:128]``, ``cfg_wr_data[255:128]``
   * - south
     - ``out_valid``, ``out_start``, ``out_end``, ``out_empty``, ``out_len``, ``out_tunnel``, ``out_optset``, ``out_data[255:0]``, ``out_ready``
   * - west
     - ``scan_in[7:0]`` on M4 and M6, between the template macros
   * - east
     - ``scan_out[7:0]`` on M4 and M6, between the template macros

The placed coordinates of every pin are written by the floorplan stage to ``build/enc_port/reports/pin_order.txt``.

Port budgets
============

The top's constraints (``constraints/belchen_enc.func.sdc`` and ``constraints/belchen_enc.shift.sdc``) give the chip this share of each port path.
Every budget counts from the arrival of the top's register nearest the mean clock arrival of its clock (``at_mean_arrival`` of the sign-off command's SDC helpers), so the chip's own register at the other end is taken to be clocked at that mean.
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loads 10 fF; the hold budget of every port is 0 ps outside.

.. list-table::
   :header-rows: 1

   * - ports
     - mode and clock
     - outside the top (setup)
   * - packet buffer: ``in_valid``, ``in_data``, ``in_start``, ``in_end``, ``in_empty``, ``in_len``, ``in_tunnel``, ``in_optset`` in, ``in_ready`` out
     - func, ``clk`` (941 ps)
     - 425 ps
   * - MAC: ``out_ready`` in, ``out_valid``, ``out_data``, ``out_start``, ``out_end``, ``out_empty``, ``out_len``, ``out_tunnel``, ``out_optset`` out
     - func, ``clk``
     - 375 ps
   * - register ring: ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``, ``ring_out_data`` out
     - func, ``ring_clk`` (5,000 ps)
     - 2,500 ps
   * - ``rst_n``; ``ring_rst_n``
     - func, ``clk``; ``ring_clk``
     - 470 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``; ``scan_in[8]``, ``scan_out[8]``
     - func, ``clk``; ``ring_clk`` (hold only on ``scan_out``, which nobody samples in func)
     - 470 ps; 2,500 ps
   * - every data port
     - shift, the one scan clock on both clock pins (10,000 ps)
     - 2,500 ps

``scan_en`` and ``test_mode`` are constants in each mode (0 in func, 1 in shift) and carry no timed path.

Clocks and resets
=================

- ``clk`` enters the top at the centre of its north edge and ``ring_clk`` on the west edge. Both clock pins carry the 100 MHz scan clock in shift mode.
- The top balances its strip trees against the partitions with the partition view's clock tree paths: each partition's registers are taken to arrive at the pin's arrival plus the mean of the view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at SS.
  The partition's insertion delay from its ``clk`` pin (R9b's views, rising edge):

  .. list-table::
     :header-rows: 1

     * - corner
       - min_clock_tree_path
       - max_clock_tree_path
     * - SS
       - 241.3 ps
       - 360.5 ps
     * - TT
       - 185.7 ps
       - 285.8 ps
     * - FF
       - 153.5 ps
       - 241.8 ps

- ``rst_n`` and ``ring_rst_n`` may be driven asynchronously, must be held for at least 32 ``clk`` and 8 ``ring_clk`` cycles, and need running clocks. ``test_mode`` passes both straight to the logic.

Test
====

- Nine chains: ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 run through chain k of partitions 0 to 7 (900 flip-flops each) and then through the top's ``clk`` segment k (1,761 or 1,762 flip-flops), 8,961 or 8,962 flip-flops in all. Chain 8 holds the 678 ``ring_clk`` flip-flops. The lengths are those of the flow of this checkout on R9b's partition and the top's T4 placement.
- Shift is timed with one scan clock on both clock pins. The ring node's hold register feeds the configuration writer across the two trees (about 500 ps apart at SS), and that path has no hold check while shifting because every flip-flop then samples its scan input (``make shift-d-proof``). A capture cycle with one pulse on both pins would miss hold on it. There is no capture mode at sign-off, so pattern generation must pulse ``clk`` and ``ring_clk`` apart in capture or mask the writer's registers that take the ring node's data.
- The kit's scan flip-flops have an inverted output only, so the polarity of each chain follows from its netlist (``make scan-check`` traces and flushes every chain).
- ``scan_en`` and ``test_mode`` are 1 in shift mode and 0 in functional mode. ``test_mode`` also keeps the SRAMs disabled.

Power
=====

- One supply pair, VDD and VSS. The partition's supply pins are its M6 straps; the top joins them from M7 and carries power on M8 and M9.
- Bumps stand on a 40 um area array over the whole die, 31 columns by 6 rows from (14.28, 23.12) um, the rails alternating in both directions (93 a rail). Each lands on an M9 strap of its net: VDD straps at x = 6.28 + 8k um, VSS straps at 3.08 + 8k um. The list is in ``signoff/belchen_enc.toml``, written by ``scripts/bump_plan.py``.
- The static IR limit of 3% is shared as 1% in the partition and 2% in the top. Sign-off reads 0.57% in the partition (R9b) and 1.52% on VDD and 1.53% on VSS in the top (T5), both worst at ``u_port4``'s pins in the top.
- Macro power is 2.0 mW for each 256x128 macro and 1.2 mW for each 64x256 macro, 10.4 mW per partition.
