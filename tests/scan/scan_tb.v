`timescale 1ps/1ps

module scan_tb;

    `include "chains.vh"

    localparam integer HALF_PERIOD_PS = 5000;
    localparam integer PATTERN_BITS = 1024;
    localparam integer MAX_CYCLES = 8192;

    // CHAIN LENGTHS
    integer longest;
    integer cycles;
    integer chain;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (CHAIN_LENGTHS[32*chain +: 32] > longest)
                longest = CHAIN_LENGTHS[32*chain +: 32];
        cycles = longest + PATTERN_BITS;
    end

    // DEVICE
    reg                clk = 1'b0;
    reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;
    wire               in_ready;
    wire               in_open;
    wire               out_valid;
    wire [255:0]       out_data;
    wire               out_start;
    wire               out_end;
    wire [4:0]         out_empty;
    wire [13:0]        out_len;
    wire [7:0]         out_tunnel;
    wire [5:0]         out_optset;
    wire               cfg_free;

    enc_port dut (
        .clk           (clk),
        .rst_n         (1'b1),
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
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // SHIFT
    // Bit t of a chain's pattern is applied in cycle t and captured at the rising edge that ends it.
    // scan_out is sampled in the same cycle, after the pattern bit is applied, so a chain of
    // length L shows bit t - L in cycle t, inverted when the chain inverts.
    reg [CHAINS-1:0] applied  [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];
    reg [31:0]       state    [0:CHAINS-1];
    integer          cycle;

    function [31:0] xorshift(input [31:0] value);
        reg [31:0] next;
        begin
            next = value ^ (value << 13);
            next = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            state[chain] = 32'h9E3779B9 * (chain + 1);
        #1;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL enc_port: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                state[chain] = xorshift(state[chain]);
                scan_in[chain] = state[chain][0];
            end
            applied[cycle] = scan_in;
            #(HALF_PERIOD_PS / 2);
            observed[cycle] = scan_out;
            #(HALF_PERIOD_PS - HALF_PERIOD_PS / 2);
            clk = 1'b1;
            #HALF_PERIOD_PS;
            clk = 1'b0;
        end
        judge;
    end

    // JUDGE
    function integer mismatches(input integer which, input integer delay, input integer inverted);
        integer t;
        integer count;
        begin
            count = 0;
            for (t = delay; t < cycles; t = t + 1)
                if (observed[t][which] !== (applied[t - delay][which] ^ inverted[0]))
                    count = count + 1;
            mismatches = count;
        end
    endfunction

    // On a miss, the delay and polarity that the chain does show are searched for the report.
    task measure(input integer which);
        integer delay;
        integer inverted;
        integer found;
        begin
            found = 0;
            for (delay = 0; delay < cycles - 64 && !found; delay = delay + 1)
                for (inverted = 0; inverted < 2 && !found; inverted = inverted + 1)
                    if (mismatches(which, delay, inverted) == 0) begin
                        $display("chain %0d: measured length %0d, %0s", which, delay, inverted ? "inverting" : "not inverting");
                        found = 1;
                    end
            if (!found)
                $display("chain %0d: no length up to %0d reproduces the pattern", which, cycles - 65);
        end
    endtask

    task judge;
        integer length;
        integer inverted;
        integer misses;
        integer failed;
        integer flops;
        begin
            failed = 0;
            flops = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = CHAIN_LENGTHS[32*chain +: 32];
                inverted = CHAIN_INVERTS[chain];
                flops = flops + length;
                misses = mismatches(chain, length, inverted);
                if (misses == 0) begin
                    $display("chain %0d: %0d flops, %0s, %0d bits returned", chain, length,
                             inverted ? "inverting" : "not inverting", cycles - length);
                end else begin
                    $display("chain %0d: %0d of %0d bits wrong for the traced length %0d, %0s", chain, misses,
                             cycles - length, length, inverted ? "inverting" : "not inverting");
                    measure(chain);
                    failed = failed + 1;
                end
            end
            if (failed == 0) begin
                $display("SCAN PASS enc_port: %0d chains, %0d flops, every pattern bit returned", CHAINS, flops);
                $finish;
            end
            $display("SCAN FAIL enc_port: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
    endtask

endmodule
