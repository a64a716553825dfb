// Top level of the encapsulation engine with its eight port partitions.
module belchen_enc #(
    parameter [5:0] NODE_ID = 6'd1
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ring_clk,
    input  wire          ring_rst_n,

    input  wire [7:0]    in_valid,
    output wire [7:0]    in_ready,
    input  wire [2047:0] in_data,
    input  wire [7:0]    in_start,
    input  wire [7:0]    in_end,
    input  wire [39:0]   in_empty,
    input  wire [111:0]  in_len,
    input  wire [63:0]   in_tunnel,
    input  wire [47:0]   in_optset,

    output wire [7:0]    out_valid,
    output wire [2047:0] out_data,
    output wire [7:0]    out_start,
    output wire [7:0]    out_end,
    output wire [39:0]   out_empty,
    output wire [111:0]  out_len,
    output wire [63:0]   out_tunnel,
    output wire [47:0]   out_optset,
    input  wire [7:0]    out_ready,

    input  wire          ring_in_valid,
    input  wire [63:0]   ring_in_data,
    output wire          ring_out_valid,
    output wire [63:0]   ring_out_data,

    input  wire          scan_en,
    input  wire          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]    scan_in,  // chain 8 is stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]    scan_out
);

    // RESETS
    // Each reset is synchronised in both domains, so either side can hold both ends of a handshake.
    wire core_reset_n;
    wire ring_reset_n;
    wire core_reset_ring_n;
    wire ring_reset_core_n;
    wire handshake_reset_n;

    enc_reset_sync u_core_reset_sync (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_pin_n (rst_n),
        .reset_n     (core_reset_n)
    );

    enc_reset_sync u_ring_reset_core_sync (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_pin_n (ring_rst_n),
        .reset_n     (ring_reset_core_n)
    );

    enc_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .test_mode   (test_mode),
        .reset_pin_n (ring_rst_n),
        .reset_n     (ring_reset_n)
    );

    enc_reset_sync u_core_reset_ring_sync (
        .clk         (ring_clk),
        .test_mode   (test_mode),
        .reset_pin_n (rst_n),
        .reset_n     (core_reset_ring_n)
    );

    assign handshake_reset_n = core_reset_n & ring_reset_core_n;

    // Each port has its own core reset synchroniser beside its slices and counters, since one
    // synchroniser could not reach the whole row in the cycle that closes in_ready. One reset
    // register then stands in front of each partition.
    wire [7:0] port_core_reset_n;
    reg  [7:0] port_reset_n;

    genvar reset_port;
    generate
        for (reset_port = 0; reset_port < 8; reset_port = reset_port + 1) begin : g_port_reset
            enc_reset_sync u_port_reset_sync (
                .clk         (clk),
                .test_mode   (test_mode),
                .reset_pin_n (rst_n),
                .reset_n     (port_core_reset_n[reset_port])
            );

            (* keep *) always @(posedge clk) begin
                port_reset_n[reset_port] <= port_core_reset_n[reset_port];
            end
        end
    endgenerate

    // PARTITION BUSES
    wire [7:0]    port_in_valid;
    wire [7:0]    port_in_ready;
    wire [2047:0] port_in_data;
    wire [7:0]    port_in_start;
    wire [7:0]    port_in_end;
    wire [39:0]   port_in_empty;
    wire [111:0]  port_in_len;
    wire [63:0]   port_in_tunnel;
    wire [47:0]   port_in_optset;
    wire [7:0]    port_in_open;
    wire [7:0]    port_out_valid;
    wire [7:0]    port_out_ready;
    wire [2047:0] port_out_data;
    wire [7:0]    port_out_start;
    wire [7:0]    port_out_end;
    wire [39:0]   port_out_empty;
    wire [111:0]  port_out_len;
    wire [63:0]   port_out_tunnel;
    wire [47:0]   port_out_optset;
    wire [63:0]   port_scan_out;

    // CONFIGURATION BROADCAST
    wire         commit_request;
    wire         commit_done;
    wire [255:0] hold_data;
    wire [7:0]   hold_index;
    wire [1:0]   hold_target;
    wire [7:0]   hold_mask;
    wire [255:0] cfg_wr_data;
    wire [7:0]   cfg_wr_index;
    wire [1:0]   cfg_wr_target;
    wire [7:0]   cfg_wr_en;
    wire [7:0]   cfg_free;

    enc_cfg_writer u_cfg_writer (
        .clk            (clk),
        .rst_n          (handshake_reset_n),
        .scan_en        (scan_en),
        .commit_request (commit_request),
        .commit_done    (commit_done),
        .hold_data      (hold_data),
        .hold_index     (hold_index),
        .hold_target    (hold_target),
        .hold_mask      (hold_mask),
        .cfg_wr_data    (cfg_wr_data),
        .cfg_wr_index   (cfg_wr_index),
        .cfg_wr_target  (cfg_wr_target),
        .cfg_wr_en      (cfg_wr_en),
        .cfg_free       (cfg_free)
    );

    // SNAPSHOT HANDSHAKE
    // The low halves are captured one cycle before the high halves, as the counters' carries lag by one.
    wire snapshot_request;
    wire snapshot_request_sync;
    reg  snapshot_done;
    reg  capture_low;
    reg  capture_high;

    enc_sync u_snapshot_request_sync (
        .clk      (clk),
        .rst_n    (handshake_reset_n),
        .async_in (snapshot_request),
        .sync_out (snapshot_request_sync)
    );

    // SNAPSHOT CLEAR
    // The snapshots clear in a core reset only after the ring node has seen it, since until then
    // the ring node still answers counter reads from them. The minimum core reset outlasts the
    // ring side's two stages and this synchroniser, so the clear always falls while the counters
    // are held cleared.
    wire core_reset_seen_n;
    reg  snapshot_clear;

    enc_sync u_core_reset_seen_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (core_reset_ring_n),
        .sync_out (core_reset_seen_n)
    );

    always @(posedge clk) begin
        snapshot_clear <= ~core_reset_n & ~core_reset_seen_n;
    end

    always @(posedge clk) begin
        if (!handshake_reset_n) begin
            snapshot_done <= 1'b0;
            capture_low <= 1'b0;
            capture_high <= 1'b0;
        end else begin
            capture_low <= (snapshot_request_sync ^ snapshot_done) & ~capture_low & ~capture_high;
            capture_high <= capture_low;
            if (capture_high) begin
                snapshot_done <= ~snapshot_done;
            end
        end
    end

    // RING NODE
    wire [4:0]   count_select;
    wire [511:0] port_count_word;
    reg  [63:0]  count_word;
    integer      port;

    always @(*) begin
        count_word = 64'd0;
        for (port = 0; port < 8; port = port + 1) begin
            count_word = count_word | port_count_word[port*64 +: 64];
        end
    end

    enc_ring_node #(
        .NODE_ID (NODE_ID)
    ) u_ring_node (
        .ring_clk         (ring_clk),
        .rst_n            (ring_reset_n),
        .core_reset_n     (core_reset_ring_n),
        .scan_en          (scan_en),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .commit_request   (commit_request),
        .commit_done      (commit_done),
        .hold_data        (hold_data),
        .hold_index       (hold_index),
        .hold_target      (hold_target),
        .hold_mask        (hold_mask),
        .snapshot_request (snapshot_request),
        .snapshot_done    (snapshot_done),
        .count_select     (count_select),
        .count_word       (count_word)
    );

    // SCAN
    // Chain 8 and the top's own segments are stitched by the flow.
    assign scan_out[7:0] = port_scan_out[56 +: 8];
    assign scan_out[8] = 1'b0;

    // PORT 0
    enc_stream_slice #(
        .INPUT_SIDE (1)
    ) u_in_slice0 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[0]),
        .scan_en           (scan_en),
        .window_open       (port_in_open[0]),
        .in_valid          (in_valid[0]),
        .in_ready          (in_ready[0]),
        .in_data           (in_data[0*256 +: 256]),
        .in_start          (in_start[0]),
        .in_end            (in_end[0]),
        .in_empty          (in_empty[0*5 +: 5]),
        .in_len            (in_len[0*14 +: 14]),
        .in_tunnel         (in_tunnel[0*8 +: 8]),
        .in_optset         (in_optset[0*6 +: 6]),
        .out_valid         (port_in_valid[0]),
        .out_ready         (port_in_ready[0]),
        .out_data          (port_in_data[0*256 +: 256]),
        .out_start         (port_in_start[0]),
        .out_end           (port_in_end[0]),
        .out_empty         (port_in_empty[0*5 +: 5]),
        .out_len           (port_in_len[0*14 +: 14]),
        .out_tunnel        (port_in_tunnel[0*8 +: 8]),
        .out_optset        (port_in_optset[0*6 +: 6])
    );

    enc_port u_port0 (
        .clk           (clk),
        .rst_n         (port_reset_n[0]),
        .in_valid      (port_in_valid[0]),
        .in_ready      (port_in_ready[0]),
        .in_data       (port_in_data[0*256 +: 256]),
        .in_start      (port_in_start[0]),
        .in_end        (port_in_end[0]),
        .in_empty      (port_in_empty[0*5 +: 5]),
        .in_len        (port_in_len[0*14 +: 14]),
        .in_tunnel     (port_in_tunnel[0*8 +: 8]),
        .in_optset     (port_in_optset[0*6 +: 6]),
        .in_open       (port_in_open[0]),
        .out_valid     (port_out_valid[0]),
        .out_ready     (port_out_ready[0]),
        .out_data      (port_out_data[0*256 +: 256]),
        .out_start     (port_out_start[0]),
        .out_end       (port_out_end[0]),
        .out_empty     (port_out_empty[0*5 +: 5]),
        .out_len       (port_out_len[0*14 +: 14]),
        .out_tunnel    (port_out_tunnel[0*8 +: 8]),
        .out_optset    (port_out_optset[0*6 +: 6]),
        .cfg_wr_en     (cfg_wr_en[0]),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index),
        .cfg_wr_data   (cfg_wr_data),
        .cfg_free      (cfg_free[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:0]),
        .scan_out      (port_scan_out[0*8 +: 8])
    );

    enc_stream_slice #(
        .INPUT_SIDE (0)
    ) u_out_slice0 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[0]),
        .scan_en           (scan_en),
        .window_open       (1'b0),
        .in_valid          (port_out_valid[0]),
        .in_ready          (port_out_ready[0]),
        .in_data           (port_out_data[0*256 +: 256]),
        .in_start          (port_out_start[0]),
        .in_end            (port_out_end[0]),
        .in_empty          (port_out_empty[0*5 +: 5]),
        .in_len            (port_out_len[0*14 +: 14]),
        .in_tunnel         (port_out_tunnel[0*8 +: 8]),
        .in_optset         (port_out_optset[0*6 +: 6]),
        .out_valid         (out_valid[0]),
        .out_ready         (out_ready[0]),
        .out_data          (out_data[0*256 +: 256]),
        .out_start         (out_start[0]),
        .out_end           (out_end[0]),
        .out_empty         (out_empty[0*5 +: 5]),
        .out_len           (out_len[0*14 +: 14]),
        .out_tunnel        (out_tunnel[0*8 +: 8]),
        .out_optset        (out_optset[0*6 +: 6])
    );

    enc_port_counters u_counters0 (
        .clk          (clk),
        .rst_n        (port_core_reset_n[0]),
        .scan_en      (scan_en),
        .in_valid     (in_valid[0]),
        .in_ready     (in_ready[0]),
        .in_start     (in_start[0]),
        .in_len       (in_len[0*14 +: 14]),
        .out_valid    (out_valid[0]),
        .out_ready    (out_ready[0]),
        .out_start    (out_start[0]),
        .out_len      (out_len[0*14 +: 14]),
        .capture_low  (capture_low),
        .capture_high (capture_high),
        .clear        (snapshot_clear),
        .read_enable  (count_select[4:2] == 3'd0),
        .read_counter (count_select[1:0]),
        .read_word    (port_count_word[0*64 +: 64])
    );

    // PORT 1
    enc_stream_slice #(
        .INPUT_SIDE (1)
    ) u_in_slice1 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[1]),
        .scan_en           (scan_en),
        .window_open       (port_in_open[1]),
        .in_valid          (in_valid[1]),
        .in_ready          (in_ready[1]),
        .in_data           (in_data[1*256 +: 256]),
        .in_start          (in_start[1]),
        .in_end            (in_end[1]),
        .in_empty          (in_empty[1*5 +: 5]),
        .in_len            (in_len[1*14 +: 14]),
        .in_tunnel         (in_tunnel[1*8 +: 8]),
        .in_optset         (in_optset[1*6 +: 6]),
        .out_valid         (port_in_valid[1]),
        .out_ready         (port_in_ready[1]),
        .out_data          (port_in_data[1*256 +: 256]),
        .out_start         (port_in_start[1]),
        .out_end           (port_in_end[1]),
        .out_empty         (port_in_empty[1*5 +: 5]),
        .out_len           (port_in_len[1*14 +: 14]),
        .out_tunnel        (port_in_tunnel[1*8 +: 8]),
        .out_optset        (port_in_optset[1*6 +: 6])
    );

    enc_port u_port1 (
        .clk           (clk),
        .rst_n         (port_reset_n[1]),
        .in_valid      (port_in_valid[1]),
        .in_ready      (port_in_ready[1]),
        .in_data       (port_in_data[1*256 +: 256]),
        .in_start      (port_in_start[1]),
        .in_end        (port_in_end[1]),
        .in_empty      (port_in_empty[1*5 +: 5]),
        .in_len        (port_in_len[1*14 +: 14]),
        .in_tunnel     (port_in_tunnel[1*8 +: 8]),
        .in_optset     (port_in_optset[1*6 +: 6]),
        .in_open       (port_in_open[1]),
        .out_valid     (port_out_valid[1]),
        .out_ready     (port_out_ready[1]),
        .out_data      (port_out_data[1*256 +: 256]),
        .out_start     (port_out_start[1]),
        .out_end       (port_out_end[1]),
        .out_empty     (port_out_empty[1*5 +: 5]),
        .out_len       (port_out_len[1*14 +: 14]),
        .out_tunnel    (port_out_tunnel[1*8 +: 8]),
        .out_optset    (port_out_optset[1*6 +: 6]),
        .cfg_wr_en     (cfg_wr_en[1]),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index),
        .cfg_wr_data   (cfg_wr_data),
        .cfg_free      (cfg_free[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (port_scan_out[0*8 +: 8]),
        .scan_out      (port_scan_out[1*8 +: 8])
    );

    enc_stream_slice #(
        .INPUT_SIDE (0)
    ) u_out_slice1 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[1]),
        .scan_en           (scan_en),
        .window_open       (1'b0),
        .in_valid          (port_out_valid[1]),
        .in_ready          (port_out_ready[1]),
        .in_data           (port_out_data[1*256 +: 256]),
        .in_start          (port_out_start[1]),
        .in_end            (port_out_end[1]),
        .in_empty          (port_out_empty[1*5 +: 5]),
        .in_len            (port_out_len[1*14 +: 14]),
        .in_tunnel         (port_out_tunnel[1*8 +: 8]),
        .in_optset         (port_out_optset[1*6 +: 6]),
        .out_valid         (out_valid[1]),
        .out_ready         (out_ready[1]),
        .out_data          (out_data[1*256 +: 256]),
        .out_start         (out_start[1]),
        .out_end           (out_end[1]),
        .out_empty         (out_empty[1*5 +: 5]),
        .out_len           (out_len[1*14 +: 14]),
        .out_tunnel        (out_tunnel[1*8 +: 8]),
        .out_optset        (out_optset[1*6 +: 6])
    );

    enc_port_counters u_counters1 (
        .clk          (clk),
        .rst_n        (port_core_reset_n[1]),
        .scan_en      (scan_en),
        .in_valid     (in_valid[1]),
        .in_ready     (in_ready[1]),
        .in_start     (in_start[1]),
        .in_len       (in_len[1*14 +: 14]),
        .out_valid    (out_valid[1]),
        .out_ready    (out_ready[1]),
        .out_start    (out_start[1]),
        .out_len      (out_len[1*14 +: 14]),
        .capture_low  (capture_low),
        .capture_high (capture_high),
        .clear        (snapshot_clear),
        .read_enable  (count_select[4:2] == 3'd1),
        .read_counter (count_select[1:0]),
        .read_word    (port_count_word[1*64 +: 64])
    );

    // PORT 2
    enc_stream_slice #(
        .INPUT_SIDE (1)
    ) u_in_slice2 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[2]),
        .scan_en           (scan_en),
        .window_open       (port_in_open[2]),
        .in_valid          (in_valid[2]),
        .in_ready          (in_ready[2]),
        .in_data           (in_data[2*256 +: 256]),
        .in_start          (in_start[2]),
        .in_end            (in_end[2]),
        .in_empty          (in_empty[2*5 +: 5]),
        .in_len            (in_len[2*14 +: 14]),
        .in_tunnel         (in_tunnel[2*8 +: 8]),
        .in_optset         (in_optset[2*6 +: 6]),
        .out_valid         (port_in_valid[2]),
        .out_ready         (port_in_ready[2]),
        .out_data          (port_in_data[2*256 +: 256]),
        .out_start         (port_in_start[2]),
        .out_end           (port_in_end[2]),
        .out_empty         (port_in_empty[2*5 +: 5]),
        .out_len           (port_in_len[2*14 +: 14]),
        .out_tunnel        (port_in_tunnel[2*8 +: 8]),
        .out_optset        (port_in_optset[2*6 +: 6])
    );

    enc_port u_port2 (
        .clk           (clk),
        .rst_n         (port_reset_n[2]),
        .in_valid      (port_in_valid[2]),
        .in_ready      (port_in_ready[2]),
        .in_data       (port_in_data[2*256 +: 256]),
        .in_start      (port_in_start[2]),
        .in_end        (port_in_end[2]),
        .in_empty      (port_in_empty[2*5 +: 5]),
        .in_len        (port_in_len[2*14 +: 14]),
        .in_tunnel     (port_in_tunnel[2*8 +: 8]),
        .in_optset     (port_in_optset[2*6 +: 6]),
        .in_open       (port_in_open[2]),
        .out_valid     (port_out_valid[2]),
        .out_ready     (port_out_ready[2]),
        .out_data      (port_out_data[2*256 +: 256]),
        .out_start     (port_out_start[2]),
        .out_end       (port_out_end[2]),
        .out_empty     (port_out_empty[2*5 +: 5]),
        .out_len       (port_out_len[2*14 +: 14]),
        .out_tunnel    (port_out_tunnel[2*8 +: 8]),
        .out_optset    (port_out_optset[2*6 +: 6]),
        .cfg_wr_en     (cfg_wr_en[2]),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index),
        .cfg_wr_data   (cfg_wr_data),
        .cfg_free      (cfg_free[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (port_scan_out[1*8 +: 8]),
        .scan_out      (port_scan_out[2*8 +: 8])
    );

    enc_stream_slice #(
        .INPUT_SIDE (0)
    ) u_out_slice2 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[2]),
        .scan_en           (scan_en),
        .window_open       (1'b0),
        .in_valid          (port_out_valid[2]),
        .in_ready          (port_out_ready[2]),
        .in_data           (port_out_data[2*256 +: 256]),
        .in_start          (port_out_start[2]),
        .in_end            (port_out_end[2]),
        .in_empty          (port_out_empty[2*5 +: 5]),
        .in_len            (port_out_len[2*14 +: 14]),
        .in_tunnel         (port_out_tunnel[2*8 +: 8]),
        .in_optset         (port_out_optset[2*6 +: 6]),
        .out_valid         (out_valid[2]),
        .out_ready         (out_ready[2]),
        .out_data          (out_data[2*256 +: 256]),
        .out_start         (out_start[2]),
        .out_end           (out_end[2]),
        .out_empty         (out_empty[2*5 +: 5]),
        .out_len           (out_len[2*14 +: 14]),
        .out_tunnel        (out_tunnel[2*8 +: 8]),
        .out_optset        (out_optset[2*6 +: 6])
    );

    enc_port_counters u_counters2 (
        .clk          (clk),
        .rst_n        (port_core_reset_n[2]),
        .scan_en      (scan_en),
        .in_valid     (in_valid[2]),
        .in_ready     (in_ready[2]),
        .in_start     (in_start[2]),
        .in_len       (in_len[2*14 +: 14]),
        .out_valid    (out_valid[2]),
        .out_ready    (out_ready[2]),
        .out_start    (out_start[2]),
        .out_len      (out_len[2*14 +: 14]),
        .capture_low  (capture_low),
        .capture_high (capture_high),
        .clear        (snapshot_clear),
        .read_enable  (count_select[4:2] == 3'd2),
        .read_counter (count_select[1:0]),
        .read_word    (port_count_word[2*64 +: 64])
    );

    // PORT 3
    enc_stream_slice #(
        .INPUT_SIDE (1)
    ) u_in_slice3 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[3]),
        .scan_en           (scan_en),
        .window_open       (port_in_open[3]),
        .in_valid          (in_valid[3]),
        .in_ready          (in_ready[3]),
        .in_data           (in_data[3*256 +: 256]),
        .in_start          (in_start[3]),
        .in_end            (in_end[3]),
        .in_empty          (in_empty[3*5 +: 5]),
        .in_len            (in_len[3*14 +: 14]),
        .in_tunnel         (in_tunnel[3*8 +: 8]),
        .in_optset         (in_optset[3*6 +: 6]),
        .out_valid         (port_in_valid[3]),
        .out_ready         (port_in_ready[3]),
        .out_data          (port_in_data[3*256 +: 256]),
        .out_start         (port_in_start[3]),
        .out_end           (port_in_end[3]),
        .out_empty         (port_in_empty[3*5 +: 5]),
        .out_len           (port_in_len[3*14 +: 14]),
        .out_tunnel        (port_in_tunnel[3*8 +: 8]),
        .out_optset        (port_in_optset[3*6 +: 6])
    );

    enc_port u_port3 (
        .clk           (clk),
        .rst_n         (port_reset_n[3]),
        .in_valid      (port_in_valid[3]),
        .in_ready      (port_in_ready[3]),
        .in_data       (port_in_data[3*256 +: 256]),
        .in_start      (port_in_start[3]),
        .in_end        (port_in_end[3]),
        .in_empty      (port_in_empty[3*5 +: 5]),
        .in_len        (port_in_len[3*14 +: 14]),
        .in_tunnel     (port_in_tunnel[3*8 +: 8]),
        .in_optset     (port_in_optset[3*6 +: 6]),
        .in_open       (port_in_open[3]),
        .out_valid     (port_out_valid[3]),
        .out_ready     (port_out_ready[3]),
        .out_data      (port_out_data[3*256 +: 256]),
        .out_start     (port_out_start[3]),
        .out_end       (port_out_end[3]),
        .out_empty     (port_out_empty[3*5 +: 5]),
        .out_len       (port_out_len[3*14 +: 14]),
        .out_tunnel    (port_out_tunnel[3*8 +: 8]),
        .out_optset    (port_out_optset[3*6 +: 6]),
        .cfg_wr_en     (cfg_wr_en[3]),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index),
        .cfg_wr_data   (cfg_wr_data),
        .cfg_free      (cfg_free[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (port_scan_out[2*8 +: 8]),
        .scan_out      (port_scan_out[3*8 +: 8])
    );

    enc_stream_slice #(
        .INPUT_SIDE (0)
    ) u_out_slice3 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[3]),
        .scan_en           (scan_en),
        .window_open       (1'b0),
        .in_valid          (port_out_valid[3]),
        .in_ready          (port_out_ready[3]),
        .in_data           (port_out_data[3*256 +: 256]),
        .in_start          (port_out_start[3]),
        .in_end            (port_out_end[3]),
        .in_empty          (port_out_empty[3*5 +: 5]),
        .in_len            (port_out_len[3*14 +: 14]),
        .in_tunnel         (port_out_tunnel[3*8 +: 8]),
        .in_optset         (port_out_optset[3*6 +: 6]),
        .out_valid         (out_valid[3]),
        .out_ready         (out_ready[3]),
        .out_data          (out_data[3*256 +: 256]),
        .out_start         (out_start[3]),
        .out_end           (out_end[3]),
        .out_empty         (out_empty[3*5 +: 5]),
        .out_len           (out_len[3*14 +: 14]),
        .out_tunnel        (out_tunnel[3*8 +: 8]),
        .out_optset        (out_optset[3*6 +: 6])
    );

    enc_port_counters u_counters3 (
        .clk          (clk),
        .rst_n        (port_core_reset_n[3]),
        .scan_en      (scan_en),
        .in_valid     (in_valid[3]),
        .in_ready     (in_ready[3]),
        .in_start     (in_start[3]),
        .in_len       (in_len[3*14 +: 14]),
        .out_valid    (out_valid[3]),
        .out_ready    (out_ready[3]),
        .out_start    (out_start[3]),
        .out_len      (out_len[3*14 +: 14]),
        .capture_low  (capture_low),
        .capture_high (capture_high),
        .clear        (snapshot_clear),
        .read_enable  (count_select[4:2] == 3'd3),
        .read_counter (count_select[1:0]),
        .read_word    (port_count_word[3*64 +: 64])
    );

    // PORT 4
    enc_stream_slice #(
        .INPUT_SIDE (1)
    ) u_in_slice4 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[4]),
        .scan_en           (scan_en),
        .window_open       (port_in_open[4]),
        .in_valid          (in_valid[4]),
        .in_ready          (in_ready[4]),
        .in_data           (in_data[4*256 +: 256]),
        .in_start          (in_start[4]),
        .in_end            (in_end[4]),
        .in_empty          (in_empty[4*5 +: 5]),
        .in_len            (in_len[4*14 +: 14]),
        .in_tunnel         (in_tunnel[4*8 +: 8]),
        .in_optset         (in_optset[4*6 +: 6]),
        .out_valid         (port_in_valid[4]),
        .out_ready         (port_in_ready[4]),
        .out_data          (port_in_data[4*256 +: 256]),
        .out_start         (port_in_start[4]),
        .out_end           (port_in_end[4]),
        .out_empty         (port_in_empty[4*5 +: 5]),
        .out_len           (port_in_len[4*14 +: 14]),
        .out_tunnel        (port_in_tunnel[4*8 +: 8]),
        .out_optset        (port_in_optset[4*6 +: 6])
    );

    enc_port u_port4 (
        .clk           (clk),
        .rst_n         (port_reset_n[4]),
        .in_valid      (port_in_valid[4]),
        .in_ready      (port_in_ready[4]),
        .in_data       (port_in_data[4*256 +: 256]),
        .in_start      (port_in_start[4]),
        .in_end        (port_in_end[4]),
        .in_empty      (port_in_empty[4*5 +: 5]),
        .in_len        (port_in_len[4*14 +: 14]),
        .in_tunnel     (port_in_tunnel[4*8 +: 8]),
        .in_optset     (port_in_optset[4*6 +: 6]),
        .in_open       (port_in_open[4]),
        .out_valid     (port_out_valid[4]),
        .out_ready     (port_out_ready[4]),
        .out_data      (port_out_data[4*256 +: 256]),
        .out_start     (port_out_start[4]),
        .out_end       (port_out_end[4]),
        .out_empty     (port_out_empty[4*5 +: 5]),
        .out_len       (port_out_len[4*14 +: 14]),
        .out_tunnel    (port_out_tunnel[4*8 +: 8]),
        .out_optset    (port_out_optset[4*6 +: 6]),
        .cfg_wr_en     (cfg_wr_en[4]),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index),
        .cfg_wr_data   (cfg_wr_data),
        .cfg_free      (cfg_free[4]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (port_scan_out[3*8 +: 8]),
        .scan_out      (port_scan_out[4*8 +: 8])
    );

    enc_stream_slice #(
        .INPUT_SIDE (0)
    ) u_out_slice4 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[4]),
        .scan_en           (scan_en),
        .window_open       (1'b0),
        .in_valid          (port_out_valid[4]),
        .in_ready          (port_out_ready[4]),
        .in_data           (port_out_data[4*256 +: 256]),
        .in_start          (port_out_start[4]),
        .in_end            (port_out_end[4]),
        .in_empty          (port_out_empty[4*5 +: 5]),
        .in_len            (port_out_len[4*14 +: 14]),
        .in_tunnel         (port_out_tunnel[4*8 +: 8]),
        .in_optset         (port_out_optset[4*6 +: 6]),
        .out_valid         (out_valid[4]),
        .out_ready         (out_ready[4]),
        .out_data          (out_data[4*256 +: 256]),
        .out_start         (out_start[4]),
        .out_end           (out_end[4]),
        .out_empty         (out_empty[4*5 +: 5]),
        .out_len           (out_len[4*14 +: 14]),
        .out_tunnel        (out_tunnel[4*8 +: 8]),
        .out_optset        (out_optset[4*6 +: 6])
    );

    enc_port_counters u_counters4 (
        .clk          (clk),
        .rst_n        (port_core_reset_n[4]),
        .scan_en      (scan_en),
        .in_valid     (in_valid[4]),
        .in_ready     (in_ready[4]),
        .in_start     (in_start[4]),
        .in_len       (in_len[4*14 +: 14]),
        .out_valid    (out_valid[4]),
        .out_ready    (out_ready[4]),
        .out_start    (out_start[4]),
        .out_len      (out_len[4*14 +: 14]),
        .capture_low  (capture_low),
        .capture_high (capture_high),
        .clear        (snapshot_clear),
        .read_enable  (count_select[4:2] == 3'd4),
        .read_counter (count_select[1:0]),
        .read_word    (port_count_word[4*64 +: 64])
    );

    // PORT 5
    enc_stream_slice #(
        .INPUT_SIDE (1)
    ) u_in_slice5 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[5]),
        .scan_en           (scan_en),
        .window_open       (port_in_open[5]),
        .in_valid          (in_valid[5]),
        .in_ready          (in_ready[5]),
        .in_data           (in_data[5*256 +: 256]),
        .in_start          (in_start[5]),
        .in_end            (in_end[5]),
        .in_empty          (in_empty[5*5 +: 5]),
        .in_len            (in_len[5*14 +: 14]),
        .in_tunnel         (in_tunnel[5*8 +: 8]),
        .in_optset         (in_optset[5*6 +: 6]),
        .out_valid         (port_in_valid[5]),
        .out_ready         (port_in_ready[5]),
        .out_data          (port_in_data[5*256 +: 256]),
        .out_start         (port_in_start[5]),
        .out_end           (port_in_end[5]),
        .out_empty         (port_in_empty[5*5 +: 5]),
        .out_len           (port_in_len[5*14 +: 14]),
        .out_tunnel        (port_in_tunnel[5*8 +: 8]),
        .out_optset        (port_in_optset[5*6 +: 6])
    );

    enc_port u_port5 (
        .clk           (clk),
        .rst_n         (port_reset_n[5]),
        .in_valid      (port_in_valid[5]),
        .in_ready      (port_in_ready[5]),
        .in_data       (port_in_data[5*256 +: 256]),
        .in_start      (port_in_start[5]),
        .in_end        (port_in_end[5]),
        .in_empty      (port_in_empty[5*5 +: 5]),
        .in_len        (port_in_len[5*14 +: 14]),
        .in_tunnel     (port_in_tunnel[5*8 +: 8]),
        .in_optset     (port_in_optset[5*6 +: 6]),
        .in_open       (port_in_open[5]),
        .out_valid     (port_out_valid[5]),
        .out_ready     (port_out_ready[5]),
        .out_data      (port_out_data[5*256 +: 256]),
        .out_start     (port_out_start[5]),
        .out_end       (port_out_end[5]),
        .out_empty     (port_out_empty[5*5 +: 5]),
        .out_len       (port_out_len[5*14 +: 14]),
        .out_tunnel    (port_out_tunnel[5*8 +: 8]),
        .out_optset    (port_out_optset[5*6 +: 6]),
        .cfg_wr_en     (cfg_wr_en[5]),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index),
        .cfg_wr_data   (cfg_wr_data),
        .cfg_free      (cfg_free[5]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (port_scan_out[4*8 +: 8]),
        .scan_out      (port_scan_out[5*8 +: 8])
    );

    enc_stream_slice #(
        .INPUT_SIDE (0)
    ) u_out_slice5 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[5]),
        .scan_en           (scan_en),
        .window_open       (1'b0),
        .in_valid          (port_out_valid[5]),
        .in_ready          (port_out_ready[5]),
        .in_data           (port_out_data[5*256 +: 256]),
        .in_start          (port_out_start[5]),
        .in_end            (port_out_end[5]),
        .in_empty          (port_out_empty[5*5 +: 5]),
        .in_len            (port_out_len[5*14 +: 14]),
        .in_tunnel         (port_out_tunnel[5*8 +: 8]),
        .in_optset         (port_out_optset[5*6 +: 6]),
        .out_valid         (out_valid[5]),
        .out_ready         (out_ready[5]),
        .out_data          (out_data[5*256 +: 256]),
        .out_start         (out_start[5]),
        .out_end           (out_end[5]),
        .out_empty         (out_empty[5*5 +: 5]),
        .out_len           (out_len[5*14 +: 14]),
        .out_tunnel        (out_tunnel[5*8 +: 8]),
        .out_optset        (out_optset[5*6 +: 6])
    );

    enc_port_counters u_counters5 (
        .clk          (clk),
        .rst_n        (port_core_reset_n[5]),
        .scan_en      (scan_en),
        .in_valid     (in_valid[5]),
        .in_ready     (in_ready[5]),
        .in_start     (in_start[5]),
        .in_len       (in_len[5*14 +: 14]),
        .out_valid    (out_valid[5]),
        .out_ready    (out_ready[5]),
        .out_start    (out_start[5]),
        .out_len      (out_len[5*14 +: 14]),
        .capture_low  (capture_low),
        .capture_high (capture_high),
        .clear        (snapshot_clear),
        .read_enable  (count_select[4:2] == 3'd5),
        .read_counter (count_select[1:0]),
        .read_word    (port_count_word[5*64 +: 64])
    );

    // PORT 6
    enc_stream_slice #(
        .INPUT_SIDE (1)
    ) u_in_slice6 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[6]),
        .scan_en           (scan_en),
        .window_open       (port_in_open[6]),
        .in_valid          (in_valid[6]),
        .in_ready          (in_ready[6]),
        .in_data           (in_data[6*256 +: 256]),
        .in_start          (in_start[6]),
        .in_end            (in_end[6]),
        .in_empty          (in_empty[6*5 +: 5]),
        .in_len            (in_len[6*14 +: 14]),
        .in_tunnel         (in_tunnel[6*8 +: 8]),
        .in_optset         (in_optset[6*6 +: 6]),
        .out_valid         (port_in_valid[6]),
        .out_ready         (port_in_ready[6]),
        .out_data          (port_in_data[6*256 +: 256]),
        .out_start         (port_in_start[6]),
        .out_end           (port_in_end[6]),
        .out_empty         (port_in_empty[6*5 +: 5]),
        .out_len           (port_in_len[6*14 +: 14]),
        .out_tunnel        (port_in_tunnel[6*8 +: 8]),
        .out_optset        (port_in_optset[6*6 +: 6])
    );

    enc_port u_port6 (
        .clk           (clk),
        .rst_n         (port_reset_n[6]),
        .in_valid      (port_in_valid[6]),
        .in_ready      (port_in_ready[6]),
        .in_data       (port_in_data[6*256 +: 256]),
        .in_start      (port_in_start[6]),
        .in_end        (port_in_end[6]),
        .in_empty      (port_in_empty[6*5 +: 5]),
        .in_len        (port_in_len[6*14 +: 14]),
        .in_tunnel     (port_in_tunnel[6*8 +: 8]),
        .in_optset     (port_in_optset[6*6 +: 6]),
        .in_open       (port_in_open[6]),
        .out_valid     (port_out_valid[6]),
        .out_ready     (port_out_ready[6]),
        .out_data      (port_out_data[6*256 +: 256]),
        .out_start     (port_out_start[6]),
        .out_end       (port_out_end[6]),
        .out_empty     (port_out_empty[6*5 +: 5]),
        .out_len       (port_out_len[6*14 +: 14]),
        .out_tunnel    (port_out_tunnel[6*8 +: 8]),
        .out_optset    (port_out_optset[6*6 +: 6]),
        .cfg_wr_en     (cfg_wr_en[6]),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index),
        .cfg_wr_data   (cfg_wr_data),
        .cfg_free      (cfg_free[6]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (port_scan_out[5*8 +: 8]),
        .scan_out      (port_scan_out[6*8 +: 8])
    );

    enc_stream_slice #(
        .INPUT_SIDE (0)
    ) u_out_slice6 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[6]),
        .scan_en           (scan_en),
        .window_open       (1'b0),
        .in_valid          (port_out_valid[6]),
        .in_ready          (port_out_ready[6]),
        .in_data           (port_out_data[6*256 +: 256]),
        .in_start          (port_out_start[6]),
        .in_end            (port_out_end[6]),
        .in_empty          (port_out_empty[6*5 +: 5]),
        .in_len            (port_out_len[6*14 +: 14]),
        .in_tunnel         (port_out_tunnel[6*8 +: 8]),
        .in_optset         (port_out_optset[6*6 +: 6]),
        .out_valid         (out_valid[6]),
        .out_ready         (out_ready[6]),
        .out_data          (out_data[6*256 +: 256]),
        .out_start         (out_start[6]),
        .out_end           (out_end[6]),
        .out_empty         (out_empty[6*5 +: 5]),
        .out_len           (out_len[6*14 +: 14]),
        .out_tunnel        (out_tunnel[6*8 +: 8]),
        .out_optset        (out_optset[6*6 +: 6])
    );

    enc_port_counters u_counters6 (
        .clk          (clk),
        .rst_n        (port_core_reset_n[6]),
        .scan_en      (scan_en),
        .in_valid     (in_valid[6]),
        .in_ready     (in_ready[6]),
        .in_start     (in_start[6]),
        .in_len       (in_len[6*14 +: 14]),
        .out_valid    (out_valid[6]),
        .out_ready    (out_ready[6]),
        .out_start    (out_start[6]),
        .out_len      (out_len[6*14 +: 14]),
        .capture_low  (capture_low),
        .capture_high (capture_high),
        .clear        (snapshot_clear),
        .read_enable  (count_select[4:2] == 3'd6),
        .read_counter (count_select[1:0]),
        .read_word    (port_count_word[6*64 +: 64])
    );

    // PORT 7
    enc_stream_slice #(
        .INPUT_SIDE (1)
    ) u_in_slice7 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[7]),
        .scan_en           (scan_en),
        .window_open       (port_in_open[7]),
        .in_valid          (in_valid[7]),
        .in_ready          (in_ready[7]),
        .in_data           (in_data[7*256 +: 256]),
        .in_start          (in_start[7]),
        .in_end            (in_end[7]),
        .in_empty          (in_empty[7*5 +: 5]),
        .in_len            (in_len[7*14 +: 14]),
        .in_tunnel         (in_tunnel[7*8 +: 8]),
        .in_optset         (in_optset[7*6 +: 6]),
        .out_valid         (port_in_valid[7]),
        .out_ready         (port_in_ready[7]),
        .out_data          (port_in_data[7*256 +: 256]),
        .out_start         (port_in_start[7]),
        .out_end           (port_in_end[7]),
        .out_empty         (port_in_empty[7*5 +: 5]),
        .out_len           (port_in_len[7*14 +: 14]),
        .out_tunnel        (port_in_tunnel[7*8 +: 8]),
        .out_optset        (port_in_optset[7*6 +: 6])
    );

    enc_port u_port7 (
        .clk           (clk),
        .rst_n         (port_reset_n[7]),
        .in_valid      (port_in_valid[7]),
        .in_ready      (port_in_ready[7]),
        .in_data       (port_in_data[7*256 +: 256]),
        .in_start      (port_in_start[7]),
        .in_end        (port_in_end[7]),
        .in_empty      (port_in_empty[7*5 +: 5]),
        .in_len        (port_in_len[7*14 +: 14]),
        .in_tunnel     (port_in_tunnel[7*8 +: 8]),
        .in_optset     (port_in_optset[7*6 +: 6]),
        .in_open       (port_in_open[7]),
        .out_valid     (port_out_valid[7]),
        .out_ready     (port_out_ready[7]),
        .out_data      (port_out_data[7*256 +: 256]),
        .out_start     (port_out_start[7]),
        .out_end       (port_out_end[7]),
        .out_empty     (port_out_empty[7*5 +: 5]),
        .out_len       (port_out_len[7*14 +: 14]),
        .out_tunnel    (port_out_tunnel[7*8 +: 8]),
        .out_optset    (port_out_optset[7*6 +: 6]),
        .cfg_wr_en     (cfg_wr_en[7]),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index),
        .cfg_wr_data   (cfg_wr_data),
        .cfg_free      (cfg_free[7]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (port_scan_out[6*8 +: 8]),
        .scan_out      (port_scan_out[7*8 +: 8])
    );

    enc_stream_slice #(
        .INPUT_SIDE (0)
    ) u_out_slice7 (
        .clk               (clk),
        .rst_n             (port_core_reset_n[7]),
        .scan_en           (scan_en),
        .window_open       (1'b0),
        .in_valid          (port_out_valid[7]),
        .in_ready          (port_out_ready[7]),
        .in_data           (port_out_data[7*256 +: 256]),
        .in_start          (port_out_start[7]),
        .in_end            (port_out_end[7]),
        .in_empty          (port_out_empty[7*5 +: 5]),
        .in_len            (port_out_len[7*14 +: 14]),
        .in_tunnel         (port_out_tunnel[7*8 +: 8]),
        .in_optset         (port_out_optset[7*6 +: 6]),
        .out_valid         (out_valid[7]),
        .out_ready         (out_ready[7]),
        .out_data          (out_data[7*256 +: 256]),
        .out_start         (out_start[7]),
        .out_end           (out_end[7]),
        .out_empty         (out_empty[7*5 +: 5]),
        .out_len           (out_len[7*14 +: 14]),
        .out_tunnel        (out_tunnel[7*8 +: 8]),
        .out_optset        (out_optset[7*6 +: 6])
    );

    enc_port_counters u_counters7 (
        .clk          (clk),
        .rst_n        (port_core_reset_n[7]),
        .scan_en      (scan_en),
        .in_valid     (in_valid[7]),
        .in_ready     (in_ready[7]),
        .in_start     (in_start[7]),
        .in_len       (in_len[7*14 +: 14]),
        .out_valid    (out_valid[7]),
        .out_ready    (out_ready[7]),
        .out_start    (out_start[7]),
        .out_len      (out_len[7*14 +: 14]),
        .capture_low  (capture_low),
        .capture_high (capture_high),
        .clear        (snapshot_clear),
        .read_enable  (count_select[4:2] == 3'd7),
        .read_counter (count_select[1:0]),
        .read_word    (port_count_word[7*64 +: 64])
    );

endmodule
