// Top-level testbench

`timescale 1ns/1ps

module lzm_top_tb;
  import lzm_tb_pkg::*;

  localparam int ENGINES = 4;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_WORDS = 32768;
  localparam int STAT_LAG = 2;
  localparam int CLEAR_DELAY = 8;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4D01;
  localparam logic [31:0] CONFIG_VALUE = {8'd16, 8'd64, 8'd8, 8'd4};

  // Clocks, with s_axil_aclk rising on every other rising edge of clk
  real period_ns;
  logic clk;
  logic s_axil_aclk;

  initial begin
    real high_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Design under test
  logic rst_n;
  logic s_axil_aresetn;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [1:0] s_axis_tdest;
  logic [ENGINES-1:0] tok_valid;
  logic [ENGINES-1:0] tok_ready;
  logic [127:0] tok_data [ENGINES];
  logic [ENGINES-1:0] tok_last;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  lzm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .tok0_valid(tok_valid[0]),
    .tok0_ready(tok_ready[0]),
    .tok0_data(tok_data[0]),
    .tok0_last(tok_last[0]),
    .tok1_valid(tok_valid[1]),
    .tok1_ready(tok_ready[1]),
    .tok1_data(tok_data[1]),
    .tok1_last(tok_last[1]),
    .tok2_valid(tok_valid[2]),
    .tok2_ready(tok_ready[2]),
    .tok2_data(tok_data[2]),
    .tok2_last(tok_last[2]),
    .tok3_valid(tok_valid[3]),
    .tok3_ready(tok_ready[3]),
    .tok3_data(tok_data[3]),
    .tok3_last(tok_last[3]),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name;
  string case_name;
  string case_dir;
  string words_from;
  logic [295:0] in_mem [MAX_BEATS];
  logic [111:0] engine_in [MAX_WORDS];
  logic [127:0] word_file [MAX_WORDS];
  logic [127:0] tok_mem [ENGINES][MAX_WORDS];
  logic [31:0] len_mem [5];
  int case_beats;
  int case_words [ENGINES];
  int beat_bytes [MAX_BEATS];
  int beat_qwords [MAX_BEATS];
  int qword_beat [ENGINES][MAX_WORDS];
  int qword_bytes [ENGINES][MAX_WORDS];
  int qword_unmatched [ENGINES][MAX_WORDS];
  int qword_matches [ENGINES][MAX_WORDS];
  bit qword_last [ENGINES][MAX_WORDS];
  token_decoder decoder [ENGINES];

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic int dest_of(int beat);
    return int'(in_mem[beat][290:289]);
  endfunction

  // Count the bytes that a beat carries under the TKEEP rules
  function automatic int bytes_of(int beat);
    int count = 0;
    if (!in_mem[beat][288])
      return 32;
    while (count < 32 && in_mem[beat][256 + count])
      count++;
    return count;
  endfunction

  // Read one top case
  function automatic void load_case(string name);
    string path = $sformatf("%s/top/%s", case_dir, name);
    for (int i = 0; i < 5; i++)
      len_mem[i] = '0;
    $readmemh({path, ".len.hex"}, len_mem);
    case_beats = int'(len_mem[0]);
    if (case_beats < 1 || case_beats > MAX_BEATS)
      fail($sformatf("case %s has %0d beats", name, case_beats));
    $readmemh({path, ".in.hex"}, in_mem, 0, case_beats - 1);

    for (int k = 0; k < ENGINES; k++) begin
      case_words[k] = int'(len_mem[1 + k]);
      if (case_words[k] < 0 || case_words[k] > MAX_WORDS)
        fail($sformatf("case %s has %0d words for engine %0d", name, case_words[k], k));
      if (case_words[k] > 0) begin
        $readmemh($sformatf("%s.tok%0d.hex", words_from == "" ? path : words_from, k), word_file, 0, case_words[k] - 1);
        for (int j = 0; j < case_words[k]; j++)
          tok_mem[k][j] = word_file[j];
      end
    end
    prepare_case(name);
  endfunction

  // Read one engine case and send each of its streams to all four engines, beat by beat in turn
  function automatic void load_engine_case(string name);
    string path = $sformatf("%s/engine/%s", case_dir, name);
    int qwords;
    int rounds = 0;
    byte unsigned stream [$];
    for (int i = 0; i < 2; i++)
      len_mem[i] = '0;
    $readmemh({path, ".len.hex"}, len_mem);
    qwords = int'(len_mem[0]);
    if (qwords < 1 || qwords > MAX_WORDS || len_mem[1] != len_mem[0])
      fail($sformatf("engine case %s has %0d qwords and %0d words", name, len_mem[0], len_mem[1]));
    $readmemh({path, ".in.hex"}, engine_in, 0, qwords - 1);
    $readmemh({words_from == "" ? path : words_from, ".out.hex"}, word_file, 0, qwords - 1);

    for (int j = 0; j < qwords; j++) begin
      int count = int'(engine_in[j][107:104]);
      if (count == 0)
        fail($sformatf("engine case %s has an empty qword, which this conversion to beats does not give", name));
      for (int i = 0; i < 8 && i < count; i++)
        stream.push_back(engine_in[j][8 * i +: 8]);
      if (engine_in[j][108]) begin
        while (stream.size() > 0) begin
          logic [295:0] beat;
          int size = (stream.size() > 32) ? 32 : stream.size();
          random_state = next_random(random_state);
          beat = {40{random_state[7:0]}};
          for (int i = 0; i < size; i++)
            beat[8 * i +: 8] = stream.pop_front();
          beat[287:256] = (size == 32) ? 32'hFFFFFFFF : (32'd1 << size) - 32'd1;
          beat[288] = stream.size() == 0;
          beat[295:289] = '0;
          if (4 * rounds + 4 > MAX_BEATS)
            fail($sformatf("engine case %s needs more than %0d beats", name, MAX_BEATS));
          for (int k = 0; k < ENGINES; k++) begin
            beat[290:289] = 2'(k);
            in_mem[4 * rounds + k] = beat;
          end
          rounds++;
        end
      end
    end

    case_beats = 4 * rounds;
    for (int k = 0; k < ENGINES; k++) begin
      case_words[k] = qwords;
      for (int j = 0; j < qwords; j++)
        tok_mem[k][j] = word_file[j];
    end
    prepare_case(name);
  endfunction

  // Cut each engine's streams into qwords and derive what every qword counts
  function automatic void prepare_case(string name);
    int total = 0;
    for (int k = 0; k < ENGINES; k++)
      decoder[k] = new();

    for (int b = 0; b < case_beats; b++) begin
      int k = dest_of(b);
      int count = bytes_of(b);
      bit last = in_mem[b][288];
      if (in_mem[b][295:291] != '0)
        fail($sformatf("case %s beat %0d has reserved bits set", name, b));
      beat_bytes[b] = count;
      beat_qwords[b] = (count == 0) ? 1 : (count + 7) / 8;
      for (int i = 0; i < beat_qwords[b]; i++) begin
        byte unsigned data [8];
        int j = decoder[k].qwords();
        int size = (count - 8 * i > 8) ? 8 : count - 8 * i;
        for (int m = 0; m < 8; m++)
          data[m] = in_mem[b][64 * i + 8 * m +: 8];
        if (j >= MAX_WORDS)
          fail($sformatf("case %s has too many qwords for engine %0d", name, k));
        qword_beat[k][j] = b;
        qword_bytes[k][j] = size;
        qword_last[k][j] = last && i == beat_qwords[b] - 1;
        decoder[k].add_qword(data, size, qword_last[k][j]);
      end
      total += count;
    end

    // Derive each qword's window and lookups from the stream bytes
    for (int k = 0; k < ENGINES; k++) begin
      int qwords = decoder[k].qwords();
      if (qwords != case_words[k])
        fail($sformatf("case %s gives engine %0d %0d qwords and %0d words", name, k, qwords, case_words[k]));
      if (qwords > 0 && !qword_last[k][qwords - 1])
        fail($sformatf("case %s ends inside a stream of engine %0d", name, k));
      decoder[k].seal();
      for (int j = 0; j < qwords; j++) begin
        window_t window;
        int start = decoder[k].qword_start[j];
        int count = decoder[k].stream_end[j] - start;
        if (count > 13)
          count = 13;
        for (int i = 0; i < 13; i++)
          window[i] = (i < count) ? decoder[k].sent[start + i] : 8'h00;
        qword_unmatched[k][j] = int'(unmatched_lookups(window, count, j));
        qword_matches[k][j] = int'(matches_in(tok_mem[k][j]));
      end
    end
    $display("case %s: %0d beats, %0d bytes, words %0d %0d %0d %0d", name, case_beats, total,
             case_words[0], case_words[1], case_words[2], case_words[3]);
  endfunction

  // Stimulus controls
  bit feeding;
  int feed_index;
  bit offering;
  bit input_gaps;
  int ready_mode [ENGINES];
  int unsigned random_state;
  int stall_left [ENGINES];
  int pause_left;

  // Monitor state
  int cycle;
  bit checking;
  bit accept;
  bit reset_low_1;
  bit reset_low_2;
  int released_edges;
  int accepted;
  int accept_edge [MAX_BEATS];
  int first_accept;
  int last_accept;
  longint bytes_accepted;
  int accepted_qwords [ENGINES];
  int received [ENGINES];
  int exit_edge [ENGINES][MAX_WORDS];
  int exit_bytes [ENGINES][MAX_WORDS];
  bit held [ENGINES];
  bit word_seen [ENGINES];
  logic [127:0] held_data [ENGINES];
  int reset_edge;
  int watchdog;
  int words_before_reset [ENGINES];

  // AXI4-Lite monitor state
  bit axil_edge;
  bit axil_checking;
  bit axil_low_1;
  bit axil_low_2;
  int axil_high_edges;
  int aw_fires;
  int ar_fires;
  int b_fires;
  int r_fires;
  int aw_edge;
  int ar_edge;
  logic [31:0] read_data;
  logic previous_awvalid;
  logic previous_wvalid;
  logic previous_awready;
  logic previous_bvalid;
  logic previous_bready;
  logic previous_arvalid;
  logic previous_arready;
  logic previous_rvalid;
  logic previous_rready;
  logic [31:0] previous_rdata;
  bit previous_aw_fire;
  bit previous_ar_fire;

  // Statistics clear window, in clk edges
  int clear_from;
  int clear_to;

  // STATUS reads during traffic
  bit status_polling;
  int status_reads;
  int busy_judged [ENGINES];
  int idle_judged [ENGINES];

  // Drive the stream and the token ready inputs after each falling edge
  always @(negedge clk) begin
    if (accept) begin
      feed_index++;
      offering = 1'b0;

      // Pause now and then, most often after a stream end, so the staging buffers run dry
      if (input_gaps) begin
        random_state = next_random(random_state);
        if (in_mem[feed_index - 1][288] ? random_state[1:0] == 0 : random_state[5:0] == 0)
          pause_left = 24 + int'(random_state[10:6] % 24);
      end
    end

    if (pause_left > 0) begin
      pause_left--;
    end else if (feeding && !offering && feed_index < case_beats) begin
      random_state = next_random(random_state);
      if (!input_gaps || random_state[3:0] < 11)
        offering = 1'b1;
    end

    if (offering) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= in_mem[feed_index][255:0];
      s_axis_tkeep <= in_mem[feed_index][287:256];
      s_axis_tlast <= in_mem[feed_index][288];
      s_axis_tdest <= in_mem[feed_index][290:289];
    end else begin
      random_state = next_random(random_state);
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {8{random_state}};
      s_axis_tkeep <= random_state;
      s_axis_tlast <= random_state[3];
      s_axis_tdest <= random_state[5:4];
    end

    for (int k = 0; k < ENGINES; k++) begin
      random_state = next_random(random_state);
      case (ready_mode[k])
        0: tok_ready[k] <= 1'b1;
        1: begin
          if (stall_left[k] > 0) begin
            stall_left[k]--;
            tok_ready[k] <= 1'b0;
          end else if (random_state[5:0] == 0) begin
            stall_left[k] = 10 + int'(random_state[11:6] % 50);
            tok_ready[k] <= 1'b0;
          end else begin
            tok_ready[k] <= (random_state[15:13] < 5);
          end
        end
        default: tok_ready[k] <= 1'b0;
      endcase
    end
  end

  // Check the stream and token ports at each rising edge of clk
  always @(posedge clk) begin
    bit reset_low;
    bit tok_fire;
    string problem;
    cycle++;
    axil_edge = cycle[0];
    reset_low = !rst_n;
    if (checking) begin
      if (cycle > watchdog)
        fail($sformatf("watchdog at cycle %0d: %0d of %0d beats taken, words out %0d %0d %0d %0d", cycle, accepted,
                       case_beats, received[0], received[1], received[2], received[3]));

      // Check values left by the previous edge
      if (reset_low_1 && s_axis_tready !== 1'b0)
        fail("s_axis_tready high after an edge that sampled rst_n low");
      if (reset_low_2 && tok_valid !== '0)
        fail($sformatf("tok_valid %b while the core is in reset", tok_valid));
      if (released_edges == 2 && s_axis_tready !== 1'b1)
        fail("s_axis_tready low two cycles after reset");
      if ($isunknown({s_axis_tready, tok_valid, tok_last}))
        fail($sformatf("unknown stream or token control after cycle %0d", cycle - 1));
      for (int k = 0; k < ENGINES; k++) begin
        // Judge tokK_last from the first word on, since the token registers hold no reset value
        word_seen[k] |= tok_valid[k];
        if (word_seen[k] && tok_last[k] !== tok_data[k][92])
          fail($sformatf("tok%0d_last %b differs from tok%0d_data[92]", k, tok_last[k], k));
        if (held[k] && (!tok_valid[k] || tok_data[k] !== held_data[k]))
          fail($sformatf("tok%0d word %0d changed while tok%0d_ready was low", k, received[k], k));
        if (tok_valid[k]) begin
          if (received[k] >= accepted_qwords[k])
            fail($sformatf("tok%0d_valid high with no qword waiting (%0d words out)", k, received[k]));
          if ($isunknown(tok_data[k]))
            fail($sformatf("unknown tok%0d_data", k));
          if (tok_data[k] !== tok_mem[k][received[k]]) begin
            problem = decoder[k].check(received[k], tok_data[k]);
            fail($sformatf("tok%0d word %0d is %032x, the model's %032x (%s)", k, received[k], tok_data[k],
                           tok_mem[k][received[k]], problem == "" ? "it decodes to the bytes sent" : problem));
          end
        end
      end

      // Count the transfers of this edge
      accept = s_axis_tvalid && s_axis_tready && !reset_low;
      if (accept) begin
        int k;
        if (!offering || feed_index != accepted)
          fail($sformatf("beat %0d taken while the bench offered %0d", accepted, feed_index));
        k = dest_of(accepted);
        accept_edge[accepted] = cycle;
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
        bytes_accepted += beat_bytes[accepted];
        accepted_qwords[k] += beat_qwords[accepted];
        accepted++;
      end
      for (int k = 0; k < ENGINES; k++) begin
        tok_fire = tok_valid[k] && tok_ready[k];
        if (tok_fire) begin
          problem = decoder[k].check(received[k], tok_data[k]);
          if (problem != "")
            fail($sformatf("tok%0d: %s", k, problem));
          exit_edge[k][received[k]] = cycle;
          exit_bytes[k][received[k]] = int'(byte_count(tok_data[k]));
          received[k]++;
        end
        held[k] = tok_valid[k] && !tok_ready[k] && !reset_low;
        held_data[k] = tok_data[k];
      end

      // Note the reset as it is sampled
      if (reset_low) begin
        if (!reset_low_1) begin
          for (int k = 0; k < ENGINES; k++)
            words_before_reset[k] = received[k];
        end
        released_edges = 0;
        reset_edge = cycle;
        clear_from = cycle;
        clear_to = cycle + 1;
      end else begin
        released_edges++;
      end

      // Drop the counts at each edge where the registered reset is low. A
      // one-cycle pulse clears the design at the edge after it, with rst_n high.
      if (reset_low_1) begin
        accepted = 0;
        for (int k = 0; k < ENGINES; k++) begin
          accepted_qwords[k] = 0;
          received[k] = 0;
          held[k] = 1'b0;
          decoder[k].restart();
        end
      end
      reset_low_2 = reset_low_1;
      reset_low_1 = reset_low;

      if (axil_edge)
        axil_monitor();
    end
  end

  // Check the AXI4-Lite ports at each rising edge of s_axil_aclk
  function automatic void axil_monitor();
    bit pin_low = !s_axil_aresetn;
    bit settled = axil_high_edges >= 2;
    bit aw_fire;
    bit ar_fire;

    if (axil_low_1 && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000)
      fail("AXI4-Lite ready high after an edge that sampled s_axil_aresetn low");
    if (axil_low_1 && axil_low_2 && {s_axil_bvalid, s_axil_rvalid} !== 2'b00)
      fail("AXI4-Lite response pending through s_axil_aresetn");
    if (axil_checking) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        fail("unknown AXI4-Lite control output");
      if (s_axil_awready !== s_axil_wready)
        fail($sformatf("AWREADY %b and WREADY %b differ", s_axil_awready, s_axil_wready));
      if (s_axil_bvalid && s_axil_bresp !== 2'b00)
        fail($sformatf("BRESP %b", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp !== 2'b00)
        fail($sformatf("RRESP %b", s_axil_rresp));
      if (s_axil_rvalid && $isunknown(s_axil_rdata))
        fail("unknown RDATA");
      if (s_axil_awready && s_axil_bvalid)
        fail("AWREADY high while a write response waits");
      if (s_axil_arready && s_axil_rvalid)
        fail("ARREADY high while read data waits");
    end

    // Hold the slave to the handshake that the interface gives
    if (axil_checking && settled) begin
      bit write_open = previous_awvalid && previous_wvalid && !previous_awready && !previous_bvalid;
      bit write_maybe = previous_awvalid && previous_wvalid && !previous_awready && previous_bvalid && previous_bready;
      bit read_open = previous_arvalid && !previous_arready && !previous_rvalid;
      bit read_maybe = previous_arvalid && !previous_arready && previous_rvalid && previous_rready;
      if (s_axil_awready !== write_open && !write_maybe)
        fail($sformatf("AWREADY %b at cycle %0d, expected %b", s_axil_awready, cycle, write_open));
      if (s_axil_arready !== read_open && !read_maybe)
        fail($sformatf("ARREADY %b at cycle %0d, expected %b", s_axil_arready, cycle, read_open));
      if (s_axil_bvalid !== (previous_aw_fire || (previous_bvalid && !previous_bready)))
        fail($sformatf("BVALID %b at cycle %0d", s_axil_bvalid, cycle));
      if (s_axil_rvalid !== (previous_ar_fire || (previous_rvalid && !previous_rready)))
        fail($sformatf("RVALID %b at cycle %0d", s_axil_rvalid, cycle));
      if (previous_rvalid && !previous_rready && s_axil_rdata !== previous_rdata)
        fail("RDATA changed while RREADY was low");
    end

    // Count the transfers of this edge
    aw_fire = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready && !pin_low && axil_checking;
    ar_fire = s_axil_arvalid && s_axil_arready && !pin_low && axil_checking;
    if (aw_fire) begin
      aw_fires++;
      aw_edge = cycle;
    end
    if (ar_fire) begin
      ar_fires++;
      ar_edge = cycle;
    end
    if (s_axil_bvalid && s_axil_bready && !pin_low && axil_checking)
      b_fires++;
    if (s_axil_rvalid && s_axil_rready && !pin_low && axil_checking) begin
      r_fires++;
      read_data = s_axil_rdata;
    end

    previous_awvalid = s_axil_awvalid;
    previous_wvalid = s_axil_wvalid;
    previous_awready = s_axil_awready;
    previous_bvalid = s_axil_bvalid;
    previous_bready = s_axil_bready;
    previous_arvalid = s_axil_arvalid;
    previous_arready = s_axil_arready;
    previous_rvalid = s_axil_rvalid;
    previous_rready = s_axil_rready;
    previous_rdata = s_axil_rdata;
    previous_aw_fire = aw_fire;
    previous_ar_fire = ar_fire;
    if (pin_low) begin
      axil_high_edges = 0;
      axil_checking = 1'b1;
    end else begin
      axil_high_edges++;
    end
    axil_low_2 = axil_low_1;
    axil_low_1 = pin_low;
  endfunction

  // Act a quarter period after the falling edge, clear of the drivers and the monitors
  task automatic step();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  // Step to the first half of the next s_axil_aclk cycle
  task automatic axil_step();
    step();
    while (!axil_edge)
      step();
  endtask

  task automatic axil_cycles(int count);
    repeat (count) axil_step();
  endtask

  // Read a register with ready held high
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output int edge_number);
    int requests = ar_fires;
    int responses = r_fires;
    axil_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (ar_fires == requests)
      axil_step();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'hABC;
    edge_number = ar_edge;
    while (r_fires == responses)
      axil_step();
    data = read_data;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int requests = aw_fires;
    int responses = b_fires;
    axil_step();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (aw_fires == requests)
      axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'h5A5A5A5A;
    while (b_fires == responses)
      axil_step();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int edge_number;
    axil_read(address, value, edge_number);
    if (value !== expected)
      fail($sformatf("%s at 0x%03x reads 0x%08x, expected 0x%08x", name, address, value, expected));
  endtask

  // Bounds of a counter read at an edge, from the events that may have counted since the last clear
  function automatic void counter_bounds(int k, int counter, int edge_number, output longint low, output longint high);
    low = 0;
    high = 0;
    for (int j = 0; j < accepted_qwords[k]; j++) begin
      int start = accept_edge[qword_beat[k][j]];
      bit out = j < received[k] && exit_edge[k][j] <= edge_number;
      int finish = out ? exit_edge[k][j] : 32'h7FFFFFFF;
      longint weight;
      case (counter)
        0: weight = qword_bytes[k][j];
        1: weight = 1;
        2: weight = qword_matches[k][j];
        3: weight = qword_unmatched[k][j];
        default: weight = qword_last[k][j];
      endcase
      if (start <= edge_number && finish >= clear_from)
        high += weight;
      if (out && finish + STAT_LAG <= edge_number && start > clear_to)
        low += weight;
    end
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      0: return "BYTES_IN";
      1: return "WORDS_OUT";
      2: return "MATCHES";
      3: return "UNMATCHED";
      default: return "STREAMS";
    endcase
  endfunction

  // Read every counter and hold it to its bounds
  task automatic check_counters(input string when);
    for (int k = 0; k < ENGINES; k++)
      for (int counter = 0; counter < 5; counter++) begin
        logic [31:0] value;
        int edge_number;
        longint low;
        longint high;
        axil_read(12'h100 + 12'(32 * k + 4 * counter), value, edge_number);
        counter_bounds(k, counter, edge_number, low, high);
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("%s %0d reads %0d %s, expected %0d to %0d", counter_name(counter), k, value, when, low, high));
      end
  endtask

  // Tell whether engine k holds work after edge s: a qword of a beat taken by
  // then whose word had not been taken by then
  function automatic bit holds_work(int k, int s);
    int low = 0;
    int high = received[k];
    while (low < high) begin
      int middle = (low + high) / 2;
      if (exit_edge[k][middle] <= s)
        low = middle + 1;
      else
        high = middle;
    end
    return low < accepted_qwords[k] && accept_edge[qword_beat[k][low]] <= s;
  endfunction

  // Hold the idle bits of a STATUS read to the work that each engine holds.
  // The bits pass one clk register, so the value taken at edge E shows the
  // state after edge E-2. A bit is judged only when the bench's view holds
  // after each of edges E-3 to E-1, and not within four edges of a reset.
  function automatic void judge_idle(logic [31:0] value, int edge_number, string when);
    if (reset_edge >= edge_number - 4)
      return;
    for (int k = 0; k < ENGINES; k++) begin
      bit busy = 1'b1;
      bit empty = 1'b1;
      for (int s = edge_number - 3; s < edge_number; s++) begin
        bit holds = holds_work(k, s);
        busy &= holds;
        empty &= !holds;
      end
      if (busy && value[4 + k] !== 1'b0)
        fail($sformatf("STATUS reads 0x%08x at edge %0d %s, idle bit of engine %0d set while it holds work", value,
                       edge_number, when, k));
      if (empty && value[4 + k] !== 1'b1)
        fail($sformatf("STATUS reads 0x%08x at edge %0d %s, idle bit of engine %0d clear with nothing held for it",
                       value, edge_number, when, k));
      busy_judged[k] += int'(busy);
      idle_judged[k] += int'(empty);
    end
  endfunction

  // Read STATUS over and over until the case is drained
  task automatic poll_status();
    while (status_polling) begin
      logic [31:0] value;
      int edge_number;
      axil_read(12'h00C, value, edge_number);
      if (value[31:8] !== 24'd0 || value[3:0] !== 4'hF)
        fail($sformatf("STATUS reads 0x%08x at edge %0d in traffic", value, edge_number));
      judge_idle(value, edge_number, "in traffic");
      status_reads++;
    end
  endtask

  // Wait for every word of the case
  task automatic drain();
    bit done = 1'b0;
    while (!done) begin
      step();
      done = accepted == case_beats;
      for (int k = 0; k < ENGINES; k++)
        done &= received[k] == case_words[k];
    end
    feeding = 1'b0;
    cycles(8);
  endtask

  task automatic start_feeding();
    feed_index = 0;
    offering = 1'b0;
    feeding = 1'b1;
  endtask

  // Check the state after a case and the counters of every engine
  task automatic final_checks();
    expect_register(12'h00C, 32'h000000FF, "STATUS");
    check_counters("after the case");

    // Read the gaps between counters while they hold values
    for (int k = 0; k < ENGINES; k++)
      for (int offset = 5; offset < 8; offset++)
        expect_register(12'h100 + 12'(32 * k + 4 * offset), 32'h0, "unmapped address");
    expect_register(12'h014, 32'h0, "unmapped address");
    expect_register(12'h018, 32'h0, "unmapped address");
    expect_register(12'h01C, 32'h0, "unmapped address");
    expect_register(12'h0E0, 32'h0, "unmapped address");
    expect_register(12'h180, 32'h0, "unmapped address");
    expect_register(12'h300, 32'h0, "unmapped address");
    $display("status and counters checked");
  endtask

  // Reset both domains and wait for the engines to clear their dictionaries
  task automatic reset_all();
    step();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
  endtask

  // Reset the core alone and wait for the dictionary clear
  task automatic reset_core();
    step();
    rst_n = 1'b0;
    cycles(8);
    rst_n = 1'b1;
    cycles(140);
  endtask

  task automatic set_ready(int mode);
    for (int k = 0; k < ENGINES; k++)
      ready_mode[k] = mode;
  endtask

  // Stream a case, check every word, and check the counters after it
  task automatic stream_case(string name, bit gaps, int mode);
    if (name.substr(0, 3) != "top_")
      load_engine_case(name);
    else
      load_case(name);
    input_gaps = gaps;
    set_ready(mode);
    watchdog = cycle + 4000 + (gaps || mode != 0 ? 12 : 3) * case_beats * 4;
    start_feeding();

    // Leave the workload's AXI4-Lite port quiet, since its activity gives power
    if (test_name == "workload") begin
      drain();
    end else begin
      status_polling = 1'b1;
      fork
        begin
          drain();
          status_polling = 1'b0;
        end
        poll_status();
      join
    end
    $display("case %s streamed by cycle %0d", name, cycle);
    final_checks();
  endtask

  // Registers at rest, WSTRB, collisions and handshake orders
  task automatic register_test();
    logic [31:0] value;
    logic [31:0] scratch;
    int edge_number;
    logic [11:0] unmapped [8] = '{12'h014, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h180, 12'h200, 12'hFFC};

    expect_register(12'h000, ID_VALUE, "ID");
    expect_register(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    expect_register(12'h004, CONFIG_VALUE, "CONFIG");
    expect_register(12'h008, 32'h0, "CONTROL");
    expect_register(12'h00C, 32'h000000FF, "STATUS");
    expect_register(12'h010, 32'h0, "SCRATCH");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, "unmapped address");
    $display("identification and reset values checked");

    // Write SCRATCH a byte lane at a time
    scratch = 32'h0;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = 32'h11111111 * (strobe + 1) ^ 32'hA5C3E1F0;
      axil_write(12'h010, value, 4'(strobe));
      for (int i = 0; i < 4; i++)
        if (strobe[i])
          scratch[8 * i +: 8] = value[8 * i +: 8];
      expect_register(12'h010, scratch, "SCRATCH after a strobed write");
    end
    expect_register(12'h012, scratch, "SCRATCH with address bit 1 set");

    // Leave read-only and unmapped registers as they are
    axil_write(12'h000, 32'hFFFFFFFF, 4'hF);
    axil_write(12'h004, 32'hFFFFFFFF, 4'hF);
    axil_write(12'h00C, 32'hFFFFFFFF, 4'hF);
    axil_write(12'h100, 32'hFFFFFFFF, 4'hF);
    axil_write(12'h014, 32'hFFFFFFFF, 4'hF);
    axil_write(12'h008, 32'h0, 4'hF);
    expect_register(12'h000, ID_VALUE, "ID after a write");
    expect_register(12'h004, CONFIG_VALUE, "CONFIG after a write");
    expect_register(12'h00C, 32'h000000FF, "STATUS after a write");
    expect_register(12'h100, 32'h0, "BYTES_IN 0 after a write");
    expect_register(12'h014, 32'h0, "unmapped address after a write");
    expect_register(12'h010, scratch, "SCRATCH after other writes");

    // Read and write SCRATCH at one edge
    axil_step();
    s_axil_araddr = 12'h010;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_awaddr = 12'h010;
    s_axil_wdata = 32'h600DF00D;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    begin
      int reads = ar_fires;
      int writes = aw_fires;
      int responses = r_fires;
      int acknowledgements = b_fires;
      while (ar_fires == reads || aw_fires == writes) begin
        axil_step();
        if (ar_fires != reads)
          s_axil_arvalid = 1'b0;
        if (aw_fires != writes) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
      end
      if (ar_edge != aw_edge)
        fail("a read and a write offered together were taken at different edges");
      while (r_fires == responses || b_fires == acknowledgements)
        axil_step();
      if (read_data !== scratch)
        fail($sformatf("a read at the edge of a write returned 0x%08x, expected the old 0x%08x", read_data, scratch));
    end
    scratch = 32'h600DF00D;
    expect_register(12'h010, scratch, "SCRATCH after a write that met a read");
    $display("read and write of one register at one edge checked");

    // Offer the write address before the data, then the data before the address
    axil_step();
    s_axil_awaddr = 12'h010;
    s_axil_awvalid = 1'b1;
    s_axil_bready = 1'b0;
    axil_cycles(3);
    if (s_axil_awready)
      fail("AWREADY high without WVALID");
    s_axil_wdata = 32'h01234567;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    begin
      int writes = aw_fires;
      int acknowledgements = b_fires;
      while (aw_fires == writes)
        axil_step();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;

      // Hold the response for a few cycles
      axil_cycles(4);
      s_axil_bready = 1'b1;
      while (b_fires == acknowledgements)
        axil_step();
    end
    axil_step();
    s_axil_wdata = 32'h89ABCDEF;
    s_axil_wstrb = 4'h3;
    s_axil_wvalid = 1'b1;
    axil_cycles(3);
    if (s_axil_wready)
      fail("WREADY high without AWVALID");
    s_axil_awaddr = 12'h010;
    s_axil_awvalid = 1'b1;
    begin
      int writes = aw_fires;
      int acknowledgements = b_fires;
      while (aw_fires == writes)
        axil_step();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      while (b_fires == acknowledgements)
        axil_step();
    end
    scratch = 32'h0123CDEF;

    // Hold read data for a few cycles while the address moves on
    axil_step();
    s_axil_araddr = 12'h010;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    begin
      int reads = ar_fires;
      int responses = r_fires;
      while (ar_fires == reads)
        axil_step();
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 12'h000;
      axil_cycles(4);
      s_axil_rready = 1'b1;
      while (r_fires == responses)
        axil_step();
    end
    if (read_data !== scratch)
      fail($sformatf("SCRATCH reads 0x%08x after ordered writes, expected 0x%08x", read_data, scratch));
    $display("handshake orders and held responses checked");

    // Withdraw AWVALID in the ready cycle with the data still offered
    begin
      int writes = aw_fires;
      int acknowledgements = b_fires;
      axil_step();
      s_axil_awaddr = 12'h010;
      s_axil_wdata = 32'hFEEDC0DE;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      axil_cycles(2);
      s_axil_awvalid = 1'b1;
      axil_step();
      if (!s_axil_awready)
        fail("AWREADY low after an edge with AWVALID and WVALID high");
      s_axil_awvalid = 1'b0;
      axil_cycles(4);
      if (s_axil_wready)
        fail("WREADY high with the write address withdrawn");
      s_axil_wvalid = 1'b0;
      if (aw_fires != writes || b_fires != acknowledgements || s_axil_bvalid)
        fail("a write answered after its AWVALID fell in the ready cycle");

      // Then WVALID, with the address still offered
      s_axil_wdata = 32'hBADC0FFE;
      s_axil_awvalid = 1'b1;
      axil_cycles(2);
      s_axil_wvalid = 1'b1;
      axil_step();
      if (!s_axil_wready)
        fail("WREADY low after an edge with AWVALID and WVALID high");
      s_axil_wvalid = 1'b0;
      axil_cycles(4);
      if (s_axil_awready)
        fail("AWREADY high with the write data withdrawn");
      s_axil_awvalid = 1'b0;
      if (aw_fires != writes || b_fires != acknowledgements || s_axil_bvalid)
        fail("a write answered after its WVALID fell in the ready cycle");
    end
    expect_register(12'h010, scratch, "SCRATCH after withdrawn writes");
    axil_write(12'h010, 32'h7E57AB1E, 4'hF);
    scratch = 32'h7E57AB1E;
    expect_register(12'h010, scratch, "SCRATCH written after withdrawn writes");
    $display("writes withdrawn in the ready cycle checked");
  endtask

  // Clear the counters in mid-traffic and read them while they count
  task automatic clear_test(string name);
    int clear_edge;
    load_case(name);
    input_gaps = 1'b0;
    set_ready(1);
    watchdog = cycle + 8000 + 12 * case_beats * 4;
    start_feeding();
    while (accepted < case_beats / 3)
      step();
    check_counters("in mid-traffic");
    axil_write(12'h008, 32'h0, 4'hF);
    check_counters("after a write of 0 to CONTROL");
    axil_write(12'h008, 32'h1, 4'hF);
    clear_edge = aw_edge;
    clear_from = clear_edge;
    clear_to = clear_edge + CLEAR_DELAY;
    $display("statistics cleared at cycle %0d with %0d of %0d beats taken", clear_edge, accepted, case_beats);
    check_counters("after the clear");

    // Hold the read data of a running counter
    axil_step();
    s_axil_araddr = 12'h100;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    begin
      int reads = ar_fires;
      int responses = r_fires;
      while (ar_fires == reads)
        axil_step();
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 12'h004;
      axil_cycles(6);
      s_axil_rready = 1'b1;
      while (r_fires == responses)
        axil_step();
    end
    drain();
    final_checks();
  endtask

  // Reset the core in mid-traffic while the AXI4-Lite slave keeps serving
  task automatic core_reset_test();
    logic [31:0] value;
    int edge_number;
    axil_write(12'h010, 32'hC0DE0001, 4'hF);
    load_case(case_name);
    input_gaps = 1'b0;
    set_ready(1);
    watchdog = cycle + 100000;
    start_feeding();
    while (accepted < case_beats / 2)
      step();
    $display("core reset at cycle %0d with %0d of %0d beats taken", cycle, accepted, case_beats);
    rst_n = 1'b0;
    fork
      cycles(40);
      begin
        axil_cycles(2);
        axil_read(12'h00C, value, edge_number);
        if (value !== 32'h000001F0)
          fail($sformatf("STATUS reads 0x%08x during the core reset, expected 0x000001f0", value));
        expect_register(12'h010, 32'hC0DE0001, "SCRATCH during the core reset");
        expect_register(12'h100, 32'h0, "BYTES_IN 0 during the core reset");
        expect_register(12'h004, CONFIG_VALUE, "CONFIG during the core reset");
      end
    join
    $display("words before the reset: %0d %0d %0d %0d", words_before_reset[0], words_before_reset[1],
             words_before_reset[2], words_before_reset[3]);

    // Offer the next case in the first cycle after reset
    load_case("top_reset_b");
    feed_index = 0;
    offering = 1'b1;
    rst_n = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = in_mem[0][255:0];
    s_axis_tkeep = in_mem[0][287:256];
    s_axis_tlast = in_mem[0][288];
    s_axis_tdest = in_mem[0][290:289];
    watchdog = cycle + 4000 + 12 * case_beats * 4;
    axil_cycles(4);
    axil_read(12'h00C, value, edge_number);
    if (value[31:8] !== 24'd0 || value[3:0] !== 4'h0)
      fail($sformatf("STATUS reads 0x%08x %0d cycles after the core reset", value, edge_number - reset_edge));
    judge_idle(value, edge_number, "after the core reset");
    drain();
    final_checks();
    expect_register(12'h010, 32'hC0DE0001, "SCRATCH after the core reset");
  endtask

  // Pulse rst_n low for one cycle in mid-traffic, with a STATUS read taken at
  // the edge after the pulse, so that it samples the cycle in which the
  // registered reset is low and every engine still holds work
  task automatic reset_pulse_test();
    logic [31:0] value;
    int edge_number;
    int pulse_edge;
    int requests;
    int responses;
    bit waiting = 1'b1;
    reset_core();
    load_case("top_reset_a");
    input_gaps = 1'b0;
    set_ready(1);
    watchdog = cycle + 100000;
    start_feeding();

    // Wait until every engine has four words to return, so none can be idle two edges on
    while (waiting) begin
      axil_step();
      waiting = 1'b0;
      for (int k = 0; k < ENGINES; k++)
        waiting |= accepted_qwords[k] - received[k] < 4;
    end

    // Offer the read, then pulse rst_n so that the edge that takes the read follows the pulse
    requests = ar_fires;
    responses = r_fires;
    s_axil_araddr = 12'h00C;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    cycles(2);
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    pulse_edge = cycle;

    // Withdraw the beat offered through the pulse, which the design dropped
    feeding = 1'b0;
    offering = 1'b0;
    s_axis_tvalid = 1'b0;
    $display("one-cycle core reset sampled at edge %0d with %0d of %0d beats taken", pulse_edge, accepted, case_beats);
    for (int k = 0; k < ENGINES; k++)
      if (!holds_work(k, pulse_edge - 1))
        fail($sformatf("engine %0d holds no work at the one-cycle reset", k));
    while (ar_fires == requests)
      axil_step();
    s_axil_arvalid = 1'b0;
    if (ar_edge != pulse_edge + 1)
      fail($sformatf("STATUS read taken at edge %0d, expected %0d", ar_edge, pulse_edge + 1));
    while (r_fires == responses)
      axil_step();
    if (read_data !== 32'h000001F0)
      fail($sformatf("STATUS reads 0x%08x in the cycle of a one-cycle core reset, expected 0x000001f0", read_data));

    // Read the empty engines while they clear their dictionaries
    axil_read(12'h00C, value, edge_number);
    if (value !== 32'h000000F0)
      fail($sformatf("STATUS reads 0x%08x %0d cycles after a one-cycle core reset, expected 0x000000f0", value,
                     edge_number - pulse_edge));
    $display("STATUS checked in and after a one-cycle core reset");

    // Stream the next case from the cleared engines
    load_case("top_reset_b");
    watchdog = cycle + 4000 + 12 * case_beats * 4;
    start_feeding();
    drain();
    final_checks();
  endtask

  // Reset the AXI4-Lite slave alone in mid-traffic with responses pending
  task automatic axil_reset_test(string name);
    logic [31:0] value;
    int edge_number;
    load_case(name);
    input_gaps = 1'b1;
    set_ready(1);
    watchdog = cycle + 8000 + 12 * case_beats * 4;
    start_feeding();
    axil_write(12'h010, 32'h13572468, 4'hF);
    while (accepted < case_beats / 3)
      step();
    check_counters("in mid-traffic");

    // Leave a write and a read response waiting
    axil_step();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = 12'h010;
    s_axil_wdata = 32'hFFFF0000;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    axil_cycles(3);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    axil_step();
    if (!s_axil_bvalid || !s_axil_rvalid)
      fail("no response waiting before the AXI4-Lite reset");

    // Offer a read during the reset and keep it offered after
    s_axil_aresetn = 1'b0;
    s_axil_araddr = 12'h010;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    axil_cycles(4);
    $display("AXI4-Lite reset at cycle %0d with %0d of %0d beats taken", cycle, accepted, case_beats);
    begin
      int reads = ar_fires;
      int responses = r_fires;
      s_axil_aresetn = 1'b1;
      while (ar_fires == reads)
        axil_step();
      s_axil_arvalid = 1'b0;
      if (ar_edge - cycle > 8)
        fail("the first read after the AXI4-Lite reset waited");
      while (r_fires == responses)
        axil_step();
      if (read_data !== 32'h0)
        fail($sformatf("SCRATCH reads 0x%08x after the AXI4-Lite reset", read_data));
    end
    expect_register(12'h000, ID_VALUE, "ID after the AXI4-Lite reset");
    axil_write(12'h010, 32'h2468ACE0, 4'hF);
    expect_register(12'h010, 32'h2468ACE0, "SCRATCH written after the AXI4-Lite reset");
    check_counters("after the AXI4-Lite reset");
    drain();
    final_checks();
  endtask

  // Hold engine 0's tokens back until the input stalls on its stream ends
  task automatic onebeat_test(string name);
    int taken_before;
    int waited = 0;
    load_case(name);
    input_gaps = 1'b0;
    set_ready(0);
    ready_mode[0] = 2;
    watchdog = cycle + 8000 + 12 * case_beats * 4;
    start_feeding();
    while (waited < 64 && accepted < case_beats) begin
      step();
      waited = s_axis_tready ? 0 : waited + 1;
    end
    taken_before = accepted;
    $display("input stalled after %0d beats with tok0_ready low", taken_before);
    if (accepted < case_beats && (taken_before > 40 || taken_before < 17))
      fail($sformatf("%0d one-beat streams taken with tok0_ready low", taken_before));
    begin
      logic [31:0] value;
      int edge_number;
      axil_read(12'h00C, value, edge_number);
      if (value[31:8] !== '0 || value[4] !== 1'b0 || value[3:0] !== 4'hF)
        fail($sformatf("STATUS reads 0x%08x with engine 0 stalled", value));
    end
    ready_mode[0] = 1;
    drain();
    final_checks();
  endtask

  // Sum the bytes of the token words that leave all four engines after each
  // engine has returned its first beat, until the last beat is taken. The
  // fourth qword of a beat waits for the next beat, so an engine that starts
  // with an empty buffer loses a cycle on its first beat and none after.
  task automatic measure_throughput();
    int window_start = 0;
    int window_cycles;
    longint window_bytes = 0;
    int window_ends = 0;
    for (int k = 0; k < ENGINES; k++) begin
      int j = 0;
      while (j < received[k] && qword_beat[k][j] == qword_beat[k][0])
        j++;
      if (j == 0)
        fail($sformatf("workload gave no word on tok%0d", k));
      else if (exit_edge[k][j - 1] > window_start)
        window_start = exit_edge[k][j - 1];
    end
    window_cycles = last_accept - window_start;
    if (window_cycles < 256)
      fail($sformatf("throughput window of %0d cycles", window_cycles));
    for (int k = 0; k < ENGINES; k++)
      for (int j = 0; j < received[k]; j++)
        if (exit_edge[k][j] > window_start && exit_edge[k][j] <= last_accept) begin
          window_bytes += exit_bytes[k][j];
          window_ends += qword_last[k][j];
        end
    $display("throughput window edges %0d to %0d: %0d cycles, %0d bytes out, %0d stream ends", window_start + 1,
             last_accept, window_cycles, window_bytes, window_ends);
    $display("input side: %0.3f bytes per cycle taken at s_axis", real'(bytes_accepted) / real'(last_accept - first_accept));
    $display("FIGURE bytes_per_cycle %0.3f", real'(window_bytes) / real'(window_cycles));
  endtask

  // Find TLAST beats without bytes, after a full beat and alone, on more than one TDEST
  function automatic void check_empty_ends();
    bit [ENGINES-1:0] after_full = '0;
    bit [ENGINES-1:0] alone = '0;
    bit [ENGINES-1:0] open_stream = '0;
    for (int b = 0; b < case_beats; b++) begin
      int k = dest_of(b);
      if (in_mem[b][288] && bytes_of(b) == 0) begin
        if (open_stream[k])
          after_full[k] = 1'b1;
        else
          alone[k] = 1'b1;
      end
      open_stream[k] = !in_mem[b][288];
    end
    if ($countones(after_full) < 2 || $countones(alone) < 2)
      fail($sformatf("case %s has empty TLAST beats after a full beat on engines %b and alone on %b", case_name,
                     after_full, alone));
    $display("empty TLAST beats after a full beat on engines %b, alone on %b", after_full, alone);
  endfunction

  initial begin
    int seed;
    bit seeded;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = '0;
    tok_ready = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    feeding = 1'b0;
    feed_index = 0;
    offering = 1'b0;
    input_gaps = 1'b0;
    pause_left = 0;
    cycle = 0;
    checking = 1'b0;
    accept = 1'b0;
    reset_low_1 = 1'b1;
    reset_low_2 = 1'b1;
    released_edges = 0;
    accepted = 0;
    first_accept = -1;
    last_accept = -1;
    bytes_accepted = 0;
    reset_edge = 0;
    clear_from = 0;
    clear_to = 0;
    status_polling = 1'b0;
    status_reads = 0;
    axil_edge = 1'b0;
    axil_checking = 1'b0;
    axil_low_1 = 1'b1;
    axil_low_2 = 1'b1;
    axil_high_edges = 0;
    aw_fires = 0;
    ar_fires = 0;
    b_fires = 0;
    r_fires = 0;
    aw_edge = 0;
    ar_edge = 0;
    read_data = '0;
    previous_awvalid = 1'b0;
    previous_wvalid = 1'b0;
    previous_awready = 1'b0;
    previous_bvalid = 1'b0;
    previous_bready = 1'b0;
    previous_arvalid = 1'b0;
    previous_arready = 1'b0;
    previous_rvalid = 1'b0;
    previous_rready = 1'b0;
    previous_rdata = '0;
    previous_aw_fire = 1'b0;
    previous_ar_fire = 1'b0;
    case_beats = 0;
    for (int k = 0; k < ENGINES; k++) begin
      ready_mode[k] = 0;
      stall_left[k] = 0;
      accepted_qwords[k] = 0;
      received[k] = 0;
      held[k] = 1'b0;
      word_seen[k] = 1'b0;
      held_data[k] = '0;
      words_before_reset[k] = 0;
      case_words[k] = 0;
      busy_judged[k] = 0;
      idle_judged[k] = 0;
      decoder[k] = new();
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("words=%s", words_from))
      words_from = "";
    seeded = $value$plusargs("seed=%d", seed) != 0;
    random_state = seeded ? 32'(seed) * 32'h9E3779B9 + 1 : 32'h7654321;
    if (!$value$plusargs("case=%s", case_name))
      case (test_name)
        "stalls": case_name = "top_workload";
        "registers", "axil_reset": case_name = "top_interleave";
        "core_reset": case_name = "top_reset_a";
        "wrap_64k", "engines": case_name = test_name;
        default: case_name = {"top_", test_name};
      endcase
    $display("run %s, case %s, period %0.3f ns%s", test_name, case_name, period_ns,
             seeded ? $sformatf(", seed %0d", seed) : "");

    // Reset from an unknown start
    repeat (4) step();
    checking = 1'b1;
    watchdog = 4000;
    reset_all();
    cycles(140);

    case (test_name)
      "workload": stream_case(case_name, 1'b0, 0);
      "stalls": stream_case(case_name, 1'b1, 1);
      "onebeat": onebeat_test(case_name);
      "core_reset": begin
        core_reset_test();
        reset_pulse_test();
      end
      "empty_last": begin
        stream_case(case_name, 1'b0, 0);
        check_empty_ends();
        reset_core();
        stream_case(case_name, 1'b1, 1);
      end
      "axil_reset": axil_reset_test(case_name);
      "registers": begin
        register_test();
        stream_case(case_name, 1'b0, 1);
        reset_all();
        cycles(140);
        clear_test(case_name);
      end
      "engines": begin
        string names [7] = '{"lengths", "lane7", "same_reach", "scrub_bank", "scrub_cancel", "conflicts", "reset_a"};
        foreach (names[i]) begin
          if (i > 0)
            reset_core();
          stream_case(names[i], 1'b1, 1);
        end
      end
      default: stream_case(case_name, seeded, seeded ? 1 : 0);
    endcase

    if (test_name == "workload")
      measure_throughput();

    // Fail a run whose STATUS reads never found an engine holding work
    if (status_reads > 0) begin
      $display("STATUS read %0d times in traffic, idle bits judged busy %0d %0d %0d %0d times and idle %0d %0d %0d %0d times",
               status_reads, busy_judged[0], busy_judged[1], busy_judged[2], busy_judged[3], idle_judged[0],
               idle_judged[1], idle_judged[2], idle_judged[3]);
      for (int k = 0; k < ENGINES; k++)
        if (busy_judged[k] == 0)
          fail($sformatf("no STATUS read judged engine %0d while it held work", k));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
