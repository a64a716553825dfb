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

    // FRAME BYTES
    // Byte 0 is moved to the top so that fields read in network order.
    // Bytes 62 and 63 and some header fields never reach the key.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [511:0]  frame;
    wire [511:16] header;
    /* verilator lint_on UNUSEDSIGNAL */

    assign frame = {beat1, beat0};

    genvar position;
    generate
        for (position = 0; position < 62; position = position + 1) begin : g_byte
            assign header[511-8*position -: 8] = frame[8*position +: 8] & {8{frame_len > position}};
        end
    endgenerate

    // ETHERNET HEADER
    wire        vlan_tagged;
    wire [15:0] ethertype;
    wire        ipv4;
    wire        ipv6;
    wire [95:0] mac_addresses;

    assign vlan_tagged = header[415:400] == ETHERTYPE_VLAN;
    assign ethertype = vlan_tagged ? header[383:368] : header[415:400];
    assign ipv4 = ethertype == ETHERTYPE_IPV4;
    assign ipv6 = ethertype == ETHERTYPE_IPV6;
    assign mac_addresses = header[511:416];

    // NETWORK HEADER
    // Network header bytes 6 to 43, with byte n in bits 351-8n to 344-8n.
    wire [3:0]   header_length;
    wire [303:0] network;

    assign header_length = vlan_tagged ? header[363:360] : header[395:392];
    assign network = vlan_tagged ? header[319:16] : header[351:48];

    // IPV4 FIELDS
    wire [7:0]  ipv4_protocol;
    wire        ipv4_plain;
    wire        ipv4_ports;
    wire [63:0] ipv4_addresses;
    wire [31:0] ipv4_port_bytes;

    assign ipv4_protocol = network[279:272];
    assign ipv4_plain = (header_length == 4'd5) & (network[301:288] == 14'd0);
    assign ipv4_ports = ipv4_plain & transport(ipv4_protocol);
    assign ipv4_addresses = network[255:192];
    assign ipv4_port_bytes = network[191:160];

    // IPV6 FIELDS
    wire [7:0]   ipv6_next_header;
    wire         ipv6_ports;
    wire [255:0] ipv6_addresses;
    wire [31:0]  ipv6_port_bytes;

    assign ipv6_next_header = network[303:296];
    assign ipv6_ports = transport(ipv6_next_header);
    assign ipv6_addresses = network[287:32];
    assign ipv6_port_bytes = network[31:0];

    // KEY LAYOUTS
    wire [319:0] ipv4_key;
    wire [319:0] ipv6_key;
    wire [319:0] other_key;
    wire [319:0] key_next;

    assign ipv4_key = {8'h04, ipv4_protocol, ipv4_port_bytes & {32{ipv4_ports}}, 16'd0, ipv4_addresses, 192'd0};
    assign ipv6_key = {8'h06, ipv6_next_header, ipv6_port_bytes & {32{ipv6_ports}}, 16'd0, ipv6_addresses};
    assign other_key = {64'd0, mac_addresses, ethertype, 144'd0};
    assign key_next = ipv4 ? ipv4_key : (ipv6 ? ipv6_key : other_key);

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
