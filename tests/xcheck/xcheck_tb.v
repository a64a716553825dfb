`timescale 1ps/1ps

module xcheck_tb;

    localparam integer CLK_LOW_PS = 471;
    localparam integer CLK_HIGH_PS = 470;
    localparam integer RING_HALF_PS = 2500;
    localparam integer CORE_RESET_CYCLES = 32;
    localparam integer RING_RESET_CYCLES = 8;
    localparam integer SETTLE_CYCLES = 40;
    localparam integer CHECK_CYCLES = 500;

    // STIMULUS
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    wire [7:0]    in_ready;
    wire [7:0]    out_valid;
    wire [2047:0] out_data;
    wire [7:0]    out_start;
    wire [7:0]    out_end;
    wire [39:0]   out_empty;
    wire [111:0]  out_len;
    wire [63:0]   out_tunnel;
    wire [47:0]   out_optset;
    wire          ring_out_valid;
    wire [63:0]   ring_out_data;
    wire [8:0]    scan_out;

    always begin
        #CLK_LOW_PS clk = 1'b1;
        #CLK_HIGH_PS clk = 1'b0;
    end

    always begin
        #RING_HALF_PS ring_clk = ~ring_clk;
    end

    belchen_enc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (8'd0),
        .in_ready       (in_ready),
        .in_data        (2048'd0),
        .in_start       (8'd0),
        .in_end         (8'd0),
        .in_empty       (40'd0),
        .in_len         (112'd0),
        .in_tunnel      (64'd0),
        .in_optset      (48'd0),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_start      (out_start),
        .out_end        (out_end),
        .out_empty      (out_empty),
        .out_len        (out_len),
        .out_tunnel     (out_tunnel),
        .out_optset     (out_optset),
        .out_ready      (8'hff),
        .ring_in_valid  (1'b0),
        .ring_in_data   (64'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    // RESETS
    // Each reset is released just after the last edge of its minimum length, so it is sampled low exactly that often.
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #100 rst_n = 1'b1;
    end

    initial begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #100 ring_rst_n = 1'b1;
    end

    // CHECK WINDOW
    localparam integer SIGNALS = 6;

    reg     checking = 1'b0;
    integer cycle = 0;
    integer unknown_samples = 0;
    integer unknown_count [0:SIGNALS-1];
    integer index;

    initial begin
        for (index = 0; index < SIGNALS; index = index + 1)
            unknown_count[index] = 0;
        wait (rst_n && ring_rst_n);
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk);
        checking = 1'b0;
        if (unknown_samples == 0) begin
            $display("XCHECK PASS belchen_enc: in_ready out_valid out_start out_end out_empty ring_out_valid known in %0d cycles from %0d after reset",
                     CHECK_CYCLES, SETTLE_CYCLES);
            $finish;
        end
        $display("XCHECK FAIL belchen_enc: %0d unknown samples in %0d cycles from %0d after reset",
                 unknown_samples, CHECK_CYCLES, SETTLE_CYCLES);
        $fatal(1);
    end

    task check(input integer signal, input [8*16-1:0] name, input [63:0] value);
        if ($isunknown(value)) begin
            if (unknown_count[signal] == 0)
                $display("unknown: %0s = %b in cycle %0d of the window", name, value, cycle);
            unknown_count[signal] = unknown_count[signal] + 1;
            unknown_samples = unknown_samples + 1;
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            check(0, "in_ready", {56'd0, in_ready});
            check(1, "out_valid", {56'd0, out_valid});
            check(2, "out_start", {56'd0, out_start});
            check(3, "out_end", {56'd0, out_end});
            check(4, "out_empty", {24'd0, out_empty});
            cycle = cycle + 1;
        end
    end

    always @(negedge ring_clk) begin
        if (checking)
            check(5, "ring_out_valid", {63'd0, ring_out_valid});
    end

    // WATCHDOG
    initial begin
        #2000000;
        $display("XCHECK FAIL belchen_enc: time limit reached");
        $fatal(1);
    end

endmodule
