// Wrapper of one 256x128 template macro, held idle in test mode.
module enc_sram_256x128 (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         read_en,
    input  wire         write_en,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire chip_enable;
    wire write_enable;

    assign chip_enable = (read_en | write_en) & ~test_mode;
    assign write_enable = write_en & ~test_mode;

    fakeram_256x128 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

endmodule
