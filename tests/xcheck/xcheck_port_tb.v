`timescale 1ps/1ps

module xcheck_port_tb;

    localparam integer CLK_LOW_PS = 471;
    localparam integer CLK_HIGH_PS = 470;
    localparam integer RESET_CYCLES = 32;
    localparam integer SETTLE_CYCLES = 40;
    localparam integer CHECK_CYCLES = 500;

    // STIMULUS
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    wire         in_ready;
    wire         in_open;
    wire         out_valid;
    wire [255:0] out_data;
    wire         out_start;
    wire         out_end;
    wire [4:0]   out_empty;
    wire [13:0]  out_len;
    wire [7:0]   out_tunnel;
    wire [5:0]   out_optset;
    wire         cfg_free;
    wire [7:0]   scan_out;

    always begin
        #CLK_LOW_PS clk = 1'b1;
        #CLK_HIGH_PS clk = 1'b0;
    end

    enc_port dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (1'b0),
        .in_ready      (in_ready),
        .in_data       (256'd0),
        .in_start      (1'b0),
        .in_end        (1'b0),
        .in_empty      (5'd0),
        .in_len        (14'd0),
        .in_tunnel     (8'd0),
        .in_optset     (6'd0),
        .in_open       (in_open),
        .out_valid     (out_valid),
        .out_ready     (1'b1),
        .out_data      (out_data),
        .out_start     (out_start),
        .out_end       (out_end),
        .out_empty     (out_empty),
        .out_len       (out_len),
        .out_tunnel    (out_tunnel),
        .out_optset    (out_optset),
        .cfg_wr_en     (1'b0),
        .cfg_wr_target (2'd0),
        .cfg_wr_index  (8'd0),
        .cfg_wr_data   (256'd0),
        .cfg_free      (cfg_free),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // RESET
    // The top drives the partition's reset from a register, so it is held for the core reset's minimum length.
    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        #100 rst_n = 1'b1;
    end

    // CHECK WINDOW
    localparam integer SIGNALS = 7;

    reg     checking = 1'b0;
    integer cycle = 0;
    integer unknown_samples = 0;
    integer unknown_count [0:SIGNALS-1];
    integer index;

    initial begin
        for (index = 0; index < SIGNALS; index = index + 1)
            unknown_count[index] = 0;
        wait (rst_n);
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk);
        checking = 1'b0;
        if (unknown_samples == 0) begin
            $display("XCHECK PASS enc_port: in_ready in_open out_valid out_start out_end out_empty cfg_free known in %0d cycles from %0d after reset",
                     CHECK_CYCLES, SETTLE_CYCLES);
            $finish;
        end
        $display("XCHECK FAIL enc_port: %0d unknown samples in %0d cycles from %0d after reset",
                 unknown_samples, CHECK_CYCLES, SETTLE_CYCLES);
        $fatal(1);
    end

    task check(input integer signal, input [8*16-1:0] name, input [7:0] value);
        if ($isunknown(value)) begin
            if (unknown_count[signal] == 0)
                $display("unknown: %0s = %b in cycle %0d of the window", name, value, cycle);
            unknown_count[signal] = unknown_count[signal] + 1;
            unknown_samples = unknown_samples + 1;
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            check(0, "in_ready", {7'd0, in_ready});
            check(1, "in_open", {7'd0, in_open});
            check(2, "out_valid", {7'd0, out_valid});
            check(3, "out_start", {7'd0, out_start});
            check(4, "out_end", {7'd0, out_end});
            check(5, "out_empty", {3'd0, out_empty});
            check(6, "cfg_free", {7'd0, cfg_free});
            cycle = cycle + 1;
        end
    end

    // WATCHDOG
    initial begin
        #2000000;
        $display("XCHECK FAIL enc_port: time limit reached");
        $fatal(1);
    end

endmodule
