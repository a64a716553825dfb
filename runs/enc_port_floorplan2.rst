=======================================
P2: a shorter partition for the 5:1 top
=======================================

P1's partition (two full macro columns, core 121.8 x 221.4 um) made the top 1,078.5 x 251.6 um, 4.29:1, and the top's floorplan check failed on the ratio.
For 5:1 with the top's strips and 8 um channels, a partition of the same area must be about 131 x 202 um.
Three arrangements were placed at 748 rows (201.96 um) on 4 threads and routed globally with the placer's settings (signals on M2 to M6), with parasitics from the global routes at SS.

.. list-table::
   :header-rows: 1

   * - arrangement
     - placed WNS
     - WNS at global route
     - TNS at global route
     - overflow
     - M3 use
     - wire length
   * - P1 (columns of T, T, O)
     - +57.6 ps
     - +17.5 ps
     - 0
     - 0
     - 36.0%
     - 371.6k um
   * - options at the north centre, 21.6 um channel
     - +27.0 ps
     - -9.0 ps
     - -23.7 ps
     - 0
     - 29.0%
     - 357.2k um
   * - options at the north centre, 25.6 um channel
     - +20.8 ps
     - -17.5 ps
     - -47.5 ps
     - 0
     - 29.1%
     - 356.3k um
   * - options above the south strip, 25.6 um channel
     - +45.4 ps
     - +1.1 ps
     - 0
     - 0
     - 28.6%
     - 350.9k um
   * - options above the south strip, 21.6 um channel (adopted)
     - +54.9 ps
     - +13.3 ps
     - 0
     - 0
     - 28.1%
     - 354.6k um

Every variant's worst path is the key extractor (``frame_len`` to ``u_key.g_key[*].key_bits``).
With the option macros at the north centre the key extractor was squeezed into the option channel and spread over 57 um, which cost 27 to 35 ps; above the south strip it keeps the open north centre and the option staging register sits beside the header builder.
Moving the option macros by 2 um moved that path by 12 ps, so it is sensitive to placement and is the first candidate for an RTL change.
The option staging channel is the hottest spot, with about 86% of M3 and 74% of M5 used by the route guides there, against 62% and 15% in P1's channel; global routing has no overflow, and detailed routing is the risk to watch.

The top with the new abstract is 1,171.9 x 232.2 um, 5.05:1, with 7.78 um channels, and its floorplan check passes.
The denser north edge showed a fault of the pin placer: an M5 pin could be placed 3 nm after an M3 pin, so that the wider pin's edge broke bit order.
The placer now takes the first track that clears the previous pin's far edge.
