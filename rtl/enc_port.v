// Port partition of the encapsulation engine.
`include "enc_params.vh"

module enc_port #(
    parameter DELAY_DEPTH = `ENC_DELAY_DEPTH
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [255:0] in_data,
    input  wire         in_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         in_end,          // the input slice closes on end beats itself
    input  wire [4:0]   in_empty,        // the frame length comes from in_len
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [13:0]  in_len,
    input  wire [7:0]   in_tunnel,
    input  wire [5:0]   in_optset,
    output wire         in_open,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [255:0] out_data,
    output wire         out_start,
    output wire         out_end,
    output wire [4:0]   out_empty,
    output wire [13:0]  out_len,
    output wire [7:0]   out_tunnel,
    output wire [5:0]   out_optset,

    input  wire         cfg_wr_en,
    input  wire [1:0]   cfg_wr_target,
    input  wire [7:0]   cfg_wr_index,
    input  wire [255:0] cfg_wr_data,
    output wire         cfg_free,

    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,         // chains are stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // The header register is loaded one stage ahead of the aligner's frame register, but no later than c5,
    // because a lookup stalled in the next frame's c0 replaces the staging registers during this frame's c6.
    localparam integer HEADER_STAGE = (DELAY_DEPTH > 10) ? 5 : DELAY_DEPTH - 5;
    localparam integer FRAME_STAGE = DELAY_DEPTH - 4;
    localparam [13:0] IN_LEN_MAX = 14'd16265;

    // The stage plan above holds for depths 7 to 11 only.
    initial begin
        assert (DELAY_DEPTH >= 7 && DELAY_DEPTH <= 11);
    end

    // ADVANCE
    wire advance;
    wire pipe_enable;

    assign advance = out_ready;
    assign pipe_enable = advance | ~rst_n;

    // INPUT REGISTER
    wire         slot_clk;
    reg          slot_valid;
    reg          slot_start;
    reg  [13:0]  slot_len;
    reg  [7:0]   slot_tunnel;
    reg  [5:0]   slot_optset;
    reg  [9:0]   window_left;      // window slots left, counting the one in c0
    reg          open_pulse;
    reg          ready_q;
    wire [255:0] slot_data;
    wire [9:0]   window_next;
    wire         open_next;

    enc_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot_start <= 1'b0;
            window_left <= 10'd0;
            open_pulse <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            slot_valid <= in_valid;
            slot_start <= in_start;
            window_left <= window_next;
            open_pulse <= open_next;
            ready_q <= 1'b1;
        end
    end

    always @(posedge slot_clk) begin
        slot_len <= in_len;
        slot_tunnel <= in_tunnel;
        slot_optset <= in_optset;
    end

    // A slot without a beat enters the pipeline as zero bytes.
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_slot_data
            wire       data_clk;
            reg [63:0] data;

            enc_clock_gate u_gate (
                .clk         (clk),
                .enable      (pipe_enable),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= in_data[64*group +: 64] & {64{in_valid}};
            end

            assign slot_data[64*group +: 64] = data;
        end
    endgenerate

    // FRAME WINDOW
    // A start beat opens a window only outside the current one; inside it is a body beat.
    // The window counts six slots until M is known in c2. in_open is high in c(S-3), the cycle in which
    // the input slice takes the window's last slot, so the next start beat can be taken S slots after this one.
    wire [FRAME_STAGE:1] first_marks;
    wire [9:0]           frame_beats;
    wire                 new_start;
    wire                 window_sized;
    wire                 short_window;
    wire [9:0]           window_reload;

    assign new_start = slot_valid & slot_start & (window_left == 10'd0);
    assign window_sized = first_marks[2];
    assign short_window = frame_beats <= 10'd6;
    assign window_reload = short_window ? 10'd3 : frame_beats - 10'd3;

    assign window_next = new_start ? 10'd5
                       : window_sized ? window_reload
                       : (window_left != 10'd0) ? window_left - 10'd1
                       : 10'd0;

    assign open_next = window_sized ? short_window : (window_left == 10'd4);

    // The input slice moves a slot exactly when the partition advances, so in_ready follows out_ready once out of reset.
    assign in_ready = advance & ready_q;
    assign in_open = open_pulse;

    // FRAME FIELDS
    wire        frame_clk;
    reg  [13:0] frame_len;
    reg  [7:0]  frame_tunnel;
    reg  [5:0]  frame_optset;
    reg         frame_send;

    enc_clock_gate u_gate_frame (
        .clk         (clk),
        .enable      ((new_start & advance) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk) begin
        frame_len <= slot_len;
        frame_tunnel <= slot_tunnel;
        frame_optset <= slot_optset;
        frame_send <= (slot_len != 14'd0) & (slot_len <= IN_LEN_MAX);
    end

    // TABLE ACCESS
    // A lookup takes only the first cycle of a start beat in c0, so stalled cycles stay free for writes.
    // The write port is outside the stall gating, and its data, index and target are held for the whole write.
    wire control_clk;
    reg  advance_q;
    reg  cfg_free_q;
    wire lookup;
    wire write_now;

    assign lookup = advance_q & new_start;
    assign write_now = ~cfg_free_q & ~lookup;

    enc_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (advance | advance_q | cfg_wr_en | ~cfg_free_q | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n) begin
            advance_q <= 1'b0;
            cfg_free_q <= 1'b1;
        end else begin
            advance_q <= advance;
            if (cfg_wr_en) begin
                cfg_free_q <= 1'b0;
            end else if (write_now) begin
                cfg_free_q <= 1'b1;
            end
        end
    end

    assign cfg_free = cfg_free_q;

    // TABLES
    wire [511:0] template_data;
    wire [511:0] option_data;
    wire [4:0]   option_words;

    enc_template_store u_templates (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .lookup        (lookup),
        .lookup_index  (slot_tunnel),
        .wr_en         (write_now & ~cfg_wr_target[1]),
        .wr_half       (cfg_wr_target[0]),
        .wr_index      (cfg_wr_index),
        .wr_data       (cfg_wr_data),
        .template_data (template_data)
    );

    enc_option_store u_options (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .lookup       (lookup),
        .lookup_index (slot_optset),
        .wr_data_en   (write_now & (cfg_wr_target == 2'd2)),
        .wr_len_en    (write_now & (cfg_wr_target == 2'd3)),
        .wr_half      (cfg_wr_index[6]),
        .wr_index     (cfg_wr_index[5:0]),
        .wr_data      (cfg_wr_data),
        .option_data  (option_data),
        .option_words (option_words)
    );

    // DELAY LINE
    wire [767:0] tap_data;
    wire [255:0] first_beat;

    enc_delay_line #(
        .DEPTH (DELAY_DEPTH),
        .MARKS (FRAME_STAGE)
    ) u_delay (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .enable      (pipe_enable),
        .in_data     (slot_data),
        .in_first    (new_start),
        .first_data  (first_beat),
        .tap_data    (tap_data),
        .first_marks (first_marks)
    );

    // FLOW KEY AND HASH
    // The key extractor reads slot 0 from delay stage 1 and slot 1 from the input register, both in c1.
    wire [319:0] key;
    wire [15:0]  source_port;
    wire [15:0]  fold;

    enc_key_extract u_key (
        .clk       (clk),
        .scan_en   (scan_en),
        .capture   (advance & first_marks[1]),
        .beat0     (first_beat),
        .beat1     (slot_data),
        .frame_len (frame_len),
        .key       (key)
    );

    enc_hash u_hash (
        .clk         (clk),
        .scan_en     (scan_en),
        .advance     (pipe_enable),
        .key         (key),
        .source_port (source_port),
        .fold        (fold)
    );

    // HEADER
    wire [943:0] header;
    wire         header_send;
    wire [9:0]   header_outer_beats;
    wire [1:0]   header_beats;
    wire [3:0]   header_rotate;
    wire [13:0]  header_out_len;
    wire [7:0]   header_tunnel;
    wire [5:0]   header_optset;
    wire         header_vlan;
    wire         header_id_hash;
    wire [15:0]  checksum;

    enc_header_build u_header (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .size_load          (advance & first_marks[1]),
        .header_load        (advance & first_marks[HEADER_STAGE]),
        .frame_len          (frame_len),
        .option_words       (option_words),
        .template_data      (template_data),
        .option_data        (option_data),
        .frame_send         (frame_send),
        .frame_tunnel       (frame_tunnel),
        .frame_optset       (frame_optset),
        .fold               (fold),
        .frame_beats        (frame_beats),
        .header             (header),
        .header_send        (header_send),
        .header_outer_beats (header_outer_beats),
        .header_beats       (header_beats),
        .header_rotate      (header_rotate),
        .header_out_len     (header_out_len),
        .header_tunnel      (header_tunnel),
        .header_optset      (header_optset),
        .header_vlan        (header_vlan),
        .header_id_hash     (header_id_hash),
        .checksum           (checksum)
    );

    // ALIGNER
    wire         beat_valid;
    wire         beat_start;
    wire         beat_end;
    wire [255:0] beat_data;
    wire [4:0]   beat_empty;
    wire [13:0]  beat_len;
    wire [7:0]   beat_tunnel;
    wire [5:0]   beat_optset;

    enc_aligner u_aligner (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .enable             (pipe_enable),
        .frame_load         (advance & first_marks[FRAME_STAGE]),
        .tap_data           (tap_data),
        .header             (header),
        .header_send        (header_send),
        .header_outer_beats (header_outer_beats),
        .header_beats       (header_beats),
        .header_rotate      (header_rotate),
        .header_out_len     (header_out_len),
        .header_tunnel      (header_tunnel),
        .header_optset      (header_optset),
        .header_vlan        (header_vlan),
        .header_id_hash     (header_id_hash),
        .checksum           (checksum),
        .fold               (fold),
        .source_port        (source_port),
        .beat_valid         (beat_valid),
        .beat_start         (beat_start),
        .beat_end           (beat_end),
        .beat_data          (beat_data),
        .beat_empty         (beat_empty),
        .beat_len           (beat_len),
        .beat_tunnel        (beat_tunnel),
        .beat_optset        (beat_optset)
    );

    // OUTPUT REGISTER
    wire        output_clk;
    reg         output_valid;
    reg         output_start;
    reg         output_end;
    reg  [4:0]  output_empty;
    reg  [13:0] output_len;
    reg  [7:0]  output_tunnel;
    reg  [5:0]  output_optset;

    enc_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            output_start <= 1'b0;
            output_end <= 1'b0;
        end else begin
            output_valid <= beat_valid;
            output_start <= beat_start;
            output_end <= beat_end;
        end
    end

    always @(posedge output_clk) begin
        output_empty <= beat_empty;
        output_len <= beat_len;
        output_tunnel <= beat_tunnel;
        output_optset <= beat_optset;
    end

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_output_data
            wire       data_clk;
            reg [63:0] data;

            enc_clock_gate u_gate (
                .clk         (clk),
                .enable      (pipe_enable),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= beat_data[64*group +: 64];
            end

            assign out_data[64*group +: 64] = data;
        end
    endgenerate

    assign out_valid = output_valid;
    assign out_start = output_start;
    assign out_end = output_end;
    assign out_empty = output_empty;
    assign out_len = output_len;
    assign out_tunnel = output_tunnel;
    assign out_optset = output_optset;

    assign scan_out = 8'd0;

endmodule
