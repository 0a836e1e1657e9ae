// Staging buffer and qword reader for one engine

module lzm_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [4:0]   beat_final_byte,
  input  logic         beat_empty,
  output logic         buffer_full,
  output logic         ends_full,
  output logic         qword_valid,
  input  logic         qword_ready,
  output logic [63:0]  qword_data,
  output logic [39:0]  qword_ahead,
  output logic [3:0]   qword_count,
  output logic         qword_last,
  output logic         idle
);

  logic         write;
  logic [5:0]   write_row;
  logic [6:0]   beats;
  logic [5:0]   read_row;
  logic [5:0]   next_row;
  logic [1:0]   read_quarter;
  logic [95:0]  end_row;
  logic [79:0]  end_final_byte;
  logic [15:0]  end_empty;
  logic [3:0]   end_write;
  logic [3:0]   end_read;
  logic [4:0]   ends;
  logic         end_push;
  logic         end_pop;
  logic         head_load;
  logic [3:0]   end_second;
  logic [5:0]   head_row;
  logic [4:0]   head_final_byte;
  logic         head_empty;
  logic [1:0]   final_quarter;
  logic [2:0]   final_byte;
  logic         row_ends;
  logic         next_row_ends;
  logic         qword_final;
  logic         ahead_final;
  logic         available;
  logic         advance;
  logic         issue;
  logic         row_done;
  logic [3:0]   count;
  logic         fresh;
  logic [3:0]   read_enable;
  logic [5:0]   first_quarter_row;
  logic [255:0] read_data;
  logic         pending_valid;
  logic [1:0]   pending_quarter;
  logic [3:0]   pending_count;
  logic         pending_last;
  logic [1:0]   ahead_quarter;
  logic [63:0]  window_data;
  logic [39:0]  window_ahead;
  logic         output_load;
  logic         output_clk;

  // Accept a beat while there is room
  assign buffer_full = beats[6];
  assign ends_full = ends[4];
  assign write = beat_valid & !buffer_full & !(beat_last & ends_full);
  assign end_push = write & beat_last;

  // Queue the stream ends
  for (genvar entry = 0; entry < 16; entry++) begin : g_end
    logic       entry_clk;
    logic [5:0] stored_row;
    logic [4:0] stored_final_byte;
    logic       stored_empty;

    lzm_clock_gate u_gate (
      .clk         (clk),
      .enable      (end_push & (end_write == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_row <= write_row;
      stored_final_byte <= beat_final_byte;
      stored_empty <= beat_empty;
    end

    assign end_row[6 * entry +: 6] = stored_row;
    assign end_final_byte[5 * entry +: 5] = stored_final_byte;
    assign end_empty[entry] = stored_empty;
  end

  // Copy the oldest end into registers so that the row compare does not wait
  // for the queue read
  assign head_load = (ends == 5'd0) | (end_pop & (ends == 5'd1));
  assign end_second = end_read + 4'd1;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_row <= write_row;
      head_final_byte <= beat_final_byte;
      head_empty <= beat_empty;
    end else if (end_pop) begin
      head_row <= end_row[6 * end_second +: 6];
      head_final_byte <= end_final_byte[5 * end_second +: 5];
      head_empty <= end_empty[end_second];
    end
  end

  assign final_quarter = head_final_byte[4:3];
  assign final_byte = head_final_byte[2:0];
  assign next_row = read_row + 6'd1;
  assign row_ends = (ends != 5'd0) & (head_row == read_row);
  assign next_row_ends = (ends != 5'd0) & (head_row == next_row);

  // Classify the qword at the read pointer
  assign qword_final = row_ends & (read_quarter == final_quarter);

  always_comb begin
    if (row_ends) begin
      ahead_final = {1'b0, read_quarter} + 3'd1 == {1'b0, final_quarter};
    end else begin
      ahead_final = (read_quarter == 2'd3) & next_row_ends & (final_quarter == 2'd0);
    end
  end

  // Count the valid bytes of the window
  // A TLAST beat without bytes is queued with final byte 0. The qword before
  // it therefore takes the short look-ahead branch and gets a count of 8, and
  // the beat gives one qword with a count of 0.
  always_comb begin
    if (qword_final) begin
      count = head_empty ? 4'd0 : {1'b0, final_byte} + 4'd1;
    end else if (ahead_final & (final_byte < 3'd4)) begin
      count = head_empty ? 4'd8 : {1'b0, final_byte} + 4'd9;
    end else begin
      count = 4'd13;
    end
  end

  // Wait for the next beat before the fourth qword
  assign available = (beats != 7'd0) & ((read_quarter != 2'd3) | row_ends | (beats[6:1] != 6'd0));
  assign advance = !pending_valid | !qword_valid | qword_ready;
  assign issue = advance & available;
  assign row_done = qword_final | (read_quarter == 2'd3);
  assign end_pop = issue & qword_final;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 6'd0;
      read_row <= 6'd0;
      read_quarter <= 2'd0;
      beats <= 7'd0;
      end_write <= 4'd0;
      end_read <= 4'd0;
      ends <= 5'd0;
    end else begin
      write_row <= write_row + {5'd0, write};
      if (issue) begin
        read_quarter <= row_done ? 2'd0 : read_quarter + 2'd1;
      end
      if (issue & row_done) begin
        read_row <= next_row;
      end
      beats <= beats + {6'd0, write} - {6'd0, issue & row_done};
      end_write <= end_write + {3'd0, end_push};
      end_read <= end_read + {3'd0, end_pop};
      ends <= ends + {4'd0, end_push} - {4'd0, end_pop};
    end
  end

  // Read the look-ahead quarter. A qword's own quarter was read as the
  // previous look-ahead and the RAM output still holds it, except for the
  // first qword after reset or a stream end, which also reads quarter 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (issue) begin
      fresh <= qword_final;
    end
  end

  assign first_quarter_row = read_quarter == 2'd3 ? next_row : read_row;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic [63:0] macro_data;

    assign read_data[64 * quarter +: 64] = macro_data;

    assign read_enable[quarter] = issue & ((fresh & (quarter == 0)) | ((read_quarter + 2'd1 == 2'(quarter)) & !qword_final));

    lzm_ram_1r1w_64x64 u_ram (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable[quarter]),
      .raddr_in  (quarter == 0 ? first_quarter_row : read_row),
      .rdata_out (macro_data),
      .wen_in    (write),
      .waddr_in  (write_row),
      .wdata_in  (beat_data[64 * quarter +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

  // Track the qword in the RAM outputs, which hold while no read is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (advance) begin
      pending_valid <= available;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pending_quarter <= read_quarter;
      pending_count <= count;
      pending_last <= qword_final;
    end
  end

  // Zero the bytes past the stream end
  assign ahead_quarter = pending_quarter + 2'd1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window_data[8 * i +: 8] = pending_count > 4'(i) ? read_data[64 * pending_quarter + 8 * i +: 8] : 8'd0;
    end
    for (int i = 0; i < 5; i++) begin
      window_ahead[8 * i +: 8] = pending_count > 4'(i + 8) ? read_data[64 * ahead_quarter + 8 * i +: 8] : 8'd0;
    end
  end

  // Register the engine input
  assign output_load = pending_valid & (!qword_valid | qword_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qword_valid <= 1'b0;
    end else if (!qword_valid | qword_ready) begin
      qword_valid <= pending_valid;
    end
  end

  lzm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    qword_data <= window_data;
    qword_ahead <= window_ahead;
    qword_count <= pending_count;
    qword_last <= pending_last;
  end

  // Report an empty buffer
  assign idle = (beats == 7'd0) & !pending_valid & !qword_valid;

endmodule
