// Frame and byte counters of one port with their snapshot.
module enc_port_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire        in_ready,
    input  wire        in_start,
    input  wire [13:0] in_len,
    input  wire        out_valid,
    input  wire        out_ready,
    input  wire        out_start,
    input  wire [13:0] out_len,

    input  wire        capture_low,   // snapshot of the low halves
    input  wire        capture_high,  // snapshot of the high halves, one cycle later
    input  wire        clear,         // core reset, once the ring node has seen it
    input  wire        read_enable,
    input  wire [1:0]  read_counter,
    output wire [63:0] read_word
);

    // PORT EVENTS
    reg         in_frame;
    reg         out_frame;
    reg  [13:0] in_bytes;
    reg  [13:0] out_bytes;
    wire        in_transfer;
    wire        out_transfer;
    wire [13:0] increment [0:3];
    wire [63:0] snapshot [0:3];

    assign in_transfer = in_valid & in_ready & in_start;
    assign out_transfer = out_valid & out_ready & out_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            out_frame <= 1'b0;
        end else begin
            in_frame <= in_transfer;
            out_frame <= out_transfer;
        end
    end

    // in_ready and out_valid are low in reset, so the byte increments clear without a reset of their own.
    always @(posedge clk) begin
        in_bytes <= in_transfer ? in_len : 14'd0;
        out_bytes <= out_transfer ? out_len : 14'd0;
    end

    assign increment[0] = {13'd0, in_frame};
    assign increment[1] = in_bytes;
    assign increment[2] = {13'd0, out_frame};
    assign increment[3] = out_bytes;

    // COUNTERS
    // Each counter adds in two 32-bit halves with a registered carry between them.
    // The high half lags by one cycle, so its snapshot is taken one cycle after the low half's,
    // and the pair is the exact count at the low half's capture edge.
    genvar counter;
    generate
        for (counter = 0; counter < 4; counter = counter + 1) begin : g_counter
            reg  [31:0] low;
            reg  [31:0] high;
            reg         carry;
            reg  [31:0] snapshot_low_n;
            reg  [31:0] snapshot_high_n;
            wire [32:0] low_sum;
            wire        low_clk;
            wire        high_clk;

            assign low_sum = {1'b0, low} + {19'd0, increment[counter]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    low <= 32'd0;
                    carry <= 1'b0;
                    high <= 32'd0;
                end else begin
                    low <= low_sum[31:0];
                    carry <= low_sum[32];
                    high <= high + {31'd0, carry};
                end
            end

            // The clear opens the snapshot gates while the counters are held cleared, and only once
            // the ring node reads 0 for every counter word, so no read samples a snapshot as it changes.
            // The kit's flip-flops have only an inverted output, so a snapshot held inverted loads
            // straight from the counter without an inverter on each bit.
            enc_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (capture_low | clear),
                .test_enable (scan_en),
                .gated_clk   (low_clk)
            );

            enc_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (capture_high | clear),
                .test_enable (scan_en),
                .gated_clk   (high_clk)
            );

            always @(posedge low_clk) begin
                snapshot_low_n <= ~low;
            end

            always @(posedge high_clk) begin
                snapshot_high_n <= ~high;
            end

            assign snapshot[counter] = ~{snapshot_high_n, snapshot_low_n};
        end
    endgenerate

    // READ BUS
    assign read_word = read_enable ? snapshot[read_counter] : 64'd0;

endmodule
