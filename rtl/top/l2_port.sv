// East-edge L2 port: request buffer toward the L2, return buffer under L2 credits and dispatch to the banks.
module l2_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // L2 pins
  input  logic [3:0]   l2_cluster_id,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [47:0]  l2_req_data,
  input  logic         l2_rsp_valid,
  input  logic [6:0]   l2_rsp_tag,
  input  logic [127:0] l2_rsp_data,
  output logic         l2_rsp_credit,

  // hub
  input  logic         hub_l2req_valid,
  input  logic [2:0]   hub_l2req_bank,
  input  logic [37:0]  hub_l2req_payload,  // entry, fmt, addr[33:3]
  output logic         hub_l2req_credit,
  output logic         hub_l2rsp_valid,
  output logic [2:0]   hub_l2rsp_bank,
  output logic [3:0]   hub_l2rsp_entry,
  output logic [127:0] hub_l2rsp_data,
  input  logic [7:0]   hub_l2rsp_credit
);

  localparam int REQUEST_DEPTH = 4;
  localparam int RETURN_DEPTH = 16;

  // CLUSTER NUMBER

  // Registered so that no path runs from an L2 input to an L2 output.
  logic [3:0] cluster_q;

  always_ff @(posedge clk) begin
    cluster_q <= l2_cluster_id;
  end

  // REQUEST BUFFER

  // Four places, matched by the hub's four credits. The oldest place drives the
  // L2 pins through a 4:1 mux on a registered pointer, and l2_req_ready reaches
  // only the pointer, the full bits and the credit. A separate head register
  // loaded on ready put the input's late arrival in front of 41 load enables.
  logic [REQUEST_DEPTH-1:0]       request_full_q;
  logic [1:0]                     request_write_q;
  logic [1:0]                     request_read_q;
  logic [REQUEST_DEPTH-1:0][40:0] request_buffer;
  logic                           request_credit_q;
  logic                           request_taken;
  logic [40:0]                    head;

  assign request_taken = request_full_q[request_read_q] && l2_req_ready;

  for (genvar e = 0; e < REQUEST_DEPTH; e++) begin : g_request_place
    logic        place_clk;
    logic [40:0] place_q;

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (hub_l2req_valid && request_write_q == 2'(e)),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_q <= {hub_l2req_bank, hub_l2req_payload};
    end

    assign request_buffer[e] = place_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_full_q[e] <= 1'b0;
      end else if (hub_l2req_valid && request_write_q == 2'(e)) begin
        request_full_q[e] <= 1'b1;
      end else if (request_taken && request_read_q == 2'(e)) begin
        request_full_q[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write_q <= 2'd0;
      request_read_q <= 2'd0;
      request_credit_q <= 1'b0;
    end else begin
      if (hub_l2req_valid) begin
        request_write_q <= request_write_q + 2'd1;
      end
      if (request_taken) begin
        request_read_q <= request_read_q + 2'd1;
      end
      request_credit_q <= request_taken;
    end
  end

  assign head = request_buffer[request_read_q];
  assign l2_req_valid = request_full_q[request_read_q];
  assign l2_req_data = {cluster_q, head[40:38], head[37:0], head[40:38]};
  assign hub_l2req_credit = request_credit_q;

  // RETURN LANDING

  logic         land_valid_q;
  logic [6:0]   land_tag_q;
  logic [127:0] land_data_q;
  logic         land_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid_q <= 1'b0;
    end else begin
      land_valid_q <= l2_rsp_valid;
    end
  end

  clock_gate u_land_gate (
    .clk         (clk),
    .enable      (l2_rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_tag_q <= l2_rsp_tag;
    land_data_q <= l2_rsp_data;
  end

  // RETURN BUFFER

  logic [RETURN_DEPTH-1:0]         return_full_q;
  logic [RETURN_DEPTH-1:0][6:0]    return_tag;
  logic [RETURN_DEPTH-1:0][7:0]    return_bank;        // one-hot
  logic [RETURN_DEPTH-1:0][127:0]  return_data;
  logic [RETURN_DEPTH-1:0]         return_write;
  logic [RETURN_DEPTH-1:0]         return_send;

  // lowest free place
  always_comb begin
    return_write = '0;
    for (int e = RETURN_DEPTH - 1; e >= 0; e--) begin
      if (!return_full_q[e]) begin
        return_write = '0;
        return_write[e] = land_valid_q;
      end
    end
  end

  for (genvar e = 0; e < RETURN_DEPTH; e++) begin : g_return_place
    logic         place_clk;
    logic [6:0]   tag_q;
    logic [7:0]   bank_q;
    logic [127:0] data_q;

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (return_write[e]),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      tag_q <= land_tag_q;
      bank_q <= 8'(1) << land_tag_q[6:4];
      data_q <= land_data_q;
    end

    assign return_tag[e] = tag_q;
    assign return_bank[e] = bank_q;
    assign return_data[e] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_full_q[e] <= 1'b0;
      end else if (return_write[e]) begin
        return_full_q[e] <= 1'b1;
      end else if (return_send[e]) begin
        return_full_q[e] <= 1'b0;
      end
    end
  end

  // RETURN ORDER

  // ahead[e][o] is set when a block lands in place e while place o holds an
  // older block of the same bank, and cleared when place o is written again.
  // It counts only while o is full. Each row is loaded whole at its own
  // landing, so the bits need no reset.
  logic [7:0]              land_bank;
  logic [RETURN_DEPTH-1:0] same_bank;
  logic                    ahead [RETURN_DEPTH][RETURN_DEPTH];
  logic [RETURN_DEPTH-1:0] blocked;

  assign land_bank = 8'(1) << land_tag_q[6:4];

  for (genvar o = 0; o < RETURN_DEPTH; o++) begin : g_same_bank
    assign same_bank[o] = return_full_q[o] && (return_bank[o] & land_bank) != 8'd0;
  end

  for (genvar e = 0; e < RETURN_DEPTH; e++) begin : g_ahead_row
    for (genvar o = 0; o < RETURN_DEPTH; o++) begin : g_ahead_bit
      if (o == e) begin : g_self
        assign ahead[e][o] = 1'b0;
      end else begin : g_other
        logic ahead_q;

        always_ff @(posedge clk) begin
          if (return_write[e]) ahead_q <= same_bank[o];
          else if (return_write[o]) ahead_q <= 1'b0;
        end

        assign ahead[e][o] = ahead_q;
      end
    end
  end

  // DISPATCH

  // A bank station holds one block, so a bank is busy from the choice of a
  // block until its credit is back. Only the oldest block of each bank is
  // ready, so a bank takes its blocks in the order in which they landed, and
  // the ready places are served round robin. The choice
  // is registered and the block is read out of its place one cycle later, so
  // that the round robin and the 16:1 data mux take a cycle each. The place is
  // freed at the choice: a block landing there in the next cycle is written at
  // the same edge that reads the old one out.
  logic [7:0]              bank_busy_q;
  logic [7:0]              bank_credit_q;
  logic [3:0]              last_send_q;
  logic [RETURN_DEPTH-1:0] ready_to_send;
  logic                    send;
  logic [3:0]              send_place;

  always_comb begin
    for (int e = 0; e < RETURN_DEPTH; e++) begin
      blocked[e] = 1'b0;
      for (int o = 0; o < RETURN_DEPTH; o++)
        blocked[e] |= ahead[e][o] & return_full_q[o];
    end
  end

  for (genvar e = 0; e < RETURN_DEPTH; e++) begin : g_ready
    assign ready_to_send[e] = return_full_q[e] && (return_bank[e] & bank_busy_q) == 8'd0 && !blocked[e];
  end

  always_comb begin
    send = 1'b0;
    send_place = 4'd0;
    for (int i = 1; i <= RETURN_DEPTH; i++) begin
      if (!send && ready_to_send[4'(last_send_q + 4'(i))]) begin
        send = 1'b1;
        send_place = last_send_q + 4'(i);
      end
    end
  end

  always_comb begin
    return_send = '0;
    return_send[send_place] = send;
  end

  logic                    pick_valid_q;
  logic [RETURN_DEPTH-1:0] pick_q;                   // one-hot place
  logic                    send_valid_q;
  logic [2:0]              send_bank_q;
  logic [3:0]              send_entry_q;
  logic [127:0]            send_data_q;
  logic                    credit_out_q;
  logic                    send_clk;
  logic [6:0]              pick_tag;
  logic [127:0]            pick_data;
  logic [7:0]              send_bank_onehot;

  assign send_bank_onehot = send ? return_bank[send_place] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy_q <= 8'd0;
      bank_credit_q <= 8'd0;
      last_send_q <= 4'(RETURN_DEPTH - 1);
      pick_valid_q <= 1'b0;
      pick_q <= '0;
      send_valid_q <= 1'b0;
      credit_out_q <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (send_bank_onehot[b]) begin
          bank_busy_q[b] <= 1'b1;
        end else if (bank_credit_q[b]) begin
          bank_busy_q[b] <= 1'b0;
        end
      end
      bank_credit_q <= hub_l2rsp_credit;
      if (send) begin
        last_send_q <= send_place;
      end
      pick_valid_q <= send;
      pick_q <= return_send;
      send_valid_q <= pick_valid_q;
      credit_out_q <= send;
    end
  end

  always_comb begin
    pick_tag = 7'd0;
    pick_data = 128'd0;
    for (int e = 0; e < RETURN_DEPTH; e++) begin
      pick_tag |= {7{pick_q[e]}} & return_tag[e];
      pick_data |= {128{pick_q[e]}} & return_data[e];
    end
  end

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (pick_valid_q),
    .test_enable (test_enable),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_bank_q <= pick_tag[6:4];
    send_entry_q <= pick_tag[3:0];
    send_data_q <= pick_data;
  end

  assign hub_l2rsp_valid = send_valid_q;
  assign hub_l2rsp_bank = send_bank_q;
  assign hub_l2rsp_entry = send_entry_q;
  assign hub_l2rsp_data = send_data_q;
  assign l2_rsp_credit = credit_out_q;

  // ASSERTIONS
  // Checked only once the reset has been held for 8 cycles, because gate-level runs start from
  // random states, and a random reset pipeline can let a short reset through first.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end

  a_return_buffer_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    land_valid_q |-> !(&return_full_q));

  a_bank_credit_when_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (bank_credit_q & ~bank_busy_q) == 8'd0);

  a_request_buffer_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    hub_l2req_valid |-> !request_full_q[request_write_q]);

  a_request_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    l2_req_valid && !l2_req_ready |=> l2_req_valid && $stable(l2_req_data));

  a_pick_one_place: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(pick_q) && (pick_valid_q == (pick_q != '0)));

endmodule
