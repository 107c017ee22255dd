// Per-SM fill return buffers, two deep, with the wait count behind fill_pending.
module fill_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase_a,

  // SLOT IN THE INPUT REGISTER, B1
  input  logic         in_valid,
  input  logic         in_permit,
  input  logic [2:0]   in_sm,
  output logic         pop,
  output logic [18:0]  pop_data,         // {id, set, way}

  // PUSH FROM THE WALK, PHASE A
  input  logic         push_valid,
  input  logic [2:0]   push_sm,
  input  logic [18:0]  push_data,
  output logic [7:0]   push_full,

  // LINES HELD
  input  logic [5:0]   pin_set,
  output logic [3:0]   buffer_pins,

  // VICTIM CHECKS
  input  logic         victim_valid,
  input  logic [5:0]   victim_set,
  input  logic [1:0]   victim_way,
  output logic         victim_buffered,
  output logic         pop_spoiled,

  output logic [7:0]   fill_pending
);

  logic [1:0]  count [8];
  logic [1:0]  waited [8];
  logic [18:0] slot0 [8];
  logic [7:0]  not_empty;
  logic        slot_b;
  logic [7:0]  victim_line;
  logic [3:0]  held_pins [8];
  logic [7:0]  held_victim;
  logic        head_spoiled [8];
  logic [7:0]  head_victim;

  assign slot_b = ~phase_a;
  assign victim_line = {victim_set, victim_way};

  for (genvar k = 0; k < 8; k++) begin : g_buffer
    logic        push_here;
    logic        pop_here;
    logic        load0;
    logic        load1;
    logic        gated_clk0;
    logic        gated_clk1;
    logic [18:0] head;
    logic [18:0] tail;
    logic [1:0]  waited_next;
    logic        head_pin;
    logic        tail_pin;
    logic        hit_head;
    logic        hit_tail;
    logic        hit_push;
    logic        tail_spoiled;

    assign push_here = push_valid && push_sm == 3'(k);
    assign pop_here = pop && in_sm == 3'(k);
    assign load0 = (push_here && count[k] == 2'd0) || (pop_here && count[k] == 2'd2);
    assign load1 = push_here && count[k] == 2'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k] <= 2'd0;
      end else if (push_here) begin
        count[k] <= count[k] + 2'd1;
      end else if (pop_here) begin
        count[k] <= count[k] - 2'd1;
      end
    end

    clock_gate u_gate0 (
      .clk         (clk),
      .enable      (load0),
      .test_enable (scan_en),
      .gated_clk   (gated_clk0)
    );

    clock_gate u_gate1 (
      .clk         (clk),
      .enable      (load1),
      .test_enable (scan_en),
      .gated_clk   (gated_clk1)
    );

    always_ff @(posedge gated_clk0) begin
      head <= push_here ? push_data : tail;
    end

    always_ff @(posedge gated_clk1) begin
      tail <= push_data;
    end

    assign slot0[k] = head;
    assign not_empty[k] = count[k] != 2'd0;
    assign push_full[k] = count[k] == 2'd2;

    // Every slot of this pair that passes the head counts, closed ones included,
    // because a bank on hold sees only closed slots, and a walk stalled on a full
    // buffer frees its entry only once these fill returns leave.
    always_comb begin
      waited_next = waited[k];
      if (pop_here || !not_empty[k]) waited_next = 2'd0;
      else if (slot_b && in_sm == 3'(k) && waited[k] != 2'd2) waited_next = waited[k] + 2'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waited[k] <= 2'd0;
      end else begin
        waited[k] <= waited_next;
      end
    end

    assign fill_pending[k] = waited[k][1];

    // Held lines
    assign head_pin = not_empty[k] && head[7:2] == pin_set;
    assign tail_pin = push_full[k] && tail[7:2] == pin_set;
    assign held_pins[k] = (head_pin ? 4'(1 << head[1:0]) : 4'b0) | (tail_pin ? 4'(1 << tail[1:0]) : 4'b0);

    // Victim tracking for the checks only. A slot is spoiled once its line is
    // chosen as a victim, and the flag travels with the fill to its data reads.
    assign hit_head = victim_valid && not_empty[k] && head[7:0] == victim_line;
    assign hit_tail = victim_valid && push_full[k] && tail[7:0] == victim_line;
    assign hit_push = victim_valid && push_data[7:0] == victim_line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_spoiled[k] <= 1'b0;
        tail_spoiled <= 1'b0;
      end else begin
        head_spoiled[k] <= load0 ? (push_here ? hit_push : tail_spoiled | hit_tail) : head_spoiled[k] | hit_head;
        tail_spoiled <= load1 ? hit_push : tail_spoiled | hit_tail;
      end
    end

    assign held_victim[k] = hit_head | hit_tail;
    assign head_victim[k] = hit_head;
  end

  // PINS
  always_comb begin
    buffer_pins = 4'b0;
    for (int k = 0; k < 8; k++) buffer_pins |= held_pins[k];
  end

  assign victim_buffered = |held_victim;

  // POP
  assign pop = slot_b & ~in_valid & in_permit & not_empty[in_sm];
  assign pop_data = slot0[in_sm];
  assign pop_spoiled = head_spoiled[in_sm] | head_victim[in_sm];

  // ASSERTIONS
  // Checked only once the reset has been held for 8 cycles, because gate-level runs start from
  // random states, and a random reset pipeline can let a short reset through first.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end
  a_fill_permit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pop |-> (in_permit && !in_valid && !phase_a))
    else $error("fill return in a slot without permit");

  a_push_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    push_valid |-> (!push_full[push_sm] && phase_a))
    else $error("push into a full fill buffer");

endmodule
