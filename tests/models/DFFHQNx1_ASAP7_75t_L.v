// Rising-edge flip-flop with an inverted output, after the kit's Liberty function.
`timescale 1ps/1ps

module DFFHQNx1_ASAP7_75t_L (
    output reg  QN,
    input  wire D,
    input  wire CLK
);

    // The output changes 10 ps after the edge, so that zero-delay clock gates and buffers cannot race it.
    always @(posedge CLK)
        QN <= #10 ~D;

endmodule
