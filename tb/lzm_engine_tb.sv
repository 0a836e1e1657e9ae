// Engine testbench

`timescale 1ns/1ps

module lzm_engine_tb;
  import lzm_tb_pkg::*;

  localparam int MAX_QWORDS = 32768;
  localparam int LATENCY = 9;
  localparam int LATENCY_LIMIT = 13;
  localparam int FIFO_DEPTH = 16;
  localparam int CLEAR_CYCLES = 128;
  localparam int CLEAR_SLACK = 8;
  localparam int STAT_LAG = 2;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    real high_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Design under test
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic [39:0] in_ahead;
  logic [3:0] in_count;
  logic in_last;
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic out_last;
  logic cfg_stat_clear;
  logic stat_init_done;
  logic stat_idle;
  logic [31:0] stat_bytes;
  logic [31:0] stat_words;
  logic [31:0] stat_matches;
  logic [31:0] stat_unmatched;
  logic [31:0] stat_streams;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  lzm_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_ahead(in_ahead),
    .in_count(in_count),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .cfg_stat_clear(cfg_stat_clear),
    .stat_init_done(stat_init_done),
    .stat_idle(stat_idle),
    .stat_bytes(stat_bytes),
    .stat_words(stat_words),
    .stat_matches(stat_matches),
    .stat_unmatched(stat_unmatched),
    .stat_streams(stat_streams),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name;
  string case_name;
  string case_dir;
  string words_from;
  logic [111:0] in_mem [MAX_QWORDS];
  logic [127:0] out_mem [MAX_QWORDS];
  logic [31:0] len_mem [2];
  int case_qwords;
  int qword_bytes [MAX_QWORDS];
  int qword_unmatched [MAX_QWORDS];
  int qword_matches [MAX_QWORDS];
  bit qword_last [MAX_QWORDS];
  token_decoder decoder;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // Read one case and check that its windows keep the input rules
  function automatic void load_case(string name);
    string path = $sformatf("%s/engine/%s", case_dir, name);
    for (int i = 0; i < 2; i++)
      len_mem[i] = '0;
    $readmemh({path, ".len.hex"}, len_mem);
    case_qwords = int'(len_mem[0]);
    if (case_qwords < 1 || case_qwords > MAX_QWORDS)
      fail($sformatf("case %s has %0d qwords", name, case_qwords));
    if (len_mem[1] != len_mem[0])
      fail($sformatf("case %s has %0d words for %0d qwords", name, len_mem[1], len_mem[0]));
    $readmemh({path, ".in.hex"}, in_mem, 0, case_qwords - 1);
    $readmemh({words_from == "" ? path : words_from, ".out.hex"}, out_mem, 0, case_qwords - 1);

    decoder = new();
    for (int k = 0; k < case_qwords; k++) begin
      window_t window;
      byte unsigned data [8];
      int count = int'(in_mem[k][107:104]);
      bit last = in_mem[k][108];
      for (int i = 0; i < 13; i++)
        window[i] = in_mem[k][8 * i +: 8];
      for (int i = 0; i < 8; i++)
        data[i] = window[i];
      if (count > 13 || (last ? count > 8 : count < 8) || in_mem[k][111:109] != '0)
        fail($sformatf("case %s qword %0d has count %0d and last %0b", name, k, count, last));
      if (!last && count == 8 && (k + 1 >= case_qwords || in_mem[k + 1][107:104] != '0 || !in_mem[k + 1][108]))
        fail($sformatf("case %s qword %0d has count 8 without an empty last qword after it", name, k));
      if (!last && k + 1 >= case_qwords)
        fail($sformatf("case %s ends inside a stream", name));
      if (!last)
        for (int i = 8; i < count; i++)
          if (window[i] != in_mem[k + 1][8 * (i - 8) +: 8])
            fail($sformatf("case %s qword %0d look-ahead differs from the next qword", name, k));
      qword_bytes[k] = (count > 8) ? 8 : count;
      qword_last[k] = last;
      qword_unmatched[k] = int'(unmatched_lookups(window, count, k));
      qword_matches[k] = int'(matches_in(out_mem[k]));
      decoder.add_qword(data, qword_bytes[k], last);
    end
    decoder.seal();
    $display("case %s: %0d qwords, %0d bytes", name, case_qwords, decoder.sent.size());
  endfunction

  // Stimulus controls
  bit feeding;
  int feed_index;
  bit offering;
  bit input_gaps;
  bit output_stalls;
  int unsigned random_state;
  int stall_left;

  // Monitor state
  int cycle;
  bit checking;
  bit in_fire;
  bit out_fire;
  bit reset_low_before;
  int released_edges;
  bit ready_open;
  int ready_rise;
  int taken;
  int exited;
  int take_edge [MAX_QWORDS];
  int exit_edge [MAX_QWORDS];
  int exit_bytes [MAX_QWORDS];
  int first_seen [MAX_QWORDS];
  int latency;
  int latency_max;
  int first_take;
  int last_take;
  longint bytes_taken;
  bit expect_out_valid;
  bit expect_in_ready;
  int outstanding_history [3];
  logic [127:0] held_data;
  bit held;
  int watchdog;
  int exited_before_reset;

  // Statistics bounds
  int last_clear;
  int settle_next;
  longint settled_low [5];
  longint settled_high [5];
  longint last_high [5];
  longint held_high [5];

  function automatic longint weight(int counter, int k);
    case (counter)
      0: return qword_bytes[k];
      1: return 1;
      2: return qword_matches[k];
      3: return qword_unmatched[k];
      default: return qword_last[k];
    endcase
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      0: return "stat_bytes";
      1: return "stat_words";
      2: return "stat_matches";
      3: return "stat_unmatched";
      default: return "stat_streams";
    endcase
  endfunction

  function automatic logic [31:0] counter_value(int counter);
    case (counter)
      0: return stat_bytes;
      1: return stat_words;
      2: return stat_matches;
      3: return stat_unmatched;
      default: return stat_streams;
    endcase
  endfunction

  // Start of the window in which qword k counts, or -1 while it has not started
  function automatic int window_start(int counter, int k);
    if (counter == 1 || counter == 4)
      return (k < exited) ? exit_edge[k] : -1;
    return take_edge[k];
  endfunction

  // A counter may show its value from before the clear for STAT_LAG cycles, as it does for increments
  function automatic void restart_statistics(int edge_number, bit immediate);
    last_clear = edge_number;
    for (int counter = 0; counter < 5; counter++) begin
      settled_low[counter] = 0;
      settled_high[counter] = 0;
      held_high[counter] = immediate ? 0 : last_high[counter];
    end
  endfunction

  // Check each counter after edge e against the events that may have counted since the last clear
  function automatic void check_statistics(int e);
    while (settle_next < exited && exit_edge[settle_next] + STAT_LAG <= e) begin
      for (int counter = 0; counter < 5; counter++) begin
        if (window_start(counter, settle_next) > last_clear)
          settled_low[counter] += weight(counter, settle_next);
        if (exit_edge[settle_next] + STAT_LAG > last_clear)
          settled_high[counter] += weight(counter, settle_next);
      end
      settle_next++;
    end
    for (int counter = 0; counter < 5; counter++) begin
      longint low = settled_low[counter];
      longint high = settled_high[counter];
      longint value = longint'(counter_value(counter));
      for (int k = settle_next; k < taken; k++) begin
        int start = window_start(counter, k);
        bit ended = (k < exited) && (exit_edge[k] + STAT_LAG <= e);
        if (start >= 0 && start <= e)
          high += weight(counter, k);
        if (ended && start > last_clear)
          low += weight(counter, k);
      end
      last_high[counter] = high;
      if (e < last_clear + STAT_LAG && held_high[counter] > high)
        high = held_high[counter];
      if (value < (low & 'hFFFFFFFF) || value > (high & 'hFFFFFFFF))
        fail($sformatf("%s is %0d after cycle %0d, expected %0d to %0d", counter_name(counter), value, e, low, high));
    end
  endfunction

  // Drive inputs after each falling edge
  always @(negedge clk) begin
    if (in_fire) begin
      feed_index++;
      offering = 1'b0;
    end

    if (feeding && !offering && feed_index < case_qwords) begin
      random_state = next_random(random_state);
      if (!input_gaps || random_state[3:0] < 11)
        offering = 1'b1;
    end

    if (offering) begin
      in_valid <= 1'b1;
      in_data <= in_mem[feed_index][63:0];
      in_ahead <= in_mem[feed_index][103:64];
      in_count <= in_mem[feed_index][107:104];
      in_last <= in_mem[feed_index][108];
    end else begin
      random_state = next_random(random_state);
      in_valid <= 1'b0;
      in_data <= {random_state, ~random_state};
      in_ahead <= {random_state[7:0], random_state};
      in_count <= random_state[11:8];
      in_last <= random_state[12];
    end

    if (output_stalls) begin
      random_state = next_random(random_state);
      if (stall_left > 0) begin
        stall_left--;
        out_ready <= 1'b0;
      end else if (random_state[5:0] == 0) begin
        stall_left = 10 + int'(random_state[11:6] % 40);
        out_ready <= 1'b0;
      end else begin
        out_ready <= (random_state[15:13] < 5);
      end
    end else begin
      out_ready <= 1'b1;
    end
  end

  // Check outputs and count transfers at each rising edge
  always @(posedge clk) begin
    int e;
    bit reset_low;
    string problem;
    cycle++;
    e = cycle - 1;
    reset_low = !rst_n;
    if (checking) begin

      if (cycle > watchdog)
        fail($sformatf("watchdog at cycle %0d: %0d of %0d words out", cycle, exited, case_qwords));

      // Check values left by the previous edge
      if (reset_low_before) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b, out_valid %b after a reset edge", in_ready, out_valid));
        if (stat_init_done !== 1'b0)
          fail("stat_init_done high after a reset edge");
        if ({stat_bytes, stat_words, stat_matches, stat_unmatched, stat_streams} !== '0)
          fail("statistics not zero after a reset edge");
      end else begin
        if ($isunknown({in_ready, out_valid, out_last, stat_init_done, stat_idle, stat_bytes, stat_words,
                        stat_matches, stat_unmatched, stat_streams}))
          fail($sformatf("unknown output after cycle %0d", e));
        if (out_valid && $isunknown(out_data))
          fail($sformatf("unknown out_data after cycle %0d", e));
        if (out_last !== out_data[92])
          fail($sformatf("out_last %b differs from out_data[92] after cycle %0d", out_last, e));
        if (held && (!out_valid || out_data !== held_data))
          fail($sformatf("word %0d changed while out_ready was low", exited));
        // Take the latency from the first word after reset, then hold every word to it
        if (latency < 0 && out_valid && exited < taken) begin
          latency = e - take_edge[exited];
          $display("first word %0d cycles after its qword", latency);
          if (latency != LATENCY)
            fail($sformatf("first word %0d cycles after its qword, expected %0d", latency, LATENCY));
          expect_out_valid = 1'b1;
        end
        if (latency < 0 && exited < taken && e - take_edge[exited] > LATENCY_LIMIT)
          fail($sformatf("no word %0d cycles after qword %0d", LATENCY_LIMIT, exited));
        if (out_valid !== expect_out_valid)
          fail($sformatf("out_valid %b after cycle %0d, expected %b (%0d qwords taken, %0d words out)",
                         out_valid, e, expect_out_valid, taken, exited));
        if (out_valid && out_data !== out_mem[exited]) begin
          problem = decoder.check(exited, out_data);
          fail($sformatf("word %0d is %032x, the model's %032x (%s)", exited, out_data, out_mem[exited],
                         problem == "" ? "it decodes to the bytes sent" : problem));
        end
        if (out_valid && first_seen[exited] < 0) begin
          first_seen[exited] = e;
          if (e - take_edge[exited] > latency_max)
            latency_max = e - take_edge[exited];
        end

        if (ready_open) begin
          if (in_ready !== expect_in_ready)
            fail($sformatf("in_ready %b after cycle %0d with %0d qwords in the engine", in_ready, e, taken - exited));
        end else if (in_ready) begin
          if (released_edges < CLEAR_CYCLES)
            fail($sformatf("in_ready rose %0d cycles after reset, during the dictionary clear", released_edges));
          ready_open = 1'b1;
          if (ready_rise < 0)
            $display("in_ready rose %0d cycles after reset", released_edges);
          else if (ready_rise != released_edges)
            fail($sformatf("in_ready rose %0d cycles after reset, earlier %0d", released_edges, ready_rise));
          ready_rise = released_edges;
        end else if (released_edges > CLEAR_CYCLES + CLEAR_SLACK) begin
          fail($sformatf("in_ready still low %0d cycles after reset", released_edges));
        end

        if (stat_init_done && released_edges < CLEAR_CYCLES)
          fail($sformatf("stat_init_done rose %0d cycles after reset", released_edges));
        if (!stat_init_done && (in_ready || released_edges > CLEAR_CYCLES + CLEAR_SLACK))
          fail($sformatf("stat_init_done low %0d cycles after reset", released_edges));
        if (ready_open && outstanding_history[1] == 0 && outstanding_history[2] == 0 && !stat_idle)
          fail($sformatf("stat_idle low after cycle %0d with the engine empty", e));
        if (outstanding_history[1] > 0 && outstanding_history[2] > 0 && stat_idle)
          fail($sformatf("stat_idle high after cycle %0d with %0d qwords in the engine", e, outstanding_history[1]));
        check_statistics(e);
      end

      // Count the transfers of this edge
      in_fire = in_valid && in_ready && !reset_low;
      out_fire = out_valid && out_ready;
      if (in_fire) begin
        if (!offering || feed_index != taken)
          fail($sformatf("qword %0d taken while the bench offered %0d", taken, feed_index));
        take_edge[taken] = cycle;
        first_seen[taken] = -1;
        if (first_take < 0)
          first_take = cycle;
        last_take = cycle;
        bytes_taken += qword_bytes[taken];
        taken++;
      end
      if (out_fire) begin
        problem = decoder.check(exited, out_data);
        if (problem != "")
          fail(problem);
        exit_edge[exited] = cycle;
        exit_bytes[exited] = int'(byte_count(out_data));
        exited++;
        if (exited == case_qwords / 2)
          $display("half of the words out at cycle %0d", cycle);
      end
      held = out_valid && !out_ready && !reset_low;
      held_data = out_data;

      // Apply resets and clears
      if (reset_low) begin
        if (!reset_low_before)
          exited_before_reset = exited;
        released_edges = 0;
        ready_open = 1'b0;
        taken = 0;
        exited = 0;
        settle_next = 0;
        held = 1'b0;
        decoder.restart();
        restart_statistics(cycle, 1'b1);
      end else begin
        released_edges++;
        if (cfg_stat_clear)
          restart_statistics(cycle, 1'b0);
      end
      reset_low_before = reset_low;

      // Expect the outputs of the next cycle
      expect_out_valid = exited < taken && latency >= 0 && take_edge[exited] + latency <= cycle;
      expect_in_ready = taken - exited <= FIFO_DEPTH - 1;
      outstanding_history[2] = outstanding_history[1];
      outstanding_history[1] = taken - exited;
    end
  end

  // Act a quarter period after the falling edge, clear of the driver and the monitor
  task automatic step();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  task automatic apply_reset(int length);
    step();
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // Wait for every word of the case and let the counters settle
  task automatic drain();
    while (exited < case_qwords)
      cycles(1);
    feeding = 1'b0;
    cycles(STAT_LAG + 4);
  endtask

  task automatic start_feeding();
    feed_index = 0;
    offering = 1'b0;
    feeding = 1'b1;
  endtask

  // Check the end state and the counters of the whole case
  task automatic final_checks(bit exact);
    longint expected [5];
    for (int counter = 0; counter < 5; counter++)
      expected[counter] = 0;
    for (int k = 0; k < case_qwords; k++)
      for (int counter = 0; counter < 5; counter++)
        expected[counter] += weight(counter, k);
    if (!in_ready || !stat_idle || !stat_init_done || out_valid)
      fail($sformatf("end state in_ready %b stat_idle %b stat_init_done %b out_valid %b",
                     in_ready, stat_idle, stat_init_done, out_valid));
    if (exact)
      for (int counter = 0; counter < 5; counter++)
        if (longint'(counter_value(counter)) != expected[counter])
          fail($sformatf("%s is %0d, expected %0d", counter_name(counter), counter_value(counter), expected[counter]));
    $display("statistics: bytes %0d, words %0d, matches %0d, unmatched %0d, streams %0d",
             stat_bytes, stat_words, stat_matches, stat_unmatched, stat_streams);

    // Clear the idle counters and check that they stay zero
    step();
    cfg_stat_clear = 1'b1;
    step();
    cfg_stat_clear = 1'b0;
    cycles(3);
    if ({stat_bytes, stat_words, stat_matches, stat_unmatched, stat_streams} !== '0)
      fail("statistics not zero after a clear");
  endtask

  // Check what a directed case was written to show
  task automatic case_checks(string name);
    if (name == "lane7" && decoder.most_units != 9)
      fail($sformatf("no word of case lane7 uses nine units (most %0d)", decoder.most_units));
    if (name == "lengths" && decoder.last_sizes[8:1] != 8'hFF)
      fail($sformatf("case lengths ends streams with byte counts %b only", decoder.last_sizes[8:1]));
    if (name == "wrap_64k" && decoder.sent.size() <= 65536)
      fail("case wrap_64k does not pass 64 KB");
    if (name == "empty_last")
      check_empty_ends();
    if (name == "conflicts") begin
      int lost = 0;
      for (int k = 0; k < case_qwords; k++)
        lost += qword_unmatched[k];
      if (lost == 0)
        fail("case conflicts gives no unmatched lookup");
    end
    if (name == "text_banks")
      check_reference_match();
  endtask

  // Find both kinds of empty last qword, each followed by a stream with bytes
  task automatic check_empty_ends();
    int after_full = 0;
    int alone = 0;
    for (int k = 0; k < case_qwords; k++) begin
      bit followed = k + 1 < case_qwords && qword_bytes[k + 1] > 0;
      if (qword_bytes[k] != 0)
        continue;
      if (k > 0 && !qword_last[k - 1])
        after_full += followed;
      else
        alone += followed;
    end
    if (after_full == 0 || alone == 0)
      fail($sformatf("case empty_last has %0d empty qwords after a qword of count 8 and %0d alone, followed by bytes",
                     after_full, alone));
    $display("empty last qwords followed by a stream: %0d after a qword of count 8, %0d alone", after_full, alone);
  endtask

  // Find the sentence of the reference example and its match of distance 20
  task automatic check_reference_match();
    string sentence = "This sentence is an easy sentence to compress.";
    int found = -1;
    bit matched = 1'b0;
    for (int start = 0; start + sentence.len() <= decoder.sent.size() && found < 0; start++) begin
      bit same = 1'b1;
      for (int i = 0; i < sentence.len() && same; i++)
        same = decoder.sent[start + i] == sentence[i];
      if (same)
        found = start;
    end
    if (found < 0)
      fail("case text_banks lacks the sentence of the reference example");
    foreach (decoder.match_position[i])
      if (decoder.match_offset[i] == 20 && decoder.match_position[i] >= found + 25 &&
          decoder.match_position[i] <= found + 27)
        matched = 1'b1;
    if (!matched)
      fail("the second 'sentence' of the reference example is not matched at distance 20");
    $display("reference example matched at distance 20");
  endtask

  // Stream one case and check its words, counters and purpose
  task automatic stream_test(string name, bit gaps);
    load_case(name);
    input_gaps = gaps;
    output_stalls = gaps;
    watchdog = cycle + 2000 + (gaps ? 12 : 2) * case_qwords;
    start_feeding();

    // Clear the counters once in mid-traffic on a stalled run
    if (gaps) begin
      while (taken < case_qwords / 3)
        cycles(1);
      cfg_stat_clear = 1'b1;
      step();
      cfg_stat_clear = 1'b0;
      $display("statistics cleared at cycle %0d", cycle);
    end
    drain();
    final_checks(!gaps);
    case_checks(name);
  endtask

  // Stream a case with the reset of the engine in mid-traffic
  task automatic reset_test();
    int cut;
    load_case("reset_a");
    output_stalls = 1'b1;
    start_feeding();
    cut = case_qwords / 2;
    while (taken < cut)
      cycles(1);
    $display("core reset at cycle %0d with %0d qwords taken and %0d words out", cycle, taken, exited);
    step();
    rst_n = 1'b0;
    cycles(6);
    $display("%0d words of case reset_a matched the model before the reset", exited_before_reset);

    // Offer the next case in the first cycle after reset
    load_case("reset_b");
    feed_index = 0;
    offering = 1'b1;
    rst_n = 1'b1;
    in_valid = 1'b1;
    in_data = in_mem[0][63:0];
    in_ahead = in_mem[0][103:64];
    in_count = in_mem[0][107:104];
    in_last = in_mem[0][108];
    watchdog = cycle + 1000 + 12 * case_qwords;
    drain();
    final_checks(1'b1);
  endtask

  // Count the bytes of the words that leave from the first word out to the last qword taken
  task automatic measure_throughput();
    int window_start = exit_edge[0];
    int window_cycles = last_take - window_start;
    longint window_bytes = 0;
    int window_ends = 0;
    if (window_cycles < 256)
      fail($sformatf("throughput window of %0d cycles", window_cycles));
    for (int k = 0; k < case_qwords; k++)
      if (exit_edge[k] > window_start && exit_edge[k] <= last_take) begin
        window_bytes += exit_bytes[k];
        window_ends += qword_last[k];
      end
    $display("throughput window edges %0d to %0d: %0d cycles, %0d bytes out, %0d stream ends", window_start + 1,
             last_take, window_cycles, window_bytes, window_ends);
    $display("input side: %0.3f bytes per cycle taken at in_*", real'(bytes_taken) / real'(last_take - first_take));
    $display("FIGURE bytes_per_cycle %0.3f", real'(window_bytes) / real'(window_cycles));
  endtask

  initial begin
    int seed;
    bit seeded;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_ahead = '0;
    in_count = '0;
    in_last = 1'b0;
    out_ready = 1'b0;
    cfg_stat_clear = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    feeding = 1'b0;
    feed_index = 0;
    offering = 1'b0;
    input_gaps = 1'b0;
    output_stalls = 1'b0;
    stall_left = 0;
    cycle = 0;
    checking = 1'b0;
    in_fire = 1'b0;
    out_fire = 1'b0;
    reset_low_before = 1'b1;
    released_edges = 0;
    ready_open = 1'b0;
    ready_rise = -1;
    taken = 0;
    exited = 0;
    exited_before_reset = 0;
    latency = -1;
    latency_max = 0;
    first_take = -1;
    last_take = -1;
    bytes_taken = 0;
    expect_out_valid = 1'b0;
    expect_in_ready = 1'b0;
    outstanding_history = '{default: 0};
    held = 1'b0;
    held_data = '0;
    settle_next = 0;
    for (int counter = 0; counter < 5; counter++)
      last_high[counter] = 0;
    restart_statistics(0, 1'b1);
    case_qwords = 0;
    decoder = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("words=%s", words_from))
      words_from = "";
    seeded = $value$plusargs("seed=%d", seed) != 0;
    random_state = seeded ? 32'(seed) * 32'h9E3779B9 + 1 : 32'h1234567;
    if (!$value$plusargs("case=%s", case_name))
      case_name = (test_name == "stalls") ? "workload" : test_name;
    $display("run %s, case %s, period %0.3f ns%s", test_name, case_name, period_ns,
             seeded ? $sformatf(", seed %0d", seed) : "");

    // Reset from an unknown start
    repeat (3) step();
    checking = 1'b1;
    watchdog = 4000;
    apply_reset(4);

    if (test_name == "decode") begin
      load_case(case_name);
      for (int k = 0; k < case_qwords; k++) begin
        string problem;
        problem = decoder.check(k, out_mem[k]);
        if (problem != "")
          fail($sformatf("model word: %s", problem));
      end
      $display("%0d model words decode to the bytes of case %s", case_qwords, case_name);
    end else if (test_name == "reset") begin
      watchdog = 200000;
      reset_test();
    end else begin
      // Stream these cases without gaps before the seeded pass, so that one run covers both
      if (seeded && (test_name == "wrap_64k" || test_name == "empty_last")) begin
        stream_test(case_name, 1'b0);
        apply_reset(4);
      end
      stream_test(case_name, seeded || test_name == "stalls");
    end

    if (test_name == "workload") begin
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles", latency_max));
      measure_throughput();
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
