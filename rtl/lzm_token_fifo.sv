// Token FIFO and output register

module lzm_token_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [92:0] in_word,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [92:0] out_word
);

  // The output register is the sixteenth word, so the storage holds fifteen
  localparam int ENTRIES = 15;

  logic [ENTRIES-1:0]       write_pointer;
  logic [ENTRIES-1:0]       read_pointer;
  logic [ENTRIES-1:0]       read_next;
  logic                     empty;
  logic                     load;
  logic                     write;
  logic                     read;
  logic [ENTRIES-1:0][92:0] selected;
  logic [92:0]              head;
  logic                     out_load;
  logic                     out_last;
  logic [91:0]              out_body;
  logic                     out_clk;

  // move a word when the output register is free or taken
  assign load = ~out_valid | out_ready;
  assign write = in_valid & ~(empty & load);
  assign read = load & ~empty;
  assign read_next = {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
  assign out_load = load & (in_valid | ~empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      empty <= 1'b1;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (read) begin
        read_pointer <= read_next;
      end
      if (write & ~read) begin
        empty <= 1'b0;
      end else if (read & ~write) begin
        empty <= |(read_next & write_pointer);
      end
      if (load) begin
        out_valid <= in_valid | ~empty;
      end
      if (out_load) begin
        out_last <= empty ? in_word[92] : head[92];
      end
    end
  end

  // write storage under an enable
  // Each entry's flops lie along the whole north band beside the output mux, so a clock gate
  // per entry built fifteen overlapping gated trees there, whose upper nets overflowed M5 and
  // M6. The entries therefore hang on the ungated tree.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [92:0] word;

    always_ff @(posedge clk) begin
      if (write & write_pointer[index]) begin
        word <= in_word;
      end
    end

    assign selected[index] = {93{read_pointer[index]}} & word;
  end

  // select the oldest word
  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head |= selected[index];
    end
  end

  // load the output register, bypassing an empty FIFO
  // The last bit is a control output, so it sits in the reset register above.
  lzm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_body <= empty ? in_word[91:0] : head[91:0];
  end

  assign out_word = {out_last, out_body};

endmodule
