// Spine station in front of one bank partition: registers every path between the bank and the spine.
module bank_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // hub, requests and returns
  input  logic         hub_req_valid,
  input  logic         hub_req_permit,
  input  logic [2:0]   hub_req_sm,
  input  logic [10:0]  hub_req_id,
  input  logic [2:0]   hub_req_fmt,
  input  logic [30:0]  hub_req_addr,
  output logic         hub_rsp_valid,
  output logic         hub_rsp_beat,
  output logic [10:0]  hub_rsp_id,
  output logic [255:0] hub_rsp_data,
  output logic         hub_hold,
  output logic [7:0]   hub_fill_pending,

  // hub, L2 traffic, control and events
  output logic         hub_l2req_valid,
  output logic [37:0]  hub_l2req_payload,
  input  logic         hub_l2req_credit,
  input  logic         hub_l2rsp_valid,
  input  logic [3:0]   hub_l2rsp_entry,
  input  logic [127:0] hub_l2rsp_data,
  output logic         hub_l2rsp_credit,
  input  logic         hub_invalidate,
  output logic         hub_stat_hit,
  output logic         hub_stat_miss,
  output logic         hub_stat_merge,
  output logic         hub_stat_fill,
  output logic         hub_stat_l2req,
  output logic         hub_stat_marked,

  // bank partition
  output logic         slot_phase,
  output logic [2:0]   slot_sm,
  output logic         slot_permit,
  output logic         req_valid,
  output logic [10:0]  req_id,
  output logic [2:0]   req_fmt,
  output logic [30:0]  req_addr,
  input  logic         rsp_valid,
  input  logic         rsp_beat,
  input  logic [10:0]  rsp_id,
  input  logic [255:0] rsp_data,
  input  logic         req_hold,
  input  logic [7:0]   fill_pending,
  output logic         l2req_ready,
  input  logic         l2req_valid,
  input  logic [3:0]   l2req_entry,
  input  logic [2:0]   l2req_fmt,
  input  logic [30:0]  l2req_addr,
  output logic         l2rsp_valid,
  input  logic         l2rsp_ready,
  output logic [3:0]   l2rsp_entry,
  output logic [127:0] l2rsp_data,
  output logic         cfg_invalidate,
  input  logic         stat_hit,
  input  logic         stat_miss,
  input  logic         stat_merge,
  input  logic         stat_fill,
  input  logic         stat_l2req,
  input  logic         stat_marked
);

  localparam logic [1:0] L2REQ_CREDITS = 2'd2;

  // SLOT PHASE

  // The request fields are loaded at the end of the first cycle of a slot
  // and are presented with slot_phase high in the second.
  logic slot_phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase_q <= 1'b0;
    end else begin
      slot_phase_q <= !slot_phase_q;
    end
  end

  // REQUEST REGISTER

  logic        req_valid_q;
  logic        slot_permit_q;
  logic [2:0]  slot_sm_q;
  logic [10:0] req_id_q;
  logic [2:0]  req_fmt_q;
  logic [30:0] req_addr_q;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      slot_permit_q <= 1'b0;
      slot_sm_q <= 3'd0;
    end else if (!slot_phase_q) begin
      req_valid_q <= hub_req_valid;
      slot_permit_q <= hub_req_permit;
      slot_sm_q <= hub_req_sm;
    end
  end

  // The fields load in every slot, valid or not, so that the valid from the
  // hub mux ends at a register and not at the clock gate.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!slot_phase_q),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_id_q <= hub_req_id;
    req_fmt_q <= hub_req_fmt;
    req_addr_q <= hub_req_addr;
  end

  assign slot_phase = slot_phase_q;
  assign slot_sm = slot_sm_q;
  assign slot_permit = slot_permit_q;
  assign req_valid = req_valid_q;
  assign req_id = req_id_q;
  assign req_fmt = req_fmt_q;
  assign req_addr = req_addr_q;

  // RETURN REGISTER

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
      rsp_valid_q <= rsp_valid;
      rsp_beat_q <= rsp_beat;
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    rsp_id_q <= rsp_id;
    rsp_data_q <= rsp_data;
  end

  assign hub_rsp_valid = rsp_valid_q;
  assign hub_rsp_beat = rsp_beat_q;
  assign hub_rsp_id = rsp_id_q;
  assign hub_rsp_data = rsp_data_q;

  // STATUS AND EVENTS

  logic       hold_q;
  logic [7:0] fill_pending_q;
  logic       stat_hit_q;
  logic       stat_miss_q;
  logic       stat_merge_q;
  logic       stat_fill_q;
  logic       stat_l2req_q;
  logic       stat_marked_q;
  logic       invalidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      fill_pending_q <= 8'd0;
      stat_hit_q <= 1'b0;
      stat_miss_q <= 1'b0;
      stat_merge_q <= 1'b0;
      stat_fill_q <= 1'b0;
      stat_l2req_q <= 1'b0;
      stat_marked_q <= 1'b0;
      invalidate_q <= 1'b0;
    end else begin
      hold_q <= req_hold;
      fill_pending_q <= fill_pending;
      stat_hit_q <= stat_hit;
      stat_miss_q <= stat_miss;
      stat_merge_q <= stat_merge;
      stat_fill_q <= stat_fill;
      stat_l2req_q <= stat_l2req;
      stat_marked_q <= stat_marked;
      invalidate_q <= hub_invalidate;
    end
  end

  assign hub_hold = hold_q;
  assign hub_fill_pending = fill_pending_q;
  assign hub_stat_hit = stat_hit_q;
  assign hub_stat_miss = stat_miss_q;
  assign hub_stat_merge = stat_merge_q;
  assign hub_stat_fill = stat_fill_q;
  assign hub_stat_l2req = stat_l2req_q;
  assign hub_stat_marked = stat_marked_q;
  assign cfg_invalidate = invalidate_q;

  // L2 REQUEST

  // The bank may hand over a request while a place is free in the hub's
  // buffer for this bank. The credit comes back through a landing register.
  // The payload register loads in every cycle, so that neither the bank's
  // valid nor ready drives its 38 bits. The hub takes it only in the cycle
  // after a transfer, when it holds the transferred request.
  logic [1:0]  l2req_credit_q;
  logic        l2req_ready_q;
  logic        l2req_credit_in_q;
  logic        l2req_out_valid_q;
  logic [37:0] l2req_out_payload_q;
  logic        l2req_take;
  logic [1:0]  l2req_credit_next;

  assign l2req_take = l2req_valid && l2req_ready_q;
  assign l2req_credit_next = l2req_credit_q - 2'(l2req_take) + 2'(l2req_credit_in_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2req_credit_q <= L2REQ_CREDITS;
      l2req_ready_q <= 1'b1;
      l2req_credit_in_q <= 1'b0;
      l2req_out_valid_q <= 1'b0;
    end else begin
      l2req_credit_q <= l2req_credit_next;
      l2req_ready_q <= l2req_credit_next != 2'd0;
      l2req_credit_in_q <= hub_l2req_credit;
      l2req_out_valid_q <= l2req_take;
    end
  end

  always_ff @(posedge clk) begin
    l2req_out_payload_q <= {l2req_entry, l2req_fmt, l2req_addr};
  end

  assign l2req_ready = l2req_ready_q;
  assign hub_l2req_valid = l2req_out_valid_q;
  assign hub_l2req_payload = l2req_out_payload_q;

  // L2 RETURN

  // One raw block is held for the bank. The east region sends the next one
  // only after the credit of this one has come back.
  logic         l2rsp_valid_q;
  logic [3:0]   l2rsp_entry_q;
  logic [127:0] l2rsp_data_q;
  logic         l2rsp_credit_q;
  logic         l2rsp_clk;
  logic         l2rsp_taken;

  assign l2rsp_taken = l2rsp_valid_q && l2rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2rsp_valid_q <= 1'b0;
      l2rsp_credit_q <= 1'b0;
    end else begin
      if (hub_l2rsp_valid) begin
        l2rsp_valid_q <= 1'b1;
      end else if (l2rsp_taken) begin
        l2rsp_valid_q <= 1'b0;
      end
      l2rsp_credit_q <= l2rsp_taken;
    end
  end

  clock_gate u_l2rsp_gate (
    .clk         (clk),
    .enable      (hub_l2rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (l2rsp_clk)
  );

  always_ff @(posedge l2rsp_clk) begin
    l2rsp_entry_q <= hub_l2rsp_entry;
    l2rsp_data_q <= hub_l2rsp_data;
  end

  assign l2rsp_valid = l2rsp_valid_q;
  assign l2rsp_entry = l2rsp_entry_q;
  assign l2rsp_data = l2rsp_data_q;
  assign hub_l2rsp_credit = l2rsp_credit_q;

  // ASSERTIONS
  // Checked only once the reset has been held for 8 cycles, because gate-level runs start from
  // random states, and a random reset pipeline can let a short reset through first.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end

  a_l2req_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    l2req_credit_q <= L2REQ_CREDITS);

  a_l2rsp_arrives_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    hub_l2rsp_valid |-> !l2rsp_valid_q);

  a_fill_with_permit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rsp_valid && !rsp_beat |-> $past(slot_permit_q, 6) && $past(slot_phase_q, 6));

endmodule
