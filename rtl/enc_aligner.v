// Aligner: header beats, then the frame rotated behind the header and merged with the previous beat's residual.
module enc_aligner (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,              // advance or reset
    input  wire         frame_load,          // frame start one stage before header beat 0
    input  wire [767:0] tap_data,            // delay stages for h = 1, 2 and 3
    input  wire [943:0] header,
    input  wire         header_send,
    input  wire [9:0]   header_outer_beats,
    input  wire [1:0]   header_beats,
    input  wire [3:0]   header_rotate,
    input  wire [13:0]  header_out_len,
    input  wire [7:0]   header_tunnel,
    input  wire [5:0]   header_optset,
    input  wire         header_vlan,
    input  wire         header_id_hash,
    input  wire [15:0]  checksum,
    input  wire [15:0]  fold,
    input  wire [15:0]  source_port,
    output wire         beat_valid,
    output wire         beat_start,
    output wire         beat_end,
    output wire [255:0] beat_data,
    output wire [4:0]   beat_empty,
    output wire [13:0]  beat_len,
    output wire [7:0]   beat_tunnel,
    output wire [5:0]   beat_optset
);

    // FRAME REGISTER
    // The header register may take the next frame before this frame's last beat, so the aligner keeps its own copy.
    wire [15:0] rotate_mask;
    wire [66:0] frame_next;
    wire        frame_clk;
    reg  [66:0] frame;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_mask
            assign rotate_mask[lane] = lane < header_rotate;
        end
    endgenerate

    assign frame_next = {header_id_hash, header_vlan, header_optset, header_tunnel, 5'd0 - header_out_len[4:0],
                         header_out_len, rotate_mask, header_rotate, header_beats, header_outer_beats - 10'd1};

    enc_clock_gate u_gate_frame (
        .clk         (clk),
        .enable      (frame_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk) begin
        frame <= frame_next;
    end

    wire [9:0]  last_index;
    wire [1:0]  whole_beats;
    wire [3:0]  rotate;
    wire [15:0] mask;
    wire [13:0] out_len;
    wire [4:0]  out_empty;
    wire [7:0]  out_tunnel;
    wire [5:0]  out_optset;
    wire        vlan;
    wire        id_hash;

    assign last_index = frame[9:0];
    assign whole_beats = frame[11:10];
    assign rotate = frame[15:12];
    assign mask = frame[31:16];
    assign out_len = frame[45:32];
    assign out_empty = frame[50:46];
    assign out_tunnel = frame[58:51];
    assign out_optset = frame[64:59];
    assign vlan = frame[65];
    assign id_hash = frame[66];

    // BEAT SEQUENCE
    wire       sequence_clk;
    reg        active;
    reg  [9:0] beat_index;
    wire       last_beat;

    assign last_beat = beat_index == last_index;

    enc_clock_gate u_gate_sequence (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always @(posedge sequence_clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            beat_index <= 10'd0;
        end else if (frame_load) begin
            active <= header_send;
            beat_index <= 10'd0;
        end else begin
            active <= active & ~last_beat;
            beat_index <= beat_index + 10'd1;
        end
    end

    // STAGE 1: TAP AND COARSE ROTATE
    // The long rotate steps (64, 128 and 192 bits) are taken here, the short ones in stage 2.
    wire         early_beat;
    wire         header_only;
    wire         from_header;
    wire [255:0] frame_beat;
    wire [511:0] frame_pair;
    wire [255:0] coarse;
    wire [255:0] header_beat;
    wire [1023:0] header_padded;

    assign early_beat = beat_index[9:2] == 8'd0;
    assign header_only = early_beat & (beat_index[1:0] < whole_beats);
    assign from_header = active & early_beat & (beat_index[1:0] <= whole_beats);

    assign frame_beat = (whole_beats == 2'd1) ? tap_data[255:0] : (whole_beats == 2'd2) ? tap_data[511:256] : tap_data[767:512];
    assign frame_pair = {frame_beat, frame_beat};
    assign coarse = frame_pair[256 - 64 * rotate[3:2] +: 256];

    assign header_padded = {80'd0, header};
    assign header_beat = header_padded[256 * beat_index[1:0] +: 256];

    // STAGE 1 REGISTER
    wire         control_clk;
    reg          stage1_valid;
    reg          stage1_start;
    reg          stage1_end;
    reg  [15:0]  stage1_mask;
    reg  [1:0]   stage1_fine;
    reg          stage1_patch_ip;
    reg          stage1_patch_udp;
    reg  [4:0]   stage1_empty;
    reg  [13:0]  stage1_len;
    reg  [7:0]   stage1_tunnel;
    reg  [5:0]   stage1_optset;
    wire [255:0] stage1_data;

    enc_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_start <= 1'b0;
            stage1_end <= 1'b0;
        end else begin
            stage1_valid <= active;
            stage1_start <= active & (beat_index == 10'd0);
            stage1_end <= active & last_beat;
        end
    end

    always @(posedge control_clk) begin
        stage1_mask <= header_only ? 16'hFFFF : mask;
        stage1_fine <= rotate[1:0];
        stage1_patch_ip <= beat_index == 10'd0;
        stage1_patch_udp <= beat_index == 10'd1;
        stage1_empty <= (active & last_beat) ? out_empty : 5'd0;
        stage1_len <= out_len;
        stage1_tunnel <= out_tunnel;
        stage1_optset <= out_optset;
    end

    // STAGE 2: FINE ROTATE AND MERGE
    // The residual holds the header beat up to the mixed beat, then the previous rotated frame beat.
    wire [511:0] fine_pair;
    wire [255:0] rotated;
    wire [255:0] residual;
    wire [255:0] residual_next;
    wire [255:0] merged;

    assign fine_pair = {stage1_data, stage1_data};
    assign rotated = fine_pair[256 - 16 * stage1_fine +: 256];
    assign residual_next = from_header ? header_beat : rotated;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_merge
            assign merged[16*lane +: 16] = stage1_mask[lane] ? residual[16*lane +: 16] : rotated[16*lane +: 16];
        end
    endgenerate

    // LATE FIELDS
    // Identification and checksum in beat 0 and the source port in beat 1 come from the hash after the header register is loaded.
    // Halfword n holds frame bytes 2n and 2n+1, so a network-order field is byte-swapped into it.
    wire [15:0] fold_lane;
    wire [15:0] checksum_lane;
    wire [15:0] port_lane;
    wire [255:0] patched;

    assign fold_lane = {fold[7:0], fold[15:8]};
    assign checksum_lane = {checksum[7:0], checksum[15:8]};
    assign port_lane = {source_port[7:0], source_port[15:8]};

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_patch
            if (lane == 1 || lane == 3) begin : g_port
                assign patched[16*lane +: 16] = (stage1_patch_udp & (vlan == (lane == 3))) ? port_lane : merged[16*lane +: 16];
            end else if (lane == 9 || lane == 11) begin : g_id
                assign patched[16*lane +: 16] = (stage1_patch_ip & id_hash & (vlan == (lane == 11))) ? fold_lane : merged[16*lane +: 16];
            end else if (lane == 12 || lane == 14) begin : g_checksum
                assign patched[16*lane +: 16] = (stage1_patch_ip & (vlan == (lane == 14))) ? checksum_lane : merged[16*lane +: 16];
            end else begin : g_plain
                assign patched[16*lane +: 16] = merged[16*lane +: 16];
            end
        end
    endgenerate

    // STAGE 2 REGISTER
    wire         stage2_control_clk;
    reg          stage2_valid;
    reg          stage2_start;
    reg          stage2_end;
    reg  [4:0]   stage2_empty;
    reg  [13:0]  stage2_len;
    reg  [7:0]   stage2_tunnel;
    reg  [5:0]   stage2_optset;
    wire [255:0] stage2_data;

    enc_clock_gate u_gate_stage2_control (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (stage2_control_clk)
    );

    always @(posedge stage2_control_clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_start <= 1'b0;
            stage2_end <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_start <= stage1_start;
            stage2_end <= stage1_end;
        end
    end

    always @(posedge stage2_control_clk) begin
        stage2_empty <= stage1_empty;
        stage2_len <= stage1_len;
        stage2_tunnel <= stage1_tunnel;
        stage2_optset <= stage1_optset;
    end

    // DATA REGISTERS
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_data
            wire       stage1_clk;
            wire       residual_clk;
            wire       stage2_clk;
            reg [63:0] stage1_bits;
            reg [63:0] residual_bits;
            reg [63:0] stage2_bits;

            enc_clock_gate u_gate_stage1 (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (stage1_clk)
            );

            enc_clock_gate u_gate_residual (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (residual_clk)
            );

            enc_clock_gate u_gate_stage2 (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (stage2_clk)
            );

            always @(posedge stage1_clk) begin
                stage1_bits <= coarse[64*group +: 64];
            end

            always @(posedge residual_clk) begin
                residual_bits <= residual_next[64*group +: 64];
            end

            always @(posedge stage2_clk) begin
                stage2_bits <= patched[64*group +: 64];
            end

            assign stage1_data[64*group +: 64] = stage1_bits;
            assign residual[64*group +: 64] = residual_bits;
            assign stage2_data[64*group +: 64] = stage2_bits;
        end
    endgenerate

    assign beat_valid = stage2_valid;
    assign beat_start = stage2_start;
    assign beat_end = stage2_end;
    assign beat_data = stage2_data;
    assign beat_empty = stage2_empty;
    assign beat_len = stage2_len;
    assign beat_tunnel = stage2_tunnel;
    assign beat_optset = stage2_optset;

endmodule
