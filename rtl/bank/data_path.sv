// Line storage in four data macros, the L2 return decode and write, and the bank output register.
module data_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase_a,
  input  logic         slot_phase,

  // DECISION REGISTER, B3 AND B4
  input  logic         d_valid,
  input  logic         d_zero,
  input  logic [5:0]   d_set,
  input  logic [1:0]   d_way,
  input  logic [10:0]  d_id,

  // RETURN PORT
  output logic         rsp_valid,
  output logic         rsp_beat,
  output logic [10:0]  rsp_id,
  output logic [255:0] rsp_data,

  // L2 RETURN
  input  logic         l2rsp_valid,
  output logic         l2rsp_ready,
  input  logic [3:0]   l2rsp_entry,
  input  logic [127:0] l2rsp_data,
  output logic         l2rsp_take,
  input  logic [2:0]   l2rsp_fmt,

  // LINE WRITE
  output logic [3:0]   info_entry,
  input  logic [5:0]   info_set,
  input  logic [1:0]   info_way,
  input  logic [27:0]  info_word,
  output logic         tw_valid,
  output logic [5:0]   tw_set,
  output logic [1:0]   tw_way,
  output logic [27:0]  tw_word,
  output logic [3:0]   tw_entry
);

  // L2 RETURN REGISTER
  // Returns are taken only in phase B and decoded from this register in phase A, so
  // both decoded halves land in phase A, the low half is written then, and the high
  // half and the tag follow in phase B.
  logic         return_valid;
  logic [2:0]   return_fmt;
  logic [3:0]   return_entry;
  logic [127:0] return_block;
  logic         return_gated_clk;

  assign l2rsp_take = l2rsp_valid & l2rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2rsp_ready <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      l2rsp_ready <= ~slot_phase;
      return_valid <= l2rsp_take;
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (l2rsp_take),
    .test_enable (scan_en),
    .gated_clk   (return_gated_clk)
  );

  always_ff @(posedge return_gated_clk) begin
    return_fmt <= l2rsp_fmt;
    return_entry <= l2rsp_entry;
    return_block <= l2rsp_data;
  end

  assign info_entry = return_entry;

  // DECODERS
  logic         low_valid;
  logic         high_valid_unused;
  logic [255:0] low_texels;
  logic [255:0] high_texels;

  bc_decode_half #(.HALF(0)) u_decode_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (return_valid),
    .in_fmt     (return_fmt),
    .in_block   (return_block),
    .out_valid  (low_valid),
    .out_texels (low_texels)
  );

  bc_decode_half #(.HALF(1)) u_decode_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (return_valid),
    .in_fmt     (return_fmt),
    .in_block   (return_block),
    .out_valid  (high_valid_unused),
    .out_texels (high_texels)
  );

  // FILL PIPELINE
  logic        high_write;
  logic        fill_gated_clk;
  logic [5:0]  fill_set;
  logic [1:0]  fill_way;
  logic [27:0] fill_word;
  logic [3:0]  fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_write <= 1'b0;
    end else begin
      high_write <= low_valid;
    end
  end

  // The fields of a return load in the phase B after it is taken and hold through
  // both line writes, because the next return reaches this register two cycles later.
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (~phase_a),
    .test_enable (scan_en),
    .gated_clk   (fill_gated_clk)
  );

  always_ff @(posedge fill_gated_clk) begin
    fill_set <= info_set;
    fill_way <= info_way;
    fill_word <= info_word;
    fill_entry <= info_entry;
  end

  assign tw_valid = high_write;
  assign tw_set = fill_set;
  assign tw_way = fill_way;
  assign tw_word = fill_word;
  assign tw_entry = fill_entry;

  // DATA MACROS
  // Macros 0 and 1 are read in phase B and written in phase A, macros 2 and 3 the other way round.
  logic         read_low;
  logic         read_high;
  logic [7:0]   line_address;
  logic [7:0]   fill_address;
  logic [127:0] data_rdata [4];

  assign read_low = ~phase_a & d_valid & ~d_zero;
  assign read_high = phase_a & d_valid & ~d_zero;
  assign line_address = {d_set, d_way};
  assign fill_address = {fill_set, fill_way};

  for (genvar q = 0; q < 4; q++) begin : g_data
    logic         write;
    logic         read;
    logic [127:0] wdata;

    // Macros 0 and 2 share the pin channel of the first decoder half, 1 and 3 that of the second.
    if (q < 2) begin : g_low
      assign write = low_valid;
      assign read = read_low;
      assign wdata = q == 0 ? low_texels[127:0] : high_texels[127:0];
    end else begin : g_high
      assign write = high_write;
      assign read = read_high;
      assign wdata = q == 2 ? low_texels[255:128] : high_texels[255:128];
    end

    sram_256x128 u_data (
      .clk   (clk),
      .ce    (write | read),
      .we    (write),
      .addr  (write ? fill_address : line_address),
      .wdata (wdata),
      .rdata (data_rdata[q])
    );
  end

  // OUTPUT REGISTER
  logic beat0_load;
  logic beat1_load;
  logic zero_q;
  logic rsp_gated_clk;

  assign beat0_load = phase_a & d_valid;
  assign beat1_load = rsp_valid & ~rsp_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_beat <= 1'b0;
    end else begin
      rsp_valid <= beat0_load | beat1_load;
      rsp_beat <= beat1_load;
    end
  end

  clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (beat0_load | beat1_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_gated_clk)
  );

  always_ff @(posedge rsp_gated_clk) begin
    if (beat0_load) begin
      zero_q <= d_zero;
      rsp_id <= d_id;
      rsp_data <= d_zero ? 256'd0 : {data_rdata[1], data_rdata[0]};
    end else begin
      rsp_data <= zero_q ? 256'd0 : {data_rdata[3], data_rdata[2]};
    end
  end

  // ASSERTIONS
  // Checked only once the reset has been held for 8 cycles, because gate-level runs start from
  // random states, and a random reset pipeline can let a short reset through first.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end
  a_fill_in_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    low_valid |-> phase_a)
    else $error("decoded line out of phase");

  a_take_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    l2rsp_take |-> !phase_a)
    else $error("L2 return taken in phase A");

endmodule
