// Flow key from the first 64 bytes of an inner frame.
module enc_key_extract (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         capture,
    input  wire [255:0] beat0,
    input  wire [255:0] beat1,
    input  wire [13:0]  frame_len,
    output wire [319:0] key
);

    localparam [15:0] ETHERTYPE_VLAN = 16'h8100;
    localparam [15:0] ETHERTYPE_IPV4 = 16'h0800;
    localparam [15:0] ETHERTYPE_IPV6 = 16'h86DD;

    function transport;
        input [7:0] protocol;
        begin
            transport = (protocol == 8'd6) | (protocol == 8'd17) | (protocol == 8'd132);
        end
    endfunction

    function [319:0] ipv4_key;
        input [3:0]  header_length;
        input [13:0] fragment;                          // MF flag and fragment offset
        input [7:0]  protocol;
        input [63:0] addresses;
        input [31:0] ports;
        reg          plain;
        begin
            plain = (header_length == 4'd5) & (fragment == 14'd0) & transport(protocol);
            ipv4_key = {8'h04, protocol, ports & {32{plain}}, 16'd0, addresses, 192'd0};
        end
    endfunction

    function [319:0] ipv6_key;
        input [7:0]   next_header;
        input [255:0] addresses;
        input [31:0]  ports;
        begin
            ipv6_key = {8'h06, next_header, ports & {32{transport(next_header)}}, 16'd0, addresses};
        end
    endfunction

    // FRAME BYTES
    // Byte 0 is moved to the top so that fields read in network order.
    // Network header byte n sits in bits 351-8n to 344-8n of either window (bytes 6 to 43).
    // Bytes 62 and 63 and some header fields never reach the key.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [511:0]  frame;
    wire [511:16] header;
    wire [303:0]  plain_network;
    wire [303:0]  tagged_network;
    /* verilator lint_on UNUSEDSIGNAL */

    assign frame = {beat1, beat0};

    genvar position;
    generate
        for (position = 0; position < 62; position = position + 1) begin : g_byte
            assign header[511-8*position -: 8] = frame[8*position +: 8] & {8{frame_len > position}};
        end
    endgenerate

    // FRAME TYPE
    // The five types exclude each other, which lets the key be a plain AND-OR of their layouts.
    wire vlan_tagged;
    wire plain_ipv4;
    wire plain_ipv6;
    wire tagged_ipv4;
    wire tagged_ipv6;
    wire other;

    assign vlan_tagged = header[415:400] == ETHERTYPE_VLAN;
    assign plain_ipv4 = header[415:400] == ETHERTYPE_IPV4;
    assign plain_ipv6 = header[415:400] == ETHERTYPE_IPV6;
    assign tagged_ipv4 = vlan_tagged & (header[383:368] == ETHERTYPE_IPV4);
    assign tagged_ipv6 = vlan_tagged & (header[383:368] == ETHERTYPE_IPV6);
    assign other = ~(plain_ipv4 | plain_ipv6 | tagged_ipv4 | tagged_ipv6);

    // KEY LAYOUTS
    wire [15:0]  ethertype;
    wire [319:0] plain_ipv4_key;
    wire [319:0] tagged_ipv4_key;
    wire [319:0] plain_ipv6_key;
    wire [319:0] tagged_ipv6_key;
    wire [319:0] other_key;
    wire [319:0] key_next;

    assign ethertype = vlan_tagged ? header[383:368] : header[415:400];
    assign plain_network = header[351:48];
    assign tagged_network = header[319:16];
    assign plain_ipv4_key = ipv4_key(header[395:392], plain_network[301:288], plain_network[279:272], plain_network[255:192], plain_network[191:160]);
    assign tagged_ipv4_key = ipv4_key(header[363:360], tagged_network[301:288], tagged_network[279:272], tagged_network[255:192], tagged_network[191:160]);
    assign plain_ipv6_key = ipv6_key(plain_network[303:296], plain_network[287:32], plain_network[31:0]);
    assign tagged_ipv6_key = ipv6_key(tagged_network[303:296], tagged_network[287:32], tagged_network[31:0]);
    assign other_key = {64'd0, header[511:416], ethertype, 144'd0};

    assign key_next = ({320{plain_ipv4}} & plain_ipv4_key)
                    | ({320{tagged_ipv4}} & tagged_ipv4_key)
                    | ({320{plain_ipv6}} & plain_ipv6_key)
                    | ({320{tagged_ipv6}} & tagged_ipv6_key)
                    | ({320{other}} & other_key);

    // KEY REGISTER
    genvar group;
    generate
        for (group = 0; group < 5; group = group + 1) begin : g_key
            wire       key_clk;
            reg [63:0] key_bits;

            enc_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture),
                .test_enable (scan_en),
                .gated_clk   (key_clk)
            );

            always @(posedge key_clk) begin
                key_bits <= key_next[64*group +: 64];
            end

            assign key[64*group +: 64] = key_bits;
        end
    endgenerate

endmodule
