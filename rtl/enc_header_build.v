// Outer header builder: lengths, checksum terms and options after the base header.
module enc_header_build (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         size_load,           // frame start in c1
    input  wire         header_load,         // frame start in the header stage
    input  wire [13:0]  frame_len,
    input  wire [4:0]   option_words,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0] template_data,       // bytes 54 to 62 and flag bits 7:3 are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [511:0] option_data,
    input  wire         frame_send,
    input  wire [7:0]   frame_tunnel,
    input  wire [5:0]   frame_optset,
    input  wire [15:0]  fold,
    output wire [9:0]   frame_beats,         // M of the frame in c2
    output wire [943:0] header,              // header bytes 0 to 117
    output wire         header_send,
    output wire [9:0]   header_outer_beats,
    output wire [1:0]   header_beats,        // whole header beats, H / 32
    output wire [3:0]   header_rotate,       // H mod 32 in 2-byte steps
    output wire [13:0]  header_out_len,
    output wire [7:0]   header_tunnel,
    output wire [5:0]   header_optset,
    output wire         header_vlan,
    output wire         header_id_hash,
    output wire [15:0]  checksum
);

    // Ones' complement 3:2 compressor; the carry out of bit 15 wraps to bit 0.
    function [31:0] compress;
        input [15:0] a;
        input [15:0] b;
        input [15:0] c;
        reg   [15:0] majority;
        begin
            majority = (a & b) | (a & c) | (b & c);
            compress = {a ^ b ^ c, majority[14:0], majority[15]};
        end
    endfunction

    // TEMPLATE FLAGS
    wire geneve;
    wire vlan;
    wire id_hash;

    assign geneve = template_data[504];
    assign vlan = template_data[505];
    assign id_hash = template_data[506];

    // SIZES IN C1
    // Every length that depends on the template flags is formed for each flag value here, so c2 only selects.
    wire [14:0] options_len;
    wire [14:0] plain_inner;
    wire [14:0] geneve_inner;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] plain_sum;              // bits 4:0 are the remainder
    wire [14:0] plain_tagged_sum;
    wire [14:0] geneve_sum;
    wire [14:0] geneve_tagged_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [71:0] size_next;
    wire        size_clk;
    reg  [71:0] size;

    assign options_len = {8'd0, option_words, 2'b00};
    assign plain_inner = {1'b0, frame_len};
    assign geneve_inner = plain_inner + options_len;

    // ceil((inner + B) / 32) for B = 50 and 54
    assign plain_sum = plain_inner + 15'd81;
    assign plain_tagged_sum = plain_inner + 15'd85;
    assign geneve_sum = geneve_inner + 15'd81;
    assign geneve_tagged_sum = geneve_inner + 15'd85;

    assign size_next[15:0] = {1'b0, plain_inner} + 16'd36;
    assign size_next[31:16] = {1'b0, geneve_inner} + 16'd36;
    assign size_next[41:32] = plain_sum[14:5];
    assign size_next[51:42] = plain_tagged_sum[14:5];
    assign size_next[61:52] = geneve_sum[14:5];
    assign size_next[71:62] = geneve_tagged_sum[14:5];

    enc_clock_gate u_gate_size (
        .clk         (clk),
        .enable      (size_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (size_clk)
    );

    always @(posedge size_clk) begin
        size <= size_next;
    end

    // FRAME GEOMETRY
    wire [15:0] ip_len;
    wire [15:0] udp_len;
    wire [13:0] out_len;
    wire [4:0]  words_sent;
    wire [5:0]  header_half;            // H / 2
    wire [9:0]  beats_by_form [0:3];

    assign beats_by_form[0] = size[41:32];
    assign beats_by_form[1] = size[51:42];
    assign beats_by_form[2] = size[61:52];
    assign beats_by_form[3] = size[71:62];
    assign frame_beats = beats_by_form[{geneve, vlan}];

    assign ip_len = geneve ? size[31:16] : size[15:0];
    assign udp_len = ip_len - 16'd20;
    assign out_len = ip_len[13:0] + (vlan ? 14'd18 : 14'd14);
    assign words_sent = geneve ? option_words : 5'd0;
    assign header_half = 6'd25 + {4'd0, vlan, 1'b0} + {words_sent, 1'b0};

    // HEADER BYTES
    // Each byte has one form for the plain and one for the tagged layout (IPv4 at 14 or 18).
    wire [943:0] header_next;

    genvar position;
    generate
        for (position = 0; position < 118; position = position + 1) begin : g_byte
            wire [7:0] plain_byte;
            wire [7:0] tagged_byte;

            if (position == 16 || position == 17) begin : g_plain_ip_len
                assign plain_byte = ip_len[8*(17-position) +: 8];
            end else if (position == 38 || position == 39) begin : g_plain_udp_len
                assign plain_byte = udp_len[8*(39-position) +: 8];
            end else if (position == 40 || position == 41) begin : g_plain_udp_checksum
                assign plain_byte = 8'd0;
            end else if (position == 42) begin : g_plain_option_len
                assign plain_byte = geneve ? {template_data[8*position+6 +: 2], 1'b0, words_sent} : template_data[8*position +: 8];
            end else if (position < 50) begin : g_plain_base
                assign plain_byte = template_data[8*position +: 8];
            end else if (position < 114) begin : g_plain_option
                assign plain_byte = option_data[8*(position-50) +: 8];
            end else begin : g_plain_beyond
                assign plain_byte = 8'd0;
            end

            if (position == 20 || position == 21) begin : g_tagged_ip_len
                assign tagged_byte = ip_len[8*(21-position) +: 8];
            end else if (position == 42 || position == 43) begin : g_tagged_udp_len
                assign tagged_byte = udp_len[8*(43-position) +: 8];
            end else if (position == 44 || position == 45) begin : g_tagged_udp_checksum
                assign tagged_byte = 8'd0;
            end else if (position == 46) begin : g_tagged_option_len
                assign tagged_byte = geneve ? {template_data[8*position+6 +: 2], 1'b0, words_sent} : template_data[8*position +: 8];
            end else if (position < 54) begin : g_tagged_base
                assign tagged_byte = template_data[8*position +: 8];
            end else begin : g_tagged_option
                assign tagged_byte = option_data[8*(position-54) +: 8];
            end

            assign header_next[8*position +: 8] = vlan ? tagged_byte : plain_byte;
        end
    endgenerate

    // CHECKSUM TERMS
    // The nine known words of the IPv4 header are reduced to a sum and a carry word here.
    // The flow fold is added in the aligner's cycle, since the hash delivers it after this stage at small depths.
    wire [15:0] ip_word [0:9];
    wire [15:0] id_word;
    wire [31:0] level1_a;
    wire [31:0] level1_b;
    wire [31:0] level1_c;
    wire [31:0] level2_a;
    wire [31:0] level2_b;
    wire [31:0] level3;
    wire [31:0] level4;

    genvar word;
    generate
        for (word = 0; word < 10; word = word + 1) begin : g_ip_word
            wire [15:0] plain_word;
            wire [15:0] tagged_word;

            assign plain_word = {template_data[8*(14+2*word) +: 8], template_data[8*(15+2*word) +: 8]};
            assign tagged_word = {template_data[8*(18+2*word) +: 8], template_data[8*(19+2*word) +: 8]};
            assign ip_word[word] = vlan ? tagged_word : plain_word;
        end
    endgenerate

    assign id_word = id_hash ? 16'd0 : ip_word[2];

    assign level1_a = compress(ip_word[0], ip_len, id_word);
    assign level1_b = compress(ip_word[3], ip_word[4], ip_word[6]);
    assign level1_c = compress(ip_word[7], ip_word[8], ip_word[9]);
    assign level2_a = compress(level1_a[31:16], level1_a[15:0], level1_b[31:16]);
    assign level2_b = compress(level1_b[15:0], level1_c[31:16], level1_c[15:0]);
    assign level3 = compress(level2_a[31:16], level2_a[15:0], level2_b[31:16]);
    assign level4 = compress(level3[31:16], level3[15:0], level2_b[15:0]);

    // HEADER REGISTER
    // Loaded once per frame at a fixed stage, early enough for the aligner and while the staging registers still hold this frame.
    localparam integer FINAL_WIDTH = 944 + 32 + 1 + 10 + 2 + 4 + 14 + 8 + 6 + 1 + 1;
    localparam integer FINAL_GROUPS = (FINAL_WIDTH + 63) / 64;

    wire [FINAL_WIDTH-1:0] final_next;
    wire [FINAL_WIDTH-1:0] final_bits;

    assign final_next = {id_hash, vlan, frame_optset, frame_tunnel, out_len, header_half[3:0], header_half[5:4],
                         frame_beats, frame_send, level4, header_next};

    genvar group;
    generate
        for (group = 0; group < FINAL_GROUPS; group = group + 1) begin : g_final
            localparam integer WIDTH = (group == FINAL_GROUPS - 1) ? FINAL_WIDTH - 64 * group : 64;

            wire             final_clk;
            reg [WIDTH-1:0]  bits;

            enc_clock_gate u_gate (
                .clk         (clk),
                .enable      (header_load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (final_clk)
            );

            always @(posedge final_clk) begin
                bits <= final_next[64*group +: WIDTH];
            end

            assign final_bits[64*group +: WIDTH] = bits;
        end
    endgenerate

    wire [15:0] checksum_sum;
    wire [15:0] checksum_carry;

    assign header = final_bits[943:0];
    assign checksum_carry = final_bits[959:944];
    assign checksum_sum = final_bits[975:960];
    assign header_send = final_bits[976];
    assign header_outer_beats = final_bits[986:977];
    assign header_beats = final_bits[988:987];
    assign header_rotate = final_bits[992:989];
    assign header_out_len = final_bits[1006:993];
    assign header_tunnel = final_bits[1014:1007];
    assign header_optset = final_bits[1020:1015];
    assign header_vlan = final_bits[1021];
    assign header_id_hash = final_bits[1022];

    // CHECKSUM
    // End-around carry: both sums are formed at once and the carry out picks one, which avoids a loop.
    wire [15:0] hash_word;
    wire [31:0] checksum_terms;
    wire [16:0] total;
    wire [15:0] total_plus_one;
    wire [15:0] ones_sum;

    assign hash_word = header_id_hash ? fold : 16'd0;
    assign checksum_terms = compress(checksum_sum, checksum_carry, hash_word);
    assign total = {1'b0, checksum_terms[31:16]} + {1'b0, checksum_terms[15:0]};
    assign total_plus_one = checksum_terms[31:16] + checksum_terms[15:0] + 16'd1;
    assign ones_sum = total[16] ? total_plus_one : total[15:0];
    assign checksum = ~ones_sum;

endmodule
