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
  output logic [22:0]  pop_data,         // {id, set, way, entry}

  // PUSH FROM THE WALK, PHASE A
  input  logic         push_valid,
  input  logic [2:0]   push_sm,
  input  logic [22:0]  push_data,
  output logic [7:0]   push_full,

  output logic [7:0]   fill_pending
);

  logic [1:0]  count [8];
  logic [1:0]  waited [8];
  logic [22:0] slot0 [8];
  logic [7:0]  not_empty;
  logic        slot_b;

  assign slot_b = ~phase_a;

  for (genvar k = 0; k < 8; k++) begin : g_buffer
    logic        push_here;
    logic        pop_here;
    logic        load0;
    logic        load1;
    logic        gated_clk0;
    logic        gated_clk1;
    logic [22:0] head;
    logic [22:0] tail;
    logic [1:0]  waited_next;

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
    // because a bank on hold sees only closed slots and its entries free only
    // through these fill returns.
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
  end

  // POP
  assign pop = slot_b & ~in_valid & in_permit & not_empty[in_sm];
  assign pop_data = slot0[in_sm];

  // ASSERTIONS
  a_fill_permit: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> (in_permit && !in_valid && !phase_a))
    else $error("fill return in a slot without permit");

  a_push_room: assert property (@(posedge clk) disable iff (!rst_n)
    push_valid |-> (!push_full[push_sm] && phase_a))
    else $error("push into a full fill buffer");

endmodule
