// Waiter records in one 64x21 macro, their free bitmap and the walk of drained entries.
module waiter_list (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase_a,

  // RECORD INSERT, B2
  input  logic         record_take,
  input  logic [2:0]   record_sm,
  input  logic [10:0]  record_id,
  input  logic [5:0]   record_next,
  output logic         write_valid,
  output logic [5:0]   write_index,
  output logic         records_low,

  // WALK
  input  logic         walk_want,
  input  logic [3:0]   walk_entry,
  input  logic [5:0]   walk_head,
  input  logic [5:0]   walk_set,
  input  logic [1:0]   walk_way,
  input  logic [7:0]   push_full,
  output logic         push_valid,
  output logic [2:0]   push_sm,
  output logic [18:0]  push_data,        // {id, set, way}
  output logic         walk_step,
  output logic [3:0]   walk_step_entry,
  output logic [5:0]   walk_step_next
);

  // FREE BITMAP
  logic [63:0] free_map;
  logic [5:0]  free_index;
  logic [63:0] lowest_free;
  logic [5:0]  lowest_index;
  logic [6:0]  free_count;
  logic [6:0]  free_kept;
  logic [5:0]  walk_index;

  assign lowest_free = free_map & ~(free_map - 64'd1);

  always_comb begin
    lowest_index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (lowest_free[i]) lowest_index = 6'(i);
    end
  end

  // Records are taken only in phase A, so the index found one cycle earlier is still free.
  always_ff @(posedge clk) begin
    free_index <= lowest_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      if (record_take) free_map[free_index] <= 1'b0;
      if (walk_step) free_map[walk_index] <= 1'b1;
    end
  end

  // The next count is chosen by the late record_take, with both outcomes formed ahead.
  assign free_kept = free_count + 7'(walk_step);
  assign records_low = record_take ? free_kept <= 7'd7 : free_kept <= 7'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'd64;
    end else begin
      free_count <= record_take ? free_kept - 7'd1 : free_kept;
    end
  end

  // RECORD WRITE, B3
  logic [20:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= record_take;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= free_index;
    write_data <= {1'b1, record_sm, record_id, record_next};
  end

  // WALK
  logic        walk_issue;
  logic        walk_read_q;
  logic        record_valid;
  logic [3:0]  walk_entry_q;
  logic [5:0]  walk_set_q;
  logic [1:0]  walk_way_q;
  logic [20:0] waiter_rdata;
  logic        record_gated_clk;
  logic [20:0] record_q;             // {valid, sm, id, next}

  assign walk_issue = phase_a & walk_want & ~walk_read_q & ~record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_read_q <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      walk_read_q <= walk_issue;
      if (walk_read_q) record_valid <= 1'b1;
      else if (walk_step) record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      walk_entry_q <= walk_entry;
      walk_index <= walk_head;
      walk_set_q <= walk_set;
      walk_way_q <= walk_way;
    end
  end

  sram_64x21 u_waiters (
    .clk   (clk),
    .ce    (write_valid | walk_issue),
    .we    (write_valid),
    .addr  (write_valid ? write_index : walk_head),
    .wdata (write_data),
    .rdata (waiter_rdata)
  );

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (walk_read_q),
    .test_enable (scan_en),
    .gated_clk   (record_gated_clk)
  );

  always_ff @(posedge record_gated_clk) begin
    record_q <= waiter_rdata;
  end

  // Pushes go in phase A only, so a fill buffer never sees a push and a pop together.
  assign push_sm = record_q[19:17];
  assign push_valid = phase_a & record_valid & ~push_full[push_sm];
  assign push_data = {record_q[16:6], walk_set_q, walk_way_q};
  assign walk_step = push_valid;
  assign walk_step_entry = walk_entry_q;
  assign walk_step_next = record_q[5:0];

  // ASSERTIONS
  // Checked only once the reset has been held for 8 cycles, because gate-level runs start from
  // random states, and a random reset pipeline can let a short reset through first.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end
  a_record_in_use: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    record_valid |-> (record_q[20] && !free_map[walk_index]))
    else $error("walk read a free waiter record");

  a_record_take_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    record_take |-> free_map[free_index])
    else $error("allocation with no free waiter record");

  a_free_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    free_count == 7'($countones(free_map)))
    else $error("free record count out of step");

  a_access_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(write_valid && phase_a))
    else $error("waiter record write in phase A");

endmodule
