// Frame delay line with taps at its last three stages.
module enc_delay_line #(
    parameter DEPTH = 9,
    parameter MARKS = 5                 // leading stages that carry the frame start mark
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             enable,     // advance or reset
    input  wire [255:0]     in_data,
    input  wire             in_first,
    output wire [255:0]     first_data, // stage 1
    output wire [767:0]     tap_data,   // stages DEPTH-2, DEPTH-1 and DEPTH
    output wire [MARKS:1]   first_marks
);

    wire [256*DEPTH+255:0] stage_data;
    wire [MARKS:0]         stage_first;

    assign stage_data[255:0] = in_data;
    assign stage_first[0] = in_first;

    // STAGES
    genvar stage;
    genvar group;
    generate
        for (stage = 1; stage <= DEPTH; stage = stage + 1) begin : g_stage
            for (group = 0; group < 4; group = group + 1) begin : g_group
                wire       stage_clk;
                reg [63:0] data;

                enc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (enable),
                    .test_enable (scan_en),
                    .gated_clk   (stage_clk)
                );

                always @(posedge stage_clk) begin
                    data <= stage_data[256*(stage-1) + 64*group +: 64];
                end

                assign stage_data[256*stage + 64*group +: 64] = data;

                if (group == 0 && stage <= MARKS) begin : g_mark
                    reg first;

                    always @(posedge stage_clk) begin
                        if (!rst_n) begin
                            first <= 1'b0;
                        end else begin
                            first <= stage_first[stage-1];
                        end
                    end

                    assign stage_first[stage] = first;
                end
            end
        end
    endgenerate

    // TAPS
    assign first_data = stage_data[511:256];
    assign tap_data = stage_data[256*(DEPTH-2) +: 768];
    assign first_marks = stage_first[MARKS:1];

endmodule
