// Proof harness of the spacing of L2 returns at each bank of the cache.
module spacing_check (
  input logic clk,
  input logic rst_n
);

  // CACHE
  // The banks, the SM stations and the register blocks are cut out, so their
  // outputs, the bank's return ready among them, are free in every cycle.
  wire [7:0]   l2rsp_valid;
  wire [7:0]   l2rsp_ready;
  wire [7:0]   bank_rst_n;
  wire [29:0]  core_rst_n;
  wire [7:0]   busy;
  wire [7:0]   credit_back;
  wire         pick_valid;
  wire [6:0]   pick_tag;
  wire [15:0]  pick_place;
  wire [127:0] place_bank;
  wire [111:0] place_tag;
  wire [15:0]  place_full;
  wire         send_valid;
  wire [2:0]   send_bank;
  wire [7:0]   hub_credit;
  wire [7:0]   relay_valid;
  wire [7:0]   station_credit;

  texture_cache dut (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .apb_clk                    (clk),
    .test_mode                  (1'b0),
    .scan_en                    (1'b0),
    .\l2rsp_valid               (l2rsp_valid),
    .\l2rsp_ready               (l2rsp_ready),
    .\bank_rst_n                (bank_rst_n),
    .\core_rst_n                (core_rst_n),
    .\u_l2_port.bank_busy_q     (busy),
    .\u_l2_port.bank_credit_q   (credit_back),
    .\u_l2_port.pick_valid_q    (pick_valid),
    .\u_l2_port.pick_tag        (pick_tag),
    .\u_l2_port.pick_q          (pick_place),
    .\u_l2_port.return_bank     (place_bank),
    .\u_l2_port.return_tag      (place_tag),
    .\u_l2_port.return_full_q   (place_full),
    .\east_l2rsp_valid          (send_valid),
    .\east_l2rsp_bank           (send_bank),
    .\east_l2rsp_credit         (hub_credit),
    .\station_l2rsp_valid       (relay_valid),
    .\station_l2rsp_credit      (station_credit)
  );

  // RETURNS
  // A take counts where the bank is out of reset, because a reset in the cycles
  // after a take clears the return before its line writes.
  wire [7:0] take = l2rsp_valid & l2rsp_ready & bank_rst_n;
  reg  [7:0] take_1 = 8'd0;
  reg  [7:0] take_2 = 8'd0;
  reg  [7:0] running_1 = 8'd0;
  reg        reset_seen = 1'b0;

  always @(posedge clk) begin
    take_1 <= take;
    take_2 <= take_1;
    running_1 <= bank_rst_n;
    if (core_rst_n == 30'd0) reset_seen <= 1'b1;
  end

  integer b;
  integer place;

  always @(posedge clk) begin
    for (b = 0; b < 8; b = b + 1) begin
      if (reset_seen && running_1[b]) assert (!(take[b] && take_2[b]));
    end
  end

  // REACH
  reg [7:0] taken = 8'd0;

  always @(posedge clk) begin
    if (reset_seen) taken <= taken | take;
    cover (reset_seen && taken[0] && take[0]);
  end

`ifndef RETURNS_ONLY
  // HELPER INVARIANTS
  // Each bank has at most one block or credit in flight between the dispatch and
  // the return of its credit, and the dispatch marks it busy for all that time.
  reg [7:0] stage_count [8];

  always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
      stage_count[b] = (pick_valid && pick_tag[6:4] == b) + (send_valid && send_bank == b)
                     + relay_valid[b] + l2rsp_valid[b] + station_credit[b] + hub_credit[b]
                     + credit_back[b];
    end
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (core_rst_n == 30'd0 || core_rst_n == ~30'd0);
      assert ((pick_place & (pick_place - 16'd1)) == 16'd0);
      assert (pick_valid == (pick_place != 16'd0));
      for (place = 0; place < 16; place = place + 1) begin
        if (place_full[place] || pick_place[place])
          assert (place_bank[8*place +: 8] == 8'd1 << place_tag[7*place + 4 +: 3]);
      end
      for (b = 0; b < 8; b = b + 1) begin
        assert (stage_count[b] <= 1);
        assert (busy[b] == (stage_count[b] == 1));
      end
    end
  end

`endif
endmodule
