`timescale 1ns/1ps

module belchen_enc_tb;

  localparam int PORTS = 8;
  localparam int NODE_ID = 1;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int OFFERS = 16384;                        // frames offered by the bench, reused in turn
  localparam int FRAMES = 16384;                        // frames taken by the design, reused in turn
  localparam int OFFER_QUEUE = 2048;                    // offered frames queued per port
  localparam int EXPECT_QUEUE = 256;                    // expected output frames per port
  localparam int SLOTS = 2048;                          // received slots per port
  localparam int HISTORY = 8192;                        // per-cycle history depth
  localparam int PARTS = 704;                           // table parts per port
  localparam int MESSAGES = 65536;                      // ring messages, reused in turn
  localparam int VECTOR_WORDS = 1 << 21;                // vector file words
  localparam int CANDIDATES = 32;

  // TOP PINS
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [PORTS-1:0] in_valid;
  logic [PORTS-1:0] in_ready;
  logic [256*PORTS-1:0] in_data;
  logic [PORTS-1:0] in_start;
  logic [PORTS-1:0] in_end;
  logic [5*PORTS-1:0] in_empty;
  logic [14*PORTS-1:0] in_len;
  logic [8*PORTS-1:0] in_tunnel;
  logic [6*PORTS-1:0] in_optset;
  logic [PORTS-1:0] out_valid;
  logic [PORTS-1:0] out_ready;
  logic [256*PORTS-1:0] out_data;
  logic [PORTS-1:0] out_start;
  logic [PORTS-1:0] out_end;
  logic [5*PORTS-1:0] out_empty;
  logic [14*PORTS-1:0] out_len;
  logic [8*PORTS-1:0] out_tunnel;
  logic [6*PORTS-1:0] out_optset;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  belchen_enc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_start(in_start),
    .in_end(in_end),
    .in_empty(in_empty),
    .in_len(in_len),
    .in_tunnel(in_tunnel),
    .in_optset(in_optset),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_start(out_start),
    .out_end(out_end),
    .out_empty(out_empty),
    .out_len(out_len),
    .out_tunnel(out_tunnel),
    .out_optset(out_optset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  real period_ns;
  string test_name;
  int seed;
  int errors;
  int delay_depth;
  int latency;                                          // L
  longint watchdog_cycles;
  logic started;
  logic finishing;
  logic every_port;

  // CLOCKS
  longint clk_cycle;                                    // cycle that began at the last clk edge
  longint ring_cycle;

  initial begin
    period_ns = 0.941;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 1'b0;
    clk_cycle = 0;
    for (longint edge_index = 1; ; edge_index++) begin
      #(real'(edge_index) * period_ns - $realtime);
      clk_cycle = edge_index;
      clk = 1'b1;
      #(real'(edge_index) * period_ns + period_ns / 2.0 - $realtime);
      clk = 1'b0;
    end
  end

  // The ring edges start 1.37 ns in, so they drift through every phase of clk.
  initial begin
    ring_clk = 1'b0;
    ring_cycle = 0;
    for (longint edge_index = 1; ; edge_index++) begin
      #(1.37 + real'(edge_index - 1) * 5.0 - $realtime);
      ring_cycle = edge_index;
      ring_clk = 1'b1;
      #(1.37 + real'(edge_index - 1) * 5.0 + 2.5 - $realtime);
      ring_clk = 1'b0;
    end
  end

  // PSEUDO-RANDOM SOURCE
  longint unsigned random_state;

  function automatic longint unsigned rand64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(input int lo, input int hi);
    longint unsigned span;
    span = longint'(hi - lo + 1);
    return lo + int'(rand64() % span);
  endfunction

  function automatic logic [255:0] rand256();
    return {rand64(), rand64(), rand64(), rand64()};
  endfunction

  function automatic logic [511:0] rand512();
    return {rand256(), rand256()};
  endfunction

  // ERRORS
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR clk %0d ring %0d: %s", clk_cycle, ring_cycle, message);
    if (errors >= 40 && !finishing) begin
      finishing = 1'b1;
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // REFERENCE FUNCTIONS
  function automatic logic [31:0] crc32(input logic [319:0] bytes, input int count);
    logic [31:0] c;
    c = 32'hffff_ffff;
    for (int i = 0; i < count; i++) begin
      c = c ^ {24'd0, bytes[8*i +: 8]};
      for (int b = 0; b < 8; b++)
        c = c[0] ? ((c >> 1) ^ 32'hedb8_8320) : (c >> 1);
    end
    return ~c;
  endfunction

  function automatic logic [7:0] byte_of(input logic [511:0] f, input int i);
    return f[8*i +: 8];
  endfunction

  function automatic logic [319:0] make_key(input logic [511:0] f);
    logic [319:0] k;
    logic [15:0] ether;
    logic [7:0] proto;
    int nh;
    logic fragment;
    k = '0;
    ether = {byte_of(f, 12), byte_of(f, 13)};
    nh = 14;
    if (ether == 16'h8100) begin
      ether = {byte_of(f, 16), byte_of(f, 17)};
      nh = 18;
    end
    if (ether == 16'h0800) begin
      proto = byte_of(f, nh + 9);
      fragment = byte_of(f, nh + 6)[5] || byte_of(f, nh + 6)[4:0] != 0 || byte_of(f, nh + 7) != 0;
      k[0 +: 8] = 8'h04;
      k[8 +: 8] = proto;
      if ((proto == 6 || proto == 17 || proto == 132) && byte_of(f, nh)[3:0] == 4'd5 && !fragment)
        for (int i = 0; i < 4; i++) k[8*(2+i) +: 8] = byte_of(f, nh + 20 + i);
      for (int i = 0; i < 8; i++) k[8*(8+i) +: 8] = byte_of(f, nh + 12 + i);
    end else if (ether == 16'h86dd) begin
      proto = byte_of(f, nh + 6);
      k[0 +: 8] = 8'h06;
      k[8 +: 8] = proto;
      if (proto == 6 || proto == 17 || proto == 132)
        for (int i = 0; i < 4; i++) k[8*(2+i) +: 8] = byte_of(f, nh + 40 + i);
      for (int i = 0; i < 32; i++) k[8*(8+i) +: 8] = byte_of(f, nh + 8 + i);
    end else begin
      for (int i = 0; i < 12; i++) k[8*(8+i) +: 8] = byte_of(f, i);
      k[8*20 +: 8] = ether[15:8];
      k[8*21 +: 8] = ether[7:0];
    end
    return k;
  endfunction

  function automatic logic [15:0] flow_fold(input logic [511:0] first64);
    logic [31:0] c;
    c = crc32(make_key(first64), 40);
    return c[31:16] ^ c[15:0];
  endfunction

  // Header of H bytes for one template, option set and option length.
  function automatic void build_header(input logic [511:0] t, input logic [511:0] o, input logic [4:0] wraw,
                                       input int len, input logic [15:0] fold,
                                       output logic [1023:0] h, output int hl);
    logic geneve, vlan, id_hash;
    int b, ip, udp_at, tun_at, w, olen;
    logic [15:0] udp_len, ip_len, port;
    logic [31:0] sum;
    geneve = t[8*63 + 0];
    vlan = t[8*63 + 1];
    id_hash = t[8*63 + 2];
    b = vlan ? 54 : 50;
    ip = vlan ? 18 : 14;
    udp_at = ip + 20;
    tun_at = udp_at + 8;
    w = geneve ? ((wraw > 16) ? 16 : int'(wraw)) : 0;
    olen = 4 * w;
    hl = b + olen;
    h = '0;
    for (int i = 0; i < b; i++) h[8*i +: 8] = t[8*i +: 8];
    for (int i = 0; i < olen; i++) h[8*(b+i) +: 8] = o[8*i +: 8];
    udp_len = 16'(16 + olen + len);
    ip_len = 16'(20 + 16 + olen + len);
    port = 16'hc000 | (fold & 16'h3fff);
    h[8*(ip+2) +: 8] = ip_len[15:8];
    h[8*(ip+3) +: 8] = ip_len[7:0];
    if (id_hash) begin
      h[8*(ip+4) +: 8] = fold[15:8];
      h[8*(ip+5) +: 8] = fold[7:0];
    end
    h[8*(ip+10) +: 8] = 8'h00;
    h[8*(ip+11) +: 8] = 8'h00;
    sum = 0;
    for (int i = 0; i < 10; i++) sum = sum + {16'd0, h[8*(ip+2*i) +: 8], h[8*(ip+2*i+1) +: 8]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    h[8*(ip+10) +: 8] = ~sum[15:8];
    h[8*(ip+11) +: 8] = ~sum[7:0];
    h[8*udp_at +: 8] = port[15:8];
    h[8*(udp_at+1) +: 8] = port[7:0];
    h[8*(udp_at+4) +: 8] = udp_len[15:8];
    h[8*(udp_at+5) +: 8] = udp_len[7:0];
    h[8*(udp_at+6) +: 8] = 8'h00;
    h[8*(udp_at+7) +: 8] = 8'h00;
    if (geneve)
      h[8*tun_at +: 8] = {t[8*tun_at + 6 +: 2], 6'(w)};
  endfunction

  // TEMPLATES AND INNER FRAMES
  function automatic logic [511:0] seeded512(input longint unsigned start);
    logic [511:0] x;
    longint unsigned r;
    r = start | 64'h1;
    for (int i = 0; i < 8; i++) begin
      r = r ^ (r << 13);
      r = r ^ (r >> 7);
      r = r ^ (r << 17);
      x[64*i +: 64] = r;
    end
    return x;
  endfunction

  function automatic logic [511:0] make_template(input bit geneve, input bit vlan, input bit id_hash, input longint unsigned start);
    logic [511:0] t;
    int ip, udp_at, tun_at;
    t = seeded512(start);
    ip = vlan ? 18 : 14;
    udp_at = ip + 20;
    tun_at = udp_at + 8;
    t[0 +: 8] = t[0 +: 8] & 8'hfe;
    if (vlan) begin
      t[8*12 +: 8] = 8'h81;
      t[8*13 +: 8] = 8'h00;
    end
    t[8*(ip-2) +: 8] = 8'h08;
    t[8*(ip-1) +: 8] = 8'h00;
    t[8*ip +: 8] = 8'h45;
    t[8*(ip+6) +: 8] = 8'h40;
    t[8*(ip+7) +: 8] = 8'h00;
    t[8*(ip+8) +: 8] = 8'h40;
    t[8*(ip+9) +: 8] = 8'd17;
    t[8*(udp_at+2) +: 8] = geneve ? 8'h17 : 8'h12;
    t[8*(udp_at+3) +: 8] = geneve ? 8'hc1 : 8'hb5;
    if (geneve) begin
      t[8*(tun_at+2) +: 8] = 8'h65;
      t[8*(tun_at+3) +: 8] = 8'h58;
    end else begin
      t[8*tun_at +: 8] = 8'h08;
    end
    t[8*63 + 0] = geneve;
    t[8*63 + 1] = vlan;
    t[8*63 + 2] = id_hash;
    return t;
  endfunction

  localparam int KINDS = 20;

  // Inner frame kinds: 0 IPv4 TCP, 1 UDP, 2 SCTP, 3 ICMP, 4 first fragment, 5 middle fragment,
  // 6 last fragment, 7 IHL 6, 8 IPv6 TCP, 9 IPv6 UDP, 10 IPv6 hop-by-hop, 11 IPv6 fragment,
  // 12 tagged IPv4 UDP, 13 tagged IPv6 TCP, 14 ARP, 15 tagged non-IP, 16 two tags, 17 IPv4 DF,
  // 18 IPv4 GRE, 19 IPv6 SCTP.
  function automatic logic [511:0] make_inner(input int kind, input longint unsigned start);
    logic [511:0] f;
    int nh, ether_at;
    logic [7:0] proto;
    f = seeded512(start);
    nh = 14;
    ether_at = 12;
    if (kind == 12 || kind == 13 || kind == 15 || kind == 16) begin
      f[8*12 +: 8] = 8'h81;
      f[8*13 +: 8] = 8'h00;
      nh = 18;
      ether_at = 16;
    end
    case (kind)
      14, 15: begin
        f[8*ether_at +: 8] = 8'h08;
        f[8*(ether_at+1) +: 8] = 8'h06;
      end
      16: begin
        f[8*ether_at +: 8] = 8'h81;
        f[8*(ether_at+1) +: 8] = 8'h00;
      end
      8, 9, 10, 11, 13, 19: begin
        f[8*ether_at +: 8] = 8'h86;
        f[8*(ether_at+1) +: 8] = 8'hdd;
        f[8*nh +: 8] = 8'h60 | (f[8*nh +: 8] & 8'h0f);
        case (kind)
          8, 13: proto = 8'd6;
          9: proto = 8'd17;
          10: proto = 8'd0;
          11: proto = 8'd44;
          default: proto = 8'd132;
        endcase
        f[8*(nh+6) +: 8] = proto;
      end
      default: begin
        f[8*ether_at +: 8] = 8'h08;
        f[8*(ether_at+1) +: 8] = 8'h00;
        f[8*nh +: 8] = (kind == 7) ? 8'h46 : 8'h45;
        f[8*(nh+6) +: 8] = 8'h00;
        f[8*(nh+7) +: 8] = 8'h00;
        case (kind)
          0, 7, 17: proto = 8'd6;
          1, 5, 6, 12: proto = 8'd17;
          2: proto = 8'd132;
          3: proto = 8'd1;
          4: proto = 8'd6;
          default: proto = 8'd47;
        endcase
        if (kind == 4) f[8*(nh+6) +: 8] = 8'h20;
        if (kind == 5) begin
          f[8*(nh+6) +: 8] = 8'h20;
          f[8*(nh+7) +: 8] = 8'hb9;
        end
        if (kind == 6) f[8*(nh+6) +: 8] = 8'h01;
        if (kind == 17) f[8*(nh+6) +: 8] = 8'h40;
        f[8*(nh+9) +: 8] = proto;
      end
    endcase
    return f;
  endfunction

  function automatic logic [7:0] body_byte(input int unsigned uid, input int unsigned i);
    logic [31:0] x;
    x = (uid * 32'h9e37_79b1) ^ (i * 32'h85eb_ca77) ^ 32'h1b87_3593;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // OFFERED FRAMES
  int offer_next;
  int offer_port [OFFERS];
  int offer_len [OFFERS];
  int offer_tunnel [OFFERS];
  int offer_optset [OFFERS];
  int offer_beats [OFFERS];                             // beats sent, the end flag on the last
  int offer_gap_beat [OFFERS];                          // idle cycles before this beat
  int offer_gap_cycles [OFFERS];
  int offer_second_start [OFFERS];                      // a later beat that also carries the start flag
  logic offer_orphan [OFFERS];                          // no start flag on the first beat
  longint offer_earliest [OFFERS];                      // earliest cycle for the first beat
  int offer_idle [OFFERS];                              // idle cycles before the first beat
  int offer_probe [OFFERS];                             // out_ready low this many cycles after the start beat
  int offer_vector [OFFERS];                            // first frame word in the vector file, -1 for none
  int offer_expect [OFFERS];                            // expected out_len word in the vector file
  longint offer_taken [OFFERS];
  int unsigned offer_seed [OFFERS];
  logic [511:0] offer_bytes [OFFERS];
  longint offer_first [OFFERS];
  logic offer_sent [OFFERS];
  logic offer_aborted [OFFERS];

  // queues of offered frames
  int offer_queue [PORTS][OFFER_QUEUE];
  int offer_head_index [PORTS];
  int offer_tail_index [PORTS];

  function automatic int new_frame(input int p, input int len, input int tunnel, input int optset, input logic [511:0] head);
    int d;
    d = offer_next;
    offer_next = (offer_next + 1) % OFFERS;
    offer_port[d] = p;
    offer_len[d] = len;
    offer_tunnel[d] = tunnel;
    offer_optset[d] = optset;
    offer_beats[d] = (len <= 32) ? 1 : (len + 31) / 32;
    offer_gap_beat[d] = -1;
    offer_gap_cycles[d] = 0;
    offer_second_start[d] = -1;
    offer_orphan[d] = 1'b0;
    offer_earliest[d] = 0;
    offer_idle[d] = 0;
    offer_probe[d] = -1;
    offer_vector[d] = -1;
    offer_expect[d] = -1;
    offer_seed[d] = 32'(rand64());
    offer_bytes[d] = head;
    offer_first[d] = -1;
    offer_sent[d] = 1'b0;
    offer_aborted[d] = 1'b0;
    return d;
  endfunction

  function automatic void enqueue(input int d);
    int p;
    p = offer_port[d];
    if (offer_tail_index[p] - offer_head_index[p] >= OFFER_QUEUE) begin
      fail($sformatf("bench: offer queue of port %0d full", p));
      return;
    end
    offer_queue[p][offer_tail_index[p] % OFFER_QUEUE] = d;
    offer_tail_index[p]++;
  endfunction

  function automatic int send(input int p, input int kind, input int len, input int tunnel, input int optset);
    int d;
    d = new_frame(p, len, tunnel, optset, make_inner(kind, rand64()));
    enqueue(d);
    return d;
  endfunction

  // VECTOR FILE
  logic [31:0] vector_word [VECTOR_WORDS];

  function automatic logic [255:0] beat_data(input int d, input int b);
    logic [255:0] x;
    int i;
    if (offer_vector[d] >= 0) begin
      for (int w = 0; w < 8; w++) begin
        if (8*b + w < 8 * offer_beats[d])
          x[32*w +: 32] = vector_word[offer_vector[d] + 8*b + w];
        else
          x[32*w +: 32] = 32'(rand64());
      end
      return x;
    end
    for (int k = 0; k < 32; k++) begin
      i = 32*b + k;
      x[8*k +: 8] = (i < 64) ? offer_bytes[d][8*i +: 8] : body_byte(offer_seed[d], i);
    end
    return x;
  endfunction

  // TABLE SHADOW
  // Each part (template half, option set half, option length) keeps its last three versions
  // with the cycle its commit was sent and the cycle its completion was seen.
  logic [255:0] table_value [PORTS][PARTS][3];
  longint table_sent [PORTS][PARTS][3];
  longint table_done [PORTS][PARTS][3];
  int table_versions [PORTS][PARTS];

  function automatic int part_of(input int target, input int index);
    case (target)
      0: return (index & 255) * 2;
      1: return (index & 255) * 2 + 1;
      2: return 512 + (index & 63) * 2 + ((index >> 6) & 1);
      default: return 640 + (index & 63);
    endcase
  endfunction

  function automatic void shadow_push(input int p, input int part, input logic [255:0] value, input longint tc);
    if (table_versions[p][part] == 3) begin
      for (int v = 0; v < 2; v++) begin
        table_value[p][part][v] = table_value[p][part][v+1];
        table_sent[p][part][v] = table_sent[p][part][v+1];
        table_done[p][part][v] = table_done[p][part][v+1];
      end
      table_versions[p][part] = 2;
    end
    table_value[p][part][table_versions[p][part]] = value;
    table_sent[p][part][table_versions[p][part]] = tc;
    table_done[p][part][table_versions[p][part]] = NEVER;
    table_versions[p][part]++;
  endfunction

  function automatic bit version_possible(input int p, input int part, input int v, input longint a, input longint b);
    if (table_sent[p][part][v] > b) return 1'b0;
    for (int w = v + 1; w < table_versions[p][part]; w++)
      if (table_done[p][part][w] < a) return 1'b0;
    return 1'b1;
  endfunction

  // IN-SIDE SCOREBOARD
  int frame_free;
  int frame_port [FRAMES];
  longint frame_in [FRAMES];
  longint frame_end [FRAMES];
  int frame_len [FRAMES];
  int frame_tunnel [FRAMES];
  int frame_optset [FRAMES];
  int frame_slots [FRAMES];
  int frame_base [FRAMES];
  int frame_stored [FRAMES];
  logic frame_closed [FRAMES];
  logic frame_dropped [FRAMES];
  int frame_offer [FRAMES];
  int frame_next [FRAMES];
  int frame_prev [FRAMES];
  int frame_window [FRAMES];                            // S, -1 until the frame has left
  logic frame_spaced [FRAMES];
  logic frame_blind [FRAMES];                           // looked up while test_mode was high

  logic [255:0] slot_data [PORTS][SLOTS];
  int input_frame [PORTS];                              // frame being received, -1 outside frames
  int input_slot [PORTS];
  int input_write [PORTS];
  int input_last [PORTS];
  longint end_check [PORTS];

  int expect_queue [PORTS][EXPECT_QUEUE];
  int expect_head [PORTS];
  int expect_tail [PORTS];

  // counters as the bench counts them
  logic [63:0] count [32];
  logic [63:0] count_history [HISTORY][32];
  longint count_cycle [HISTORY];

  // out_ready history: low cycles before each cycle
  longint low_total [PORTS];
  longint low_history [PORTS][HISTORY];
  logic ready_history [PORTS][HISTORY];

  function automatic longint lows_before(input int p, input longint c);
    if (c < 0) return 0;
    if (c > clk_cycle) return low_total[p];
    return low_history[p][c % HISTORY];
  endfunction

  function automatic longint lows_between(input int p, input longint lo, input longint hi);
    return lows_before(p, hi + 1) - lows_before(p, lo);
  endfunction

  function automatic logic [7:0] inner_byte(input int p, input int r, input int i, inout bit missing);
    int j;
    j = i / 32;
    if (j < frame_stored[r]) return slot_data[p][(frame_base[r] + j) % SLOTS][8*(i % 32) +: 8];
    if (!frame_closed[r]) missing = 1'b1;
    return 8'h00;
  endfunction

  // OUT-SIDE SCOREBOARD
  logic output_active [PORTS];
  int output_frame [PORTS];
  int output_beat [PORTS];
  logic output_failed [PORTS];
  int candidate_count [PORTS];
  logic [1023:0] candidate_header [PORTS][CANDIDATES];
  int candidate_length [PORTS][CANDIDATES];
  logic [CANDIDATES-1:0] candidate_mask [PORTS];
  logic held [PORTS];
  logic [255:0] held_data [PORTS];
  logic [34:0] held_control [PORTS];
  int frames_checked [PORTS];
  int frames_dropped [PORTS];
  int blind_length [PORTS];                             // H of a frame looked up in test mode, from its out_len
  logic [1023:0] blind_header [PORTS];
  int blind_frames;
  longint max_latency;
  longint out_bytes [PORTS];
  longint out_frames [PORTS];
  longint first_in [PORTS];
  longint last_out [PORTS];
  int probe_b_checked;
  int open_frames;                                      // frames whose lookup met a table write
  int windows_checked;

  // OUT_READY PATTERNS
  int stall_mode [PORTS];                               // 0 high, 1 random, 2 bursts
  int stall_permille [PORTS];
  int stall_burst_max [PORTS];
  int stall_burst_left [PORTS];
  longint stall_from [PORTS];
  longint stall_until [PORTS];
  longint stall_probe_at [PORTS];
  logic [PORTS-1:0] ready_next;

  // BACKGROUND TRAFFIC
  logic auto_on [PORTS];
  int auto_tunnels [4];
  int auto_ntunnels;
  int auto_maxlen;
  int auto_maxidle;
  int auto_optset;

  // DRIVER
  int driver_offer [PORTS];
  int driver_beat [PORTS];
  int driver_gap [PORTS];
  int driver_wait [PORTS];
  logic driver_on [PORTS];
  logic [PORTS-1:0] next_valid;
  logic [255:0] next_data [PORTS];
  logic [PORTS-1:0] next_start;
  logic [PORTS-1:0] next_end;
  logic [4:0] next_empty [PORTS];
  logic [13:0] next_len [PORTS];
  logic [7:0] next_tunnel [PORTS];
  logic [5:0] next_optset [PORTS];

  // CORE RESET EPISODES
  longint core_f0;
  longint core_e0;
  logic core_first;
  logic core_pin;
  logic checking;

  always @(posedge clk) begin
    if (!rst_n && core_pin) begin
      core_f0 = clk_cycle;
      core_e0 = -1;
    end
    if (rst_n && !core_pin) core_e0 = clk_cycle;
    core_pin = rst_n;
  end

  function automatic bit core_in_reset(input longint n);
    return core_f0 >= 0 && n >= core_f0 + 1 && (core_e0 < 0 || n <= core_e0 + 3);
  endfunction

  // CANDIDATE HEADERS
  function automatic void make_candidates(input int p, input int r, input longint a, input longint b);
    int parts [5];
    int nv [5];
    int vers [5][3];
    int total, n, idx, v;
    logic [511:0] t, o;
    logic [4:0] w;
    logic [1023:0] h;
    int hl;
    logic [511:0] first;
    bit missing, same, unwritten;
    logic [15:0] fold;
    unwritten = 1'b0;
    parts[0] = part_of(0, frame_tunnel[r]);
    parts[1] = part_of(1, frame_tunnel[r]);
    parts[2] = part_of(2, frame_optset[r]);
    parts[3] = part_of(2, frame_optset[r] | 64);
    parts[4] = part_of(3, frame_optset[r]);
    total = 1;
    for (int i = 0; i < 5; i++) begin
      nv[i] = 0;
      for (int k = 0; k < table_versions[p][parts[i]]; k++)
        if (version_possible(p, parts[i], k, a, b)) begin
          vers[i][nv[i]] = k;
          nv[i]++;
        end
      if (nv[i] == 0) begin
        vers[i][0] = -1;
        nv[i] = 1;
      end
      total = total * nv[i];
    end
    missing = 1'b0;
    for (int i = 0; i < 64; i++)
      first[8*i +: 8] = (i < frame_len[r]) ? inner_byte(p, r, i, missing) : 8'h00;
    if (missing)
      fail($sformatf("port %0d frame %0d: first output beat before slots 0 and 1 of the input", p, r));
    fold = flow_fold(first);
    candidate_count[p] = 0;
    for (int c = 0; c < total; c++) begin
      n = c;
      t = '0;
      o = '0;
      w = '0;
      for (int i = 0; i < 5; i++) begin
        idx = n % nv[i];
        n = n / nv[i];
        v = vers[i][idx];
        if (v >= 0) begin
          case (i)
            0: t[255:0] = table_value[p][parts[i]][v];
            1: t[511:256] = table_value[p][parts[i]][v];
            2: o[255:0] = table_value[p][parts[i]][v];
            3: o[511:256] = table_value[p][parts[i]][v];
            default: w = table_value[p][parts[i]][v][4:0];
          endcase
        end
      end
      if (vers[0][0] < 0 || vers[1][0] < 0 || (t[8*63] && (vers[4][0] < 0 || (w != 0 && vers[2][0] < 0) || (w > 8 && vers[3][0] < 0))))
        unwritten = 1'b1;
      build_header(t, o, w, frame_len[r], fold, h, hl);
      same = 1'b0;
      for (int k = 0; k < candidate_count[p]; k++)
        if (candidate_length[p][k] == hl && candidate_header[p][k] == h) same = 1'b1;
      if (!same) begin
        if (candidate_count[p] == CANDIDATES) begin
          fail("bench: too many candidate headers");
          break;
        end
        candidate_header[p][candidate_count[p]] = h;
        candidate_length[p][candidate_count[p]] = hl;
        candidate_count[p]++;
      end
    end
    if (unwritten)
      fail($sformatf("bench: port %0d frame in at %0d reads tunnel %0d and option set %0d, which were never written", p, frame_in[r], frame_tunnel[r], frame_optset[r]));
    candidate_mask[p] = '0;
    for (int k = 0; k < candidate_count[p]; k++) candidate_mask[p][k] = 1'b1;
    if (candidate_count[p] > 1) open_frames++;
  endfunction

  // Expected byte q of candidate c of the frame now leaving port p.
  function automatic logic [7:0] expected_byte(input int p, input int c, input int q, inout bit missing);
    int hl;
    hl = candidate_length[p][c];
    if (q < hl) return candidate_header[p][c][8*q +: 8];
    return inner_byte(p, output_frame[p], q - hl, missing);
  endfunction

  function automatic string beat_problem(input int p, input int c, input logic [255:0] data, input logic st, input logic en,
                                         input logic [4:0] emp, input logic [13:0] olen);
    int r, k, ol, m, hl;
    bit missing;
    logic [7:0] e;
    r = output_frame[p];
    k = output_beat[p];
    hl = candidate_length[p][c];
    ol = hl + frame_len[r];
    m = (ol + 31) / 32;
    if (olen != 14'(ol)) return $sformatf("out_len expected %0d seen %0d (H %0d, in_len %0d)", ol, olen, hl, frame_len[r]);
    if (k >= m) return $sformatf("beat %0d beyond the %0d beats of the frame", k, m);
    if (st != (k == 0)) return $sformatf("out_start %0d on beat %0d", st, k);
    if (en != (k == m - 1)) return $sformatf("out_end %0d on beat %0d of %0d", en, k, m);
    if (emp != ((k == m - 1) ? 5'(32*m - ol) : 5'd0))
      return $sformatf("out_empty expected %0d seen %0d on beat %0d", (k == m - 1) ? 32*m - ol : 0, emp, k);
    missing = 1'b0;
    for (int q = 32*k; q < 32*k + 32 && q < ol; q++) begin
      e = expected_byte(p, c, q, missing);
      if (data[8*(q - 32*k) +: 8] !== e)
        return $sformatf("outer byte %0d (%0s) expected %02x seen %02x", q, (q < hl) ? "header" : "inner", e, data[8*(q - 32*k) +: 8]);
    end
    if (missing) return "output beat needs inner bytes not yet received";
    return "";
  endfunction

  function automatic void spacing_check(input int r);
    int nr, p;
    longint earliest, expect_at;
    bit exact;
    if (r < 0) return;
    nr = frame_next[r];
    if (nr < 0 || frame_spaced[r] || frame_window[r] < 0) return;
    frame_spaced[r] = 1'b1;
    p = frame_port[r];
    earliest = frame_in[r] + frame_window[r];
    if (frame_in[nr] < earliest)
      fail($sformatf("port %0d: start beat taken at cycle %0d, %0d cycles after the one at %0d, inside its window S %0d",
                     p, frame_in[nr], frame_in[nr] - frame_in[r], frame_in[r], frame_window[r]));
    exact = lows_between(p, frame_in[r] - 10, frame_in[nr]) == 0 && frame_end[r] <= frame_in[r] + frame_window[r] - 2 && frame_offer[nr] >= 0;
    if (exact) begin
      expect_at = earliest;
      if (offer_first[frame_offer[nr]] > expect_at) expect_at = offer_first[frame_offer[nr]];
      if (frame_in[nr] != expect_at)
        fail($sformatf("port %0d: start beat taken at cycle %0d, expected %0d (previous start %0d, S %0d, offered %0d)",
                       p, frame_in[nr], expect_at, frame_in[r], frame_window[r], offer_first[frame_offer[nr]]));
    end
  endfunction

  // in_ready over a frame's window without back-pressure: open up to its end beat, closed until the window ends, open again.
  function automatic void window_check(input int p, input int r, input longint n);
    longint t, te, last;
    t = frame_in[r];
    te = frame_end[r];
    last = t + frame_window[r];
    if (te > last - 2 || last > n || lows_between(p, t - 10, last) != 0) return;
    windows_checked++;
    for (longint c = t; c <= last; c++) begin
      if (ready_history[p][c % HISTORY] != (c <= te || c == last)) begin
        fail($sformatf("port %0d: in_ready %0d in cycle %0d of the window of the frame taken at %0d (end beat at %0d, S %0d)",
                       p, ready_history[p][c % HISTORY], c - t, t, te - t, frame_window[r]));
        break;
      end
    end
  endfunction

  function automatic void frame_left(input int p, input longint n);
    int r, c, hl, m;
    r = output_frame[p];
    c = 0;
    for (int k = 0; k < CANDIDATES; k++)
      if (candidate_mask[p][k]) begin
        c = k;
        break;
      end
    hl = frame_blind[r] ? blind_length[p] : candidate_length[p][c];
    m = (hl + frame_len[r] + 31) / 32;
    frame_window[r] = (m > 6) ? m : 6;
    output_active[p] = 1'b0;
    frames_checked[p]++;
    last_out[p] = n;
    spacing_check(r);
    spacing_check(frame_prev[r]);
    window_check(p, r, n);
  endfunction

  function automatic void out_begin(input int p, input int r, input longint n);
    longint k, due;
    int pr;
    k = lows_between(p, frame_in[r] - 1, n - 1);
    due = frame_in[r] + latency + k;
    if (n != due)
      fail($sformatf("port %0d: first beat of the frame taken at %0d left at cycle %0d, expected %0d (L %0d, K %0d)",
                     p, frame_in[r], n, due, latency, k));
    if (n - frame_in[r] > max_latency) max_latency = n - frame_in[r];
    if (!frame_blind[r]) make_candidates(p, r, frame_in[r] + 1, n - latency + 3);
    output_active[p] = 1'b1;
    output_frame[p] = r;
    output_beat[p] = 0;
    output_failed[p] = 1'b0;
    pr = frame_prev[r];
    if (pr >= 0 && frame_offer[pr] >= 0 && offer_probe[frame_offer[pr]] == 5) begin
      probe_b_checked++;
      $display("port %0d: single out_ready-low cycle at A+5, B taken %0d cycles after A, latency %0d", p, frame_in[r] - frame_in[pr], n - frame_in[r]);
      if (frame_in[r] != frame_in[pr] + 6 || n - frame_in[r] != latency + 1)
        fail($sformatf("port %0d: frame B after a single out_ready-low cycle in the gap taken %0d after A with latency %0d, expected 6 and %0d",
                       p, frame_in[r] - frame_in[pr], n - frame_in[r], latency + 1));
    end
  endfunction

  // The header of a frame looked up in test mode comes from disabled macros, so its bytes are undefined.
  // Its length rules and inner bytes still hold, and it must not carry the stored template or option bytes.
  function automatic string table_bytes_seen(input int p, input int r, input int hl);
    int part, v;
    part = part_of(0, frame_tunnel[r]);
    v = table_versions[p][part] - 1;
    if (v >= 0 && blind_header[p][95:0] == table_value[p][part][v][95:0]) return "template bytes 0 to 11 read from the table";
    for (int h = 0; h < 2; h++) begin
      part = part_of(2, frame_optset[r] | (h << 6));
      v = table_versions[p][part] - 1;
      for (int b = 50; b <= 54; b += 4)
        if (v >= 0 && b + 32 * h + 32 <= hl && blind_header[p][8 * (b + 32 * h) +: 256] == table_value[p][part][v])
          return $sformatf("option bytes %0d to %0d read from the table", 32 * h, 32 * h + 31);
    end
    return "";
  endfunction

  function automatic void blind_beat(input int p, input logic [255:0] data, input logic st, input logic en,
                                     input logic [4:0] emp, input logic [13:0] olen);
    int r, k, hl, ol, m;
    bit missing;
    logic [7:0] e;
    string problem;
    r = output_frame[p];
    k = output_beat[p];
    if (output_failed[p]) return;
    if (k == 0) blind_length[p] = int'(olen) - frame_len[r];
    hl = blind_length[p];
    ol = hl + frame_len[r];
    m = (ol + 31) / 32;
    missing = 1'b0;
    problem = "";
    if (hl < 50 || hl > 118 || hl % 2 != 0) problem = $sformatf("header length %0d from out_len %0d", hl, olen);
    else if (olen != 14'(ol)) problem = $sformatf("out_len %0d changed from %0d", olen, ol);
    else if (k >= m) problem = $sformatf("beat %0d beyond the %0d beats of the frame", k, m);
    else if (st != (k == 0) || en != (k == m - 1)) problem = $sformatf("out_start %0d, out_end %0d on beat %0d of %0d", st, en, k, m);
    else if (emp != ((k == m - 1) ? 5'(32*m - ol) : 5'd0)) problem = $sformatf("out_empty %0d on beat %0d", emp, k);
    for (int q = 32*k; q < 32*k + 32 && q < ol && problem == ""; q++) begin
      if (q < hl) begin
        blind_header[p][8*q +: 8] = data[8*(q - 32*k) +: 8];
      end else begin
        e = inner_byte(p, r, q - hl, missing);
        if (data[8*(q - 32*k) +: 8] !== e)
          problem = $sformatf("outer byte %0d (inner) expected %02x seen %02x", q, e, data[8*(q - 32*k) +: 8]);
      end
    end
    if (problem == "" && missing) problem = "output beat needs inner bytes not yet received";
    if (problem == "" && en) begin
      problem = table_bytes_seen(p, r, hl);
      blind_frames++;
    end
    if (problem != "") begin
      fail($sformatf("port %0d frame in at %0d in test mode (in_len %0d, tunnel %0d, optset %0d), beat %0d: %s",
                     p, frame_in[r], frame_len[r], frame_tunnel[r], frame_optset[r], k, problem));
      output_failed[p] = 1'b1;
    end
  endfunction

  function automatic void out_beat(input int p, input longint n, input logic [255:0] data, input logic st, input logic en,
                                   input logic [4:0] emp, input logic [13:0] olen, input logic [7:0] otun, input logic [5:0] oopt);
    int r, k, ol, d, w;
    logic [CANDIDATES-1:0] keep;
    string problem;
    r = output_frame[p];
    k = output_beat[p];
    if (!output_failed[p] && (otun != 8'(frame_tunnel[r]) || oopt != 6'(frame_optset[r]))) begin
      fail($sformatf("port %0d beat %0d: out_tunnel/out_optset %0d/%0d, expected %0d/%0d", p, k, otun, oopt, frame_tunnel[r], frame_optset[r]));
      output_failed[p] = 1'b1;
    end
    if (frame_blind[r]) begin
      blind_beat(p, data, st, en, emp, olen);
      output_beat[p]++;
      if (en) frame_left(p, n);
      return;
    end
    keep = '0;
    for (int c = 0; c < candidate_count[p]; c++)
      if (candidate_mask[p][c]) begin
        problem = beat_problem(p, c, data, st, en, emp, olen);
        if (problem == "") keep[c] = 1'b1;
      end
    if (keep == '0) begin
      if (!output_failed[p]) begin
        for (int c = 0; c < candidate_count[p]; c++)
          if (candidate_mask[p][c]) begin
            problem = beat_problem(p, c, data, st, en, emp, olen);
            break;
          end
        fail($sformatf("port %0d frame in at %0d (in_len %0d, tunnel %0d, optset %0d), beat %0d: %s [%0d candidate headers]",
                       p, frame_in[r], frame_len[r], frame_tunnel[r], frame_optset[r], k, problem, candidate_count[p]));
        output_failed[p] = 1'b1;
      end
    end else begin
      candidate_mask[p] = keep;
    end
    d = frame_offer[r];
    if (d >= 0 && offer_expect[d] >= 0 && !output_failed[p]) begin
      ol = int'(vector_word[offer_expect[d]]);
      if (int'(olen) != ol) begin
        fail($sformatf("port %0d vector frame in at %0d, beat %0d: out_len %0d, file gives %0d", p, frame_in[r], k, olen, ol));
        output_failed[p] = 1'b1;
      end else begin
        for (int q = 32*k; q < 32*k + 32 && q < ol; q++) begin
          w = offer_expect[d] + 1 + q / 4;
          if (data[8*(q - 32*k) +: 8] !== vector_word[w][8*(q % 4) +: 8]) begin
            fail($sformatf("port %0d vector frame in at %0d: outer byte %0d is %02x, file gives %02x", p, frame_in[r], q,
                           data[8*(q - 32*k) +: 8], vector_word[w][8*(q % 4) +: 8]));
            output_failed[p] = 1'b1;
            break;
          end
        end
      end
    end
    output_beat[p]++;
    if (en) frame_left(p, n);
  endfunction

  // CORE SAMPLE, CHECK AND DRIVE
  // The port loops run to a variable bound so that Verilator does not unroll them eight times over.
  int port_count;
  int word_count;

  function automatic void check_port(input int p, input longint n);
    int r;
    logic [255:0] beat;
    logic ov, ordy, st, en;
    logic [4:0] emp;
    logic [13:0] olen;
    logic [34:0] ctl;
    // input rules around a core reset
    if (core_in_reset(n) && in_ready[p] && !(core_first && n < core_f0 + 3))
      fail($sformatf("port %0d: in_ready high in cycle %0d during core reset (f0 %0d, e0 %0d)", p, n, core_f0, core_e0));
    // Idle slots fill the slices while out_ready is low, so the reopening cycle is exact only without back-pressure.
    if (core_e0 >= 0 && n == core_e0 + 4 && !in_ready[p] && lows_between(p, core_e0, n) == 0)
      fail($sformatf("port %0d: in_ready low in the cycle after e4 of a core reset (e0 %0d)", p, core_e0));
    if (core_f0 >= 0 && n >= core_f0 + 2 && (core_e0 < 0 || n <= core_e0 + 4) && out_valid[p] && !(core_first && n < core_f0 + 3))
      fail($sformatf("port %0d: out_valid high in cycle %0d during core reset (f0 %0d)", p, n, core_f0));
    if (end_check[p] == n && in_ready[p])
      fail($sformatf("port %0d: in_ready high in the cycle after the end beat of the frame taken at %0d (in_len %0d, end in slot %0d)",
                     p, frame_in[input_last[p]], frame_len[input_last[p]], frame_end[input_last[p]] - frame_in[input_last[p]]));

    // input transfer
    if (in_valid[p] && in_ready[p] && in_start[p]) begin
      count[4*p] = count[4*p] + 1;
      count[4*p+1] = count[4*p+1] + 64'(in_len[14*p +: 14]);
    end
    if (in_ready[p]) begin
      if (input_frame[p] >= 0) begin
        r = input_frame[p];
        if (input_slot[p] < frame_slots[r] && !frame_dropped[r]) begin
          slot_data[p][(frame_base[r] + input_slot[p]) % SLOTS] = in_valid[p] ? in_data[256*p +: 256] : '0;
          frame_stored[r] = input_slot[p] + 1;
        end
        if (in_valid[p] && in_end[p]) begin
          frame_closed[r] = 1'b1;
          frame_end[r] = n;
          input_frame[p] = -1;
          end_check[p] = n + 1;
        end
        input_slot[p]++;
      end else if (in_valid[p] && in_start[p]) begin
        r = frame_free;
        frame_free = (frame_free + 1) % FRAMES;
        frame_port[r] = p;
        frame_in[r] = n;
        frame_end[r] = n;
        frame_len[r] = int'(in_len[14*p +: 14]);
        frame_tunnel[r] = int'(in_tunnel[8*p +: 8]);
        frame_optset[r] = int'(in_optset[6*p +: 6]);
        frame_slots[r] = (frame_len[r] + 31) / 32;
        frame_dropped[r] = frame_len[r] == 0 || frame_len[r] > 16265;
        frame_base[r] = input_write[p];
        frame_stored[r] = 0;
        frame_closed[r] = 1'b0;
        frame_offer[r] = driver_on[p] ? driver_offer[p] : -1;
        frame_window[r] = -1;
        frame_spaced[r] = 1'b0;
        frame_blind[r] = test_mode;
        frame_next[r] = -1;
        frame_prev[r] = input_last[p];
        if (frame_offer[r] >= 0) offer_taken[frame_offer[r]] = n;
        if (input_last[p] >= 0) frame_next[input_last[p]] = r;
        input_last[p] = r;
        if (first_in[p] < 0) first_in[p] = n;
        if (!frame_dropped[r]) begin
          input_write[p] = input_write[p] + frame_slots[r];
          slot_data[p][frame_base[r] % SLOTS] = in_data[256*p +: 256];
          frame_stored[r] = 1;
          if (expect_tail[p] - expect_head[p] >= EXPECT_QUEUE) fail("bench: output queue full");
          expect_queue[p][expect_tail[p] % EXPECT_QUEUE] = r;
          expect_tail[p]++;
          if (expect_tail[p] - expect_head[p] > 1 && input_write[p] - frame_base[expect_queue[p][expect_head[p] % EXPECT_QUEUE]] > SLOTS)
            fail("bench: slot buffer overrun");
        end else begin
          frames_dropped[p]++;
        end
        if (in_end[p]) begin
          frame_closed[r] = 1'b1;
          end_check[p] = n + 1;
        end else begin
          input_frame[p] = r;
          input_slot[p] = 1;
        end
        if (frame_offer[r] >= 0 && offer_probe[frame_offer[r]] > 0) stall_probe_at[p] = n + offer_probe[frame_offer[r]];
        spacing_check(frame_prev[r]);
      end
    end

    // output transfer
    ov = out_valid[p];
    ordy = out_ready[p];
    beat = out_data[256*p +: 256];
    st = out_start[p];
    en = out_end[p];
    emp = out_empty[5*p +: 5];
    olen = out_len[14*p +: 14];
    ctl = {st, en, emp, olen, out_tunnel[8*p +: 8], out_optset[6*p +: 6]};
    if (held[p] && (!ov || beat !== held_data[p] || ctl !== held_control[p]))
      fail($sformatf("port %0d: output beat changed or withdrawn while out_ready was low", p));
    held[p] = ov && !ordy;
    held_data[p] = beat;
    held_control[p] = ctl;
    if (ov && !output_active[p] && expect_head[p] == expect_tail[p] && !(core_f0 >= 0 && n >= core_f0 + 2 && (core_e0 < 0 || n <= core_e0 + 4)))
      fail($sformatf("port %0d: out_valid high with no frame expected", p));
    if (ov && ordy) begin
      if (st) begin
        count[4*p+2] = count[4*p+2] + 1;
        count[4*p+3] = count[4*p+3] + 64'(olen);
        out_frames[p]++;
        out_bytes[p] += longint'(olen);
      end
      if (!output_active[p]) begin
        if (!st) fail($sformatf("port %0d: output beat without out_start outside a frame", p));
        else if (expect_head[p] != expect_tail[p]) begin
          r = expect_queue[p][expect_head[p] % EXPECT_QUEUE];
          expect_head[p]++;
          out_begin(p, r, n);
        end
      end
      if (output_active[p]) out_beat(p, n, beat, st, en, emp, olen, out_tunnel[8*p +: 8], out_optset[6*p +: 6]);
    end else if (ordy && !ov && output_active[p]) begin
      fail($sformatf("port %0d: out_valid low inside an output frame at beat %0d", p, output_beat[p]));
      output_active[p] = 1'b0;
    end
  endfunction

  function automatic void drive_port(input int p, input longint n);
    int d;
    bit present, low;
    if (driver_on[p] && in_valid[p] && in_ready[p]) begin
      d = driver_offer[p];
      driver_beat[p]++;
      if (driver_beat[p] >= offer_beats[d]) begin
        offer_sent[d] = 1'b1;
        driver_offer[p] = -1;
      end else if (driver_beat[p] == offer_gap_beat[d]) begin
        driver_gap[p] = offer_gap_cycles[d];
      end
    end
    if (driver_offer[p] < 0 && offer_head_index[p] != offer_tail_index[p]) begin
      d = offer_queue[p][offer_head_index[p] % OFFER_QUEUE];
      offer_head_index[p]++;
      driver_offer[p] = d;
      driver_beat[p] = 0;
      driver_gap[p] = 0;
      driver_wait[p] = offer_idle[d];
    end
    if (driver_offer[p] < 0 && offer_head_index[p] == offer_tail_index[p] && auto_on[p]) begin
      d = new_frame(p, random_range(1, auto_maxlen), auto_tunnels[random_range(0, auto_ntunnels - 1)], auto_optset, make_inner(random_range(0, KINDS - 1), rand64()));
      offer_idle[d] = random_range(0, auto_maxidle);
      driver_offer[p] = d;
      driver_beat[p] = 0;
      driver_gap[p] = 0;
      driver_wait[p] = offer_idle[d];
    end
    present = 1'b0;
    if (driver_offer[p] >= 0) begin
      d = driver_offer[p];
      if (driver_beat[p] == 0 && offer_first[d] < 0) begin
        if (driver_wait[p] > 0) driver_wait[p]--;
        else if (n + 1 >= offer_earliest[d]) present = 1'b1;
      end else if (driver_gap[p] > 0) begin
        driver_gap[p]--;
      end else begin
        present = 1'b1;
      end
    end
    driver_on[p] = present;
    if (present) begin
      d = driver_offer[p];
      if (driver_beat[p] == 0 && offer_first[d] < 0) offer_first[d] = n + 1;
      next_valid[p] = 1'b1;
      next_data[p] = beat_data(d, driver_beat[p]);
      next_start[p] = (driver_beat[p] == 0 && !offer_orphan[d]) || driver_beat[p] == offer_second_start[d];
      next_end[p] = driver_beat[p] == offer_beats[d] - 1;
      next_empty[p] = next_end[p] ? 5'((32 - offer_len[d] % 32) % 32) : 5'(rand64());
      if (next_start[p] && driver_beat[p] == 0) begin
        next_len[p] = 14'(offer_len[d]);
        next_tunnel[p] = 8'(offer_tunnel[d]);
        next_optset[p] = 6'(offer_optset[d]);
      end else begin
        // A start flag inside a window carries a valid length, so a beat wrongly taken as a start would send a frame.
        next_len[p] = next_start[p] ? 14'(1 + rand64() % 1500) : 14'(rand64());
        next_tunnel[p] = 8'(rand64());
        next_optset[p] = 6'(rand64());
      end
    end else begin
      next_valid[p] = 1'b0;
      next_data[p] = rand256();
      next_start[p] = 1'(rand64());
      next_end[p] = 1'(rand64());
      next_empty[p] = 5'(rand64());
      next_len[p] = 14'(rand64());
      next_tunnel[p] = 8'(rand64());
      next_optset[p] = 6'(rand64());
    end

    // out_ready for the next cycle
    low = 1'b0;
    case (stall_mode[p])
      1: low = random_range(0, 999) < stall_permille[p];
      2: begin
        if (stall_burst_left[p] > 0) begin
          low = 1'b1;
          stall_burst_left[p]--;
        end else if (random_range(0, 999) < stall_permille[p]) begin
          low = 1'b1;
          stall_burst_left[p] = random_range(1, stall_burst_max[p]) - 1;
        end
      end
      default: low = 1'b0;
    endcase
    if (n + 1 >= stall_from[p] && n + 1 < stall_until[p]) low = 1'b1;
    if (n + 1 == stall_probe_at[p]) low = 1'b1;
    ready_next[p] = !low;
  endfunction

  always @(negedge clk) begin
    longint n;
    int p;
    n = clk_cycle;
    if (started && n > watchdog_cycles && !finishing) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));
      finishing = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
    if (!checking && core_e0 > 0 && n >= core_e0 + 1) checking = 1'b1;

    // reset flush
    if (core_f0 >= 0 && n == core_f0 + 1) begin
      for (p = 0; p < port_count; p++)
        if (driver_offer[p] >= 0 && driver_beat[p] > 0) begin
          offer_aborted[driver_offer[p]] = 1'b1;
          driver_offer[p] = -1;
        end
    end
    if (core_f0 >= 0 && n == core_f0 + 2) begin
      for (p = 0; p < port_count; p++) begin
        input_frame[p] = -1;
        input_last[p] = -1;
        expect_head[p] = expect_tail[p];
        output_active[p] = 1'b0;
        held[p] = 1'b0;
        end_check[p] = -1;
        stall_probe_at[p] = -1;
      end
      for (int i = 0; i < 32; i++) count[i] = '0;
    end

    for (p = 0; p < port_count; p++) begin
      ready_history[p][n % HISTORY] = in_ready[p];
      low_history[p][n % HISTORY] = low_total[p];
      if (!out_ready[p]) low_total[p]++;
    end

    if (checking)
      for (p = 0; p < port_count; p++) check_port(p, n);
    for (int i = 0; i < 32; i++) count_history[n % HISTORY][i] = count[i];
    count_cycle[n % HISTORY] = n;

    for (p = 0; p < port_count; p++) drive_port(p, n);
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] <= next_valid[p];
      in_data[256*p +: 256] <= next_data[p];
      in_start[p] <= next_start[p];
      in_end[p] <= next_end[p];
      in_empty[5*p +: 5] <= next_empty[p];
      in_len[14*p +: 14] <= next_len[p];
      in_tunnel[8*p +: 8] <= next_tunnel[p];
      in_optset[6*p +: 6] <= next_optset[p];
    end
    out_ready <= ready_next;
  end

  // RING
  logic [63:0] message [MESSAGES];
  longint message_at [MESSAGES];
  longint message_head;
  longint message_tail;
  logic message_done [MESSAGES];
  logic message_lost [MESSAGES];
  logic message_sent [MESSAGES];
  logic [63:0] message_reply [MESSAGES];
  longint message_ring_cycle [MESSAGES];                // ring cycle the message was driven in
  longint message_clk_cycle [MESSAGES];                 // clk cycle at that time
  longint message_reply_cycle [MESSAGES];               // clk cycle when it came back
  longint message_due [8];
  logic ring_low [32];                                  // ring reset pin as sampled at each edge
  longint ring_f0;
  longint ring_e0;
  logic ring_pin;
  logic ring_checking;
  logic next_ring_valid;
  logic [63:0] next_ring_data;
  int ring_lost_count;

  always @(posedge ring_clk) begin
    ring_low[ring_cycle % 32] = !ring_rst_n;
    if (!ring_rst_n && ring_pin) begin
      ring_f0 = ring_cycle;
      ring_e0 = -1;
    end
    if (ring_rst_n && !ring_pin) ring_e0 = ring_cycle;
    ring_pin = ring_rst_n;
    ring_in_valid <= next_ring_valid;
    ring_in_data <= next_ring_data;
  end

  function automatic bit ring_low_at(input longint e);
    if (e < 1) return 1'b0;
    return ring_low[e % 32];
  endfunction

  always @(negedge ring_clk) begin
    longint m, s, e;
    logic [63:0] msg, seen;
    bit dropped, either;
    m = ring_cycle;
    if (!ring_checking && ring_e0 > 0 && m >= ring_e0 + 1) ring_checking = 1'b1;
    s = message_due[m % 8];
    message_due[m % 8] = -1;
    if (ring_checking) begin
      seen = ring_out_data;
      if (s >= 0) begin
        e = m - 1;
        msg = message[s % MESSAGES];
        dropped = ring_low_at(e - 1) || ring_low_at(e - 2);
        either = ring_low_at(e);
        if (dropped) begin
          message_lost[s % MESSAGES] = 1'b1;
          ring_lost_count++;
          if (ring_out_valid)
            fail($sformatf("ring: message sampled at ring edge %0d during ring reset (f0 %0d) left the node", e, ring_f0));
        end else if (!ring_out_valid) begin
          message_lost[s % MESSAGES] = 1'b1;
          ring_lost_count++;
          if (!either) fail($sformatf("ring: message %016x sampled at ring edge %0d not forwarded two cycles later", msg, e));
        end else if (msg[63:62] == 2'd2 && msg[61:56] == 6'(NODE_ID)) begin
          if (seen[63:32] !== {2'd3, msg[61:32]})
            fail($sformatf("ring: read %016x answered as %016x", msg, seen));
          message_reply[s % MESSAGES] = seen;
        end else if (seen !== msg) begin
          fail($sformatf("ring: message %016x forwarded as %016x", msg, seen));
        end else begin
          message_reply[s % MESSAGES] = seen;
        end
        message_reply_cycle[s % MESSAGES] = clk_cycle;
        message_done[s % MESSAGES] = 1'b1;
      end else if (ring_out_valid) begin
        fail($sformatf("ring: unexpected message %016x at ring_out", seen));
      end
    end else if (s >= 0) begin
      message_lost[s % MESSAGES] = 1'b1;
      message_done[s % MESSAGES] = 1'b1;
    end

    if (message_head < message_tail && message_at[message_head % MESSAGES] <= m + 1) begin
      s = message_head;
      message_head++;
      next_ring_valid = 1'b1;
      next_ring_data = message[s % MESSAGES];
      message_ring_cycle[s % MESSAGES] = m + 1;
      message_clk_cycle[s % MESSAGES] = clk_cycle;
      message_sent[s % MESSAGES] = 1'b1;
      message_due[(m + 3) % 8] = s;
    end else begin
      next_ring_valid = 1'b0;
      next_ring_data = rand64();
    end
  end

  // RING ACCESS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_CLEAR = 16'h0002;
  localparam logic [15:0] REG_PARAMS = 16'h0003;
  localparam logic [15:0] REG_STAGE = 16'h0008;
  localparam logic [15:0] REG_COMMIT = 16'h0010;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0011;
  localparam logic [15:0] REG_COUNTER = 16'h0100;

  function automatic longint ring_post(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data, input longint at,
                                       input int node = NODE_ID);
    longint s;
    s = message_tail;
    message[s % MESSAGES] = {op, 6'(node), 8'(s), address, data};
    message_at[s % MESSAGES] = at;
    message_done[s % MESSAGES] = 1'b0;
    message_lost[s % MESSAGES] = 1'b0;
    message_sent[s % MESSAGES] = 1'b0;
    message_reply[s % MESSAGES] = '0;
    message_tail++;
    return s;
  endfunction

  task automatic ring_wait(input longint s);
    int guard;
    guard = 0;
    while (!message_done[s % MESSAGES]) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 4000) begin
        fail("bench: ring message never completed");
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    longint s;
    s = ring_post(2'd1, address, data, 0);
    ring_wait(s);
    if (message_lost[s % MESSAGES]) fail($sformatf("ring: write of %04x lost", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    longint s;
    s = ring_post(2'd2, address, 32'(rand64()), 0);
    ring_wait(s);
    if (message_lost[s % MESSAGES]) fail($sformatf("ring: read of %04x lost", address));
    data = message_reply[s % MESSAGES][31:0];
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %04x (%s) reads %08x, expected %08x under mask %08x", address, what, data, value, mask));
  endtask

  // Polls STATUS until the bit falls, and gives the clk cycle at which that was seen.
  task automatic wait_status_low(input int bit_index, output longint seen_at);
    logic [31:0] data;
    longint s;
    for (int i = 0; i < 400; i++) begin
      s = ring_post(2'd2, REG_STATUS, 0, 0);
      ring_wait(s);
      data = message_reply[s % MESSAGES][31:0];
      if (!message_lost[s % MESSAGES] && !data[bit_index]) begin
        seen_at = message_reply_cycle[s % MESSAGES];
        return;
      end
    end
    fail($sformatf("STATUS bit %0d stays high", bit_index));
    seen_at = clk_cycle;
  endtask

  // CONFIGURATION
  logic [31:0] stage_shadow [8];
  logic stage_known [8];
  logic pending_on;
  logic [7:0] pending_mask;
  int pending_part;
  longint commit_seen;
  int commits_done;

  task automatic stage_write(input logic [255:0] data, input int words);
    longint last;
    last = -1;
    for (int k = 0; k < words; k++)
      if (!stage_known[k] || stage_shadow[k] !== data[32*k +: 32]) begin
        last = ring_post(2'd1, REG_STAGE + 16'(k), data[32*k +: 32], 0);
        stage_shadow[k] = data[32*k +: 32];
        stage_known[k] = 1'b1;
      end
    if (last >= 0) ring_wait(last);
  endtask

  task automatic commit_finish_body();
    longint t;
    wait_status_low(0, t);
    commit_seen = t;
    if (pending_on) begin
      for (int p = 0; p < port_count; p++)
        if (pending_mask[p]) table_done[p][pending_part][table_versions[p][pending_part] - 1] = t;
      pending_on = 1'b0;
      commits_done++;
    end
  endtask

  // Sends one commit after its staging words; the previous commit is waited for first.
  task automatic commit_body(input logic [7:0] mask, input int target, input int index, input logic [255:0] data);
    longint s;
    logic [255:0] value;
    value = (target == 3) ? {251'd0, data[4:0]} : data;
    stage_write(data, (target == 3) ? 1 : 8);
    commit_finish_body();
    s = ring_post(2'd1, REG_COMMIT, {8'd0, mask, 6'd0, 2'(target), 8'(index)}, 0);
    ring_wait(s);
    if (message_lost[s % MESSAGES]) fail("ring: COMMIT lost");
    // test_mode holds the macros idle, so a commit then writes only the option length flops.
    pending_on = !test_mode || target == 3;
    pending_mask = mask;
    pending_part = part_of(target, index);
    for (int p = 0; p < port_count; p++)
      if (mask[p] && pending_on) shadow_push(p, pending_part, value, message_clk_cycle[s % MESSAGES] - 2);
  endtask

  task automatic write_template(input logic [7:0] mask, input int index, input logic [511:0] t);
    commit(mask, 0, index, t[255:0]);
    commit(mask, 1, index, t[511:256]);
  endtask

  task automatic write_optset(input logic [7:0] mask, input int index, input logic [511:0] o, input int words);
    commit(mask, 2, index, o[255:0]);
    if (words > 8) commit(mask, 2, index | 64, o[511:256]);
    commit(mask, 3, index, 256'(words));
  endtask

  // SNAPSHOTS
  task automatic snapshot_body(input string what);
    longint s, lo, hi, found;
    longint reads [64];
    logic [63:0] value [32];
    logic [31:0] data;
    bit match;
    wait_status_low(1, hi);
    s = ring_post(2'd1, REG_SNAPSHOT, 32'(rand64()), 0);
    ring_wait(s);
    lo = message_clk_cycle[s % MESSAGES];
    wait_status_low(1, hi);
    for (int i = 0; i < 64; i++) reads[i] = ring_post(2'd2, REG_COUNTER + 16'(i), 32'(rand64()), 0);
    ring_wait(reads[63]);
    for (int i = 0; i < 64; i++) begin
      if (message_lost[reads[i] % MESSAGES]) fail("ring: counter read lost");
      data = message_reply[reads[i] % MESSAGES][31:0];
      if (i % 2 == 0) value[i/2][31:0] = data;
      else value[i/2][63:32] = data;
    end
    found = -1;
    if (hi - lo >= HISTORY - 8) fail("bench: snapshot window longer than the history");
    for (longint c = lo; c <= hi && found < 0; c++) begin
      match = count_cycle[c % HISTORY] == c;
      for (int i = 0; i < 32 && match; i++) if (count_history[c % HISTORY][i] !== value[i]) match = 1'b0;
      if (match) found = c;
    end
    if (found < 0) begin
      fail($sformatf("snapshot %s: no cycle from %0d to %0d matches all 32 counters", what, lo, hi));
      for (int i = 0; i < 32; i++)
        if (count_history[hi % HISTORY][i] !== value[i])
          $display("  port %0d counter %0d: read %0d, bench %0d at cycle %0d", i / 4, i % 4, value[i], count_history[hi % HISTORY][i], hi);
    end else begin
      $display("snapshot %s: counters match cycle %0d (request sent at %0d, done seen at %0d), port 0 frames in and out %0d and %0d",
               what, found, lo, hi, value[0], value[2]);
    end
  endtask

  // WATCHED RING SLOTS
  localparam int WATCH = 28;                            // consecutive ring slots watched

  longint watch_message [WATCH];

  function automatic logic [31:0] watch_reply(input int i);
    return message_reply[watch_message[i] % MESSAGES][31:0];
  endfunction

  // Counter reads sit in the odd slots and STATUS reads in the even ones, or a SNAPSHOT write in slot 0.
  // A counter read gives 0 next to a STATUS read with snapshot_pending or core_reset and only there, 0 between
  // two such reads and after core_reset was seen, and otherwise exactly the expected word.
  function automatic void counter_reads_check(input logic [31:0] expected, input bit request_first, input string what);
    logic [31:0] status_before, status_after, data;
    bit held_before, held_after, reset_seen;
    int zeros, values;
    string problem, trace;
    reset_seen = 1'b0;
    zeros = 0;
    values = 0;
    problem = "";
    trace = "";
    for (int i = 0; i < WATCH; i++)
      trace = {trace, (i % 2 == 1) ? $sformatf(" %0x", watch_reply(i)) : (i == 0 && request_first) ? " W" : $sformatf(" [%02x]", watch_reply(i) & 32'h3f)};
    for (int i = 1; i + 1 < WATCH; i += 2) begin
      status_before = (i == 1 && request_first) ? 32'h2 : watch_reply(i - 1);
      status_after = watch_reply(i + 1);
      data = watch_reply(i);
      if (status_before[2]) reset_seen = 1'b1;
      held_before = status_before[1] || status_before[2];
      held_after = status_after[1] || status_after[2];
      if (data == 32'd0) zeros++;
      if (data == expected) values++;
      if (problem != "") continue;
      if (data != 32'd0 && reset_seen)
        problem = $sformatf("slot %0d reads %08x after core_reset was seen", i, data);
      else if (data == 32'd0 && !reset_seen && !held_before && !held_after)
        problem = $sformatf("slot %0d reads 0 with snapshot_pending and core_reset clear on both sides", i);
      else if (data != 32'd0 && i == 1 && request_first)
        problem = $sformatf("slot 1, right after the SNAPSHOT write, reads %08x", data);
      else if (data != 32'd0 && held_before && held_after)
        problem = $sformatf("slot %0d reads %08x between two STATUS reads with snapshot_pending or core_reset set", i, data);
      else if (data != 32'd0 && data != expected)
        problem = $sformatf("slot %0d reads %08x, neither 0 nor the snapshot word %08x", i, data, expected);
    end
    if (problem != "") fail($sformatf("counter reads %s: %s (slots%s)", what, problem, trace));
    else $display("counter reads %s: %0d zero, %0d of %08x (slots%s)", what, zeros, values, expected, trace);
    if (values == 0) fail($sformatf("bench: counter reads %s never gave the snapshot word", what));
  endfunction

  // Counter reads between STATUS reads from the slot after a SNAPSHOT write.
  task automatic snapshot_reads(input int word);
    logic [31:0] old_word, new_word;
    longint first, seen_at;
    wait_status_low(1, seen_at);
    reg_read(REG_COUNTER + 16'(word), old_word);
    first = ring_cycle + 4;
    watch_message[0] = ring_post(2'd1, REG_SNAPSHOT, 32'h0, first);
    for (int i = 1; i < WATCH; i++)
      watch_message[i] = ring_post(2'd2, (i % 2 == 1) ? REG_COUNTER + 16'(word) : REG_STATUS, 32'h0, first + i);
    ring_wait(watch_message[WATCH - 1]);
    if (message_ring_cycle[watch_message[0] % MESSAGES] != first) fail("bench: SNAPSHOT not sent in its planned ring cycle");
    wait_status_low(1, seen_at);
    reg_read(REG_COUNTER + 16'(word), new_word);
    if (old_word == 32'd0 || new_word == old_word)
      fail($sformatf("bench: counter word %0d reads %08x before and %08x after the snapshot, so the reads cannot tell them apart", word, old_word, new_word));
    counter_reads_check(new_word, 1'b1, $sformatf("of word %0d after a SNAPSHOT write", word));
  endtask

  // SERVICE PROCESS
  // Commits and snapshots run in one process, so that their long bodies are built once.
  int service_op;
  int service_req;
  int service_ack;
  logic [7:0] service_mask;
  int service_target;
  int service_index;
  logic [255:0] service_data;
  string service_text;

  task automatic service(input int op);
    service_op = op;
    service_req++;
    while (service_ack != service_req) @(posedge ring_clk);
  endtask

  task automatic commit(input logic [7:0] mask, input int target, input int index, input logic [255:0] data);
    service_mask = mask;
    service_target = target;
    service_index = index;
    service_data = data;
    service(1);
  endtask

  task automatic commit_finish();
    service(2);
  endtask

  task automatic snapshot_check(input string what);
    service_text = what;
    service(3);
  endtask

  initial begin
    wait (started);
    forever begin
      while (service_req == service_ack) @(posedge ring_clk);
      case (service_op)
        1: commit_body(service_mask, service_target, service_index, service_data);
        2: commit_finish_body();
        default: snapshot_body(service_text);
      endcase
      service_ack = service_req;
    end
  end

  // WAITING
  task automatic wait_cycles(input int count_cycles);
    repeat (count_cycles) @(posedge clk);
  endtask

  function automatic bit port_quiet(input int p);
    return offer_head_index[p] == offer_tail_index[p] && driver_offer[p] < 0 && expect_head[p] == expect_tail[p] && !output_active[p] && input_frame[p] < 0;
  endfunction

  task automatic wait_quiet(input int limit);
    bit quiet;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      quiet = 1'b1;
      for (int p = 0; p < port_count; p++) if (!port_quiet(p) || auto_on[p]) quiet = 1'b0;
      if (quiet) begin
        wait_cycles(4);
        return;
      end
    end
    for (int p = 0; p < port_count; p++)
      if (!port_quiet(p))
        fail($sformatf("port %0d: traffic not finished (queued %0d, expected out %0d, in frame %0d, sending %0d)",
                       p, offer_tail_index[p] - offer_head_index[p], expect_tail[p] - expect_head[p], input_frame[p] >= 0, driver_offer[p] >= 0));
  endtask

  // RESET DRIVE
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b1;
  endtask

  // The ring side needs the core out of reset before it takes commits again.
  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_STATUS, data);
      if (!data[2] && !data[0] && !data[1]) return;
    end
    fail($sformatf("STATUS stays %08x after reset", data));
  endtask

  // Every snapshot word reads 0 while the core is in reset.
  task automatic counters_in_reset();
    longint reads [64];
    logic [31:0] data;
    repeat (3) @(posedge ring_clk);
    for (int i = 0; i < 64; i++) reads[i] = ring_post(2'd2, REG_COUNTER + 16'(i), 32'(rand64()), 0);
    ring_wait(reads[63]);
    for (int i = 0; i < 64; i++) begin
      data = message_reply[reads[i] % MESSAGES][31:0];
      if (message_lost[reads[i] % MESSAGES] || data !== 32'd0)
        fail($sformatf("counter word %0d (port %0d counter %0d) reads %08x during the first core reset", i, i / 8, (i % 8) / 2, data));
    end
    if (core_e0 >= 0) fail("bench: counter reads ran past the first core reset");
  endtask

  // START OF RUN
  // In the core reset run the clocks run with rst_n high for a while after power-up, so the counters
  // move from their power-up state before the reset clears them and their snapshots.
  task automatic start_run();
    logic [31:0] data;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    if (test_name == "reset_core") begin
      rst_n = 1'b1;
      repeat (16) @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 1'b0;
    end
    repeat (10) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b1;
    if (test_name == "reset_core") counters_in_reset();
    repeat (60) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    core_first = 1'b1;
    repeat (8) @(posedge clk);
    core_first = 1'b0;
    wait_core_ready();
    reg_expect(REG_ID, 32'h4245_4e43, '1, "ID");
    reg_read(REG_PARAMS, data);
    delay_depth = int'(data[3:0]);
    latency = delay_depth + 3;
    if (delay_depth < 7 || delay_depth > 11) fail($sformatf("PARAMS DELAY_DEPTH %0d outside 7 to 11", delay_depth));
    if (data[7:4] != 4'd8) fail($sformatf("PARAMS port count %0d", data[7:4]));
    if (data[13:8] != 6'(NODE_ID)) fail($sformatf("PARAMS NODE_ID %0d", data[13:8]));
    $display("PARAMS %08x: DELAY_DEPTH %0d, L %0d", data, delay_depth, latency);
  endtask

  task automatic end_run();
    int total;
    wait_quiet(40000);
    total = 0;
    for (int p = 0; p < port_count; p++) begin
      total += frames_checked[p];
      if (frames_checked[p] == 0 && every_port) fail($sformatf("port %0d: no frame checked", p));
    end
    if (pending_on) commit_finish();
    $display("%0d frames checked (%0d looked up during a table write, %0d with in_ready checked over the window), %0d dropped as specified",
             total, open_frames, windows_checked, frames_dropped.sum());
    $display("%0d commits, %0d cycles, largest latency %0d", commits_done, clk_cycle, max_latency);
    finishing = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // TEST HELPERS
  task automatic wait_sent(input int d, input int limit);
    for (int i = 0; i < limit; i++) begin
      if (offer_sent[d] || offer_aborted[d]) return;
      @(posedge clk);
    end
    fail($sformatf("port %0d: frame not taken", offer_port[d]));
  endtask

  task automatic stage_readback(input logic [255:0] value, input string what);
    longint reads [8];
    for (int k = 0; k < word_count; k++) reads[k] = ring_post(2'd2, REG_STAGE + 16'(k), 32'h0, 0);
    ring_wait(reads[7]);
    for (int k = 0; k < word_count; k++)
      if (message_lost[reads[k] % MESSAGES] || message_reply[reads[k] % MESSAGES][31:0] !== value[32*k +: 32])
        fail($sformatf("%s: STAGE%0d reads %08x, expected %08x", what, k, message_reply[reads[k] % MESSAGES][31:0], value[32*k +: 32]));
  endtask

  task automatic all_auto(input bit on);
    for (int p = 0; p < port_count; p++) auto_on[p] = on;
  endtask

  // WORKLOAD
  task automatic test_workload();
    real rate, lowest;
    int tunnel;
    watchdog_cycles = 60000;
    write_template(8'hff, 1, make_template(0, 1, 1, rand64()));
    write_template(8'hff, 2, make_template(0, 1, 0, rand64()));
    write_template(8'hff, 3, make_template(1, 0, 1, rand64()));
    write_optset(8'hff, 1, rand512(), 1);
    commit_finish();
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 60; i++) begin
        tunnel = random_range(1, 3);
        void'(send(p, random_range(0, KINDS - 1), random_range(128, 1518), tunnel, (tunnel == 3) ? 1 : random_range(0, 63)));
      end
    wait_quiet(20000);
    lowest = 1.0e9;
    for (int p = 0; p < port_count; p++) begin
      rate = real'(out_bytes[p] + 20 * out_frames[p]) * 8.0 / (real'(last_out[p] - first_in[p] + 1) * period_ns);
      $display("port %0d: %0d frames, %0d outer bytes, cycles %0d to %0d, %0.2f Gb/s", p, out_frames[p], out_bytes[p],
               first_in[p], last_out[p], rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE line_rate_gbps %0.2f", lowest);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE delay_depth %0d", delay_depth);
    if (lowest < 200.0) fail($sformatf("line rate %0.2f Gb/s below 200", lowest));
    if (max_latency != latency) fail($sformatf("largest latency %0d, L is %0d", max_latency, latency));
  endtask

  // HEADERS
  task automatic test_headers();
    int short_lens [11];
    int c, p;
    logic [511:0] base0, base1, o;
    watchdog_cycles = 60000;
    short_lens = '{1, 31, 32, 33, 59, 60, 64, 127, 128, 129, 1518};
    // templates 1 to 8 hold the eight forms (bit 0 Geneve, bit 1 tag, bit 2 id_hash)
    for (int f = 0; f < 8; f++) write_template(8'hff, f + 1, make_template(f[0], f[1], f[2], rand64()));
    write_template(8'hff, 255, make_template(1, 1, 1, rand64()));
    write_template(8'hff, 128, make_template(0, 0, 1, rand64()));
    // option set s holds s words up to 16, sets 17 and 18 store 20 and 31
    base0 = rand512();
    base1 = rand512();
    for (int s = 0; s < 19; s++) begin
      o = base0 ^ 512'(s * 32'h0101_0101);
      commit(8'hff, 2, s, o[255:0]);
    end
    for (int s = 9; s < 19; s++) begin
      o = base1 ^ 512'(s * 32'h0303_0303);
      commit(8'hff, 2, s | 64, o[255:0]);
    end
    for (int s = 0; s < 19; s++) commit(8'hff, 3, s, 256'((s <= 16) ? s : (s == 17) ? 20 : 31));
    commit_finish();

    // every form with every inner kind
    c = 0;
    for (int f = 0; f < 8; f++)
      for (int k = 0; k < KINDS; k++) begin
        void'(send(c % port_count, k, short_lens[c % 11], f + 1, c % 19));
        c++;
      end
    // option lengths at two alignments under both Geneve forms
    for (int s = 0; s < 19; s++) begin
      void'(send(s % port_count, s % KINDS, 64, 4, s));
      void'(send((s + 3) % port_count, (s + 5) % KINDS, 129, 2, s));
      void'(send((s + 5) % port_count, (s + 7) % KINDS, 33, 8, s));
    end
    // long frames
    void'(send(0, 0, 9000, 4, 16));
    void'(send(1, 8, 16265, 2, 5));
    void'(send(2, 12, 16265, 7, 0));
    void'(send(3, 14, 9000, 1, 0));
    for (int f = 0; f < 8; f++) void'(send(f, f, 1518, f + 1, (12 + f) % 19));
    // high template indices
    for (p = 0; p < port_count; p++) begin
      void'(send(p, p, 200, 255, 18));
      void'(send(p, p + 8, 61, 128, 3));
    end
    // a 64-byte frame under 118 header bytes, then frames six cycles apart
    for (p = 0; p < port_count; p++) begin
      void'(send(p, 0, 64, 8, 16));
      void'(send(p, 1, 64, 8, 16));
      void'(send(p, 9, 60, 1, 0));
      void'(send(p, 3, 64, 4, 17));
      void'(send(p, 12, 1, 1, 0));
      void'(send(p, 2, 64, 255, 18));
      void'(send(p, 13, 32, 6, 0));
      void'(send(p, 8, 64, 8, 16));
      void'(send(p, 4, 128, 3, 0));
    end
    wait_quiet(30000);
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int p, k, d, len, tunnel, optset, pick;
    watchdog_cycles = 60000;
    write_template(8'hff, 1, make_template(0, 1, 0, rand64()));
    write_template(8'hff, 2, make_template(0, 0, 1, rand64()));
    write_template(8'hff, 3, make_template(1, 1, 1, rand64()));
    write_template(8'hff, 4, make_template(1, 0, 0, rand64()));
    write_optset(8'hff, 0, rand512(), 16);
    write_optset(8'hff, 1, rand512(), 5);
    write_optset(8'hff, 2, rand512(), 0);
    write_optset(8'hff, 3, rand512(), 9);
    commit_finish();

    // one out_ready-low cycle k cycles after frame A's start beat, then frame B
    for (int round = 0; round < 2; round++) begin
      for (p = 0; p < port_count; p++) begin
        k = 1 + p + 8 * round;
        d = send(p, p, 128, 1, 0);
        offer_probe[d] = k;
        offer_idle[d] = 4;
        void'(send(p, p + 1, 128, 1, 0));
        void'(send(p, p + 2, 64, 3, 0));
        void'(send(p, p + 3, 64, 2, 0));
      end
      wait_quiet(2000);
    end
    if (probe_b_checked == 0) fail("bench: the gap case with out_ready low at A+5 did not run");

    // short frames under long headers with stalls
    for (p = 0; p < port_count; p++) begin
      stall_mode[p] = 2;
      stall_permille[p] = 60 + 20 * p;
      stall_burst_max[p] = 1 + 2 * p;
      for (int i = 0; i < 6; i++) begin
        void'(send(p, i, 64, 3, 0));
        void'(send(p, i + 6, random_range(1, 64), 2, 0));
      end
    end
    wait_quiet(4000);

    // random stalls, with port 3 held for 300 cycles
    for (p = 0; p < port_count; p++) begin
      stall_mode[p] = (p % 2 == 0) ? 1 : 2;
      stall_permille[p] = random_range(50, 400);
      stall_burst_max[p] = random_range(1, 24);
    end
    stall_from[3] = clk_cycle + 150;
    stall_until[3] = clk_cycle + 450;
    for (p = 0; p < port_count; p++)
      for (int i = 0; i < 36; i++) begin
        pick = random_range(0, 9);
        len = (pick < 6) ? random_range(1, 200) : (pick < 9) ? random_range(200, 1518) : 64;
        tunnel = random_range(1, 4);
        optset = random_range(0, 3);
        d = send(p, random_range(0, KINDS - 1), len, tunnel, optset);
        if (random_range(0, 3) == 0) offer_idle[d] = random_range(1, 12);
      end
    wait_quiet(20000);
    for (p = 0; p < port_count; p++) stall_mode[p] = 0;
  endtask

  // CONFIGURATION
  task automatic test_config();
    logic [511:0] ta, tb, tc;
    longint s, t0, held_until;
    int d;
    watchdog_cycles = 60000;
    write_template(8'hff, 1, make_template(0, 1, 1, rand64()));
    write_template(8'hff, 2, make_template(1, 0, 0, rand64()));
    write_optset(8'hff, 2, rand512(), 3);
    commit_finish();
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 70; i++) begin
        d = send(p, random_range(0, KINDS - 1), random_range(40, 500), random_range(1, 2), 2);
        if (random_range(0, 4) == 0) offer_idle[d] = random_range(1, 20);
      end

    // register map
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'h4245_4e43, '1, "ID after a write");
    reg_write(REG_PARAMS, 32'h0);
    reg_expect(REG_PARAMS, 32'(delay_depth) | 32'h80 | (32'(NODE_ID) << 8), 32'h3fff, "PARAMS after a write");
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, 32'h0, 32'hffff_ffff, "STATUS after a write");
    for (int k = 0; k < word_count; k++) begin
      reg_write(REG_STAGE + 16'(k), 32'h5a00_0000 + 32'(k * 32'h0011_0101));
      stage_shadow[k] = 32'h5a00_0000 + 32'(k * 32'h0011_0101);
      stage_known[k] = 1'b1;
    end
    for (int k = 0; k < word_count; k++) reg_expect(REG_STAGE + 16'(k), stage_shadow[k], '1, "STAGE read back");
    reg_expect(REG_CLEAR, 32'h0, '1, "STATUS_CLEAR");
    reg_expect(REG_COMMIT, 32'h0, '1, "COMMIT");
    reg_expect(REG_SNAPSHOT, 32'h0, '1, "SNAPSHOT");
    reg_expect(16'h0004, 32'h0, '1, "unmapped 0004");
    reg_expect(16'h0007, 32'h0, '1, "unmapped 0007");
    reg_expect(16'h0012, 32'h0, '1, "unmapped 0012");
    reg_expect(16'h00ff, 32'h0, '1, "unmapped 00ff");
    reg_expect(16'h0140, 32'h0, '1, "unmapped 0140");
    reg_expect(16'h8101, 32'h0, '1, "unmapped 8101");
    reg_write(16'h0020, 32'hdead_beef);
    // messages for other nodes, responses and other operations pass unchanged
    s = ring_post(2'd2, REG_ID, 32'h1111_2222, 0, 2);
    s = ring_post(2'd1, REG_COMMIT, 32'h00ff_0005, 0, 0);
    s = ring_post(2'd3, REG_ID, 32'h3333_4444, 0, NODE_ID);
    s = ring_post(2'd0, REG_COMMIT, 32'h00ff_0006, 0, NODE_ID);
    s = ring_post(2'd1, REG_SNAPSHOT, 32'h0, 0, 63);
    ring_wait(s);
    reg_expect(REG_STATUS, 32'h0, 32'h3f, "STATUS after foreign messages");

    snapshot_check("during traffic");

    // counter reads while a snapshot is pending
    for (int i = 0; i < 20; i++) begin
      void'(send(2, i, 400, 1, 2));
      void'(send(5, i, 400, 2, 2));
    end
    snapshot_reads(8 * 2 + 2);
    snapshot_reads(8 * 5 + 6);

    // per-port tables: one index, two contents
    ta = make_template(0, 0, 0, rand64());
    tb = make_template(1, 1, 0, rand64());
    write_template(8'h0f, 10, ta);
    write_template(8'hf0, 10, tb);
    write_optset(8'hff, 5, rand512(), 12);
    commit(8'h3c, 3, 6, 256'd2);
    commit(8'hc3, 3, 6, 256'd7);
    commit(8'hff, 2, 6, rand256());
    commit_finish();
    for (int p = 0; p < port_count; p++) begin
      void'(send(p, p, 100, 10, 2));
      void'(send(p, p + 1, 333, 10, 6));
      void'(send(p, p + 2, 90, 2, 5));
      void'(send(p, p + 3, 70, 2, 6));
    end
    snapshot_check("after table writes");

    // port 3 held by its MAC while commits go to it and to other ports
    held_until = clk_cycle + 2200;
    stall_from[3] = clk_cycle;
    stall_until[3] = held_until;
    wait_cycles(60);
    t0 = clk_cycle;
    write_template(8'h08, 11, make_template(1, 1, 1, rand64()));
    write_template(8'hff, 12, make_template(0, 1, 0, rand64()));
    commit(8'h0c, 3, 6, 256'd4);
    commit(8'h0c, 2, 6, rand256());
    commit_finish();
    $display("five commits naming the held port 3 took %0d cycles", clk_cycle - t0);
    if (clk_cycle >= held_until) fail("commits to a port held by its MAC did not complete while it was held");
    snapshot_check("port 3 held");
    for (int p = 0; p < port_count; p++) begin
      void'(send(p, p + 4, 150, 12, 0));
      void'(send(p, p + 5, 77, 2, 6));
    end
    void'(send(3, 6, 150, 11, 6));
    void'(send(3, 7, 64, 11, 5));
    while (clk_cycle < held_until - 500) begin
      for (int p = 0; p < port_count; p++)
        if (p != 3)
          for (int i = 0; i < 6; i++) void'(send(p, i, random_range(60, 400), random_range(1, 2), 2));
      wait_cycles(20);
      snapshot_check("port 3 held, others moving");
      wait_cycles(100);
    end
    wait_quiet(20000);
    snapshot_check("after traffic");

    // lookups and commits while test_mode is high
    tc = make_template(1, 1, 1, rand64());
    write_template(8'hff, 13, tc);
    write_optset(8'hff, 9, rand512(), 16);
    commit_finish();
    wait_quiet(4000);
    test_mode = 1'b1;
    wait_cycles(4);
    for (int p = 0; p < port_count; p++) begin
      void'(send(p, p, 64, 13, 9));
      void'(send(p, p + 1, 300, 13, 9));
      void'(send(p, p + 2, 40, 2, 9));
    end
    wait_quiet(4000);
    commit(8'hff, 0, 13, rand256());
    commit(8'hff, 1, 13, rand256());
    commit(8'hff, 2, 9 | 64, rand256());
    commit_finish();
    test_mode = 1'b0;
    wait_cycles(4);
    $display("%0d frames looked up in test mode carried no table bytes", blind_frames);
    if (blind_frames != 3 * port_count) fail($sformatf("bench: %0d frames checked in test mode", blind_frames));
    for (int p = 0; p < port_count; p++) begin
      void'(send(p, p + 3, 64, 13, 9));
      void'(send(p, p + 4, 250, 13, 9));
    end
    wait_quiet(4000);
  endtask

  // COLLISIONS
  task automatic test_collide();
    logic [511:0] a, b, g, c0, d0, e0;
    logic [255:0] e1, e2, c1;
    logic [31:0] data, old_value, new_value;
    longint s1, s2, lo, hi;
    watchdog_cycles = 60000;
    a = make_template(0, 1, 1, rand64());
    g = make_template(1, 0, 1, rand64());
    c0 = make_template(0, 0, 0, rand64());
    d0 = make_template(0, 0, 1, rand64());
    e0 = make_template(0, 1, 0, rand64());
    write_template(8'hff, 20, a);
    write_template(8'hff, 21, g);
    write_template(8'hff, 22, c0);
    write_template(8'hff, 23, d0);
    write_template(8'hff, 24, e0);
    write_optset(8'hff, 7, rand512(), 4);
    commit_finish();

    // half-writes while frames look the entry up every six cycles
    b = make_template(0, 1, 1, rand64());
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 60; i++) void'(send(p, i % KINDS, 64, 20, 0));
    wait_cycles(40);
    commit(8'hff, 0, 20, b[255:0]);
    commit_finish();
    wait_cycles(60);
    commit(8'hff, 1, 20, b[511:256]);
    commit_finish();
    wait_quiet(4000);

    // option set data and its length
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 50; i++) void'(send(p, i % KINDS, 64, 21, 7));
    wait_cycles(40);
    commit(8'hff, 2, 7, rand256());
    commit_finish();
    wait_cycles(60);
    commit(8'hff, 3, 7, 256'd6);
    commit_finish();
    wait_cycles(40);
    commit(8'hff, 3, 7, 256'd25);
    commit_finish();
    wait_quiet(4000);

    // a commit while one is pending is dropped
    c1 = rand256();
    stage_write(c1, 8);
    commit_finish();
    s1 = ring_post(2'd1, REG_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'd22}, 0);
    s2 = ring_post(2'd1, REG_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'd23}, 0);
    ring_wait(s2);
    for (int p = 0; p < port_count; p++) shadow_push(p, part_of(0, 22), c1, message_clk_cycle[s1 % MESSAGES] - 2);
    pending_on = 1'b1;
    pending_mask = 8'hff;
    pending_part = part_of(0, 22);
    commit_finish();
    reg_expect(REG_STATUS, 32'h08, 32'h3f, "commit_dropped after a second commit");
    reg_expect(REG_STATUS, 32'h08, 32'h3f, "commit_dropped stays set");
    // only a write to this node clears: a read, a write to another node and
    // the other two ops at the CLEAR address, each with every bit set, keep it
    s1 = ring_post(2'd2, REG_CLEAR, 32'h3f, 0);
    s1 = ring_post(2'd1, REG_CLEAR, 32'h3f, 0, (NODE_ID + 1) % 64);
    s1 = ring_post(2'd3, REG_CLEAR, 32'h3f, 0);
    s2 = ring_post(2'd0, REG_CLEAR, 32'h3f, 0);
    ring_wait(s2);
    reg_expect(REG_STATUS, 32'h08, 32'h3f, "commit_dropped kept by messages other than a write to this node");
    reg_write(REG_CLEAR, 32'h37);
    reg_expect(REG_STATUS, 32'h08, 32'h3f, "commit_dropped kept by a clear of other bits");
    reg_write(REG_CLEAR, 32'h08);
    reg_expect(REG_STATUS, 32'h00, 32'h3f, "commit_dropped cleared");
    for (int p = 0; p < port_count; p++) begin
      void'(send(p, p, 100, 22, 0));
      void'(send(p, p + 1, 100, 23, 0));
    end

    // staging words rewritten while a commit is pending
    e1 = rand256();
    e2 = rand256();
    commit(8'hff, 0, 24, e1);
    stage_write(e2, 8);
    commit_finish();
    for (int p = 0; p < port_count; p++) void'(send(p, p + 2, 150, 24, 0));
    wait_cycles(30);
    commit(8'hff, 0, 24, e2);
    commit_finish();
    for (int p = 0; p < port_count; p++) void'(send(p, p + 3, 150, 24, 0));

    // a second snapshot request is dropped, and a counter read meanwhile gives 0
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 20; i++) void'(send(p, i % KINDS, random_range(60, 300), 22, 0));
    snapshot_check("before the double request");
    reg_read(REG_COUNTER + 16'd0, old_value);
    wait_cycles(50);
    s1 = ring_post(2'd1, REG_SNAPSHOT, 32'h0, 0);
    s2 = ring_post(2'd1, REG_SNAPSHOT, 32'h0, 0);
    lo = ring_post(2'd2, REG_COUNTER + 16'd0, 32'h0, 0);
    ring_wait(lo);
    data = message_reply[lo % MESSAGES][31:0];
    wait_status_low(1, hi);
    reg_expect(REG_STATUS, 32'h10, 32'h3f, "snapshot_dropped after a second request");
    reg_write(REG_CLEAR, 32'h10);
    reg_expect(REG_STATUS, 32'h00, 32'h3f, "snapshot_dropped cleared");
    reg_read(REG_COUNTER + 16'd0, new_value);
    if (data !== 32'd0)
      fail($sformatf("counter read while a snapshot was pending gave %0d, expected 0 (old %0d, new %0d)", data, old_value, new_value));
    snapshot_check("after the double request");

    // a commit with port mask 0 completes and writes nothing
    commit(8'h00, 0, 20, rand256());
    commit_finish();
    for (int p = 0; p < port_count; p++) void'(send(p, p + 4, 80, 20, 0));
    wait_quiet(4000);
  endtask

  // MALFORMED INPUT
  task automatic test_malformed();
    int d;
    watchdog_cycles = 60000;
    write_template(8'hff, 1, make_template(0, 0, 0, rand64()));
    write_template(8'hff, 2, make_template(1, 1, 1, rand64()));
    write_template(8'hff, 3, make_template(0, 1, 1, rand64()));
    write_optset(8'hff, 1, rand512(), 16);
    commit_finish();
    for (int p = 0; p < port_count; p++) begin
      int tunnel, optset;
      tunnel = (p == 7) ? 2 : 1 + (p % 3);
      optset = 1;
      // gap inside a frame
      d = send(p, 0, 200, tunnel, optset);
      offer_gap_beat[d] = 3;
      offer_gap_cycles[d] = 2;
      void'(send(p, 1, 100, tunnel, optset));
      d = send(p, 8, 100, tunnel, optset);
      offer_gap_beat[d] = 1;
      offer_gap_cycles[d] = 1;
      void'(send(p, 2, 64, tunnel, optset));
      // end beat early
      d = send(p, 3, 300, tunnel, optset);
      offer_beats[d] = 5;
      d = send(p, 9, 100, tunnel, optset);
      offer_beats[d] = 1;
      void'(send(p, 4, 129, tunnel, optset));
      // end beat late, inside and beyond the window
      d = send(p, 5, 100, tunnel, optset);
      offer_beats[d] = 6;
      void'(send(p, 6, 64, tunnel, optset));
      d = send(p, 7, 64, tunnel, optset);
      offer_beats[d] = 14;
      void'(send(p, 10, 64, tunnel, optset));
      // start beats in the last two slots of a six-slot window, before a late end beat
      d = send(p, 5, 64, tunnel, optset);
      offer_beats[d] = 6;
      offer_second_start[d] = 4;
      void'(send(p, 6, 64, tunnel, optset));
      d = send(p, 7, 64, tunnel, optset);
      offer_beats[d] = 6;
      offer_second_start[d] = 5;
      void'(send(p, 11, 64, tunnel, optset));
      // in_len 0 and above 16265
      d = send(p, 11, 0, tunnel, optset);
      d = send(p, 12, 0, tunnel, optset);
      offer_beats[d] = 3;
      void'(send(p, 13, 90, tunnel, optset));
      d = send(p, 14, 16383, tunnel, optset);
      offer_beats[d] = 2;
      void'(send(p, 15, 65, tunnel, optset));
      if (p < 2) begin
        d = send(p, 16, 16266 + p * 100, tunnel, optset);
        void'(send(p, 17, 140, tunnel, optset));
      end
      // start beat inside the window
      d = send(p, 18, 128, tunnel, optset);
      offer_second_start[d] = 2;
      d = send(p, 19, 256, tunnel, optset);
      offer_second_start[d] = 1;
      void'(send(p, 0, 70, tunnel, optset));
      // beats outside any frame
      d = send(p, 1, 96, tunnel, optset);
      offer_orphan[d] = 1'b1;
      d = send(p, 2, 20, tunnel, optset);
      offer_orphan[d] = 1'b1;
      d = send(p, 3, 150, tunnel, optset);
      offer_idle[d] = 3;
      // runts
      void'(send(p, 0, 1, tunnel, optset));
      void'(send(p, 1, 14, tunnel, optset));
      void'(send(p, 2, 20, tunnel, optset));
      void'(send(p, 8, 33, tunnel, optset));
      void'(send(p, 12, 59, tunnel, optset));
      void'(send(p, 14, 42, tunnel, optset));
      void'(send(p, 4, 300, tunnel, optset));
    end
    wait_quiet(20000);
    for (int p = 0; p < port_count; p++)
      if (frames_dropped[p] != ((p < 2) ? 4 : 3))
        fail($sformatf("port %0d: %0d frames dropped, expected %0d", p, frames_dropped[p], (p < 2) ? 4 : 3));
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [511:0] t5, t6;
    logic [255:0] v2;
    longint e4;
    int first [PORTS];
    watchdog_cycles = 60000;
    write_template(8'hff, 1, make_template(0, 1, 1, rand64()));
    write_template(8'hff, 2, make_template(1, 1, 0, rand64()));
    t5 = make_template(0, 0, 1, rand64());
    t6 = make_template(1, 0, 1, rand64());
    write_template(8'hff, 5, t5);
    write_template(8'hff, 6, t6);
    write_optset(8'hff, 1, rand512(), 16);
    commit_finish();
    auto_ntunnels = 2;
    auto_tunnels[0] = 1;
    auto_tunnels[1] = 2;
    auto_maxlen = 400;
    auto_optset = 1;
    all_auto(1'b1);
    wait_cycles(300);
    snapshot_check("before core reset");

    // ports 6 and 7 are stalled by their MAC when the reset arrives
    for (int p = 6; p < 8; p++) begin
      stall_from[p] = clk_cycle + 1;
      stall_until[p] = clk_cycle + 90;
    end
    wait_cycles(30);
    v2 = rand256();
    fork
      core_reset_pulse(450);
      begin
        wait (core_e0 < 0 && core_f0 > 0 && clk_cycle > core_f0 + 2);
        all_auto(1'b0);
        drop_unstarted();
        for (int p = 4; p < port_count; p++) first[p] = send(p, p, 200, 1, 0);
        repeat (6) @(posedge ring_clk);
        reg_expect(REG_STATUS, 32'h04, 32'h3f, "core_reset during core reset");
        stage_write(v2, 8);
        stage_readback(v2, "STAGE written during core reset");
        commit_refused(6);
        reg_expect(REG_STATUS, 32'h24, 32'h3f, "refused commit during core reset");
        reg_write(REG_SNAPSHOT, 32'h1);
        reg_expect(REG_STATUS, 32'h24, 32'h3f, "refused snapshot during core reset");
        reg_write(REG_CLEAR, 32'h20);
        reg_expect(REG_STATUS, 32'h04, 32'h3f, "refused cleared during core reset");
        reg_write(REG_SNAPSHOT, 32'h1);
        reg_expect(REG_STATUS, 32'h24, 32'h3f, "refused snapshot during core reset");
        if (core_e0 >= 0) fail("bench: ring checks ran past the core reset");
      end
    join
    while (core_e0 < 0) @(posedge clk);
    e4 = core_e0 + 4;
    for (int p = 0; p < 4; p++) begin
      first[p] = send(p, p, 200, 2, 1);
      offer_earliest[first[p]] = e4;
    end
    wait_quiet(3000);
    for (int p = 0; p < port_count; p++) begin
      if (!offer_sent[first[p]] || offer_taken[first[p]] != e4)
        fail($sformatf("port %0d: first start beat after the core reset taken at %0d, expected %0d (e0 %0d)", p, offer_taken[first[p]], e4, core_e0));
    end
    $display("core reset f0 %0d e0 %0d: first start beats taken at %0d on every port", core_f0, core_e0, e4);
    wait_core_ready();
    reg_expect(REG_STATUS, 32'h20, 32'h3f, "refused kept after core reset");
    reg_write(REG_CLEAR, 32'h20);
    reg_expect(REG_STATUS, 32'h00, 32'h3f, "STATUS after clear");
    stage_readback(v2, "STAGE kept through core reset");
    snapshot_check("after core reset");

    // tables kept, refused commit not carried out, next commit works
    for (int p = 0; p < port_count; p++) begin
      void'(send(p, p, 90, 5, 0));
      void'(send(p, p + 1, 90, 6, 1));
    end
    wait_quiet(2000);
    commit(8'hff, 0, 5, v2);
    commit_finish();
    for (int p = 0; p < port_count; p++) void'(send(p, p + 2, 90, 5, 0));
    all_auto(1'b1);
    wait_cycles(200);
    all_auto(1'b0);
    wait_quiet(3000);
    core_reset_requests();
    snapshot_check("end of run");
  endtask

  // A commit of the staging words to template index half 0, expected to be refused.
  task automatic commit_refused(input int index);
    reg_write(REG_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'(index)});
  endtask

  // REQUESTS AND COUNTER READS ACROSS A CORE RESET
  localparam int TEMPLATE_MET = 9;                      // template under the commit that meets a core reset

  logic probe_on;
  logic [95:0] probe_old;
  logic [95:0] probe_new;
  logic [2:0] probe_kinds [PORTS];                      // MACs seen on TEMPLATE_MET: bit 0 old, 1 new, 2 neither

  always @(negedge clk) begin
    logic [95:0] mac;
    if (probe_on)
      for (int p = 0; p < port_count; p++)
        if (out_valid[p] && out_ready[p] && out_start[p] && out_tunnel[8*p +: 8] == 8'(TEMPLATE_MET)) begin
          mac = out_data[256*p +: 96];
          probe_kinds[p] = probe_kinds[p] | ((mac == probe_old) ? 3'b001 : (mac == probe_new) ? 3'b010 : 3'b100);
        end
  end

  function automatic real ring_edge_ns(input longint k);
    return 1.37 + real'(k - 1) * 5.0;
  endfunction

  longint core_fall_edge;                               // first ring edge that samples rst_n low

  // rst_n falls at at_ns and is released as core_reset_pulse releases it, at least 32 clk cycles later.
  // A fall on a clk edge would race the bench's own sampling of rst_n, so it is moved 0.1 ns.
  task automatic core_reset_at(input real at_ns);
    real phase;
    phase = at_ns - period_ns * $floor(at_ns / period_ns);
    if (phase < 0.05 || phase > period_ns - 0.05) at_ns = at_ns + 0.1;
    #(at_ns - $realtime);
    rst_n = 1'b0;
    core_fall_edge = ring_cycle + 1;
    repeat (33) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  // A commit of template half 0 or a snapshot sampled at ring edge E, with rst_n falling lead ns before E
  // (after E for a negative lead), and STATUS read in every ring slot after it.
  task automatic request_meets_reset(input bit snapshot, input real lead);
    logic [511:0] fresh;
    logic [31:0] value, pending, expect_value;
    longint first, request, seen_at, fell_at;
    int last [PORTS];
    bit fell, seen;
    logic [7:0] written;
    string what, problem, trace;
    what = $sformatf("%0s with rst_n falling %0.1f ns %0s its ring edge", snapshot ? "snapshot" : "commit", (lead < 0.0) ? -lead : lead,
                     (lead < 0.0) ? "after" : "before");
    pending = snapshot ? 32'h02 : 32'h01;

    // no request pending, sticky bits clear
    if (snapshot) snapshot_check("before a snapshot meets a core reset");
    commit_finish();
    wait_status_low(1, seen_at);
    reg_write(REG_CLEAR, 32'h38);
    reg_expect(REG_STATUS, 32'h00, 32'h3f, "STATUS before a request meets a core reset");
    if (!snapshot) begin
      fresh = make_template(0, 1, 1, rand64());
      stage_write(fresh[255:0], 8);
      probe_new = fresh[95:0];
    end

    // request, STATUS reads and reset
    first = ring_cycle + 4;
    request = ring_post(2'd1, snapshot ? REG_SNAPSHOT : REG_COMMIT, snapshot ? 32'h0 : {8'd0, 8'hff, 6'd0, 2'd0, 8'(TEMPLATE_MET)}, first);
    for (int i = 0; i < WATCH; i++) watch_message[i] = ring_post(2'd2, REG_STATUS, 32'h0, first + 1 + i);
    fork
      core_reset_at(ring_edge_ns(first + 1) - lead);
      begin
        while (!message_sent[request % MESSAGES]) @(posedge ring_clk);
        if (!snapshot)
          for (int p = 0; p < port_count; p++) shadow_push(p, part_of(0, TEMPLATE_MET), fresh[255:0], message_clk_cycle[request % MESSAGES] - 2);
        ring_wait(watch_message[WATCH - 1]);
      end
    join
    if (message_ring_cycle[request % MESSAGES] != first) fail("bench: request not sent in its planned ring cycle");

    // Each read shows the request pending, or done (fell), until core_reset is seen. From then on refused
    // stands unless the request was seen done first; the first read with core_reset may still show it pending.
    fell = 1'b0;
    seen = 1'b0;
    fell_at = -1;
    problem = "";
    trace = "";
    for (int i = 0; i < WATCH; i++) begin
      value = watch_reply(i) & 32'h3f;
      trace = {trace, $sformatf(" %02x", value)};
      if (problem != "") continue;
      if (!seen && !value[2]) begin
        if (value == 32'h00 && !fell) begin
          fell = 1'b1;
          fell_at = message_reply_cycle[watch_message[i] % MESSAGES];
        end else if (value != (fell ? 32'h00 : pending)) begin
          problem = $sformatf("slot %0d reads %02x before core_reset", i + 1, value);
        end
      end else if (!seen) begin
        seen = 1'b1;
        if (fell ? value != 32'h04 : !(value == 32'h24 || value == (32'h04 | pending) || value == (32'h24 | pending)))
          problem = $sformatf("slot %0d reads %02x as core_reset is first seen", i + 1, value);
      end else begin
        expect_value = (fell ? 32'h00 : 32'h20) | (value[2] ? 32'h04 : 32'h00);
        if (value != expect_value) problem = $sformatf("slot %0d reads %02x, expected %02x", i + 1, value, expect_value);
      end
    end
    if (problem != "") fail($sformatf("%s: STATUS %s (slots after the request%s)", what, problem, trace));
    if (!seen) fail($sformatf("bench: %s: core_reset not seen in %0d ring slots", what, WATCH));
    if (!snapshot && fell)
      for (int p = 0; p < port_count; p++) table_done[p][part_of(0, TEMPLATE_MET)][table_versions[p][part_of(0, TEMPLATE_MET)] - 1] = fell_at;

    // status after the reset
    while (core_e0 < 0 || clk_cycle < core_e0 + 5) @(posedge clk);
    wait_status_low(2, seen_at);
    reg_expect(REG_STATUS, fell ? 32'h00 : 32'h20, 32'h3f, $sformatf("%s, after the reset", what));
    reg_write(REG_CLEAR, 32'h20);

    // snapshot words cleared by the reset
    if (snapshot) begin
      for (int k = 0; k < 4; k++) reg_expect(REG_COUNTER + 16'(18 * k), 32'h0, '1, $sformatf("%s, counter word after the reset", what));
      $display("%s: STATUS%s", what, trace);
      return;
    end

    // each port holds the old or the new half
    for (int p = 0; p < port_count; p++) probe_kinds[p] = 3'b000;
    probe_on = 1'b1;
    for (int p = 0; p < port_count; p++) begin
      void'(send(p, p, 100, TEMPLATE_MET, 1));
      last[p] = send(p, p + 8, 70, TEMPLATE_MET, 1);
    end
    for (int p = 0; p < port_count; p++) wait_sent(last[p], 2000);
    wait_cycles(latency + 8);
    probe_on = 1'b0;
    written = '0;
    for (int p = 0; p < port_count; p++) begin
      written[p] = probe_kinds[p] == 3'b010;
      if (probe_kinds[p] != 3'b001 && probe_kinds[p] != 3'b010)
        fail($sformatf("%s: port %0d shows template %0d with MACs of kinds %03b (bit 0 old, 1 new, 2 neither)", what, p, TEMPLATE_MET, probe_kinds[p]));
      if (fell && !written[p]) fail($sformatf("%s: commit seen done before the reset, but port %0d kept the old half", what, p));
    end
    $display("%s: STATUS%s, half 0 written on ports %08b", what, trace, written);

    // the repeated commit uses the kept staging words
    commit(8'hff, 0, TEMPLATE_MET, fresh[255:0]);
    commit_finish();
    for (int p = 0; p < port_count; p++) void'(send(p, p + 4, 90, TEMPLATE_MET, 1));
    probe_old = fresh[95:0];
  endtask

  // Counter reads between STATUS reads across a core reset with no request pending, rst_n falling lead ns
  // before the ring edge that samples STATUS in slot 6.
  task automatic counters_meet_reset(input int word, input real lead);
    logic [31:0] old_word;
    longint first, seen_at;
    string what;
    what = $sformatf("of word %0d across a core reset %0.1f ns before a ring edge", word, lead);
    snapshot_check("before counter reads across a core reset");
    reg_write(REG_CLEAR, 32'h38);
    wait_cycles(60);
    reg_read(REG_COUNTER + 16'(word), old_word);
    if (old_word == 32'd0) fail($sformatf("bench: counter word %0d reads 0 before the reset", word));
    first = ring_cycle + 4;
    for (int i = 0; i < WATCH; i++)
      watch_message[i] = ring_post(2'd2, (i % 2 == 1) ? REG_COUNTER + 16'(word) : REG_STATUS, 32'h0, first + i);
    fork
      core_reset_at(ring_edge_ns(first + 7) - lead);
      ring_wait(watch_message[WATCH - 1]);
    join
    counter_reads_check(old_word, 1'b0, what);

    // rst_n is first sampled low at core_fall_edge, so a read sampled at that edge or earlier still gets the old snapshot.
    for (int i = 1; i < WATCH && first + 1 + i <= core_fall_edge; i += 2)
      if (watch_reply(i) != old_word)
        fail($sformatf("counter reads %s: slot %0d, sampled at ring edge %0d with rst_n first sampled low at %0d, reads %08x, expected %08x",
                       what, i, first + 1 + i, core_fall_edge, watch_reply(i), old_word));
    while (core_e0 < 0 || clk_cycle < core_e0 + 5) @(posedge clk);
    wait_status_low(2, seen_at);
    reg_expect(REG_STATUS, 32'h00, 32'h3f, "STATUS after a core reset with no request");
    reg_expect(REG_COUNTER + 16'(word), 32'h0, '1, "counter word after a core reset");
  endtask

  // Commits and snapshots sampled in the first two ring cycles after rst_n falls, or shortly before it.
  task automatic core_reset_requests();
    real commit_leads [11];
    real snapshot_leads [7];
    logic [511:0] t9;
    commit_leads = '{0.6, 1.7, 2.9, 4.1, 4.9, 6.3, 8.8, -0.9, -2.7, -4.6, -7.9};
    snapshot_leads = '{0.6, 2.6, 4.4, 7.0, -1.1, -3.6, -6.4};
    t9 = make_template(0, 1, 1, rand64());
    write_template(8'hff, TEMPLATE_MET, t9);
    commit_finish();
    probe_old = t9[95:0];
    auto_ntunnels = 3;
    auto_tunnels[2] = TEMPLATE_MET;
    all_auto(1'b1);
    for (int i = 0; i < 6; i++) counters_meet_reset(8 * i + 2 * (i % 4), 0.7 + 1.7 * real'(i));
    for (int i = 0; i < 11; i++) request_meets_reset(1'b0, commit_leads[i]);
    for (int i = 0; i < 7; i++) request_meets_reset(1'b1, snapshot_leads[i]);
    all_auto(1'b0);
    wait_quiet(3000);
  endtask

  // RING RESET
  task automatic test_reset_ring();
    logic [31:0] expect_stage [8];
    longint first_cycle, f0, e0, s;
    longint seqs [32];
    logic [511:0] t7;
    watchdog_cycles = 60000;
    write_template(8'hff, 1, make_template(0, 1, 1, rand64()));
    write_template(8'hff, 2, make_template(1, 0, 0, rand64()));
    t7 = make_template(1, 1, 1, rand64());
    write_template(8'hff, 7, t7);
    write_optset(8'hff, 1, rand512(), 7);
    commit_finish();
    auto_ntunnels = 3;
    auto_tunnels[0] = 1;
    auto_tunnels[1] = 2;
    auto_tunnels[2] = 7;
    auto_maxlen = 500;
    auto_optset = 1;
    all_auto(1'b1);
    wait_cycles(100);

    // sticky and pending state before the reset
    stage_write(rand256(), 8);
    s = ring_post(2'd1, REG_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'd9}, 0);
    s = ring_post(2'd1, REG_COMMIT, {8'd0, 8'hff, 6'd0, 2'd1, 8'd9}, 0);
    ring_wait(s);
    wait_status_low(0, s);
    s = ring_post(2'd1, REG_SNAPSHOT, 32'h0, 0);
    s = ring_post(2'd1, REG_SNAPSHOT, 32'h0, 0);
    ring_wait(s);
    wait_status_low(1, s);
    reg_expect(REG_STATUS, 32'h18, 32'h3f, "sticky bits before the ring reset");
    stage_write(rand256(), 8);

    // a message in every ring cycle around the reset
    first_cycle = ring_cycle + 6;
    f0 = first_cycle + 4;
    e0 = f0 + 8;
    for (int i = 0; i < 24; i++) begin
      if (first_cycle + i == e0 + 1 || (i % 3) != 0)
        seqs[i] = ring_post(2'd1, REG_STAGE + 16'((first_cycle + i) % 8), {16'hc0de, 16'(first_cycle + i)}, first_cycle + i);
      else
        seqs[i] = ring_post(2'd2, REG_ID, 32'h0, first_cycle + i);
    end
    while (ring_cycle < first_cycle + 3) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b1;
    ring_wait(seqs[23]);
    if (ring_f0 != f0 || ring_e0 != e0) fail($sformatf("bench: ring reset at f0 %0d e0 %0d, planned %0d %0d", ring_f0, ring_e0, f0, e0));
    for (int k = 0; k < 8; k++) expect_stage[k] = '0;
    for (int i = 0; i < 24; i++) begin
      s = seqs[i];
      if (message_ring_cycle[s % MESSAGES] + 1 >= e0 + 2 && message_lost[s % MESSAGES])
        fail($sformatf("ring: message sampled at e%0d after the ring reset was not handled", message_ring_cycle[s % MESSAGES] + 1 - e0));
      if (message_ring_cycle[s % MESSAGES] + 1 >= e0 + 2 && message[s % MESSAGES][63:62] == 2'd1)
        expect_stage[message[s % MESSAGES][34:32]] = message[s % MESSAGES][31:0];
      if (message_ring_cycle[s % MESSAGES] + 1 >= e0 + 2 && message[s % MESSAGES][63:62] == 2'd2 && message_reply[s % MESSAGES][31:0] != 32'h4245_4e43)
        fail("ring: ID read after the ring reset answered wrongly");
      if (message_ring_cycle[s % MESSAGES] + 1 >= f0 + 1 && message_ring_cycle[s % MESSAGES] + 1 <= e0 + 1 && !message_lost[s % MESSAGES])
        fail($sformatf("ring: message sampled at ring edge %0d inside the reset was handled", message_ring_cycle[s % MESSAGES] + 1));
    end
    $display("ring reset f0 %0d e0 %0d: %0d messages dropped", ring_f0, ring_e0, ring_lost_count);
    for (int k = 0; k < word_count; k++) begin
      reg_expect(REG_STAGE + 16'(k), expect_stage[k], '1, "STAGE after ring reset");
      stage_shadow[k] = expect_stage[k];
      stage_known[k] = 1'b1;
    end
    reg_expect(REG_STATUS, 32'h00, 32'h3f, "STATUS cleared by ring reset");
    pending_on = 1'b0;

    // the next commit works, and the snapshot was not disturbed
    commit(8'hff, 0, 7, rand256());
    commit_finish();
    all_auto(1'b0);
    wait_quiet(3000);
    for (int p = 0; p < port_count; p++) void'(send(p, p, 120, 7, 1));
    wait_quiet(3000);
    snapshot_check("after ring reset");
  endtask

  // BOTH RESETS
  localparam int TEMPLATE_SWEPT = 30;                   // template under the interrupted commit
  localparam int TEMPLATE_SENTRY = 31;

  task automatic drop_unstarted();
    for (int p = 0; p < port_count; p++)
      if (driver_offer[p] >= 0 && driver_beat[p] == 0) begin
        offer_aborted[driver_offer[p]] = 1'b1;
        driver_offer[p] = -1;
      end
  endtask

  // Reset of kind 0 (core), 1 (ring) or 2 (both) starting offset cycles (clk for kind 0, else ring) from now.
  task automatic reset_at(input int kind, input int offset);
    if (kind == 0) begin
      repeat (offset) @(posedge clk);
      core_reset_pulse(32);
    end else begin
      repeat (offset) @(posedge ring_clk);
      fork
        begin
          #(1.3);
          ring_rst_n = 1'b0;
          repeat (8) @(posedge ring_clk);
          #(1.3);
          ring_rst_n = 1'b1;
        end
        if (kind == 2) core_reset_pulse(32);
      join
    end
  endtask

  task automatic after_reset(input int kind);
    logic [31:0] data;
    if (kind != 0) begin
      while (ring_e0 < 0 || ring_cycle < ring_e0 + 1) @(posedge ring_clk);
      for (int k = 0; k < word_count; k++) begin
        stage_shadow[k] = '0;
        stage_known[k] = 1'b1;
      end
    end
    pending_on = 1'b0;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_STATUS, data);
      if (data[1:0] != 2'b00)
        fail($sformatf("STATUS %08x after reset: a pending flag survived the reset", data));
      if (!data[2]) break;
    end
    if (data[2]) fail("core_reset stays set");
    reg_write(REG_CLEAR, 32'h38);
  endtask

  // Frames on every port that read the swept entry and the sentries.
  task automatic probe_tables(input int limit);
    int last [PORTS];
    for (int p = 0; p < port_count; p++) begin
      void'(send(p, p, 70, TEMPLATE_SWEPT, 0));
      void'(send(p, p + 1, 70, TEMPLATE_SENTRY, 0));
      last[p] = send(p, p + 2, 40, 0, 0);
    end
    for (int p = 0; p < port_count; p++) wait_sent(last[p], limit);
    wait_cycles(6);
  endtask

  task automatic random_activity();
    int n, k;
    n = random_range(0, 3);
    for (int i = 0; i < n; i++) commit(8'(rand64()), random_range(0, 1), random_range(40, 47), rand256());
    n = random_range(0, 3);
    for (int i = 0; i < n; i++) begin
      k = random_range(0, 7);
      if (stage_known[k]) reg_expect(REG_STAGE + 16'(k), stage_shadow[k], '1, "STAGE between resets");
    end
    if (random_range(0, 1) == 1) commit_finish();
  endtask

  task automatic test_reset_both();
    longint s, t_send, t_done, span_ring, span_clk;
    logic [255:0] w;
    int iterations;
    watchdog_cycles = 150000;
    write_template(8'hff, 0, make_template(0, 0, 1, rand64()));
    write_template(8'hff, TEMPLATE_SENTRY, make_template(1, 1, 0, rand64()));
    write_template(8'hff, TEMPLATE_SWEPT, make_template(0, 1, 1, rand64()));
    write_optset(8'hff, 0, rand512(), 2);
    commit_finish();
    auto_ntunnels = 2;
    auto_tunnels[0] = 0;
    auto_tunnels[1] = TEMPLATE_SENTRY;
    auto_maxlen = 200;
    auto_maxidle = 10;
    for (int p = 0; p < port_count; p++) begin
      stall_mode[p] = 1;
      stall_permille[p] = 10 * p;
    end
    all_auto(1'b1);
    wait_cycles(200);

    // length of each crossing, from the request's message to the pending flag seen low
    w = rand256();
    commit(8'hff, 0, TEMPLATE_SWEPT, w);
    t_send = message_clk_cycle[(message_tail - 1) % MESSAGES];
    commit_finish();
    span_clk = commit_seen - t_send;
    s = ring_post(2'd1, REG_SNAPSHOT, 32'h0, 0);
    ring_wait(s);
    wait_status_low(1, t_done);
    $display("commit seen done %0d and snapshot %0d clk cycles after the request", span_clk, t_done - message_clk_cycle[s % MESSAGES]);
    if (seed % 2 == 0) span_clk = t_done - message_clk_cycle[s % MESSAGES];
    span_clk = span_clk + 4;
    span_ring = longint'(real'(span_clk) * period_ns / 5.0) + 3;
    $display("resets swept over %0d clk and %0d ring cycles", span_clk, span_ring);

    iterations = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= ((kind == 0) ? span_clk : span_ring); offset++) begin
        random_activity();
        if (seed % 2 == 1) begin
          // commit crossing
          w = rand256();
          stage_write(w, 8);
          commit_finish();
          s = ring_post(2'd1, REG_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'(TEMPLATE_SWEPT)}, 0);
          while (!message_sent[s % MESSAGES]) @(posedge ring_clk);
          for (int p = 0; p < port_count; p++) shadow_push(p, part_of(0, TEMPLATE_SWEPT), w, message_clk_cycle[s % MESSAGES] - 2);
          reset_at(kind, offset);
        end else begin
          // snapshot crossing
          wait_status_low(1, t_done);
          s = ring_post(2'd1, REG_SNAPSHOT, 32'h0, 0);
          while (!message_sent[s % MESSAGES]) @(posedge ring_clk);
          reset_at(kind, offset);
        end
        ring_wait(s);
        if (kind != 1)
          while (core_e0 < 0 || clk_cycle < core_e0 + 5) @(posedge clk);
        after_reset(kind);
        probe_tables(400);
        w = rand256();
        commit(8'hff, 0, TEMPLATE_SWEPT, w);
        commit_finish();
        probe_tables(400);
        if (seed % 2 == 0) snapshot_check($sformatf("after reset kind %0d offset %0d", kind, offset));
        iterations++;
      end
    end
    $display("%0d resets swept over the %0s crossing", iterations, (seed % 2 == 1) ? "commit" : "snapshot");
    all_auto(1'b0);
    for (int p = 0; p < port_count; p++) stall_mode[p] = 0;
    wait_quiet(4000);
    snapshot_check("end of run");
  endtask

  // VECTORS
  task automatic test_vectors();
    int fd, at, writes, frames, port, target, index, len, olen, d, expected;
    logic [255:0] data;
    string path;
    watchdog_cycles = 100000;
    path = "tests/cases/vectors.hex";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("vector file %s missing", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < VECTOR_WORDS; i++) vector_word[i] = 32'hxxxx_xxxx;
    $readmemh(path, vector_word);
    if (vector_word[0] !== 32'hbe1c_0001) begin
      fail($sformatf("vector file magic %08x", vector_word[0]));
      return;
    end
    writes = int'(vector_word[1]);
    at = 2;
    for (int i = 0; i < writes; i++) begin
      port = int'(vector_word[at]);
      target = int'(vector_word[at + 1]);
      index = int'(vector_word[at + 2]);
      for (int k = 0; k < 8; k++) data[32*k +: 32] = vector_word[at + 3 + k];
      if (port < 0 || port >= PORTS || target > 3 || index > 255) begin
        fail($sformatf("vector write %0d malformed", i));
        return;
      end
      commit(8'(1 << port), target, index, data);
      at += 11;
    end
    commit_finish();
    frames = int'(vector_word[at]);
    at++;
    expected = 0;
    for (int i = 0; i < frames; i++) begin
      port = int'(vector_word[at]);
      len = int'(vector_word[at + 1]);
      if (port < 0 || port >= PORTS || len > 16383 || at + 4 >= VECTOR_WORDS) begin
        fail($sformatf("vector frame %0d malformed", i));
        return;
      end
      d = new_frame(port, len, int'(vector_word[at + 2]), int'(vector_word[at + 3]), '0);
      offer_vector[d] = at + 4;
      at += 4 + 8 * ((len + 31) / 32);
      offer_expect[d] = at;
      olen = int'(vector_word[at]);
      at += 1 + 8 * ((olen + 31) / 32);
      if (len != 0 && len <= 16265) expected++;
      enqueue(d);
    end
    if (vector_word[at] !== 32'he0d0_e0d0) begin
      fail($sformatf("vector file end mark missing at word %0d (%08x)", at, vector_word[at]));
      return;
    end
    $display("vector file: %0d table writes, %0d frames", writes, frames);
    wait_quiet(60000);
    if (frames_checked.sum() != expected) fail($sformatf("%0d vector frames checked, %0d expected", frames_checked.sum(), expected));
    every_port = 1'b0;
  endtask

  // MAIN
  initial begin
    errors = 0;
    port_count = PORTS;
    word_count = 8;
    service_req = 0;
    service_ack = 0;
    finishing = 1'b0;
    started = 1'b0;
    every_port = 1'b1;
    random_state = 64'h1234_5678_9abc_def1;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    for (int i = 0; i < 8; i++) void'(rand64());
    watchdog_cycles = 200000;
    delay_depth = 9;
    latency = 12;
    max_latency = 0;
    probe_b_checked = 0;
    open_frames = 0;
    windows_checked = 0;
    blind_frames = 0;
    offer_next = 0;
    frame_free = 0;
    commits_done = 0;
    pending_on = 1'b0;
    commit_seen = 0;
    message_head = 0;
    message_tail = 0;
    ring_checking = 1'b0;
    ring_lost_count = 0;
    ring_f0 = -1;
    ring_e0 = -1;
    ring_pin = 1'b1;
    core_f0 = -1;
    core_e0 = -1;
    core_first = 1'b1;
    core_pin = 1'b1;
    checking = 1'b0;
    probe_on = 1'b0;
    next_ring_valid = 1'b0;
    next_ring_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = '0;
    in_data = '0;
    in_start = '0;
    in_end = '0;
    in_empty = '0;
    in_len = '0;
    in_tunnel = '0;
    in_optset = '0;
    out_ready = '1;
    ready_next = '1;
    next_valid = '0;
    next_start = '0;
    next_end = '0;
    auto_ntunnels = 1;
    auto_maxlen = 300;
    auto_maxidle = 6;
    auto_optset = 0;
    for (int i = 0; i < 4; i++) auto_tunnels[i] = 0;
    for (int i = 0; i < 8; i++) begin
      message_due[i] = -1;
      stage_shadow[i] = '0;
      stage_known[i] = 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
      ring_low[i] = 1'b0;
      count[i] = '0;
    end
    for (int i = 0; i < HISTORY; i++) count_cycle[i] = -1;
    for (int p = 0; p < PORTS; p++) begin
      offer_head_index[p] = 0;
      offer_tail_index[p] = 0;
      expect_head[p] = 0;
      expect_tail[p] = 0;
      input_frame[p] = -1;
      input_slot[p] = 0;
      input_write[p] = 0;
      input_last[p] = -1;
      end_check[p] = -1;
      output_active[p] = 1'b0;
      output_frame[p] = -1;
      output_beat[p] = 0;
      output_failed[p] = 1'b0;
      candidate_count[p] = 0;
      candidate_mask[p] = '0;
      held[p] = 1'b0;
      frames_checked[p] = 0;
      frames_dropped[p] = 0;
      out_bytes[p] = 0;
      out_frames[p] = 0;
      first_in[p] = -1;
      last_out[p] = -1;
      stall_mode[p] = 0;
      stall_permille[p] = 0;
      stall_burst_max[p] = 1;
      stall_burst_left[p] = 0;
      stall_from[p] = 0;
      stall_until[p] = 0;
      stall_probe_at[p] = -1;
      auto_on[p] = 1'b0;
      driver_offer[p] = -1;
      driver_beat[p] = 0;
      driver_gap[p] = 0;
      driver_wait[p] = 0;
      driver_on[p] = 1'b0;
      next_data[p] = '0;
      next_empty[p] = '0;
      next_len[p] = '0;
      next_tunnel[p] = '0;
      next_optset[p] = '0;
      low_total[p] = 0;
      for (int i = 0; i < HISTORY; i++) low_history[p][i] = 0;
      for (int i = 0; i < PARTS; i++) table_versions[p][i] = 0;
    end
    if (crc32({248'd0, 40'h3938373635, 32'h34333231}, 9) != 32'hcbf4_3926) fail("bench: CRC-32 reference");
    started = 1'b1;
    start_run();
    case (test_name)
      "workload": test_workload();
      "headers": test_headers();
      "backpressure": test_backpressure();
      "config": test_config();
      "collide": test_collide();
      "malformed": test_malformed();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
