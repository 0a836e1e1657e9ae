// Token word checks for the testbenches

`timescale 1ns/1ps

package lzm_tb_pkg;

  localparam int BANKS = 8;

  typedef byte unsigned window_t [13];

  // Token word fields
  function automatic int unsigned unit_of(logic [127:0] word, int index);
    return int'(word[9 * index +: 9]);
  endfunction

  function automatic int unsigned unit_count(logic [127:0] word);
    return int'(word[84:81]);
  endfunction

  function automatic int unsigned byte_count(logic [127:0] word);
    return int'(word[88:85]);
  endfunction

  function automatic int unsigned covered(logic [127:0] word);
    return int'(word[91:89]);
  endfunction

  // Count the match tokens of a well-formed word
  function automatic int unsigned matches_in(logic [127:0] word);
    int unsigned count = 0;
    int index = 0;
    while (index < int'(unit_count(word)) && index < 9) begin
      if (unit_of(word, index) >= 256) begin
        count++;
        index += 2;
      end else begin
        index += 1;
      end
    end
    return count;
  endfunction

  // Count the lookups of one qword that find no free bank port
  function automatic int unsigned unmatched_lookups(window_t window, int count, int unsigned qword_number);
    int requesters [BANKS];
    int scrubbed = int'(qword_number % BANKS);
    int unsigned lost = 0;
    for (int bank = 0; bank < BANKS; bank++)
      requesters[bank] = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane + 3 <= count) begin
        int unsigned hash;
        int unsigned bank;
        hash = ((int'(window[lane]) << 2) ^ (int'(window[lane + 1]) << 1) ^ int'(window[lane + 2])) & 'h3FF;
        bank = ((hash ^ ((hash & 7) << 7)) * BANKS) >> 10;
        requesters[bank]++;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      int ports = (bank == scrubbed) ? 1 : 2;
      if (requesters[bank] > ports)
        lost += requesters[bank] - ports;
    end
    return lost;
  endfunction

  // Step a 32-bit xorshift generator
  function automatic int unsigned next_random(int unsigned state);
    int unsigned value = (state == 0) ? 32'h2545F491 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Decoder of one engine's token words
  class token_decoder;
    byte unsigned sent [$];
    byte unsigned decoded [];
    int qword_start [$];
    int stream_start [$];
    int stream_end [$];
    int qword_bytes [$];
    bit qword_last [$];
    int produced;
    int current_stream;

    int most_units;
    bit [8:0] last_sizes;
    int match_position [$];
    int match_offset [$];
    int match_length [$];

    function new();
      produced = 0;
      current_stream = 0;
      most_units = 0;
      last_sizes = '0;
    endfunction

    // Append one qword of the input (n bytes)
    function void add_qword(byte unsigned data [8], int n, bit last);
      if (qword_start.size() == 0 || qword_last[qword_last.size() - 1])
        current_stream = sent.size();
      qword_start.push_back(sent.size());
      stream_start.push_back(current_stream);
      stream_end.push_back(-1);
      qword_bytes.push_back(n);
      qword_last.push_back(last);
      for (int i = 0; i < n; i++)
        sent.push_back(data[i]);
    endfunction

    // Close the input once every qword is in
    function void seal();
      int end_position = sent.size();
      for (int k = qword_start.size() - 1; k >= 0; k--) begin
        if (qword_last[k])
          end_position = qword_start[k] + qword_bytes[k];
        stream_end[k] = end_position;
      end
      decoded = new[sent.size() + 8];
      produced = 0;
    endfunction

    // Forget a stream cut by a reset
    function void restart();
      produced = 0;
    endfunction

    function int qwords();
      return qword_start.size();
    endfunction

    // Decode word k and compare it with the bytes sent
    function string check(int k, logic [127:0] word);
      int base = stream_start[k];
      int start = qword_start[k] - base;
      int n = qword_bytes[k];
      int length = stream_end[k] - base;
      int units = int'(unit_count(word));
      int index = 0;

      if (word[127:93] != '0)
        return $sformatf("word %0d has reserved bits set", k);
      if (n == 0 && word != 128'd1 << 92)
        return $sformatf("word %0d of an empty qword is %032x, not the empty last word", k, word);
      if (units > 9)
        return $sformatf("word %0d has unit count %0d", k, units);
      if (int'(byte_count(word)) != n)
        return $sformatf("word %0d has byte count %0d, the qword has %0d", k, byte_count(word), n);
      if (word[92] != qword_last[k])
        return $sformatf("word %0d has last %0b, the qword %0b", k, word[92], qword_last[k]);
      if (start == 0)
        produced = 0;
      if (produced != start + int'(covered(word)))
        return $sformatf("word %0d covers %0d positions, the previous match ended %0d into the qword",
                         k, covered(word), produced - start);

      while (index < units) begin
        int unit = int'(unit_of(word, index));
        if (unit < 256) begin
          if (produced >= start + n)
            return $sformatf("word %0d has a literal past its qword", k);
          decoded[base + produced] = byte'(unit);
          produced++;
          index++;
        end else begin
          int run;
          int offset;
          if (index + 1 >= units)
            return $sformatf("word %0d ends in half a match", k);
          run = ((unit >> 6) & 3) + 3;
          offset = ((unit & 'h3F) << 9) | int'(unit_of(word, index + 1));
          if (produced >= start + n)
            return $sformatf("word %0d starts a match past its qword", k);
          if (offset < 1 || offset > produced)
            return $sformatf("word %0d has offset %0d at stream byte %0d", k, offset, produced);
          if (produced + run > length)
            return $sformatf("word %0d has a match of %0d past the stream end", k, run);
          match_position.push_back(base + produced);
          match_offset.push_back(offset);
          match_length.push_back(run);
          for (int i = 0; i < run; i++)
            decoded[base + produced + i] = decoded[base + produced + i - offset];
          produced += run;
          index += 2;
        end
      end

      for (int i = units; i < 9; i++)
        if (unit_of(word, i) != 0)
          return $sformatf("word %0d has unit %0d set beyond its count", k, i);
      if (produced < start + n)
        return $sformatf("word %0d leaves %0d positions of its qword", k, start + n - produced);
      if (produced - start - n > 5)
        return $sformatf("word %0d reaches %0d positions into the next qword", k, produced - start - n);
      for (int i = start + int'(covered(word)); i < produced; i++)
        if (decoded[base + i] != sent[base + i])
          return $sformatf("word %0d decodes stream byte %0d as %02x, sent %02x", k, i, decoded[base + i], sent[base + i]);

      if (units > most_units)
        most_units = units;
      if (qword_last[k])
        last_sizes[n] = 1'b1;
      return "";
    endfunction
  endclass

endpackage
