// Crossbar hub in the middle of the spine: slot muxes, bank status fan-out, L2 request arbiter and east relays.
module crossbar_hub (
  input  logic              clk,
  input  logic [11:0]       rst_n,                // one copy for each group of registers
  input  logic              test_enable,

  // SM stations
  input  logic [7:0]        sm_req_valid,
  input  logic [7:0]        sm_req_permit,
  input  logic [7:0][47:0]  sm_req_data,
  output logic [7:0]        sm_rsp_valid,
  output logic [7:0]        sm_rsp_beat,
  output logic [7:0][10:0]  sm_rsp_id,
  output logic [7:0][255:0] sm_rsp_data,
  output logic [7:0][7:0]   sm_hold,              // [sm][bank]
  output logic [7:0][7:0]   sm_fill_pending,      // [sm][bank]

  // bank stations, requests and returns
  output logic [7:0]        bank_req_valid,
  output logic [7:0]        bank_req_permit,
  output logic [7:0][2:0]   bank_req_sm,
  output logic [7:0][10:0]  bank_req_id,
  output logic [7:0][2:0]   bank_req_fmt,
  output logic [7:0][30:0]  bank_req_addr,
  input  logic [7:0]        bank_rsp_valid,
  input  logic [7:0]        bank_rsp_beat,
  input  logic [7:0][10:0]  bank_rsp_id,
  input  logic [7:0][255:0] bank_rsp_data,
  input  logic [7:0]        bank_hold,
  input  logic [7:0][7:0]   bank_fill_pending,    // [bank][sm]

  // bank stations, L2 requests
  input  logic [7:0]        bank_l2req_valid,
  input  logic [7:0][37:0]  bank_l2req_payload,   // entry, fmt, addr[33:3]
  output logic [7:0]        bank_l2req_credit,

  // bank stations, L2 returns, control and events
  output logic [7:0]        bank_l2rsp_valid,
  output logic [3:0]        bank_l2rsp_entry,
  output logic [127:0]      bank_l2rsp_data,
  input  logic [7:0]        bank_l2rsp_credit,
  output logic              bank_invalidate,
  input  logic [7:0]        bank_stat_hit,
  input  logic [7:0]        bank_stat_miss,
  input  logic [7:0]        bank_stat_merge,
  input  logic [7:0]        bank_stat_fill,
  input  logic [7:0]        bank_stat_l2req,
  input  logic [7:0]        bank_stat_marked,

  // east region
  output logic              east_l2req_valid,
  output logic [2:0]        east_l2req_bank,
  output logic [37:0]       east_l2req_payload,
  input  logic              east_l2req_credit,
  input  logic              east_l2rsp_valid,
  input  logic [2:0]        east_l2rsp_bank,
  input  logic [3:0]        east_l2rsp_entry,
  input  logic [127:0]      east_l2rsp_data,
  output logic [7:0]        east_l2rsp_credit,
  input  logic              east_invalidate,
  output logic [7:0]        east_stat_hit,
  output logic [7:0]        east_stat_miss,
  output logic [7:0]        east_stat_merge,
  output logic [7:0]        east_stat_fill,
  output logic [7:0]        east_stat_l2req,
  output logic [7:0]        east_stat_marked,
  output logic [7:0]        east_hold,
  output logic [3:0]        east_illegal_count,
  output logic              east_illegal_valid,
  output logic [2:0]        east_illegal_sm,
  output logic [2:0]        east_illegal_fmt,
  output logic [10:0]       east_illegal_id
);

  localparam logic [2:0] EAST_CREDITS = 3'd4;

  // RESETS

  // The last reset stage is copied for each group of registers, so that no
  // copy fans out across the hub. Request mux b and return mux k = b share one.
  logic       core_rst_n;
  logic       status_rst_n;
  logic       l2req_rst_n;
  logic       relay_rst_n;
  logic [7:0] unit_rst_n;

  assign core_rst_n = rst_n[0];
  assign status_rst_n = rst_n[1];
  assign l2req_rst_n = rst_n[2];
  assign relay_rst_n = rst_n[3];
  assign unit_rst_n = rst_n[11:4];

  // SLOT COUNTER

  logic       phase_q;                     // high in the second cycle of a slot
  logic [2:0] slot_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_q <= 1'b0;
      slot_q <= 3'd0;
    end else begin
      phase_q <= !phase_q;
      if (phase_q) begin
        slot_q <= slot_q + 3'd1;
      end
    end
  end

  // REQUEST INPUT REGISTERS

  logic [7:0]       in_valid_q;
  logic [7:0]       in_permit_q;
  logic [7:0][47:0] in_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid_q <= 8'd0;
      in_permit_q <= 8'd0;
    end else if (phase_q) begin
      in_valid_q <= sm_req_valid;
      in_permit_q <= sm_req_permit;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_request_input
    logic        input_clk;
    logic [47:0] data_q;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (phase_q && sm_req_valid[k]),
      .test_enable (test_enable),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      data_q <= sm_req_data[k];
    end

    assign in_data[k] = data_q;
  end

  // SLOT SELECTS

  // Every mux has its own one-hot select register with its own copy of the
  // slot phase, reset with the slot counter and rotated at each slot, so that
  // no register fans out across the hub. The return data are split into
  // slices with a select copy each.
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 256 / SLICES;

  // REQUEST MUX

  // In the first cycle of slot s+1 the inputs hold slot s, in which bank b
  // is paired with SM (b - s) mod 8.
  for (genvar b = 0; b < 8; b++) begin : g_request_mux
    logic       select_phase_q;
    logic [7:0] select_q;
    logic [2:0] source_q;

    always_ff @(posedge clk) begin
      if (!unit_rst_n[b]) begin
        select_phase_q <= 1'b0;
        select_q <= 8'(1) << (3'(b) + 3'd1);
        source_q <= 3'(b) + 3'd1;
      end else begin
        select_phase_q <= !select_phase_q;
        if (select_phase_q) begin
          select_q <= {select_q[0], select_q[7:1]};
          source_q <= source_q - 3'd1;
        end
      end
    end

    always_comb begin
      bank_req_valid[b] = 1'b0;
      bank_req_permit[b] = 1'b0;
      bank_req_id[b] = 11'd0;
      bank_req_fmt[b] = 3'd0;
      bank_req_addr[b] = 31'd0;
      for (int k = 0; k < 8; k++) begin
        bank_req_valid[b] |= select_q[k] & in_valid_q[k];
        bank_req_permit[b] |= select_q[k] & in_permit_q[k];
        bank_req_id[b] |= {11{select_q[k]}} & in_data[k][47:37];
        bank_req_fmt[b] |= {3{select_q[k]}} & in_data[k][36:34];
        bank_req_addr[b] |= {31{select_q[k]}} & in_data[k][33:3];
      end
    end

    assign bank_req_sm[b] = source_q;
  end

  // ILLEGAL FORMATS

  logic [7:0] illegal;
  logic [3:0] illegal_count;
  logic       illegal_any;
  logic [2:0] illegal_first;

  always_comb begin
    illegal_count = 4'd0;
    illegal_any = 1'b0;
    illegal_first = 3'd0;
    for (int k = 0; k < 8; k++) begin
      illegal[k] = in_valid_q[k] && (in_data[k][36:34] == 3'd0 || in_data[k][36:34] > 3'd5);
      illegal_count = illegal_count + 4'(illegal[k]);
    end
    for (int k = 7; k >= 0; k--) begin
      if (illegal[k]) begin
        illegal_any = 1'b1;
        illegal_first = 3'(k);
      end
    end
  end

  logic [3:0]  illegal_count_q;
  logic        illegal_valid_q;
  logic [2:0]  illegal_sm_q;
  logic [2:0]  illegal_fmt_q;
  logic [10:0] illegal_id_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      illegal_count_q <= 4'd0;
      illegal_valid_q <= 1'b0;
    end else begin
      illegal_count_q <= phase_q ? 4'd0 : illegal_count;
      illegal_valid_q <= !phase_q && illegal_any;
    end
  end

  always_ff @(posedge clk) begin
    illegal_sm_q <= illegal_first;
    illegal_fmt_q <= in_data[illegal_first][36:34];
    illegal_id_q <= in_data[illegal_first][47:37];
  end

  assign east_illegal_count = illegal_count_q;
  assign east_illegal_valid = illegal_valid_q;
  assign east_illegal_sm = illegal_sm_q;
  assign east_illegal_fmt = illegal_fmt_q;
  assign east_illegal_id = illegal_id_q;

  // RETURN MUX

  // Beat 0 of slot s is here in the first cycle of slot s+5 and beat 1 in the
  // second, so SM k takes bank (slot - 5 + k) mod 8 in both.
  logic [7:0] return_valid_q;
  logic [7:0] return_beat_q;

  for (genvar k = 0; k < 8; k++) begin : g_return_mux
    logic                   select_phase_q;
    logic [SLICES-1:0][7:0] select_q;
    logic                   valid;
    logic                   beat;
    logic [10:0]            id;
    logic [255:0]           data;
    logic                   return_clk;
    logic [10:0]            return_id_q;
    logic [255:0]           return_data_q;

    always_ff @(posedge clk) begin
      if (!unit_rst_n[k]) begin
        select_phase_q <= 1'b0;
        select_q <= {SLICES{8'(1) << (3'd3 + 3'(k))}};
      end else begin
        select_phase_q <= !select_phase_q;
        if (select_phase_q) begin
          for (int c = 0; c < SLICES; c++) begin
            select_q[c] <= {select_q[c][6:0], select_q[c][7]};
          end
        end
      end
    end

    always_comb begin
      valid = 1'b0;
      beat = 1'b0;
      id = 11'd0;
      data = 256'd0;
      for (int b = 0; b < 8; b++) begin
        valid |= select_q[0][b] & bank_rsp_valid[b];
        beat |= select_q[0][b] & bank_rsp_beat[b];
        id |= {11{select_q[0][b]}} & bank_rsp_id[b];
        for (int c = 0; c < SLICES; c++) begin
          data[c*SLICE_BITS +: SLICE_BITS] |=
            {SLICE_BITS{select_q[c][b]}} & bank_rsp_data[b][c*SLICE_BITS +: SLICE_BITS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!unit_rst_n[k]) begin
        return_valid_q[k] <= 1'b0;
        return_beat_q[k] <= 1'b0;
      end else begin
        return_valid_q[k] <= valid;
        return_beat_q[k] <= beat;
      end
    end

    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (valid),
      .test_enable (test_enable),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_id_q <= id;
      return_data_q <= data;
    end

    assign sm_rsp_id[k] = return_id_q;
    assign sm_rsp_data[k] = return_data_q;
  end

  assign sm_rsp_valid = return_valid_q;
  assign sm_rsp_beat = return_beat_q;

  // BANK STATUS FAN-OUT

  // Each SM station and the east region take the hold from a register of
  // their own, so that no hold register drives a net along the whole spine.
  logic [7:0][7:0] hold_q;                  // [sm][bank]
  logic [7:0]      east_hold_q;
  logic [7:0][7:0] fill_pending_q;          // [bank][sm]

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      hold_q <= '0;
      east_hold_q <= 8'd0;
      fill_pending_q <= '0;
    end else begin
      hold_q <= {8{bank_hold}};
      east_hold_q <= bank_hold;
      fill_pending_q <= bank_fill_pending;
    end
  end

  assign sm_hold = hold_q;
  assign east_hold = east_hold_q;

  for (genvar k = 0; k < 8; k++) begin : g_fill_pending
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign sm_fill_pending[k][b] = fill_pending_q[b][k];
    end
  end

  // L2 REQUEST BUFFERS

  // Two places per bank, matched by the bank station's two credits.
  logic [7:0][1:0]       l2req_full_q;
  logic [7:0]            l2req_write_q;
  logic [7:0]            l2req_read_q;
  logic [7:0][1:0][37:0] l2req_buffer;
  logic [7:0]            l2req_pending;
  logic [7:0]            l2req_pop;

  for (genvar b = 0; b < 8; b++) begin : g_l2req_buffer
    for (genvar e = 0; e < 2; e++) begin : g_place
      logic        place_clk;
      logic [37:0] payload_q;

      clock_gate u_place_gate (
        .clk         (clk),
        .enable      (bank_l2req_valid[b] && l2req_write_q[b] == 1'(e)),
        .test_enable (test_enable),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        payload_q <= bank_l2req_payload[b];
      end

      assign l2req_buffer[b][e] = payload_q;

      always_ff @(posedge clk) begin
        if (!l2req_rst_n) begin
          l2req_full_q[b][e] <= 1'b0;
        end else if (bank_l2req_valid[b] && l2req_write_q[b] == 1'(e)) begin
          l2req_full_q[b][e] <= 1'b1;
        end else if (l2req_pop[b] && l2req_read_q[b] == 1'(e)) begin
          l2req_full_q[b][e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!l2req_rst_n) begin
        l2req_write_q[b] <= 1'b0;
        l2req_read_q[b] <= 1'b0;
      end else begin
        if (bank_l2req_valid[b]) begin
          l2req_write_q[b] <= !l2req_write_q[b];
        end
        if (l2req_pop[b]) begin
          l2req_read_q[b] <= !l2req_read_q[b];
        end
      end
    end

    assign l2req_pending[b] = l2req_full_q[b][l2req_read_q[b]];
  end

  // L2 REQUEST ARBITER

  logic [2:0] last_grant_q;
  logic [2:0] east_credit_q;
  logic       east_credit_in_q;
  logic       grant;
  logic [2:0] grant_bank;

  always_comb begin
    grant = 1'b0;
    grant_bank = 3'd0;
    for (int i = 1; i <= 8; i++) begin
      if (!grant && l2req_pending[3'(last_grant_q + 3'(i))]) begin
        grant = 1'b1;
        grant_bank = last_grant_q + 3'(i);
      end
    end
    if (east_credit_q == 3'd0) begin
      grant = 1'b0;
    end
  end

  always_comb begin
    l2req_pop = 8'd0;
    l2req_pop[grant_bank] = grant;
  end

  logic        l2req_out_valid_q;
  logic [2:0]  l2req_out_bank_q;
  logic [37:0] l2req_out_payload_q;
  logic [7:0]  l2req_credit_q;

  always_ff @(posedge clk) begin
    if (!l2req_rst_n) begin
      last_grant_q <= 3'd7;
      east_credit_q <= EAST_CREDITS;
      east_credit_in_q <= 1'b0;
      l2req_out_valid_q <= 1'b0;
      l2req_credit_q <= 8'd0;
    end else begin
      if (grant) begin
        last_grant_q <= grant_bank;
      end
      east_credit_q <= east_credit_q - 3'(grant) + 3'(east_credit_in_q);
      east_credit_in_q <= east_l2req_credit;
      l2req_out_valid_q <= grant;
      l2req_credit_q <= l2req_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      l2req_out_bank_q <= grant_bank;
      l2req_out_payload_q <= l2req_buffer[grant_bank][l2req_read_q[grant_bank]];
    end
  end

  assign east_l2req_valid = l2req_out_valid_q;
  assign east_l2req_bank = l2req_out_bank_q;
  assign east_l2req_payload = l2req_out_payload_q;
  assign bank_l2req_credit = l2req_credit_q;

  // EAST RELAYS

  // Paths between the east region and the far banks are cut here, half way.
  logic [7:0]   l2rsp_valid_q;
  logic [3:0]   l2rsp_entry_q;
  logic [127:0] l2rsp_data_q;
  logic         l2rsp_clk;
  logic         invalidate_q;

  always_ff @(posedge clk) begin
    if (!relay_rst_n) begin
      l2rsp_valid_q <= 8'd0;
      invalidate_q <= 1'b0;
    end else begin
      l2rsp_valid_q <= east_l2rsp_valid ? 8'(1) << east_l2rsp_bank : 8'd0;
      invalidate_q <= east_invalidate;
    end
  end

  clock_gate u_l2rsp_gate (
    .clk         (clk),
    .enable      (east_l2rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (l2rsp_clk)
  );

  always_ff @(posedge l2rsp_clk) begin
    l2rsp_entry_q <= east_l2rsp_entry;
    l2rsp_data_q <= east_l2rsp_data;
  end

  assign bank_l2rsp_valid = l2rsp_valid_q;
  assign bank_l2rsp_entry = l2rsp_entry_q;
  assign bank_l2rsp_data = l2rsp_data_q;
  assign bank_invalidate = invalidate_q;

  logic [7:0] l2rsp_credit_q;
  logic [7:0] stat_hit_q;
  logic [7:0] stat_miss_q;
  logic [7:0] stat_merge_q;
  logic [7:0] stat_fill_q;
  logic [7:0] stat_l2req_q;
  logic [7:0] stat_marked_q;

  always_ff @(posedge clk) begin
    if (!relay_rst_n) begin
      l2rsp_credit_q <= 8'd0;
      stat_hit_q <= 8'd0;
      stat_miss_q <= 8'd0;
      stat_merge_q <= 8'd0;
      stat_fill_q <= 8'd0;
      stat_l2req_q <= 8'd0;
      stat_marked_q <= 8'd0;
    end else begin
      l2rsp_credit_q <= bank_l2rsp_credit;
      stat_hit_q <= bank_stat_hit;
      stat_miss_q <= bank_stat_miss;
      stat_merge_q <= bank_stat_merge;
      stat_fill_q <= bank_stat_fill;
      stat_l2req_q <= bank_stat_l2req;
      stat_marked_q <= bank_stat_marked;
    end
  end

  assign east_l2rsp_credit = l2rsp_credit_q;
  assign east_stat_hit = stat_hit_q;
  assign east_stat_miss = stat_miss_q;
  assign east_stat_merge = stat_merge_q;
  assign east_stat_fill = stat_fill_q;
  assign east_stat_l2req = stat_l2req_q;
  assign east_stat_marked = stat_marked_q;

  // ASSERTIONS
  // Checked only once the reset has been held for 8 cycles, because gate-level runs start from
  // random states, and a random reset pipeline can let a short reset through first.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= (core_rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end

  a_east_credit_range: assert property (@(posedge clk) disable iff (l2req_rst_n !== 1'b1 || !reset_seen)
    east_credit_q <= EAST_CREDITS);

  // The local selects must follow the slot counter.
  for (genvar b = 0; b < 8; b++) begin : g_request_select_check
    a_request_select: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
      g_request_mux[b].select_q == 8'(1) << (3'(b) - slot_q + 3'd1)
      && g_request_mux[b].source_q == 3'(b) - slot_q + 3'd1
      && g_request_mux[b].select_phase_q == phase_q);
  end

  for (genvar k = 0; k < 8; k++) begin : g_return_select_check
    a_return_select: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
      g_return_mux[k].select_q == {SLICES{8'(1) << (slot_q + 3'd3 + 3'(k))}});
  end

  for (genvar b = 0; b < 8; b++) begin : g_l2req_check
    a_l2req_buffer_room: assert property (@(posedge clk) disable iff (l2req_rst_n !== 1'b1 || !reset_seen)
      bank_l2req_valid[b] |-> !l2req_full_q[b][l2req_write_q[b]]);
  end

endmodule
