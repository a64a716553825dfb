`timescale 1ns/1ps

module belchen_enc_tb;

  localparam int PORTS = 8;
  localparam int NODE_ID = 1;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int MAXD = 16384;                   // frame descriptors, reused in turn
  localparam int MAXR = 16384;                   // accepted frame records, reused in turn
  localparam int DQ = 2048;                      // descriptor queue per port
  localparam int OQ = 256;                       // expected output frames per port
  localparam int SB = 2048;                      // received slots per port
  localparam int HS = 8192;                      // per-cycle history depth
  localparam int PARTS = 704;                    // table parts per port
  localparam int RQ = 65536;                     // ring messages, reused in turn
  localparam int VMAX = 1 << 21;                 // vector file words
  localparam int NCAND = 32;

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
  int latency;                                   // L
  longint watchdog_cycles;
  logic started;
  logic finishing;
  logic every_port;

  // CLOCKS
  longint clk_cycle;                             // cycle that began at the last clk edge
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
  longint unsigned rng;

  function automatic longint unsigned rand64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int urange(input int lo, input int hi);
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
    /* verilator no_inline_task */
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
    /* verilator no_inline_task */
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
    /* verilator no_inline_task */
    logic [31:0] c;
    c = crc32(make_key(first64), 40);
    return c[31:16] ^ c[15:0];
  endfunction

  // Header of H bytes for one template, option set and option length.
  function automatic void build_header(input logic [511:0] t, input logic [511:0] o, input logic [4:0] wraw,
                                       input int len, input logic [15:0] fold,
                                       output logic [1023:0] h, output int hl);
    /* verilator no_inline_task */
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
    /* verilator no_inline_task */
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
    /* verilator no_inline_task */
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
    /* verilator no_inline_task */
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
    /* verilator no_inline_task */
    logic [31:0] x;
    x = (uid * 32'h9e37_79b1) ^ (i * 32'h85eb_ca77) ^ 32'h1b87_3593;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // DESCRIPTORS
  int d_next;
  int d_port [MAXD];
  int d_len [MAXD];
  int d_tunnel [MAXD];
  int d_optset [MAXD];
  int d_nbeats [MAXD];                           // beats sent, the end flag on the last
  int d_gap_beat [MAXD];                         // idle cycles before this beat
  int d_gap_len [MAXD];
  int d_start2 [MAXD];                           // a later beat that also carries the start flag
  logic d_orphan [MAXD];                         // no start flag on the first beat
  longint d_min [MAXD];                          // earliest cycle for the first beat
  int d_idle [MAXD];                             // idle cycles before the first beat
  int d_event [MAXD];                            // event to wait for, -1 for none
  int d_probe [MAXD];                            // out_ready low this many cycles after the start beat
  int d_vec [MAXD];                              // first frame word in the vector file, -1 for none
  int d_vexp [MAXD];                             // expected out_len word in the vector file
  longint d_tin [MAXD];
  int unsigned d_uid [MAXD];
  logic [511:0] d_head [MAXD];
  longint d_offered [MAXD];
  logic d_sent [MAXD];
  logic d_aborted [MAXD];

  logic event_flag [64];

  // descriptor queues
  int dq [PORTS][DQ];
  int dq_head [PORTS];
  int dq_tail [PORTS];

  function automatic int new_frame(input int p, input int len, input int tunnel, input int optset, input logic [511:0] head);
    int d;
    d = d_next;
    d_next = (d_next + 1) % MAXD;
    d_port[d] = p;
    d_len[d] = len;
    d_tunnel[d] = tunnel;
    d_optset[d] = optset;
    d_nbeats[d] = (len <= 32) ? 1 : (len + 31) / 32;
    d_gap_beat[d] = -1;
    d_gap_len[d] = 0;
    d_start2[d] = -1;
    d_orphan[d] = 1'b0;
    d_min[d] = 0;
    d_idle[d] = 0;
    d_event[d] = -1;
    d_probe[d] = -1;
    d_vec[d] = -1;
    d_vexp[d] = -1;
    d_uid[d] = 32'(rand64());
    d_head[d] = head;
    d_offered[d] = -1;
    d_sent[d] = 1'b0;
    d_aborted[d] = 1'b0;
    return d;
  endfunction

  function automatic void enqueue(input int d);
    int p;
    p = d_port[d];
    if (dq_tail[p] - dq_head[p] >= DQ) begin
      fail($sformatf("bench: descriptor queue of port %0d full", p));
      return;
    end
    dq[p][dq_tail[p] % DQ] = d;
    dq_tail[p]++;
  endfunction

  function automatic int send(input int p, input int kind, input int len, input int tunnel, input int optset);
    int d;
    d = new_frame(p, len, tunnel, optset, make_inner(kind, rand64()));
    enqueue(d);
    return d;
  endfunction

  // VECTOR FILE
  logic [31:0] vec [VMAX];
  int vec_words;

  function automatic logic [255:0] beat_data(input int d, input int b);
    logic [255:0] x;
    int i;
    if (d_vec[d] >= 0) begin
      for (int w = 0; w < 8; w++) begin
        if (8*b + w < 8 * d_nbeats[d])
          x[32*w +: 32] = vec[d_vec[d] + 8*b + w];
        else
          x[32*w +: 32] = 32'(rand64());
      end
      return x;
    end
    for (int k = 0; k < 32; k++) begin
      i = 32*b + k;
      x[8*k +: 8] = (i < 64) ? d_head[d][8*i +: 8] : body_byte(d_uid[d], i);
    end
    return x;
  endfunction

  // TABLE SHADOW
  // Each part (template half, option set half, option length) keeps its last three versions
  // with the cycle its commit was sent and the cycle its completion was seen.
  logic [255:0] sh_val [PORTS][PARTS][3];
  longint sh_tc [PORTS][PARTS][3];
  longint sh_td [PORTS][PARTS][3];
  int sh_n [PORTS][PARTS];

  function automatic int part_of(input int target, input int index);
    case (target)
      0: return (index & 255) * 2;
      1: return (index & 255) * 2 + 1;
      2: return 512 + (index & 63) * 2 + ((index >> 6) & 1);
      default: return 640 + (index & 63);
    endcase
  endfunction

  function automatic void shadow_push(input int p, input int part, input logic [255:0] value, input longint tc);
    if (sh_n[p][part] == 3) begin
      for (int v = 0; v < 2; v++) begin
        sh_val[p][part][v] = sh_val[p][part][v+1];
        sh_tc[p][part][v] = sh_tc[p][part][v+1];
        sh_td[p][part][v] = sh_td[p][part][v+1];
      end
      sh_n[p][part] = 2;
    end
    sh_val[p][part][sh_n[p][part]] = value;
    sh_tc[p][part][sh_n[p][part]] = tc;
    sh_td[p][part][sh_n[p][part]] = NEVER;
    sh_n[p][part]++;
  endfunction

  function automatic bit version_possible(input int p, input int part, input int v, input longint a, input longint b);
    if (sh_tc[p][part][v] > b) return 1'b0;
    for (int w = v + 1; w < sh_n[p][part]; w++)
      if (sh_td[p][part][w] < a) return 1'b0;
    return 1'b1;
  endfunction

  // IN-SIDE SCOREBOARD
  int r_next_free;
  int r_port [MAXR];
  longint r_tin [MAXR];
  longint r_tend [MAXR];
  int r_len [MAXR];
  int r_tunnel [MAXR];
  int r_optset [MAXR];
  int r_nslots [MAXR];
  int r_base [MAXR];
  int r_stored [MAXR];
  logic r_closed [MAXR];
  logic r_drop [MAXR];
  int r_desc [MAXR];
  int r_next [MAXR];
  int r_prev [MAXR];
  int r_window [MAXR];                           // S, -1 until the frame has left
  logic r_spaced [MAXR];
  longint r_tout [MAXR];

  logic [255:0] sbuf [PORTS][SB];
  int i_rec [PORTS];                             // frame being received, -1 outside frames
  int i_slot [PORTS];
  int i_write [PORTS];
  int i_last [PORTS];
  longint end_check [PORTS];

  int oq [PORTS][OQ];
  int oq_head [PORTS];
  int oq_tail [PORTS];

  // counters as the bench counts them
  logic [63:0] count [32];
  logic [63:0] hist [HS][32];
  longint hist_cycle [HS];

  // out_ready history: low cycles before each cycle
  longint low_total [PORTS];
  longint low_hist [PORTS][HS];
  logic ready_hist [PORTS][HS];

  function automatic longint lows_before(input int p, input longint c);
    if (c < 0) return 0;
    if (c > clk_cycle) return low_total[p];
    return low_hist[p][c % HS];
  endfunction

  function automatic longint lows_between(input int p, input longint lo, input longint hi);
    return lows_before(p, hi + 1) - lows_before(p, lo);
  endfunction

  function automatic logic [7:0] inner_byte(input int p, input int r, input int i, inout bit missing);
    int j;
    j = i / 32;
    if (j < r_stored[r]) return sbuf[p][(r_base[r] + j) % SB][8*(i % 32) +: 8];
    if (!r_closed[r]) missing = 1'b1;
    return 8'h00;
  endfunction

  // OUT-SIDE SCOREBOARD
  logic o_active [PORTS];
  int o_rec [PORTS];
  int o_beat [PORTS];
  logic o_bad [PORTS];
  int o_ncand [PORTS];
  logic [1023:0] c_head [PORTS][NCAND];
  int c_hlen [PORTS][NCAND];
  logic [NCAND-1:0] o_mask [PORTS];
  logic o_hold [PORTS];
  logic [255:0] o_hold_data [PORTS];
  logic [39:0] o_hold_ctl [PORTS];
  int frames_checked [PORTS];
  int frames_dropped [PORTS];
  longint max_latency;
  longint out_bytes [PORTS];
  longint out_frames [PORTS];
  longint first_in [PORTS];
  longint last_out [PORTS];
  int probe_b_checked;
  int open_frames;                               // frames whose lookup met a table write
  int windows_checked;

  // OUT_READY PATTERNS
  int or_mode [PORTS];                           // 0 high, 1 random, 2 bursts
  int or_permille [PORTS];
  int or_burst_max [PORTS];
  int or_burst_left [PORTS];
  longint or_low_from [PORTS];
  longint or_low_until [PORTS];
  longint or_probe_at [PORTS];
  logic [PORTS-1:0] or_next;

  // BACKGROUND TRAFFIC
  logic auto_on [PORTS];
  int auto_tunnels [4];
  int auto_ntunnels;
  int auto_maxlen;
  int auto_maxidle;
  int auto_optset;

  // DRIVER
  int drv_d [PORTS];
  int drv_b [PORTS];
  int drv_gap [PORTS];
  int drv_wait [PORTS];
  logic drv_on [PORTS];
  logic [PORTS-1:0] nx_valid;
  logic [255:0] nx_data [PORTS];
  logic [PORTS-1:0] nx_start;
  logic [PORTS-1:0] nx_end;
  logic [4:0] nx_empty [PORTS];
  logic [13:0] nx_len [PORTS];
  logic [7:0] nx_tunnel [PORTS];
  logic [5:0] nx_optset [PORTS];

  // CORE RESET EPISODES
  longint cr_f0;
  longint cr_e0;
  logic cr_first;
  logic rst_seen;
  logic sb_on;

  always @(posedge clk) begin
    if (!rst_n && rst_seen) begin
      cr_f0 = clk_cycle;
      cr_e0 = -1;
    end
    if (rst_n && !rst_seen) cr_e0 = clk_cycle;
    rst_seen = rst_n;
  end

  function automatic bit core_in_reset(input longint n);
    return cr_f0 >= 0 && n >= cr_f0 + 1 && (cr_e0 < 0 || n <= cr_e0 + 3);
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
    parts[0] = part_of(0, r_tunnel[r]);
    parts[1] = part_of(1, r_tunnel[r]);
    parts[2] = part_of(2, r_optset[r]);
    parts[3] = part_of(2, r_optset[r] | 64);
    parts[4] = part_of(3, r_optset[r]);
    total = 1;
    for (int i = 0; i < 5; i++) begin
      nv[i] = 0;
      for (int k = 0; k < sh_n[p][parts[i]]; k++)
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
      first[8*i +: 8] = (i < r_len[r]) ? inner_byte(p, r, i, missing) : 8'h00;
    if (missing)
      fail($sformatf("port %0d frame %0d: first output beat before slots 0 and 1 of the input", p, r));
    fold = flow_fold(first);
    o_ncand[p] = 0;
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
            0: t[255:0] = sh_val[p][parts[i]][v];
            1: t[511:256] = sh_val[p][parts[i]][v];
            2: o[255:0] = sh_val[p][parts[i]][v];
            3: o[511:256] = sh_val[p][parts[i]][v];
            default: w = sh_val[p][parts[i]][v][4:0];
          endcase
        end
      end
      if (vers[0][0] < 0 || vers[1][0] < 0 || (t[8*63] && (vers[4][0] < 0 || (w != 0 && vers[2][0] < 0) || (w > 8 && vers[3][0] < 0))))
        unwritten = 1'b1;
      build_header(t, o, w, r_len[r], fold, h, hl);
      same = 1'b0;
      for (int k = 0; k < o_ncand[p]; k++)
        if (c_hlen[p][k] == hl && c_head[p][k] == h) same = 1'b1;
      if (!same) begin
        if (o_ncand[p] == NCAND) begin
          fail("bench: too many candidate headers");
          break;
        end
        c_head[p][o_ncand[p]] = h;
        c_hlen[p][o_ncand[p]] = hl;
        o_ncand[p]++;
      end
    end
    if (unwritten)
      fail($sformatf("bench: port %0d frame in at %0d reads tunnel %0d and option set %0d, which were never written", p, r_tin[r], r_tunnel[r], r_optset[r]));
    o_mask[p] = '0;
    for (int k = 0; k < o_ncand[p]; k++) o_mask[p][k] = 1'b1;
    if (o_ncand[p] > 1) open_frames++;
  endfunction

  // Expected byte q of candidate c of the frame now leaving port p.
  function automatic logic [7:0] expected_byte(input int p, input int c, input int q, inout bit missing);
    int hl;
    hl = c_hlen[p][c];
    if (q < hl) return c_head[p][c][8*q +: 8];
    return inner_byte(p, o_rec[p], q - hl, missing);
  endfunction

  function automatic string beat_problem(input int p, input int c, input logic [255:0] data, input logic st, input logic en,
                                         input logic [4:0] emp, input logic [13:0] olen);
    int r, k, ol, m, hl;
    bit missing;
    logic [7:0] e;
    r = o_rec[p];
    k = o_beat[p];
    hl = c_hlen[p][c];
    ol = hl + r_len[r];
    m = (ol + 31) / 32;
    if (olen != 14'(ol)) return $sformatf("out_len expected %0d seen %0d (H %0d, in_len %0d)", ol, olen, hl, r_len[r]);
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
    nr = r_next[r];
    if (nr < 0 || r_spaced[r] || r_window[r] < 0) return;
    r_spaced[r] = 1'b1;
    p = r_port[r];
    earliest = r_tin[r] + r_window[r];
    if (r_tin[nr] < earliest)
      fail($sformatf("port %0d: start beat taken at cycle %0d, %0d cycles after the one at %0d, inside its window S %0d",
                     p, r_tin[nr], r_tin[nr] - r_tin[r], r_tin[r], r_window[r]));
    exact = lows_between(p, r_tin[r] - 10, r_tin[nr]) == 0 && r_tend[r] <= r_tin[r] + r_window[r] - 2 && r_desc[nr] >= 0;
    if (exact) begin
      expect_at = earliest;
      if (d_offered[r_desc[nr]] > expect_at) expect_at = d_offered[r_desc[nr]];
      if (r_tin[nr] != expect_at)
        fail($sformatf("port %0d: start beat taken at cycle %0d, expected %0d (previous start %0d, S %0d, offered %0d)",
                       p, r_tin[nr], expect_at, r_tin[r], r_window[r], d_offered[r_desc[nr]]));
    end
  endfunction

  // in_ready over a frame's window without back-pressure: open up to its end beat, closed until the window ends, open again.
  function automatic void window_check(input int p, input int r, input longint n);
    longint t, te, last;
    t = r_tin[r];
    te = r_tend[r];
    last = t + r_window[r];
    if (te > last - 2 || last > n || lows_between(p, t - 10, last) != 0) return;
    windows_checked++;
    for (longint c = t; c <= last; c++) begin
      if (ready_hist[p][c % HS] != (c <= te || c == last)) begin
        fail($sformatf("port %0d: in_ready %0d in cycle %0d of the window of the frame taken at %0d (end beat at %0d, S %0d)",
                       p, ready_hist[p][c % HS], c - t, t, te - t, r_window[r]));
        break;
      end
    end
  endfunction

  function automatic void frame_left(input int p, input longint n);
    int r, c, hl, m;
    r = o_rec[p];
    c = 0;
    for (int k = 0; k < NCAND; k++)
      if (o_mask[p][k]) begin
        c = k;
        break;
      end
    hl = c_hlen[p][c];
    m = (hl + r_len[r] + 31) / 32;
    r_window[r] = (m > 6) ? m : 6;
    o_active[p] = 1'b0;
    frames_checked[p]++;
    last_out[p] = n;
    spacing_check(r);
    spacing_check(r_prev[r]);
    window_check(p, r, n);
  endfunction

  function automatic void out_begin(input int p, input int r, input longint n);
    longint k, due;
    int pr;
    k = lows_between(p, r_tin[r] - 1, n - 1);
    due = r_tin[r] + latency + k;
    r_tout[r] = n;
    if (n != due)
      fail($sformatf("port %0d: first beat of the frame taken at %0d left at cycle %0d, expected %0d (L %0d, K %0d)",
                     p, r_tin[r], n, due, latency, k));
    if (n - r_tin[r] > max_latency) max_latency = n - r_tin[r];
    make_candidates(p, r, r_tin[r] + 1, n - latency + 3);
    o_active[p] = 1'b1;
    o_rec[p] = r;
    o_beat[p] = 0;
    o_bad[p] = 1'b0;
    pr = r_prev[r];
    if (pr >= 0 && r_desc[pr] >= 0 && d_probe[r_desc[pr]] == 5) begin
      probe_b_checked++;
      $display("port %0d: single out_ready-low cycle at A+5, B taken %0d cycles after A, latency %0d", p, r_tin[r] - r_tin[pr], n - r_tin[r]);
      if (r_tin[r] != r_tin[pr] + 6 || n - r_tin[r] != latency + 1)
        fail($sformatf("port %0d: frame B after a single out_ready-low cycle in the gap taken %0d after A with latency %0d, expected 6 and %0d",
                       p, r_tin[r] - r_tin[pr], n - r_tin[r], latency + 1));
    end
  endfunction

  function automatic void out_beat(input int p, input longint n, input logic [255:0] data, input logic st, input logic en,
                                   input logic [4:0] emp, input logic [13:0] olen, input logic [7:0] otun, input logic [5:0] oopt);
    int r, k, hl, ol, m, d, w;
    logic [NCAND-1:0] keep;
    string problem;
    bit missing;
    r = o_rec[p];
    k = o_beat[p];
    if (!o_bad[p] && (otun != 8'(r_tunnel[r]) || oopt != 6'(r_optset[r]))) begin
      fail($sformatf("port %0d beat %0d: out_tunnel/out_optset %0d/%0d, expected %0d/%0d", p, k, otun, oopt, r_tunnel[r], r_optset[r]));
      o_bad[p] = 1'b1;
    end
    keep = '0;
    for (int c = 0; c < o_ncand[p]; c++)
      if (o_mask[p][c]) begin
        problem = beat_problem(p, c, data, st, en, emp, olen);
        if (problem == "") keep[c] = 1'b1;
      end
    if (keep == '0) begin
      if (!o_bad[p]) begin
        for (int c = 0; c < o_ncand[p]; c++)
          if (o_mask[p][c]) begin
            problem = beat_problem(p, c, data, st, en, emp, olen);
            break;
          end
        fail($sformatf("port %0d frame in at %0d (in_len %0d, tunnel %0d, optset %0d), beat %0d: %s [%0d candidate headers]",
                       p, r_tin[r], r_len[r], r_tunnel[r], r_optset[r], k, problem, o_ncand[p]));
        o_bad[p] = 1'b1;
      end
    end else begin
      o_mask[p] = keep;
    end
    d = r_desc[r];
    if (d >= 0 && d_vexp[d] >= 0 && !o_bad[p]) begin
      ol = int'(vec[d_vexp[d]]);
      if (int'(olen) != ol) begin
        fail($sformatf("port %0d vector frame in at %0d, beat %0d: out_len %0d, file gives %0d", p, r_tin[r], k, olen, ol));
        o_bad[p] = 1'b1;
      end else begin
        for (int q = 32*k; q < 32*k + 32 && q < ol; q++) begin
          w = d_vexp[d] + 1 + q / 4;
          if (data[8*(q - 32*k) +: 8] !== vec[w][8*(q % 4) +: 8]) begin
            fail($sformatf("port %0d vector frame in at %0d: outer byte %0d is %02x, file gives %02x", p, r_tin[r], q,
                           data[8*(q - 32*k) +: 8], vec[w][8*(q % 4) +: 8]));
            o_bad[p] = 1'b1;
            break;
          end
        end
      end
    end
    o_beat[p]++;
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
    logic [39:0] ctl;
    // input rules around a core reset
    if (core_in_reset(n) && in_ready[p] && !(cr_first && n < cr_f0 + 3))
      fail($sformatf("port %0d: in_ready high in cycle %0d during core reset (f0 %0d, e0 %0d)", p, n, cr_f0, cr_e0));
    // Idle slots fill the slices while out_ready is low, so the reopening cycle is exact only without back-pressure.
    if (cr_e0 >= 0 && n == cr_e0 + 4 && !in_ready[p] && lows_between(p, cr_e0, n) == 0)
      fail($sformatf("port %0d: in_ready low in the cycle after e4 of a core reset (e0 %0d)", p, cr_e0));
    if (cr_f0 >= 0 && n >= cr_f0 + 2 && (cr_e0 < 0 || n <= cr_e0 + 4) && out_valid[p] && !(cr_first && n < cr_f0 + 3))
      fail($sformatf("port %0d: out_valid high in cycle %0d during core reset (f0 %0d)", p, n, cr_f0));
    if (end_check[p] == n && in_ready[p])
      fail($sformatf("port %0d: in_ready high in the cycle after the end beat of the frame taken at %0d (in_len %0d, end in slot %0d)",
                     p, r_tin[i_last[p]], r_len[i_last[p]], r_tend[i_last[p]] - r_tin[i_last[p]]));

    // input transfer
    if (in_valid[p] && in_ready[p] && in_start[p]) begin
      count[4*p] = count[4*p] + 1;
      count[4*p+1] = count[4*p+1] + 64'(in_len[14*p +: 14]);
    end
    if (in_ready[p]) begin
      if (i_rec[p] >= 0) begin
        r = i_rec[p];
        if (i_slot[p] < r_nslots[r] && !r_drop[r]) begin
          sbuf[p][(r_base[r] + i_slot[p]) % SB] = in_valid[p] ? in_data[256*p +: 256] : '0;
          r_stored[r] = i_slot[p] + 1;
        end
        if (in_valid[p] && in_end[p]) begin
          r_closed[r] = 1'b1;
          r_tend[r] = n;
          i_rec[p] = -1;
          end_check[p] = n + 1;
        end
        i_slot[p]++;
      end else if (in_valid[p] && in_start[p]) begin
        r = r_next_free;
        r_next_free = (r_next_free + 1) % MAXR;
        r_port[r] = p;
        r_tin[r] = n;
        r_tend[r] = n;
        r_len[r] = int'(in_len[14*p +: 14]);
        r_tunnel[r] = int'(in_tunnel[8*p +: 8]);
        r_optset[r] = int'(in_optset[6*p +: 6]);
        r_nslots[r] = (r_len[r] + 31) / 32;
        r_drop[r] = r_len[r] == 0 || r_len[r] > 16265;
        r_base[r] = i_write[p];
        r_stored[r] = 0;
        r_closed[r] = 1'b0;
        r_desc[r] = drv_on[p] ? drv_d[p] : -1;
        r_window[r] = -1;
        r_spaced[r] = 1'b0;
        r_next[r] = -1;
        r_prev[r] = i_last[p];
        r_tout[r] = -1;
        if (r_desc[r] >= 0) d_tin[r_desc[r]] = n;
        if (i_last[p] >= 0) r_next[i_last[p]] = r;
        i_last[p] = r;
        if (first_in[p] < 0) first_in[p] = n;
        if (!r_drop[r]) begin
          i_write[p] = i_write[p] + r_nslots[r];
          sbuf[p][r_base[r] % SB] = in_data[256*p +: 256];
          r_stored[r] = 1;
          if (oq_tail[p] - oq_head[p] >= OQ) fail("bench: output queue full");
          oq[p][oq_tail[p] % OQ] = r;
          oq_tail[p]++;
          if (oq_tail[p] - oq_head[p] > 1 && i_write[p] - r_base[oq[p][oq_head[p] % OQ]] > SB)
            fail("bench: slot buffer overrun");
        end else begin
          frames_dropped[p]++;
        end
        if (in_end[p]) begin
          r_closed[r] = 1'b1;
          end_check[p] = n + 1;
        end else begin
          i_rec[p] = r;
          i_slot[p] = 1;
        end
        if (r_desc[r] >= 0 && d_probe[r_desc[r]] > 0) or_probe_at[p] = n + d_probe[r_desc[r]];
        spacing_check(r_prev[r]);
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
    if (o_hold[p] && (!ov || beat !== o_hold_data[p] || ctl !== o_hold_ctl[p]))
      fail($sformatf("port %0d: output beat changed or withdrawn while out_ready was low", p));
    o_hold[p] = ov && !ordy;
    o_hold_data[p] = beat;
    o_hold_ctl[p] = ctl;
    if (ov && !o_active[p] && oq_head[p] == oq_tail[p] && !(cr_f0 >= 0 && n >= cr_f0 + 2 && (cr_e0 < 0 || n <= cr_e0 + 4)))
      fail($sformatf("port %0d: out_valid high with no frame expected", p));
    if (ov && ordy) begin
      if (st) begin
        count[4*p+2] = count[4*p+2] + 1;
        count[4*p+3] = count[4*p+3] + 64'(olen);
        out_frames[p]++;
        out_bytes[p] += longint'(olen);
      end
      if (!o_active[p]) begin
        if (!st) fail($sformatf("port %0d: output beat without out_start outside a frame", p));
        else if (oq_head[p] != oq_tail[p]) begin
          r = oq[p][oq_head[p] % OQ];
          oq_head[p]++;
          out_begin(p, r, n);
        end
      end
      if (o_active[p]) out_beat(p, n, beat, st, en, emp, olen, out_tunnel[8*p +: 8], out_optset[6*p +: 6]);
    end else if (ordy && !ov && o_active[p]) begin
      fail($sformatf("port %0d: out_valid low inside an output frame at beat %0d", p, o_beat[p]));
      o_active[p] = 1'b0;
    end
  endfunction

  function automatic void drive_port(input int p, input longint n);
    int d;
    bit present, low;
    if (drv_on[p] && in_valid[p] && in_ready[p]) begin
      d = drv_d[p];
      drv_b[p]++;
      if (drv_b[p] >= d_nbeats[d]) begin
        d_sent[d] = 1'b1;
        drv_d[p] = -1;
      end else if (drv_b[p] == d_gap_beat[d]) begin
        drv_gap[p] = d_gap_len[d];
      end
    end
    if (drv_d[p] < 0 && dq_head[p] != dq_tail[p]) begin
      d = dq[p][dq_head[p] % DQ];
      if (d_event[d] < 0 || event_flag[d_event[d]]) begin
        dq_head[p]++;
        drv_d[p] = d;
        drv_b[p] = 0;
        drv_gap[p] = 0;
        drv_wait[p] = d_idle[d];
      end
    end
    if (drv_d[p] < 0 && dq_head[p] == dq_tail[p] && auto_on[p]) begin
      d = new_frame(p, urange(1, auto_maxlen), auto_tunnels[urange(0, auto_ntunnels - 1)], auto_optset, make_inner(urange(0, KINDS - 1), rand64()));
      d_idle[d] = urange(0, auto_maxidle);
      drv_d[p] = d;
      drv_b[p] = 0;
      drv_gap[p] = 0;
      drv_wait[p] = d_idle[d];
    end
    present = 1'b0;
    if (drv_d[p] >= 0) begin
      d = drv_d[p];
      if (drv_b[p] == 0 && d_offered[d] < 0) begin
        if (drv_wait[p] > 0) drv_wait[p]--;
        else if (n + 1 >= d_min[d]) present = 1'b1;
      end else if (drv_gap[p] > 0) begin
        drv_gap[p]--;
      end else begin
        present = 1'b1;
      end
    end
    drv_on[p] = present;
    if (present) begin
      d = drv_d[p];
      if (drv_b[p] == 0 && d_offered[d] < 0) d_offered[d] = n + 1;
      nx_valid[p] = 1'b1;
      nx_data[p] = beat_data(d, drv_b[p]);
      nx_start[p] = (drv_b[p] == 0 && !d_orphan[d]) || drv_b[p] == d_start2[d];
      nx_end[p] = drv_b[p] == d_nbeats[d] - 1;
      nx_empty[p] = nx_end[p] ? 5'((32 - d_len[d] % 32) % 32) : 5'(rand64());
      if (nx_start[p] && drv_b[p] == 0) begin
        nx_len[p] = 14'(d_len[d]);
        nx_tunnel[p] = 8'(d_tunnel[d]);
        nx_optset[p] = 6'(d_optset[d]);
      end else begin
        nx_len[p] = 14'(rand64());
        nx_tunnel[p] = 8'(rand64());
        nx_optset[p] = 6'(rand64());
      end
    end else begin
      nx_valid[p] = 1'b0;
      nx_data[p] = rand256();
      nx_start[p] = 1'(rand64());
      nx_end[p] = 1'(rand64());
      nx_empty[p] = 5'(rand64());
      nx_len[p] = 14'(rand64());
      nx_tunnel[p] = 8'(rand64());
      nx_optset[p] = 6'(rand64());
    end

    // out_ready for the next cycle
    low = 1'b0;
    case (or_mode[p])
      1: low = urange(0, 999) < or_permille[p];
      2: begin
        if (or_burst_left[p] > 0) begin
          low = 1'b1;
          or_burst_left[p]--;
        end else if (urange(0, 999) < or_permille[p]) begin
          low = 1'b1;
          or_burst_left[p] = urange(1, or_burst_max[p]) - 1;
        end
      end
      default: low = 1'b0;
    endcase
    if (n + 1 >= or_low_from[p] && n + 1 < or_low_until[p]) low = 1'b1;
    if (n + 1 == or_probe_at[p]) low = 1'b1;
    or_next[p] = !low;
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
    if (!sb_on && cr_e0 > 0 && n >= cr_e0 + 1) sb_on = 1'b1;

    // reset flush
    if (cr_f0 >= 0 && n == cr_f0 + 1) begin
      for (p = 0; p < port_count; p++)
        if (drv_d[p] >= 0 && drv_b[p] > 0) begin
          d_aborted[drv_d[p]] = 1'b1;
          drv_d[p] = -1;
        end
    end
    if (cr_f0 >= 0 && n == cr_f0 + 2) begin
      for (p = 0; p < port_count; p++) begin
        i_rec[p] = -1;
        i_last[p] = -1;
        oq_head[p] = oq_tail[p];
        o_active[p] = 1'b0;
        o_hold[p] = 1'b0;
        end_check[p] = -1;
        or_probe_at[p] = -1;
      end
      for (int i = 0; i < 32; i++) count[i] = '0;
    end

    for (p = 0; p < port_count; p++) begin
      ready_hist[p][n % HS] = in_ready[p];
      low_hist[p][n % HS] = low_total[p];
      if (!out_ready[p]) low_total[p]++;
    end

    if (sb_on)
      for (p = 0; p < port_count; p++) check_port(p, n);
    for (int i = 0; i < 32; i++) hist[n % HS][i] = count[i];
    hist_cycle[n % HS] = n;

    for (p = 0; p < port_count; p++) drive_port(p, n);
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] <= nx_valid[p];
      in_data[256*p +: 256] <= nx_data[p];
      in_start[p] <= nx_start[p];
      in_end[p] <= nx_end[p];
      in_empty[5*p +: 5] <= nx_empty[p];
      in_len[14*p +: 14] <= nx_len[p];
      in_tunnel[8*p +: 8] <= nx_tunnel[p];
      in_optset[6*p +: 6] <= nx_optset[p];
    end
    out_ready <= or_next;
  end

  // RING
  logic [63:0] rq_msg [RQ];
  longint rq_at [RQ];
  longint rq_head;
  longint rq_tail;
  logic rs_done [RQ];
  logic rs_lost [RQ];
  logic rs_sent [RQ];
  logic [63:0] rs_resp [RQ];
  longint rs_ring [RQ];                          // ring cycle the message was driven in
  longint rs_clk [RQ];                           // clk cycle at that time
  longint rs_rclk [RQ];                          // clk cycle when it came back
  longint rx_seq [8];
  logic rlow [32];                               // ring reset pin as sampled at each edge
  longint rr_f0;
  longint rr_e0;
  logic ring_rst_seen;
  logic ring_on;
  logic nx_ring_valid;
  logic [63:0] nx_ring_data;
  int ring_lost_count;

  always @(posedge ring_clk) begin
    rlow[ring_cycle % 32] = !ring_rst_n;
    if (!ring_rst_n && ring_rst_seen) begin
      rr_f0 = ring_cycle;
      rr_e0 = -1;
    end
    if (ring_rst_n && !ring_rst_seen) rr_e0 = ring_cycle;
    ring_rst_seen = ring_rst_n;
    ring_in_valid <= nx_ring_valid;
    ring_in_data <= nx_ring_data;
  end

  function automatic bit ring_low_at(input longint e);
    if (e < 1) return 1'b0;
    return rlow[e % 32];
  endfunction

  always @(negedge ring_clk) begin
    longint m, s, e;
    logic [63:0] msg, seen;
    bit dropped, either;
    m = ring_cycle;
    if (!ring_on && rr_e0 > 0 && m >= rr_e0 + 1) ring_on = 1'b1;
    s = rx_seq[m % 8];
    rx_seq[m % 8] = -1;
    if (ring_on) begin
      seen = ring_out_data;
      if (s >= 0) begin
        e = m - 1;
        msg = rq_msg[s % RQ];
        dropped = ring_low_at(e - 1) || ring_low_at(e - 2);
        either = ring_low_at(e);
        if (dropped) begin
          rs_lost[s % RQ] = 1'b1;
          ring_lost_count++;
          if (ring_out_valid)
            fail($sformatf("ring: message sampled at ring edge %0d during ring reset (f0 %0d) left the node", e, rr_f0));
        end else if (!ring_out_valid) begin
          rs_lost[s % RQ] = 1'b1;
          ring_lost_count++;
          if (!either) fail($sformatf("ring: message %016x sampled at ring edge %0d not forwarded two cycles later", msg, e));
        end else if (msg[63:62] == 2'd2 && msg[61:56] == 6'(NODE_ID)) begin
          if (seen[63:32] !== {2'd3, msg[61:32]})
            fail($sformatf("ring: read %016x answered as %016x", msg, seen));
          rs_resp[s % RQ] = seen;
        end else if (seen !== msg) begin
          fail($sformatf("ring: message %016x forwarded as %016x", msg, seen));
        end else begin
          rs_resp[s % RQ] = seen;
        end
        rs_rclk[s % RQ] = clk_cycle;
        rs_done[s % RQ] = 1'b1;
      end else if (ring_out_valid) begin
        fail($sformatf("ring: unexpected message %016x at ring_out", seen));
      end
    end else if (s >= 0) begin
      rs_lost[s % RQ] = 1'b1;
      rs_done[s % RQ] = 1'b1;
    end

    if (rq_head < rq_tail && rq_at[rq_head % RQ] <= m + 1) begin
      s = rq_head;
      rq_head++;
      nx_ring_valid = 1'b1;
      nx_ring_data = rq_msg[s % RQ];
      rs_ring[s % RQ] = m + 1;
      rs_clk[s % RQ] = clk_cycle;
      rs_sent[s % RQ] = 1'b1;
      rx_seq[(m + 3) % 8] = s;
    end else begin
      nx_ring_valid = 1'b0;
      nx_ring_data = rand64();
    end
  end

  // RING ACCESS
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0001;
  localparam logic [15:0] A_CLEAR = 16'h0002;
  localparam logic [15:0] A_PARAMS = 16'h0003;
  localparam logic [15:0] A_STAGE = 16'h0008;
  localparam logic [15:0] A_COMMIT = 16'h0010;
  localparam logic [15:0] A_SNAPSHOT = 16'h0011;
  localparam logic [15:0] A_COUNTER = 16'h0100;

  function automatic longint ring_post(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data, input longint at,
                                       input int node = NODE_ID);
    longint s;
    s = rq_tail;
    rq_msg[s % RQ] = {op, 6'(node), 8'(s), address, data};
    rq_at[s % RQ] = at;
    rs_done[s % RQ] = 1'b0;
    rs_lost[s % RQ] = 1'b0;
    rs_sent[s % RQ] = 1'b0;
    rs_resp[s % RQ] = '0;
    rq_tail++;
    return s;
  endfunction

  task automatic ring_wait(input longint s);
    int guard;
    guard = 0;
    while (!rs_done[s % RQ]) begin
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
    if (rs_lost[s % RQ]) fail($sformatf("ring: write of %04x lost", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    longint s;
    s = ring_post(2'd2, address, 32'(rand64()), 0);
    ring_wait(s);
    if (rs_lost[s % RQ]) fail($sformatf("ring: read of %04x lost", address));
    data = rs_resp[s % RQ][31:0];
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
      s = ring_post(2'd2, A_STATUS, 0, 0);
      ring_wait(s);
      data = rs_resp[s % RQ][31:0];
      if (!rs_lost[s % RQ] && !data[bit_index]) begin
        seen_at = rs_rclk[s % RQ];
        return;
      end
    end
    fail($sformatf("STATUS bit %0d stays high", bit_index));
    seen_at = clk_cycle;
  endtask

  // CONFIGURATION
  logic [31:0] stage_shadow [8];
  logic stage_known [8];
  logic pend_on;
  logic [7:0] pend_mask;
  int pend_part;
  longint commit_seen;
  int commits_done;

  task automatic stage_write(input logic [255:0] data, input int words);
    longint s, last;
    last = -1;
    for (int k = 0; k < words; k++)
      if (!stage_known[k] || stage_shadow[k] !== data[32*k +: 32]) begin
        last = ring_post(2'd1, A_STAGE + 16'(k), data[32*k +: 32], 0);
        stage_shadow[k] = data[32*k +: 32];
        stage_known[k] = 1'b1;
      end
    if (last >= 0) ring_wait(last);
  endtask

  task automatic commit_finish_body();
    longint t;
    wait_status_low(0, t);
    commit_seen = t;
    if (pend_on) begin
      for (int p = 0; p < port_count; p++)
        if (pend_mask[p]) sh_td[p][pend_part][sh_n[p][pend_part] - 1] = t;
      pend_on = 1'b0;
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
    s = ring_post(2'd1, A_COMMIT, {8'd0, mask, 6'd0, 2'(target), 8'(index)}, 0);
    ring_wait(s);
    if (rs_lost[s % RQ]) fail("ring: COMMIT lost");
    pend_on = 1'b1;
    pend_mask = mask;
    pend_part = part_of(target, index);
    for (int p = 0; p < port_count; p++)
      if (mask[p]) shadow_push(p, pend_part, value, rs_clk[s % RQ] - 2);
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
    s = ring_post(2'd1, A_SNAPSHOT, 32'(rand64()), 0);
    ring_wait(s);
    lo = rs_clk[s % RQ] - 2;
    wait_status_low(1, hi);
    for (int i = 0; i < 64; i++) reads[i] = ring_post(2'd2, A_COUNTER + 16'(i), 32'(rand64()), 0);
    ring_wait(reads[63]);
    for (int i = 0; i < 64; i++) begin
      if (rs_lost[reads[i] % RQ]) fail("ring: counter read lost");
      data = rs_resp[reads[i] % RQ][31:0];
      if (i % 2 == 0) value[i/2][31:0] = data;
      else value[i/2][63:32] = data;
    end
    found = -1;
    if (hi - lo >= HS - 8) fail("bench: snapshot window longer than the history");
    for (longint c = lo; c <= hi && found < 0; c++) begin
      match = hist_cycle[c % HS] == c;
      for (int i = 0; i < 32 && match; i++) if (hist[c % HS][i] !== value[i]) match = 1'b0;
      if (match) found = c;
    end
    if (found < 0) begin
      fail($sformatf("snapshot %s: no cycle from %0d to %0d matches all 32 counters", what, lo, hi));
      for (int i = 0; i < 32; i++)
        if (hist[hi % HS][i] !== value[i])
          $display("  port %0d counter %0d: read %0d, bench %0d at cycle %0d", i / 4, i % 4, value[i], hist[hi % HS][i], hi);
    end else begin
      $display("snapshot %s: counters match cycle %0d (request sent at %0d, done seen at %0d); port 0 frames in/out %0d/%0d",
               what, found, lo + 2, hi, value[0], value[2]);
    end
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
    return dq_head[p] == dq_tail[p] && drv_d[p] < 0 && oq_head[p] == oq_tail[p] && !o_active[p] && i_rec[p] < 0;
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
                       p, dq_tail[p] - dq_head[p], oq_tail[p] - oq_head[p], i_rec[p] >= 0, drv_d[p] >= 0));
  endtask

  // Waits until every queued frame of port p has been taken.
  task automatic wait_taken(input int p, input int limit);
    for (int i = 0; i < limit; i++) begin
      if (dq_head[p] == dq_tail[p] && drv_d[p] < 0) return;
      @(posedge clk);
    end
    fail($sformatf("port %0d: queued frames not taken", p));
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
      reg_read(A_STATUS, data);
      if (!data[2] && !data[0] && !data[1]) return;
    end
    fail($sformatf("STATUS stays %08x after reset", data));
  endtask

  // START OF RUN
  task automatic start_run();
    logic [31:0] data;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b1;
    repeat (60) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    cr_first = 1'b1;
    repeat (8) @(posedge clk);
    cr_first = 1'b0;
    wait_core_ready();
    reg_expect(A_ID, 32'h4245_4e43, '1, "ID");
    reg_read(A_PARAMS, data);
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
    if (pend_on) commit_finish();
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
      if (d_sent[d] || d_aborted[d]) return;
      @(posedge clk);
    end
    fail($sformatf("port %0d: frame not taken", d_port[d]));
  endtask

  task automatic stage_readback(input logic [255:0] value, input string what);
    longint reads [8];
    for (int k = 0; k < word_count; k++) reads[k] = ring_post(2'd2, A_STAGE + 16'(k), 32'h0, 0);
    ring_wait(reads[7]);
    for (int k = 0; k < word_count; k++)
      if (rs_lost[reads[k] % RQ] || rs_resp[reads[k] % RQ][31:0] !== value[32*k +: 32])
        fail($sformatf("%s: STAGE%0d reads %08x, expected %08x", what, k, rs_resp[reads[k] % RQ][31:0], value[32*k +: 32]));
  endtask

  function automatic int frames_queued(input int p);
    return dq_tail[p] - dq_head[p];
  endfunction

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
        tunnel = urange(1, 3);
        void'(send(p, urange(0, KINDS - 1), urange(128, 1518), tunnel, (tunnel == 3) ? 1 : urange(0, 63)));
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
    int lens [13];
    int short_lens [11];
    int c, p, form, d;
    logic [511:0] base0, base1, o;
    watchdog_cycles = 60000;
    lens = '{1, 31, 32, 33, 59, 60, 64, 127, 128, 129, 1518, 9000, 16265};
    short_lens = '{1, 31, 32, 33, 59, 60, 64, 127, 128, 129, 1518};
    // templates 1 to 8 hold the eight forms (bit 0 Geneve, bit 1 tag, bit 2 id_hash)
    for (int f = 0; f < 8; f++) write_template(8'hff, f + 1, make_template(f[0], f[1], f[2], rand64()));
    write_template(8'hff, 255, make_template(1, 1, 1, rand64()));
    write_template(8'hff, 128, make_template(0, 0, 1, rand64()));
    // option set s holds s words up to 16; sets 17 and 18 store 20 and 31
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
        d_probe[d] = k;
        d_idle[d] = 4;
        void'(send(p, p + 1, 128, 1, 0));
        void'(send(p, p + 2, 64, 3, 0));
        void'(send(p, p + 3, 64, 2, 0));
      end
      wait_quiet(2000);
    end
    if (probe_b_checked == 0) fail("bench: the gap case with out_ready low at A+5 did not run");

    // short frames under long headers with stalls
    for (p = 0; p < port_count; p++) begin
      or_mode[p] = 2;
      or_permille[p] = 60 + 20 * p;
      or_burst_max[p] = 1 + 2 * p;
      for (int i = 0; i < 6; i++) begin
        void'(send(p, i, 64, 3, 0));
        void'(send(p, i + 6, urange(1, 64), 2, 0));
      end
    end
    wait_quiet(4000);

    // random stalls and frames; port 3 is held for 300 cycles
    for (p = 0; p < port_count; p++) begin
      or_mode[p] = (p % 2 == 0) ? 1 : 2;
      or_permille[p] = urange(50, 400);
      or_burst_max[p] = urange(1, 24);
    end
    or_low_from[3] = clk_cycle + 150;
    or_low_until[3] = clk_cycle + 450;
    for (p = 0; p < port_count; p++)
      for (int i = 0; i < 36; i++) begin
        pick = urange(0, 9);
        len = (pick < 6) ? urange(1, 200) : (pick < 9) ? urange(200, 1518) : 64;
        tunnel = urange(1, 4);
        optset = urange(0, 3);
        d = send(p, urange(0, KINDS - 1), len, tunnel, optset);
        if (urange(0, 3) == 0) d_idle[d] = urange(1, 12);
      end
    wait_quiet(20000);
    for (p = 0; p < port_count; p++) or_mode[p] = 0;
  endtask

  // CONFIGURATION
  task automatic test_config();
    logic [31:0] data;
    logic [511:0] ta, tb;
    longint s, t0, held_until;
    int d;
    watchdog_cycles = 60000;
    write_template(8'hff, 1, make_template(0, 1, 1, rand64()));
    write_template(8'hff, 2, make_template(1, 0, 0, rand64()));
    write_optset(8'hff, 2, rand512(), 3);
    commit_finish();
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 70; i++) begin
        d = send(p, urange(0, KINDS - 1), urange(40, 500), urange(1, 2), 2);
        if (urange(0, 4) == 0) d_idle[d] = urange(1, 20);
      end

    // register map
    reg_write(A_ID, 32'h1234_5678);
    reg_expect(A_ID, 32'h4245_4e43, '1, "ID after a write");
    reg_write(A_PARAMS, 32'h0);
    reg_expect(A_PARAMS, 32'(delay_depth) | 32'h80 | (32'(NODE_ID) << 8), 32'h3fff, "PARAMS after a write");
    reg_write(A_STATUS, 32'hffff_ffff);
    reg_expect(A_STATUS, 32'h0, 32'hffff_ffff, "STATUS after a write");
    for (int k = 0; k < word_count; k++) begin
      reg_write(A_STAGE + 16'(k), 32'h5a00_0000 + 32'(k * 32'h0011_0101));
      stage_shadow[k] = 32'h5a00_0000 + 32'(k * 32'h0011_0101);
      stage_known[k] = 1'b1;
    end
    for (int k = 0; k < word_count; k++) reg_expect(A_STAGE + 16'(k), stage_shadow[k], '1, "STAGE read back");
    reg_expect(A_CLEAR, 32'h0, '1, "STATUS_CLEAR");
    reg_expect(A_COMMIT, 32'h0, '1, "COMMIT");
    reg_expect(A_SNAPSHOT, 32'h0, '1, "SNAPSHOT");
    reg_expect(16'h0004, 32'h0, '1, "unmapped 0004");
    reg_expect(16'h0007, 32'h0, '1, "unmapped 0007");
    reg_expect(16'h0012, 32'h0, '1, "unmapped 0012");
    reg_expect(16'h00ff, 32'h0, '1, "unmapped 00ff");
    reg_expect(16'h0140, 32'h0, '1, "unmapped 0140");
    reg_expect(16'h8101, 32'h0, '1, "unmapped 8101");
    reg_write(16'h0020, 32'hdead_beef);
    // messages for other nodes, responses and other operations pass unchanged
    s = ring_post(2'd2, A_ID, 32'h1111_2222, 0, 2);
    s = ring_post(2'd1, A_COMMIT, 32'h00ff_0005, 0, 0);
    s = ring_post(2'd3, A_ID, 32'h3333_4444, 0, NODE_ID);
    s = ring_post(2'd0, A_COMMIT, 32'h00ff_0006, 0, NODE_ID);
    s = ring_post(2'd1, A_SNAPSHOT, 32'h0, 0, 63);
    ring_wait(s);
    reg_expect(A_STATUS, 32'h0, 32'h3f, "STATUS after foreign messages");

    snapshot_check("during traffic");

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
    held_until = clk_cycle + 1200;
    or_low_from[3] = clk_cycle;
    or_low_until[3] = held_until;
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
    while (clk_cycle < held_until) begin
      snapshot_check("port 3 held, others moving");
      wait_cycles(100);
    end
    wait_quiet(20000);
    snapshot_check("after traffic");
  endtask

  // COLLISIONS
  task automatic test_collide();
    logic [511:0] a, b, g, c0, d0, e0;
    logic [255:0] e1, e2, c1;
    logic [31:0] data, old_value, new_value;
    longint s1, s2, lo, hi;
    int d;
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
    s1 = ring_post(2'd1, A_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'd22}, 0);
    s2 = ring_post(2'd1, A_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'd23}, 0);
    ring_wait(s2);
    for (int p = 0; p < port_count; p++) shadow_push(p, part_of(0, 22), c1, rs_clk[s1 % RQ] - 2);
    pend_on = 1'b1;
    pend_mask = 8'hff;
    pend_part = part_of(0, 22);
    commit_finish();
    reg_expect(A_STATUS, 32'h08, 32'h3f, "commit_dropped after a second commit");
    reg_expect(A_STATUS, 32'h08, 32'h3f, "commit_dropped stays set");
    reg_write(A_CLEAR, 32'h37);
    reg_expect(A_STATUS, 32'h08, 32'h3f, "commit_dropped kept by a clear of other bits");
    reg_write(A_CLEAR, 32'h08);
    reg_expect(A_STATUS, 32'h00, 32'h3f, "commit_dropped cleared");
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

    // a snapshot while one is pending is dropped; a counter read meanwhile gives the old or the new value
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 20; i++) void'(send(p, i % KINDS, urange(60, 300), 22, 0));
    snapshot_check("before the double request");
    reg_read(A_COUNTER + 16'd0, old_value);
    wait_cycles(50);
    s1 = ring_post(2'd1, A_SNAPSHOT, 32'h0, 0);
    s2 = ring_post(2'd1, A_SNAPSHOT, 32'h0, 0);
    lo = ring_post(2'd2, A_COUNTER + 16'd0, 32'h0, 0);
    ring_wait(lo);
    data = rs_resp[lo % RQ][31:0];
    wait_status_low(1, hi);
    reg_expect(A_STATUS, 32'h10, 32'h3f, "snapshot_dropped after a second request");
    reg_write(A_CLEAR, 32'h10);
    reg_expect(A_STATUS, 32'h00, 32'h3f, "snapshot_dropped cleared");
    reg_read(A_COUNTER + 16'd0, new_value);
    if (data != old_value && data != new_value)
      fail($sformatf("counter read while a snapshot was pending gave %0d, neither the old %0d nor the new %0d", data, old_value, new_value));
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
      d_gap_beat[d] = 3;
      d_gap_len[d] = 2;
      void'(send(p, 1, 100, tunnel, optset));
      d = send(p, 8, 100, tunnel, optset);
      d_gap_beat[d] = 1;
      d_gap_len[d] = 1;
      void'(send(p, 2, 64, tunnel, optset));
      // end beat early
      d = send(p, 3, 300, tunnel, optset);
      d_nbeats[d] = 5;
      d = send(p, 9, 100, tunnel, optset);
      d_nbeats[d] = 1;
      void'(send(p, 4, 129, tunnel, optset));
      // end beat late, inside and beyond the window
      d = send(p, 5, 100, tunnel, optset);
      d_nbeats[d] = 6;
      void'(send(p, 6, 64, tunnel, optset));
      d = send(p, 7, 64, tunnel, optset);
      d_nbeats[d] = 14;
      void'(send(p, 10, 64, tunnel, optset));
      // in_len 0 and above 16265
      d = send(p, 11, 0, tunnel, optset);
      d = send(p, 12, 0, tunnel, optset);
      d_nbeats[d] = 3;
      void'(send(p, 13, 90, tunnel, optset));
      d = send(p, 14, 16383, tunnel, optset);
      d_nbeats[d] = 2;
      void'(send(p, 15, 65, tunnel, optset));
      if (p < 2) begin
        d = send(p, 16, 16266 + p * 100, tunnel, optset);
        void'(send(p, 17, 140, tunnel, optset));
      end
      // start beat inside the window
      d = send(p, 18, 128, tunnel, optset);
      d_start2[d] = 2;
      d = send(p, 19, 256, tunnel, optset);
      d_start2[d] = 1;
      void'(send(p, 0, 70, tunnel, optset));
      // beats outside any frame
      d = send(p, 1, 96, tunnel, optset);
      d_orphan[d] = 1'b1;
      d = send(p, 2, 20, tunnel, optset);
      d_orphan[d] = 1'b1;
      d = send(p, 3, 150, tunnel, optset);
      d_idle[d] = 3;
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
    logic [31:0] data;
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
      or_low_from[p] = clk_cycle + 1;
      or_low_until[p] = clk_cycle + 90;
    end
    wait_cycles(30);
    v2 = rand256();
    fork
      core_reset_pulse(450);
      begin
        wait (cr_e0 < 0 && cr_f0 > 0 && clk_cycle > cr_f0 + 2);
        all_auto(1'b0);
        drop_unstarted();
        for (int p = 4; p < port_count; p++) first[p] = send(p, p, 200, 1, 0);
        repeat (6) @(posedge ring_clk);
        reg_expect(A_STATUS, 32'h04, 32'h3f, "core_reset during core reset");
        stage_write(v2, 8);
        stage_readback(v2, "STAGE written during core reset");
        s_commit_refused(6);
        reg_expect(A_STATUS, 32'h24, 32'h3f, "refused commit during core reset");
        reg_write(A_SNAPSHOT, 32'h1);
        reg_expect(A_STATUS, 32'h24, 32'h3f, "refused snapshot during core reset");
        reg_write(A_CLEAR, 32'h20);
        reg_expect(A_STATUS, 32'h04, 32'h3f, "refused cleared during core reset");
        reg_write(A_SNAPSHOT, 32'h1);
        reg_expect(A_STATUS, 32'h24, 32'h3f, "refused snapshot during core reset");
        if (cr_e0 >= 0) fail("bench: ring checks ran past the core reset");
      end
    join
    while (cr_e0 < 0) @(posedge clk);
    e4 = cr_e0 + 4;
    for (int p = 0; p < 4; p++) begin
      first[p] = send(p, p, 200, 2, 1);
      d_min[first[p]] = e4;
    end
    wait_quiet(3000);
    for (int p = 0; p < port_count; p++) begin
      if (!d_sent[first[p]] || d_tin[first[p]] != e4)
        fail($sformatf("port %0d: first start beat after the core reset taken at %0d, expected %0d (e0 %0d)", p, d_tin[first[p]], e4, cr_e0));
    end
    $display("core reset f0 %0d e0 %0d: first start beats taken at %0d on every port", cr_f0, cr_e0, e4);
    wait_core_ready();
    reg_expect(A_STATUS, 32'h20, 32'h3f, "refused kept after core reset");
    reg_write(A_CLEAR, 32'h20);
    reg_expect(A_STATUS, 32'h00, 32'h3f, "STATUS after clear");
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
    snapshot_check("end of run");
  endtask

  // A commit of the staging words to template index half 0, expected to be refused.
  task automatic s_commit_refused(input int index);
    reg_write(A_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'(index)});
  endtask

  // RING RESET
  task automatic test_reset_ring();
    logic [31:0] data;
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
    s = ring_post(2'd1, A_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'd9}, 0);
    s = ring_post(2'd1, A_COMMIT, {8'd0, 8'hff, 6'd0, 2'd1, 8'd9}, 0);
    ring_wait(s);
    wait_status_low(0, s);
    s = ring_post(2'd1, A_SNAPSHOT, 32'h0, 0);
    s = ring_post(2'd1, A_SNAPSHOT, 32'h0, 0);
    ring_wait(s);
    wait_status_low(1, s);
    reg_expect(A_STATUS, 32'h18, 32'h3f, "sticky bits before the ring reset");
    stage_write(rand256(), 8);

    // a message in every ring cycle around the reset
    first_cycle = ring_cycle + 6;
    f0 = first_cycle + 4;
    e0 = f0 + 8;
    for (int i = 0; i < 24; i++) begin
      if (first_cycle + i == e0 + 1 || (i % 3) != 0)
        seqs[i] = ring_post(2'd1, A_STAGE + 16'((first_cycle + i) % 8), {16'hc0de, 16'(first_cycle + i)}, first_cycle + i);
      else
        seqs[i] = ring_post(2'd2, A_ID, 32'h0, first_cycle + i);
    end
    while (ring_cycle < first_cycle + 3) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b1;
    ring_wait(seqs[23]);
    if (rr_f0 != f0 || rr_e0 != e0) fail($sformatf("bench: ring reset at f0 %0d e0 %0d, planned %0d %0d", rr_f0, rr_e0, f0, e0));
    for (int k = 0; k < 8; k++) expect_stage[k] = '0;
    for (int i = 0; i < 24; i++) begin
      s = seqs[i];
      if (rs_ring[s % RQ] + 1 >= e0 + 2 && rs_lost[s % RQ])
        fail($sformatf("ring: message sampled at e%0d after the ring reset was not handled", rs_ring[s % RQ] + 1 - e0));
      if (rs_ring[s % RQ] + 1 >= e0 + 2 && rq_msg[s % RQ][63:62] == 2'd1)
        expect_stage[rq_msg[s % RQ][34:32]] = rq_msg[s % RQ][31:0];
      if (rs_ring[s % RQ] + 1 >= e0 + 2 && rq_msg[s % RQ][63:62] == 2'd2 && rs_resp[s % RQ][31:0] != 32'h4245_4e43)
        fail("ring: ID read after the ring reset answered wrongly");
      if (rs_ring[s % RQ] + 1 >= f0 + 1 && rs_ring[s % RQ] + 1 <= e0 + 1 && !rs_lost[s % RQ])
        fail($sformatf("ring: message sampled at ring edge %0d inside the reset was handled", rs_ring[s % RQ] + 1));
    end
    $display("ring reset f0 %0d e0 %0d: %0d messages dropped", rr_f0, rr_e0, ring_lost_count);
    for (int k = 0; k < word_count; k++) begin
      reg_expect(A_STAGE + 16'(k), expect_stage[k], '1, "STAGE after ring reset");
      stage_shadow[k] = expect_stage[k];
      stage_known[k] = 1'b1;
    end
    reg_expect(A_STATUS, 32'h00, 32'h3f, "STATUS cleared by ring reset");
    pend_on = 1'b0;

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
  localparam int T_SWEEP = 30;                   // template under the interrupted commit
  localparam int T_SENTRY = 31;

  task automatic drop_unstarted();
    for (int p = 0; p < port_count; p++)
      if (drv_d[p] >= 0 && drv_b[p] == 0) begin
        d_aborted[drv_d[p]] = 1'b1;
        drv_d[p] = -1;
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
      while (rr_e0 < 0 || ring_cycle < rr_e0 + 1) @(posedge ring_clk);
      for (int k = 0; k < word_count; k++) begin
        stage_shadow[k] = '0;
        stage_known[k] = 1'b1;
      end
    end
    pend_on = 1'b0;
    for (int i = 0; i < 100; i++) begin
      reg_read(A_STATUS, data);
      if (data[1:0] != 2'b00)
        fail($sformatf("STATUS %08x after reset: a pending flag survived the reset", data));
      if (!data[2]) break;
    end
    if (data[2]) fail("core_reset stays set");
    reg_write(A_CLEAR, 32'h38);
  endtask

  // Frames on every port that read the swept entry and the sentries.
  task automatic probe_tables(input int limit);
    int last [PORTS];
    for (int p = 0; p < port_count; p++) begin
      void'(send(p, p, 70, T_SWEEP, 0));
      void'(send(p, p + 1, 70, T_SENTRY, 0));
      last[p] = send(p, p + 2, 40, 0, 0);
    end
    for (int p = 0; p < port_count; p++) wait_sent(last[p], limit);
    wait_cycles(6);
  endtask

  task automatic random_activity();
    int n;
    logic [31:0] data;
    n = urange(0, 3);
    for (int i = 0; i < n; i++) commit(8'(rand64()), urange(0, 1), urange(40, 47), rand256());
    n = urange(0, 3);
    for (int i = 0; i < n; i++) reg_read(A_STAGE + 16'(urange(0, 7)), data);
    if (urange(0, 1) == 1) commit_finish();
  endtask

  task automatic test_reset_both();
    longint s, t_send, t_done, span_ring, span_clk;
    logic [255:0] w;
    logic [31:0] data;
    int kinds_run, iterations;
    watchdog_cycles = 150000;
    write_template(8'hff, 0, make_template(0, 0, 1, rand64()));
    write_template(8'hff, T_SENTRY, make_template(1, 1, 0, rand64()));
    write_template(8'hff, T_SWEEP, make_template(0, 1, 1, rand64()));
    write_optset(8'hff, 0, rand512(), 2);
    commit_finish();
    auto_ntunnels = 2;
    auto_tunnels[0] = 0;
    auto_tunnels[1] = T_SENTRY;
    auto_maxlen = 200;
    auto_maxidle = 10;
    for (int p = 0; p < port_count; p++) begin
      or_mode[p] = 1;
      or_permille[p] = 10 * p;
    end
    all_auto(1'b1);
    wait_cycles(200);

    // length of each crossing, from the request's message to the pending flag seen low
    w = rand256();
    commit(8'hff, 0, T_SWEEP, w);
    t_send = rs_clk[(rq_tail - 1) % RQ];
    commit_finish();
    span_clk = commit_seen - t_send;
    s = ring_post(2'd1, A_SNAPSHOT, 32'h0, 0);
    ring_wait(s);
    wait_status_low(1, t_done);
    $display("commit seen done %0d and snapshot %0d clk cycles after the request", span_clk, t_done - rs_clk[s % RQ]);
    if (seed % 2 == 0) span_clk = t_done - rs_clk[s % RQ];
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
          s = ring_post(2'd1, A_COMMIT, {8'd0, 8'hff, 6'd0, 2'd0, 8'(T_SWEEP)}, 0);
          while (!rs_sent[s % RQ]) @(posedge ring_clk);
          for (int p = 0; p < port_count; p++) shadow_push(p, part_of(0, T_SWEEP), w, rs_clk[s % RQ] - 2);
          reset_at(kind, offset);
        end else begin
          // snapshot crossing
          wait_status_low(1, t_done);
          s = ring_post(2'd1, A_SNAPSHOT, 32'h0, 0);
          while (!rs_sent[s % RQ]) @(posedge ring_clk);
          reset_at(kind, offset);
        end
        ring_wait(s);
        if (kind != 1)
          while (cr_e0 < 0 || clk_cycle < cr_e0 + 5) @(posedge clk);
        after_reset(kind);
        probe_tables(400);
        w = rand256();
        commit(8'hff, 0, T_SWEEP, w);
        commit_finish();
        probe_tables(400);
        if (seed % 2 == 0) snapshot_check($sformatf("after reset kind %0d offset %0d", kind, offset));
        iterations++;
      end
    end
    $display("%0d resets swept over the %0s crossing", iterations, (seed % 2 == 1) ? "commit" : "snapshot");
    all_auto(1'b0);
    for (int p = 0; p < port_count; p++) or_mode[p] = 0;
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
    for (int i = 0; i < VMAX; i++) vec[i] = 32'hxxxx_xxxx;
    $readmemh(path, vec);
    if (vec[0] !== 32'hbe1c_0001) begin
      fail($sformatf("vector file magic %08x", vec[0]));
      return;
    end
    writes = int'(vec[1]);
    at = 2;
    for (int i = 0; i < writes; i++) begin
      port = int'(vec[at]);
      target = int'(vec[at + 1]);
      index = int'(vec[at + 2]);
      for (int k = 0; k < 8; k++) data[32*k +: 32] = vec[at + 3 + k];
      if (port < 0 || port >= PORTS || target > 3 || index > 255) begin
        fail($sformatf("vector write %0d malformed", i));
        return;
      end
      commit(8'(1 << port), target, index, data);
      at += 11;
    end
    commit_finish();
    frames = int'(vec[at]);
    at++;
    expected = 0;
    for (int i = 0; i < frames; i++) begin
      port = int'(vec[at]);
      len = int'(vec[at + 1]);
      if (port < 0 || port >= PORTS || len > 16383 || at + 4 >= VMAX) begin
        fail($sformatf("vector frame %0d malformed", i));
        return;
      end
      d = new_frame(port, len, int'(vec[at + 2]), int'(vec[at + 3]), '0);
      d_vec[d] = at + 4;
      at += 4 + 8 * ((len + 31) / 32);
      d_vexp[d] = at;
      olen = int'(vec[at]);
      at += 1 + 8 * ((olen + 31) / 32);
      if (len != 0 && len <= 16265) expected++;
      enqueue(d);
    end
    if (vec[at] !== 32'he0d0_e0d0) begin
      fail($sformatf("vector file end mark missing at word %0d (%08x)", at, vec[at]));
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
    rng = 64'h1234_5678_9abc_def1;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
    end
    rng = rng ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    for (int i = 0; i < 8; i++) void'(rand64());
    watchdog_cycles = 200000;
    delay_depth = 9;
    latency = 12;
    max_latency = 0;
    probe_b_checked = 0;
    open_frames = 0;
    windows_checked = 0;
    d_next = 0;
    r_next_free = 0;
    commits_done = 0;
    pend_on = 1'b0;
    commit_seen = 0;
    rq_head = 0;
    rq_tail = 0;
    ring_on = 1'b0;
    ring_lost_count = 0;
    rr_f0 = -1;
    rr_e0 = -1;
    ring_rst_seen = 1'b1;
    cr_f0 = -1;
    cr_e0 = -1;
    cr_first = 1'b1;
    rst_seen = 1'b1;
    sb_on = 1'b0;
    nx_ring_valid = 1'b0;
    nx_ring_data = '0;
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
    or_next = '1;
    nx_valid = '0;
    nx_start = '0;
    nx_end = '0;
    auto_ntunnels = 1;
    auto_maxlen = 300;
    auto_maxidle = 6;
    auto_optset = 0;
    for (int i = 0; i < 4; i++) auto_tunnels[i] = 0;
    for (int i = 0; i < 8; i++) begin
      rx_seq[i] = -1;
      stage_shadow[i] = '0;
      stage_known[i] = 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
      rlow[i] = 1'b0;
      count[i] = '0;
    end
    for (int i = 0; i < 64; i++) event_flag[i] = 1'b0;
    for (int i = 0; i < HS; i++) hist_cycle[i] = -1;
    for (int p = 0; p < PORTS; p++) begin
      dq_head[p] = 0;
      dq_tail[p] = 0;
      oq_head[p] = 0;
      oq_tail[p] = 0;
      i_rec[p] = -1;
      i_slot[p] = 0;
      i_write[p] = 0;
      i_last[p] = -1;
      end_check[p] = -1;
      o_active[p] = 1'b0;
      o_rec[p] = -1;
      o_beat[p] = 0;
      o_bad[p] = 1'b0;
      o_ncand[p] = 0;
      o_mask[p] = '0;
      o_hold[p] = 1'b0;
      frames_checked[p] = 0;
      frames_dropped[p] = 0;
      out_bytes[p] = 0;
      out_frames[p] = 0;
      first_in[p] = -1;
      last_out[p] = -1;
      or_mode[p] = 0;
      or_permille[p] = 0;
      or_burst_max[p] = 1;
      or_burst_left[p] = 0;
      or_low_from[p] = 0;
      or_low_until[p] = 0;
      or_probe_at[p] = -1;
      auto_on[p] = 1'b0;
      drv_d[p] = -1;
      drv_b[p] = 0;
      drv_gap[p] = 0;
      drv_wait[p] = 0;
      drv_on[p] = 1'b0;
      nx_data[p] = '0;
      nx_empty[p] = '0;
      nx_len[p] = '0;
      nx_tunnel[p] = '0;
      nx_optset[p] = '0;
      low_total[p] = 0;
      for (int i = 0; i < HS; i++) low_hist[p][i] = 0;
      for (int i = 0; i < PARTS; i++) sh_n[p][i] = 0;
    end
    if (crc32({280'd0, 40'h3938373635, 32'h34333231}, 9) != 32'hcbf4_3926) fail("bench: CRC-32 reference");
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
