// Simulation model of the kit's 64x256 SRAM macro, which ships without one.
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] mem [0:63];

    // Read data is only valid in the cycle after an enabled access, as in the kit's 256x128 model.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
