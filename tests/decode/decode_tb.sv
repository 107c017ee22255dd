`timescale 1ns/1ps

module decode_tb;

  // CLOCK

  logic clk = 1'b0;

  always #0.345 clk = ~clk;

  // DEVICES

  logic         rst_n;
  logic         scan_en;
  logic         in_valid;
  logic [2:0]   in_fmt;
  logic [127:0] in_block;
  logic         low_valid;
  logic         high_valid;
  logic [255:0] low_texels;
  logic [255:0] high_texels;

  bc_decode_half #(.HALF(0)) u_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_fmt     (in_fmt),
    .in_block   (in_block),
    .out_valid  (low_valid),
    .out_texels (low_texels)
  );

  bc_decode_half #(.HALF(1)) u_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_fmt     (in_fmt),
    .in_block   (in_block),
    .out_valid  (high_valid),
    .out_texels (high_texels)
  );

  // VECTORS

  int           vector_count;
  logic [3:0]   group_of [];
  logic [2:0]   fmt_of [];
  logic [127:0] block_of [];
  logic [511:0] texels_of [];
  bit           delivered [];

  task automatic read_vectors(input string path);
    int file;
    int fields;
    logic [3:0] group;
    logic [2:0] fmt;
    logic [127:0] block;
    logic [511:0] texels;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "DECODE FAIL cannot open %s", path);
    fields = $fscanf(file, "%d\n", vector_count);
    if (fields != 1 || vector_count <= 0)
      $fatal(1, "DECODE FAIL no vector count in %s", path);
    group_of = new[vector_count];
    fmt_of = new[vector_count];
    block_of = new[vector_count];
    texels_of = new[vector_count];
    delivered = new[vector_count];
    for (int n = 0; n < vector_count; n++) begin
      fields = $fscanf(file, "%h %h %h %h\n", group, fmt, block, texels);
      if (fields != 4)
        $fatal(1, "DECODE FAIL vector %0d of %0d unreadable in %s", n, vector_count, path);
      group_of[n] = group;
      fmt_of[n] = fmt;
      block_of[n] = block;
      texels_of[n] = texels;
    end
    fields = $fscanf(file, "%h", group);
    if (fields == 1)
      $fatal(1, "DECODE FAIL %s holds more than %0d vectors", path, vector_count);
    $fclose(file);
  endtask

  // DIVISION FORMS

  // Every palette weighting of every pair of 8-bit endpoints, through the
  // decoder's own functions. This covers more pairs than RGB565 can give.
  int division_errors = 0;

  task automatic check_divisions();
    for (int end0 = 0; end0 < 256; end0++) begin
      for (int end1 = 0; end1 < 256; end1++) begin
        for (int weight = 1; weight <= 2; weight++) begin
          if (u_low.third(8'(end0), 8'(end1), 3 - weight, weight) != 8'(((3 - weight) * end0 + weight * end1 + 1) / 3))
            division_errors++;
        end
        for (int weight = 1; weight <= 4; weight++) begin
          if (u_low.fifth(8'(end0), 8'(end1), 5 - weight, weight) != 8'(((5 - weight) * end0 + weight * end1 + 2) / 5))
            division_errors++;
        end
        for (int weight = 1; weight <= 6; weight++) begin
          if (u_low.seventh(8'(end0), 8'(end1), 7 - weight, weight) != 8'(((7 - weight) * end0 + weight * end1 + 3) / 7))
            division_errors++;
        end
      end
    end
    if (division_errors != 0)
      $display("DECODE FAIL %0d weighted means divided wrongly", division_errors);
  endtask

  // TRAFFIC

  // Per-cycle history, indexed by cycle modulo 4
  localparam int HISTORY = 4;

  int   seed = 1;
  int   cycle = 0;
  int   issued [HISTORY];
  bit   reset_in [HISTORY];
  int   retry [$];
  int   next_vector = 0;
  int   delivered_count = 0;
  int   reset_windows = 0;
  int   reset_left = 0;
  bit   finished = 1'b0;

  function automatic bit pick_vector(output int index);
    if (retry.size() != 0) begin
      index = retry.pop_front();
      return 1'b1;
    end
    if (next_vector < vector_count) begin
      index = next_vector;
      next_vector++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Back to back for the first half of the vectors, then with idle cycles and
  // resets. A vector in flight at a reset is dropped and issued again. The
  // seed is set in this process because each process draws its own numbers.
  always @(posedge clk) begin
    int index;
    bit reset_now;
    bit idle;
    if (cycle == 0)
      void'($urandom(seed));
    cycle <= cycle + 1;
    reset_now = cycle < 4;
    if (reset_left > 0) begin
      reset_now = 1'b1;
      reset_left--;
    end else if (cycle > 8 && next_vector > vector_count / 2 && $urandom_range(4095) == 0) begin
      reset_now = 1'b1;
      reset_left = $urandom_range(2);
      reset_windows++;
    end
    idle = next_vector > vector_count / 2 && $urandom_range(3) == 0;
    issued[(cycle + 1) % HISTORY] <= -1;
    reset_in[(cycle + 1) % HISTORY] <= reset_now;
    rst_n <= !reset_now;
    if (reset_now) begin
      in_valid <= 1'($urandom_range(1));
      in_fmt <= 3'($urandom);
      in_block <= {$urandom, $urandom, $urandom, $urandom};
    end else if (!idle && pick_vector(index)) begin
      in_valid <= 1'b1;
      in_fmt <= fmt_of[index];
      in_block <= block_of[index];
      issued[(cycle + 1) % HISTORY] <= index;
    end else begin
      in_valid <= 1'b0;
      in_fmt <= 3'($urandom);
      in_block <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // CHECKS

  int           errors = 0;
  logic [511:0] previous_texels;

  function automatic void report(input int index, input logic [511:0] got);
    errors++;
    if (errors > 10)
      return;
    $display("DECODE FAIL cycle %0d vector %0d group %0d fmt %0d block %032h", cycle, index,
             group_of[index], fmt_of[index], block_of[index]);
    for (int t = 0; t < 16; t++) begin
      if (got[32*t +: 32] !== texels_of[index][32*t +: 32])
        $display("  texel %0d expected %08h got %08h", t, texels_of[index][32*t +: 32], got[32*t +: 32]);
    end
  endfunction

  // Outputs are read in the middle of the cycle, from cycle 3, the first after
  // the reset has reached the valid flops. The texels may change only two
  // cycles after a vector was taken in, even if a reset then dropped it.
  always @(negedge clk) begin
    int source;
    bit expected;
    logic [511:0] got;
    got = {high_texels[255:128], low_texels[255:128], high_texels[127:0], low_texels[127:0]};
    if (cycle >= 3 && !finished) begin
      source = issued[(cycle - 2) % HISTORY];
      expected = source >= 0 && !reset_in[(cycle - 2) % HISTORY] && !reset_in[(cycle - 1) % HISTORY];
      if (source >= 0 && !expected)
        retry.push_back(source);
      if (low_valid !== expected || high_valid !== expected) begin
        errors++;
        $display("DECODE FAIL cycle %0d out_valid %b %b, expected %b", cycle, low_valid, high_valid, expected);
      end
      if (expected) begin
        if (delivered[source]) begin
          errors++;
          $display("DECODE FAIL cycle %0d vector %0d delivered twice", cycle, source);
        end
        delivered[source] = 1'b1;
        delivered_count++;
        if (got !== texels_of[source])
          report(source, got);
      end
      if (source < 0 && got !== previous_texels) begin
        errors++;
        $display("DECODE FAIL cycle %0d out_texels changed with no vector taken two cycles before", cycle);
      end
    end
    previous_texels = got;
  end

  // SEQUENCE

  initial begin
    string path;
    int limit;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/decode/vectors.hex";
    void'($value$plusargs("seed=%d", seed));
    scan_en = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_fmt = 3'd0;
    in_block = '0;
    for (int n = 0; n < HISTORY; n++) begin
      issued[n] = -1;
      reset_in[n] = 1'b1;
    end

    read_vectors(path);
    check_divisions();

    limit = 3 * vector_count + 1000;
    while (delivered_count < vector_count && cycle < limit)
      @(posedge clk);
    repeat (8) @(posedge clk);
    finished = 1'b1;

    if (delivered_count != vector_count)
      $display("DECODE FAIL %0d of %0d vectors delivered by cycle %0d", delivered_count, vector_count, cycle);
    $display("vectors %0d, cycles %0d, resets %0d, mismatches %0d", vector_count, cycle, reset_windows, errors);
    if (errors != 0 || division_errors != 0 || delivered_count != vector_count)
      $fatal(1, "DECODE FAIL");
    $display("DECODE PASS");
    $finish;
  end

endmodule
