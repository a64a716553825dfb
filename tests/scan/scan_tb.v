`timescale 1ps/1ps

module scan_tb;

    `include "chains.vh"

    localparam integer HALF_PERIOD_PS = 5000;
    localparam integer PATTERN_BITS = 256;
    localparam integer CYCLES = LONGEST_CHAIN + PATTERN_BITS;

    integer chain;

    // DEVICE
    // In shift both clock pins carry the scan clock.
    reg                clk = 1'b0;
    reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;

`ifdef SCAN_TOP
    localparam DESIGN = "belchen_enc";

    belchen_enc dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (clk),
        .ring_rst_n     (1'b1),
        .in_valid       (8'd0),
        .in_ready       (),
        .in_data        (2048'd0),
        .in_start       (8'd0),
        .in_end         (8'd0),
        .in_empty       (40'd0),
        .in_len         (112'd0),
        .in_tunnel      (64'd0),
        .in_optset      (48'd0),
        .out_valid      (),
        .out_data       (),
        .out_start      (),
        .out_end        (),
        .out_empty      (),
        .out_len        (),
        .out_tunnel     (),
        .out_optset     (),
        .out_ready      (8'hFF),
        .ring_in_valid  (1'b0),
        .ring_in_data   (64'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    localparam DESIGN = "enc_port";

    enc_port dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .in_valid      (1'b0),
        .in_ready      (),
        .in_data       (256'd0),
        .in_start      (1'b0),
        .in_end        (1'b0),
        .in_empty      (5'd0),
        .in_len        (14'd0),
        .in_tunnel     (8'd0),
        .in_optset     (6'd0),
        .in_open       (),
        .out_valid     (),
        .out_ready     (1'b1),
        .out_data      (),
        .out_start     (),
        .out_end       (),
        .out_empty     (),
        .out_len       (),
        .out_tunnel    (),
        .out_optset    (),
        .cfg_wr_en     (1'b0),
        .cfg_wr_target (2'd0),
        .cfg_wr_index  (8'd0),
        .cfg_wr_data   (256'd0),
        .cfg_free      (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`endif

    // SHIFT
    // Bit t of a chain's pattern is applied in cycle t and captured at the rising edge that ends it.
    // scan_out is sampled in the same cycle, after the pattern bit is applied, so a chain of
    // length L shows bit t - L in cycle t, inverted when the chain inverts.
    // Each chain gets its own random bits first and zeros after them. A flip-flop then toggles only
    // while the random bits pass it, which shortens the top's simulation.
    reg [CHAINS-1:0] applied  [0:CYCLES-1];
    reg [CHAINS-1:0] observed [0:CYCLES-1];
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
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                state[chain] = xorshift(state[chain]);
                scan_in[chain] = cycle < PATTERN_BITS ? state[chain][0] : 1'b0;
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
            for (t = delay; t < CYCLES; t = t + 1)
                if (observed[t][which] !== (applied[t - delay][which] ^ inverted[0]))
                    count = count + 1;
            mismatches = count;
        end
    endfunction

    function integer reproduces(input integer which, input integer delay, input integer inverted);
        integer t;
        begin
            t = delay;
            while (t < CYCLES && observed[t][which] === (applied[t - delay][which] ^ inverted[0]))
                t = t + 1;
            reproduces = t == CYCLES;
        end
    endfunction

    // On a miss, the delay and polarity that the chain does show are searched for the report.
    task measure(input integer which);
        integer delay;
        integer inverted;
        integer found;
        begin
            found = 0;
            for (delay = 0; delay <= CYCLES - PATTERN_BITS && !found; delay = delay + 1)
                for (inverted = 0; inverted < 2 && !found; inverted = inverted + 1)
                    if (reproduces(which, delay, inverted)) begin
                        $display("chain %0d: measured length %0d, %0s", which, delay, inverted ? "inverting" : "not inverting");
                        found = 1;
                    end
            if (!found)
                $display("chain %0d: no length up to %0d reproduces the pattern", which, CYCLES - PATTERN_BITS);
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
                             inverted ? "inverting" : "not inverting", CYCLES - length);
                end else begin
                    $display("chain %0d: %0d of %0d bits wrong for the traced length %0d, %0s", chain, misses,
                             CYCLES - length, length, inverted ? "inverting" : "not inverting");
                    measure(chain);
                    failed = failed + 1;
                end
            end
            if (failed == 0) begin
                $write("SCAN PASS %0s: %0d chains, %0d flops, lengths", DESIGN, CHAINS, flops);
                for (chain = 0; chain < CHAINS; chain = chain + 1)
                    $write(" %0d", CHAIN_LENGTHS[32*chain +: 32]);
                $display(", every pattern bit returned");
                $finish;
            end
            $display("SCAN FAIL %0s: %0d of %0d chains", DESIGN, failed, CHAINS);
            $fatal(1);
        end
    endtask

endmodule
