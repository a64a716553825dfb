// Build-time sizes of the port partition.

// Frame delay line depth in beats, 7 to 11; the latency moves one for one with it.
`define ENC_DELAY_DEPTH 9
