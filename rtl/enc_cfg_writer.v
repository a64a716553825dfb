// Configuration writer that broadcasts a committed write and strobes the named ports.
module enc_cfg_writer (
    input  wire         clk,
    input  wire         rst_n,           // core or ring reset seen on clk
    input  wire         scan_en,

    input  wire         commit_request,  // toggle from ring_clk
    output wire         commit_done,     // toggle
    input  wire [255:0] hold_data,       // held by the ring side until the done
    input  wire [7:0]   hold_index,
    input  wire [1:0]   hold_target,
    input  wire [7:0]   hold_mask,

    output wire [255:0] cfg_wr_data,
    output wire [7:0]   cfg_wr_index,
    output wire [1:0]   cfg_wr_target,
    output reg  [7:0]   cfg_wr_en,
    input  wire [7:0]   cfg_free
);

    // REQUEST
    reg  done_toggle;
    reg  busy;
    reg  [7:0] waiting;       // named ports not yet strobed
    reg  [2:0] load_history;  // broadcast loads in the last three cycles
    wire request_sync;
    wire request;
    wire all_free;
    wire broadcast_load;
    wire settled;
    wire finish;
    wire [7:0] strobe;

    enc_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (commit_request),
        .sync_out (request_sync)
    );

    assign request = request_sync ^ done_toggle;
    assign all_free = &cfg_free;

    // A port that was strobed before a reset may still be writing, so the broadcast waits for every port.
    assign broadcast_load = request & ~busy & all_free;

    // The broadcast is timed as a three-cycle path, so a strobe follows the load by at least four edges.
    assign settled = busy & ~load_history[0] & ~load_history[1];
    assign strobe = settled ? (waiting & cfg_free) : 8'd0;
    assign finish = busy & (waiting == 8'd0) & (cfg_wr_en == 8'd0) & all_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_toggle <= 1'b0;
            busy <= 1'b0;
            waiting <= 8'd0;
            load_history <= 3'd0;
            cfg_wr_en <= 8'd0;
        end else begin
            load_history <= {load_history[1:0], broadcast_load};
            cfg_wr_en <= strobe;
            if (broadcast_load) begin
                busy <= 1'b1;
                waiting <= hold_mask;
            end else if (finish) begin
                busy <= 1'b0;
                done_toggle <= ~done_toggle;
            end else begin
                waiting <= waiting & ~strobe;
            end
        end
    end

    assign commit_done = done_toggle;

    // BROADCAST
    // The broadcast loads only on a commit and never in reset, since a strobed port may still be writing.
    // It is held inverted because the kit's flip-flops have only an inverted output, so the
    // hold register feeds it and it feeds the partitions without inverters.
    localparam WIDTH = 266;
    localparam GROUP_SIZE = 54;

    wire [WIDTH-1:0] hold_bus;
    wire [WIDTH-1:0] broadcast_bus;

    assign hold_bus = {hold_target, hold_index, hold_data};

    genvar group;
    generate
        for (group = 0; group < 5; group = group + 1) begin : g_broadcast
            localparam SIZE = (group == 4) ? WIDTH - 4 * GROUP_SIZE : GROUP_SIZE;
            reg  [SIZE-1:0] broadcast_bits_n;
            wire            broadcast_clk;

            enc_clock_gate u_broadcast_gate (
                .clk         (clk),
                .enable      (broadcast_load),
                .test_enable (scan_en),
                .gated_clk   (broadcast_clk)
            );

            always @(posedge broadcast_clk) begin
                broadcast_bits_n <= ~hold_bus[group*GROUP_SIZE +: SIZE];
            end

            assign broadcast_bus[group*GROUP_SIZE +: SIZE] = ~broadcast_bits_n;
        end
    endgenerate

    assign {cfg_wr_target, cfg_wr_index, cfg_wr_data} = broadcast_bus;

    // MULTICYCLE RULE
    // The broadcast changes only while no port is strobed or writing, and is three cycles old at every strobe.
    // Checked only once a reset has acted, since simulation may start from any state. The flag feeds the
    // assertions alone, so synthesis removes it with them.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) if (checks_armed && rst_n && broadcast_load) assert ((cfg_wr_en == 8'd0) && all_free);
    always @(posedge clk) if (checks_armed && rst_n && (cfg_wr_en != 8'd0)) assert (load_history == 3'd0);

endmodule
