// Register ring node with the staging words, the commit hold register and the status.
`include "enc_params.vh"

module enc_ring_node #(
    parameter [5:0] NODE_ID = 6'd1
) (
    input  wire         ring_clk,
    input  wire         rst_n,           // ring reset
    input  wire         core_reset_n,    // core reset seen on ring_clk
    input  wire         scan_en,

    input  wire         ring_in_valid,
    input  wire [63:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [63:0]  ring_out_data,

    output wire         commit_request,  // toggle
    input  wire         commit_done,     // toggle from clk
    output wire [255:0] hold_data,
    output wire [7:0]   hold_index,
    output wire [1:0]   hold_target,
    output wire [7:0]   hold_mask,

    output wire         snapshot_request,  // toggle
    input  wire         snapshot_done,     // toggle from clk
    output reg  [4:0]   count_select,
    input  wire [63:0]  count_word         // snapshot word from clk, read only while it cannot change
);

    localparam [15:0] ADDRESS_ID = 16'h0000;
    localparam [15:0] ADDRESS_STATUS = 16'h0001;
    localparam [15:0] ADDRESS_STATUS_CLEAR = 16'h0002;
    localparam [15:0] ADDRESS_PARAMS = 16'h0003;
    localparam [15:0] ADDRESS_STAGE = 16'h0008;    // eight words
    localparam [15:0] ADDRESS_COMMIT = 16'h0010;
    localparam [15:0] ADDRESS_SNAPSHOT = 16'h0011;
    localparam [15:0] ADDRESS_COUNTER = 16'h0100;  // 64 half words
    localparam [31:0] ID_VALUE = 32'h42454E43;
    localparam [3:0]  PORTS = 4'd8;
    localparam [3:0]  DELAY_DEPTH = `ENC_DELAY_DEPTH;

    // NODE STAGE
    reg         message_valid;
    reg  [63:0] message;
    reg         response_valid;
    reg  [63:0] response_n;
    wire [1:0]  operation;
    wire [5:0]  node;
    wire [15:0] address;
    wire [31:0] data;
    wire        handled;
    wire        write;
    wire        read;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            message_valid <= 1'b0;
        end else begin
            message_valid <= ring_in_valid;
        end
    end

    always @(posedge ring_clk) begin
        message <= ring_in_data;
    end

    assign operation = message[63:62];
    assign node = message[61:56];
    assign address = message[47:32];
    assign data = message[31:0];
    assign handled = message_valid & (node == NODE_ID);
    assign write = handled & (operation == 2'd1);
    assign read = handled & (operation == 2'd2);

    // HANDSHAKE ENDS
    // Either reset holds the ring end of both handshakes, and hides a done that a core reset fakes.
    reg  commit_toggle;
    reg  snapshot_toggle;
    wire handshake_reset_n;
    wire commit_done_sync;
    wire snapshot_done_sync;
    wire commit_pending;
    wire snapshot_pending;

    assign handshake_reset_n = rst_n & core_reset_n;

    enc_sync u_commit_done_sync (
        .clk      (ring_clk),
        .rst_n    (handshake_reset_n),
        .async_in (commit_done),
        .sync_out (commit_done_sync)
    );

    enc_sync u_snapshot_done_sync (
        .clk      (ring_clk),
        .rst_n    (handshake_reset_n),
        .async_in (snapshot_done),
        .sync_out (snapshot_done_sync)
    );

    assign commit_pending = handshake_reset_n & (commit_toggle ^ commit_done_sync);
    assign snapshot_pending = handshake_reset_n & (snapshot_toggle ^ snapshot_done_sync);

    // REQUESTS
    wire commit_write;
    wire snapshot_write;
    wire commit_accept;
    wire snapshot_accept;

    assign commit_write = write & (address == ADDRESS_COMMIT);
    assign snapshot_write = write & (address == ADDRESS_SNAPSHOT);
    assign commit_accept = commit_write & core_reset_n & ~commit_pending;
    assign snapshot_accept = snapshot_write & core_reset_n & ~snapshot_pending;

    always @(posedge ring_clk) begin
        if (!handshake_reset_n) begin
            commit_toggle <= 1'b0;
            snapshot_toggle <= 1'b0;
        end else begin
            if (commit_accept) begin
                commit_toggle <= ~commit_toggle;
            end
            if (snapshot_accept) begin
                snapshot_toggle <= ~snapshot_toggle;
            end
        end
    end

    assign commit_request = commit_toggle;
    assign snapshot_request = snapshot_toggle;

    // STATUS
    reg  commit_dropped;
    reg  snapshot_dropped;
    reg  refused;
    wire status_clear;
    wire [31:0] status;

    assign status_clear = write & (address == ADDRESS_STATUS_CLEAR);

    // A request accepted before the ring side sees a core reset is cleared with the handshake
    // by that reset, and the core side may never have taken it, so its loss is reported. The
    // pending flags, with a request accepted at the same edge, are taken from the cycle before,
    // since the core side's reset of its done toggle can reach the done synchroniser in the
    // same edge as the reset itself.
    reg  request_pending;
    wire request_lost;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
        end else begin
            request_pending <= commit_pending | commit_accept | snapshot_pending | snapshot_accept;
        end
    end

    assign request_lost = ~core_reset_n & request_pending;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            commit_dropped <= 1'b0;
            snapshot_dropped <= 1'b0;
            refused <= 1'b0;
        end else begin
            if (commit_write & core_reset_n & commit_pending) begin
                commit_dropped <= 1'b1;
            end else if (status_clear & data[3]) begin
                commit_dropped <= 1'b0;
            end
            if (snapshot_write & core_reset_n & snapshot_pending) begin
                snapshot_dropped <= 1'b1;
            end else if (status_clear & data[4]) begin
                snapshot_dropped <= 1'b0;
            end
            if (((commit_write | snapshot_write) & ~core_reset_n) | request_lost) begin
                refused <= 1'b1;
            end else if (status_clear & data[5]) begin
                refused <= 1'b0;
            end
        end
    end

    assign status = {26'd0, refused | request_lost, snapshot_dropped, commit_dropped, ~core_reset_n, snapshot_pending, commit_pending};

    // STAGING WORDS AND HOLD REGISTER
    // Ring reset opens every gate here and loads zeros, so the hold register copies the cleared staging words.
    // The kit's flip-flops have only an inverted output, so the staging words are held inverted
    // and the hold register loads from them without an inverter on each bit.
    wire [31:0]  write_word;
    wire [255:0] staging;
    wire [17:0]  commit_fields;
    wire [273:0] hold_source;
    wire [273:0] hold_bus;

    assign write_word = rst_n ? data : 32'd0;
    assign commit_fields = rst_n ? {data[23:16], data[9:8], data[7:0]} : 18'd0;
    assign hold_source = {commit_fields, staging};

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_stage
            localparam [15:0] STAGE_ADDRESS = ADDRESS_STAGE + word;
            reg  [31:0] stage_bits_n;
            wire        stage_clk;

            enc_clock_gate u_stage_gate (
                .clk         (ring_clk),
                .enable      ((write & (address == STAGE_ADDRESS)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                stage_bits_n <= ~write_word;
            end

            assign staging[word*32 +: 32] = ~stage_bits_n;
        end
    endgenerate

    localparam HOLD_GROUP = 55;

    genvar group;
    generate
        for (group = 0; group < 5; group = group + 1) begin : g_hold
            localparam SIZE = (group == 4) ? 274 - 4 * HOLD_GROUP : HOLD_GROUP;
            reg  [SIZE-1:0] hold_bits;
            wire            hold_clk;

            enc_clock_gate u_hold_gate (
                .clk         (ring_clk),
                .enable      (commit_accept | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            always @(posedge hold_clk) begin
                hold_bits <= hold_source[group*HOLD_GROUP +: SIZE];
            end

            assign hold_bus[group*HOLD_GROUP +: SIZE] = hold_bits;
        end
    endgenerate

    assign {hold_mask, hold_target, hold_index, hold_data} = hold_bus;

    // COUNTER SELECT
    // The select is taken from the ring input, so the snapshot word has a whole ring cycle to arrive.
    wire count_read_in;

    assign count_read_in = ring_in_valid & (ring_in_data[63:62] == 2'd2) & (ring_in_data[61:56] == NODE_ID) & (ring_in_data[47:38] == ADDRESS_COUNTER[15:6]);

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            count_select <= 5'd0;
        end else if (count_read_in) begin
            count_select <= ring_in_data[37:33];
        end
    end

    // READ DATA
    // The snapshot words change only at a capture, which snapshot_pending covers, and at their
    // clear in a core reset, which the core side starts only once core_reset_n has fallen here.
    // A counter read in either window reads 0, so the crossing is never sampled while it moves.
    reg  [31:0] read_value;
    wire        count_stable;

    assign count_stable = core_reset_n & ~snapshot_pending;

    always @(*) begin
        if (address == ADDRESS_ID) begin
            read_value = ID_VALUE;
        end else if (address == ADDRESS_STATUS) begin
            read_value = status;
        end else if (address == ADDRESS_PARAMS) begin
            read_value = {18'd0, NODE_ID, PORTS, DELAY_DEPTH};
        end else if (address[15:3] == ADDRESS_STAGE[15:3]) begin
            read_value = staging[address[2:0]*32 +: 32];
        end else if (address[15:6] == ADDRESS_COUNTER[15:6]) begin
            read_value = ~count_stable ? 32'd0 : address[0] ? count_word[63:32] : count_word[31:0];
        end else begin
            read_value = 32'd0;
        end
    end

    // RESPONSE STAGE
    // The response is held inverted, so the output pins need no inverter.
    always @(posedge ring_clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= message_valid;
        end
    end

    always @(posedge ring_clk) begin
        response_n <= ~(read ? {2'd3, message[61:32], read_value} : message);
    end

    assign ring_out_valid = response_valid;
    assign ring_out_data = ~response_n;

endmodule
