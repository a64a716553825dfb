// CRC-32 of the flow key in two XOR stages, folded into the UDP source port.
module enc_hash (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         advance,
    input  wire [319:0] key,
    output wire [15:0]  source_port,
    output wire [15:0]  fold
);

    localparam [31:0] POLYNOMIAL = 32'hEDB88320;
    localparam integer SLICE_BITS = 80;                   // four slices of ten key bytes

    function [31:0] crc_step;
        input [31:0] state;
        begin
            crc_step = state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
        end
    endfunction

    // Key bits enter the CRC by byte from K[0] at the top, and by bit from bit 0 of each byte.
    // Row b holds the key bits that reach CRC bit b when the register starts at zero.
    function [319:0] crc_row;
        input [4:0] bit_index;
        integer order;
        reg [31:0] column;
        begin
            crc_row = 320'd0;
            column = POLYNOMIAL;
            for (order = 319; order >= 0; order = order - 1) begin
                crc_row[312 - 8 * (order / 8) + order % 8] = column[bit_index];
                column = crc_step(column);
            end
        end
    endfunction

    // Initial value and final inversion
    function [31:0] crc_offset;
        input integer message_bits;
        integer order;
        reg [31:0] state;
        begin
            state = 32'hFFFFFFFF;
            for (order = 0; order < message_bits; order = order + 1) begin
                state = crc_step(state);
            end
            crc_offset = ~state;
        end
    endfunction

    localparam [31:0] OFFSET = crc_offset(320);

    // SLICE TERMS
    wire [127:0] slice_next;

    genvar bit_index;
    genvar slice;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_row
            localparam [319:0] ROW = crc_row(bit_index[4:0]);

            for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
                assign slice_next[32*slice + bit_index] = ^(key[SLICE_BITS*slice +: SLICE_BITS] & ROW[SLICE_BITS*slice +: SLICE_BITS]);
            end
        end
    endgenerate

    // SLICE REGISTERS
    wire [127:0] slice_terms;

    genvar group;
    generate
        for (group = 0; group < 2; group = group + 1) begin : g_terms
            wire       terms_clk;
            reg [63:0] terms;

            enc_clock_gate u_gate (
                .clk         (clk),
                .enable      (advance),
                .test_enable (scan_en),
                .gated_clk   (terms_clk)
            );

            always @(posedge terms_clk) begin
                terms <= slice_next[64*group +: 64];
            end

            assign slice_terms[64*group +: 64] = terms;
        end
    endgenerate

    // CRC AND FOLD
    wire [31:0] crc_next;
    wire        result_clk;
    reg  [31:0] crc;
    reg  [15:0] fold_reg;

    assign crc_next = slice_terms[31:0] ^ slice_terms[63:32] ^ slice_terms[95:64] ^ slice_terms[127:96] ^ OFFSET;

    enc_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        crc <= crc_next;
        fold_reg <= crc[31:16] ^ crc[15:0];
    end

    assign fold = fold_reg;
    assign source_port = {2'b11, fold_reg[13:0]};

endmodule
