// Spine station of one SM: slot announcement, request acceptance, return credits and return register.
module sm_station #(
  parameter int SM = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // SM port
  output logic [3:0]   req_open,
  input  logic         req_valid,
  input  logic [47:0]  req_data,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic         rsp_beat,
  output logic [10:0]  rsp_id,
  output logic [255:0] rsp_data,
  input  logic         rsp_credit,

  // hub side
  output logic         hub_req_valid,
  output logic         hub_req_permit,
  output logic [47:0]  hub_req_data,
  input  logic         hub_rsp_valid,
  input  logic         hub_rsp_beat,
  input  logic [10:0]  hub_rsp_id,
  input  logic [255:0] hub_rsp_data,
  input  logic [7:0]   hub_hold,           // per bank
  input  logic [7:0]   hub_fill_pending    // per bank, for this SM
);

  localparam logic [3:0] CREDITS = 4'd12;
  localparam logic [4:0] RESET_WINDOW = 5'd16;
  localparam logic [2:0] SM_INDEX = 3'(SM);

  // SLOT COUNTER

  logic       phase_q;                     // high in the second cycle of a slot
  logic [2:0] slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      slot_q <= 3'd0;
    end else begin
      phase_q <= !phase_q;
      if (phase_q) begin
        slot_q <= slot_q + 3'd1;
      end
    end
  end

  // RESET WINDOW

  logic [4:0] window_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= RESET_WINDOW;
    end else if (window_q != 5'd0) begin
      window_q <= window_q - 5'd1;
    end
  end

  // BANK STATUS

  logic [7:0] hold_q;
  logic [7:0] fill_pending_q;
  logic       credit_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 8'd0;
      fill_pending_q <= 8'd0;
      credit_in_q <= 1'b0;
    end else begin
      hold_q <= hub_hold;
      fill_pending_q <= hub_fill_pending;
      credit_in_q <= rsp_credit;
    end
  end

  // ANNOUNCEMENT

  // The decision for slot s+1 is taken in the last cycle of slot s-1, so it
  // is on req_open through slot s. The current slot's own announcement moves
  // to open_now_q at the same edge.
  logic       open_next_q;
  logic       permit_next_q;
  logic [2:0] bank_next_q;
  logic       open_now_q;
  logic       permit_now_q;
  logic [2:0] bank_now_q;
  logic [3:0] credit_q;

  logic [2:0] decide_bank;
  logic       credit_free;
  logic       decide_open;
  logic       decide_permit;

  logic [3:0] waiting_fills;
  logic       credit_spare;

  assign decide_bank = slot_q + SM_INDEX + 3'd2;
  assign credit_free = credit_q != 4'd0;
  assign waiting_fills = 4'($countones(fill_pending_q));
  assign credit_spare = credit_q > waiting_fills;

  // Credits that waiting fill returns need are kept for them. Without that, a station with
  // one credit can hand it to the same unused slot every rotation, since the credit loop
  // is as long as the rotation, and the fills never leave.
  always_comb begin
    decide_open = 1'b0;
    decide_permit = 1'b0;
    if (window_q != 5'd0) begin
      decide_open = 1'b0;
      decide_permit = 1'b0;
    end else if (credit_free && fill_pending_q[decide_bank]) begin
      decide_open = 1'b0;
      decide_permit = 1'b1;
    end else if (credit_spare && hold_q[decide_bank]) begin
      // A held slot still takes a credit: the bank can only leave its hold by sending fills.
      decide_open = 1'b0;
      decide_permit = 1'b1;
    end else if (credit_spare) begin
      decide_open = 1'b1;
      decide_permit = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_next_q <= 1'b0;
      permit_next_q <= 1'b0;
      bank_next_q <= SM_INDEX + 3'd1;
      open_now_q <= 1'b0;
      permit_now_q <= 1'b0;
      bank_now_q <= SM_INDEX;
    end else if (phase_q) begin
      open_next_q <= decide_open;
      permit_next_q <= decide_permit;
      bank_next_q <= decide_bank;
      open_now_q <= open_next_q;
      permit_now_q <= permit_next_q;
      bank_now_q <= bank_next_q;
    end
  end

  assign req_open = {open_next_q, bank_next_q};

  // REQUEST

  logic        ready_q;
  logic [47:0] request_q;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !phase_q && open_now_q && req_valid && req_data[2:0] == bank_now_q;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!phase_q && req_valid),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= req_data;
  end

  assign req_ready = ready_q;
  assign hub_req_valid = ready_q;
  assign hub_req_permit = permit_now_q;
  assign hub_req_data = request_q;

  // RETURN

  logic         rsp_valid_q;
  logic         rsp_beat_q;
  logic [10:0]  rsp_id_q;
  logic [255:0] rsp_data_q;
  logic         return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_beat_q <= 1'b0;
    end else begin
      rsp_valid_q <= hub_rsp_valid;
      rsp_beat_q <= hub_rsp_beat;
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (hub_rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    rsp_id_q <= hub_rsp_id;
    rsp_data_q <= hub_rsp_data;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_beat = rsp_beat_q;
  assign rsp_id = rsp_id_q;
  assign rsp_data = rsp_data_q;

  // CREDITS

  // permit_history_q[5] is the permit of the slot whose return position is
  // the current slot (11 cycles after that slot's second cycle).
  logic [5:0] permit_history_q;
  logic       credit_take;
  logic       credit_give;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permit_history_q <= 6'd0;
    end else if (phase_q) begin
      permit_history_q <= {permit_history_q[4:0], permit_now_q};
    end
  end

  assign credit_take = phase_q && decide_permit;
  assign credit_give = !phase_q && permit_history_q[5] && !rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDITS;
    end else begin
      credit_q <= credit_q - 4'(credit_take) + 4'(credit_give) + 4'(credit_in_q);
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

  a_accept_open_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    req_ready |-> phase_q && $past(req_open[3], 2) && $past(req_valid)
                  && $past(req_data[2:0]) == $past(req_open[2:0], 2));

  a_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    credit_q <= CREDITS);

  a_return_in_permitted_position: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rsp_valid_q && !phase_q |-> permit_history_q[5]);

  a_return_beats: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rsp_valid_q |-> rsp_beat_q == phase_q);

  a_return_pairs: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rsp_valid_q && !rsp_beat_q |=> rsp_valid_q && rsp_beat_q && rsp_id_q == $past(rsp_id_q));

endmodule
