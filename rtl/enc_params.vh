// Build-time sizes of the port partition.

// Frame delay line depth in beats, 7 to 11; the latency moves one for one with it.
// Set to 11 at the first synthesis, the depth that comes nearest the planned partition size.
`define ENC_DELAY_DEPTH 11
