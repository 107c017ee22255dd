// Proof harness of the bank's fill registers against copies loaded in every cycle.
module fill_check (
  input logic         clk,
  input logic         rst_n,
  input logic [2:0]   slot_sm,
  input logic         slot_permit,
  input logic         req_valid,
  input logic [10:0]  req_id,
  input logic [2:0]   req_fmt,
  input logic [30:0]  req_addr,
  input logic         l2req_ready,
  input logic         l2rsp_valid,
  input logic [3:0]   l2rsp_entry,
  input logic [127:0] l2rsp_data,
  input logic         cfg_invalidate
);

  // SLOT PHASE
  // The station's slot flag restarts at the bank's own reset and then alternates.
  reg slot_phase;

  always @(posedge clk) begin
    slot_phase <= rst_n ? !slot_phase : 1'b0;
  end

  // BANK
  wire         l2req_valid;
  wire [3:0]   l2req_entry;
  wire         l2rsp_ready;
  wire [5:0]   fill_set;
  wire [1:0]   fill_way;
  wire [27:0]  fill_word;
  wire [3:0]   fill_entry;
  wire [5:0]   info_set;
  wire [1:0]   info_way;
  wire [27:0]  info_word;
  wire [3:0]   info_entry;
  wire         low_valid;
  wire         tw_valid;
  wire [47:0]  entry_states;
  wire [15:0]  entry_active;

  texture_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_phase       (slot_phase),
    .slot_sm          (slot_sm),
    .slot_permit      (slot_permit),
    .req_valid        (req_valid),
    .req_id           (req_id),
    .req_fmt          (req_fmt),
    .req_addr         (req_addr),
    .rsp_valid        (),
    .rsp_beat         (),
    .rsp_id           (),
    .rsp_data         (),
    .req_hold         (),
    .fill_pending     (),
    .l2req_valid      (l2req_valid),
    .l2req_ready      (l2req_ready),
    .l2req_entry      (l2req_entry),
    .l2req_fmt        (),
    .l2req_addr       (),
    .l2rsp_valid      (l2rsp_valid),
    .l2rsp_ready      (l2rsp_ready),
    .l2rsp_entry      (l2rsp_entry),
    .l2rsp_data       (l2rsp_data),
    .cfg_invalidate   (cfg_invalidate),
    .stat_hit         (),
    .stat_miss        (),
    .stat_merge       (),
    .stat_fill        (),
    .stat_l2req       (),
    .stat_marked      (),
    .scan_en          (1'b0),
    .scan_in          (4'b0),
    .scan_out         (),
    .\u_data.fill_set   (fill_set),
    .\u_data.fill_way   (fill_way),
    .\u_data.fill_word  (fill_word),
    .\u_data.fill_entry (fill_entry),
    .\u_data.low_valid  (low_valid),
    .\info_set          (info_set),
    .\info_way          (info_way),
    .\info_word         (info_word),
    .\info_entry        (info_entry),
    .\tw_valid          (tw_valid),
    .\u_miss.state[0]   (entry_states),
    .\u_miss.active     (entry_active)
  );

  // L2
  // A return names an entry that waits for it, because the L2 answers each request
  // once and the reset drops every outstanding request (Interface, L2 request and
  // return). The bank checks the same rule in its own assertion on every return.
  localparam [2:0] WAIT_L2 = 3'd3;

  wire take = l2rsp_valid && l2rsp_ready;
  wire take_running = take && rst_n;
  reg  take_1 = 1'b0;
  reg  take_2 = 1'b0;
  reg  running_1 = 1'b0;
  reg  reset_seen = 1'b0;

  always @(posedge clk) begin
    take_1 <= take_running;
    take_2 <= take_1;
    running_1 <= rst_n;
    if (!rst_n) reset_seen <= 1'b1;
  end

  function automatic [2:0] state_of(input [3:0] entry);
    state_of = entry_states[3*entry +: 3];
  endfunction

  // ENVIRONMENT
  // The cache sends a bank its next block only after the credit of the last one
  // is back, so outside its reset no bank takes a return two cycles after another.
  // The spacing proof shows this for the cache in the same terms.
  always @(posedge clk) begin
    if (take_running) assume (state_of(l2rsp_entry) == WAIT_L2);
`ifndef ANY_RETURN_SPACING
    if (reset_seen && running_1) assume (!(take_running && take_2));
`endif
  end

  // FILL REGISTERS
  // The copies take the miss table's fields at every edge, as the fill registers
  // do with the gate held open. Both line writes must see the same fields in both.
  reg [5:0]  copy_set;
  reg [1:0]  copy_way;
  reg [27:0] copy_word;
  reg [3:0]  copy_entry;

  always @(posedge clk) begin
    copy_set <= info_set;
    copy_way <= info_way;
    copy_word <= info_word;
    copy_entry <= info_entry;
  end

  always @(posedge clk) begin
    if (reset_seen && (low_valid || tw_valid)) begin
      assert (copy_set == fill_set);
      assert (copy_way == fill_way);
      assert (copy_word == fill_word);
      assert (copy_entry == fill_entry);
    end
  end

  // REACH
  // Tag writes of two entries, so that the proof is known to pass through them.
  reg       line_written = 1'b0;
  reg [3:0] last_entry;

  always @(posedge clk) begin
    if (reset_seen && tw_valid) begin
      line_written <= 1'b1;
      last_entry <= fill_entry;
    end
    cover (line_written && tw_valid && fill_entry != last_entry);
  end

  // STATE PACKING
  integer e;

  always @(posedge clk) begin
    for (e = 0; e < 16; e = e + 1) begin
      assert (entry_active[e] == (state_of(e) != 3'd0));
    end
  end

endmodule
