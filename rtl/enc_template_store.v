// Tunnel template table in four 256x128 macros with its 512-bit staging register.
module enc_template_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         lookup,
    input  wire [7:0]   lookup_index,
    input  wire         wr_en,
    input  wire         wr_half,
    input  wire [7:0]   wr_index,
    input  wire [255:0] wr_data,
    output wire [511:0] template_data
);

    // MACRO ACCESS
    wire [7:0]   address;
    wire         write_low;
    wire         write_high;
    wire [511:0] read_data;

    assign address = lookup ? lookup_index : wr_index;
    assign write_low = wr_en & ~wr_half;
    assign write_high = wr_en & wr_half;

    enc_sram_256x128 u_sram0 (
        .clk        (clk),
        .test_mode  (test_mode),
        .read_en    (lookup),
        .write_en   (write_low),
        .address    (address),
        .write_data (wr_data[127:0]),
        .read_data  (read_data[127:0])
    );

    enc_sram_256x128 u_sram1 (
        .clk        (clk),
        .test_mode  (test_mode),
        .read_en    (lookup),
        .write_en   (write_low),
        .address    (address),
        .write_data (wr_data[255:128]),
        .read_data  (read_data[255:128])
    );

    enc_sram_256x128 u_sram2 (
        .clk        (clk),
        .test_mode  (test_mode),
        .read_en    (lookup),
        .write_en   (write_high),
        .address    (address),
        .write_data (wr_data[127:0]),
        .read_data  (read_data[383:256])
    );

    enc_sram_256x128 u_sram3 (
        .clk        (clk),
        .test_mode  (test_mode),
        .read_en    (lookup),
        .write_en   (write_high),
        .address    (address),
        .write_data (wr_data[255:128]),
        .read_data  (read_data[511:384])
    );

    // STAGING LOAD
    wire control_clk;
    reg  load_staging;

    enc_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (lookup | load_staging | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n) begin
            load_staging <= 1'b0;
        end else begin
            load_staging <= lookup;
        end
    end

    // STAGING REGISTER
    // The load ignores the stall because the read data lasts one cycle only.
    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_staging
            wire       staging_clk;
            reg [63:0] staging;

            enc_clock_gate u_gate (
                .clk         (clk),
                .enable      (load_staging),
                .test_enable (scan_en),
                .gated_clk   (staging_clk)
            );

            always @(posedge staging_clk) begin
                staging <= read_data[64*group +: 64];
            end

            assign template_data[64*group +: 64] = staging;
        end
    endgenerate

endmodule
