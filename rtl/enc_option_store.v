// Geneve option sets in two 64x256 macros, with the option length table in flip-flops.
module enc_option_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         lookup,
    input  wire [5:0]   lookup_index,
    input  wire         wr_data_en,
    input  wire         wr_len_en,
    input  wire         wr_half,
    input  wire [5:0]   wr_index,
    input  wire [255:0] wr_data,
    output wire [511:0] option_data,
    output wire [4:0]   option_words
);

    // MACRO ACCESS
    wire [5:0]   address;
    wire         write_low;
    wire         write_high;
    wire [511:0] read_data;

    assign address = lookup ? lookup_index : wr_index;
    assign write_low = wr_data_en & ~wr_half;
    assign write_high = wr_data_en & wr_half;

    enc_sram_64x256 u_sram0 (
        .clk        (clk),
        .test_mode  (test_mode),
        .read_en    (lookup),
        .write_en   (write_low),
        .address    (address),
        .write_data (wr_data),
        .read_data  (read_data[255:0])
    );

    enc_sram_64x256 u_sram1 (
        .clk        (clk),
        .test_mode  (test_mode),
        .read_en    (lookup),
        .write_en   (write_high),
        .address    (address),
        .write_data (wr_data),
        .read_data  (read_data[511:256])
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

            assign option_data[64*group +: 64] = staging;
        end
    endgenerate

    // OPTION LENGTH TABLE
    wire [63:0]  length_select;
    wire [319:0] length_table;

    assign length_select = {63'd0, wr_len_en} << wr_index;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_length
            wire      length_clk;
            reg [4:0] words;

            enc_clock_gate u_gate (
                .clk         (clk),
                .enable      (length_select[entry]),
                .test_enable (scan_en),
                .gated_clk   (length_clk)
            );

            always @(posedge length_clk) begin
                words <= wr_data[4:0];
            end

            assign length_table[5*entry +: 5] = words;
        end
    endgenerate

    // LENGTH LOOKUP
    wire [4:0] stored_words;
    wire [4:0] clamped_words;
    wire       words_clk;
    reg  [4:0] words_reg;

    assign stored_words = length_table[5*lookup_index +: 5];

    // Any stored value with bit 4 set is 16 or more, so it reads as 16.
    assign clamped_words = stored_words[4] ? 5'd16 : stored_words;

    enc_clock_gate u_gate_words (
        .clk         (clk),
        .enable      (lookup),
        .test_enable (scan_en),
        .gated_clk   (words_clk)
    );

    always @(posedge words_clk) begin
        words_reg <= clamped_words;
    end

    assign option_words = words_reg;

endmodule
