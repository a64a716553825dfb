// Two-flop reset synchroniser, bypassed in test mode.
module enc_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire reset_pin_n,
    output wire reset_n
);

    reg stage1;
    reg stage2;

    // The flops have no asynchronous reset, so assertion also waits two edges and the clock must run during reset.
    // Kept, so that synthesis never merges the per-port synchronisers, which share their inputs.
    (* keep *) always @(posedge clk) begin
        stage1 <= reset_pin_n;
        stage2 <= stage1;
    end

    // Scan controls the reset straight from the pin.
    assign reset_n = test_mode ? reset_pin_n : stage2;

endmodule
