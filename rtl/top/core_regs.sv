// Core-domain register file: event counters, error capture and the core side of the APB handshake.
module core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // hub relays
  input  logic [7:0]  stat_hit,
  input  logic [7:0]  stat_miss,
  input  logic [7:0]  stat_merge,
  input  logic [7:0]  stat_fill,
  input  logic [7:0]  stat_l2req,
  input  logic [7:0]  stat_marked,
  input  logic [7:0]  bank_hold,
  input  logic [3:0]  illegal_count,
  input  logic        illegal_valid,
  input  logic [2:0]  illegal_sm,
  input  logic [2:0]  illegal_fmt,
  input  logic [10:0] illegal_id,
  output logic        invalidate,

  // APB domain, held under apb_req and core_ack
  input  logic        apb_req,
  input  logic        apb_write,
  input  logic [3:0]  apb_index,
  input  logic        apb_control,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_busy
);

  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_ERROR = 4'd3;
  localparam logic [3:0] INDEX_HITS = 4'd4;
  localparam logic [3:0] INDEX_MISSES = 4'd5;
  localparam logic [3:0] INDEX_MERGES = 4'd6;
  localparam logic [3:0] INDEX_FILLS = 4'd7;
  localparam logic [3:0] INDEX_L2_REQUESTS = 4'd8;
  localparam logic [3:0] INDEX_ILLEGAL = 4'd9;

  // The APB side must see a core reset, however short, for at least one of
  // its own cycles. The flag is therefore held for 48 core cycles after the
  // reset ends, which is more than two 8 ns APB cycles.
  localparam logic [5:0] BUSY_STRETCH = 6'd47;

  // EVENT LANDING

  logic [7:0]  hit_q;
  logic [7:0]  miss_q;
  logic [7:0]  merge_q;
  logic [7:0]  fill_q;
  logic [7:0]  l2req_q;
  logic [7:0]  marked_q;
  logic [7:0]  hold_q;
  logic [3:0]  illegal_count_q;
  logic        illegal_valid_q;
  logic [2:0]  illegal_sm_q;
  logic [2:0]  illegal_fmt_q;
  logic [10:0] illegal_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 8'd0;
      miss_q <= 8'd0;
      merge_q <= 8'd0;
      fill_q <= 8'd0;
      l2req_q <= 8'd0;
      marked_q <= 8'd0;
      hold_q <= 8'd0;
      illegal_count_q <= 4'd0;
      illegal_valid_q <= 1'b0;
    end else begin
      hit_q <= stat_hit;
      miss_q <= stat_miss;
      merge_q <= stat_merge;
      fill_q <= stat_fill;
      l2req_q <= stat_l2req;
      marked_q <= stat_marked;
      hold_q <= bank_hold;
      illegal_count_q <= illegal_count;
      illegal_valid_q <= illegal_valid;
    end
  end

  always_ff @(posedge clk) begin
    illegal_sm_q <= illegal_sm;
    illegal_fmt_q <= illegal_fmt;
    illegal_id_q <= illegal_id;
  end

  // EVENT COUNTS

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  logic [3:0] hit_add_q;
  logic [3:0] miss_add_q;
  logic [3:0] merge_add_q;
  logic [3:0] fill_add_q;
  logic [3:0] l2req_add_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_add_q <= 4'd0;
      miss_add_q <= 4'd0;
      merge_add_q <= 4'd0;
      fill_add_q <= 4'd0;
      l2req_add_q <= 4'd0;
    end else begin
      hit_add_q <= count_ones(hit_q);
      miss_add_q <= count_ones(miss_q);
      merge_add_q <= count_ones(merge_q);
      fill_add_q <= count_ones(fill_q);
      l2req_add_q <= count_ones(l2req_q);
    end
  end

  logic [31:0] hits_q;
  logic [31:0] misses_q;
  logic [31:0] merges_q;
  logic [31:0] fills_q;
  logic [31:0] l2_requests_q;
  logic [31:0] illegal_total_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits_q <= 32'd0;
      misses_q <= 32'd0;
      merges_q <= 32'd0;
      fills_q <= 32'd0;
      l2_requests_q <= 32'd0;
      illegal_total_q <= 32'd0;
    end else begin
      hits_q <= hits_q + 32'(hit_add_q);
      misses_q <= misses_q + 32'(miss_add_q);
      merges_q <= merges_q + 32'(merge_add_q);
      fills_q <= fills_q + 32'(fill_add_q);
      l2_requests_q <= l2_requests_q + 32'(l2req_add_q);
      illegal_total_q <= illegal_total_q + 32'(illegal_count_q);
    end
  end

  // HANDSHAKE

  logic req_sync;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (apb_req),
    .q   (req_sync)
  );

  // A request still raised from before a core reset is not served. The
  // station waits for the request to fall once (armed_q) before it takes one.
  logic        armed_q;
  logic        ack_q;
  logic        active_q;
  logic        start;
  logic        start_invalidate;
  logic        clear_error;
  logic [1:0]  invalidate_track_q;
  logic        invalidate_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        error_valid_q;
  logic [2:0]  error_sm_q;
  logic [2:0]  error_fmt_q;
  logic [10:0] error_id_q;

  assign start = armed_q && req_sync && !ack_q && !active_q;
  assign start_invalidate = start && apb_write && apb_index == INDEX_CONTROL && apb_control;
  assign clear_error = start && apb_write && apb_index == INDEX_ERROR;

  always_comb begin
    case (apb_index)
      INDEX_STATUS:      read_value = {16'd0, hold_q, 7'd0, |marked_q};
      INDEX_ERROR:       read_value = {error_valid_q, 4'd0, error_sm_q, error_fmt_q, 10'd0, error_id_q};
      INDEX_HITS:        read_value = hits_q;
      INDEX_MISSES:      read_value = misses_q;
      INDEX_MERGES:      read_value = merges_q;
      INDEX_FILLS:       read_value = fills_q;
      INDEX_L2_REQUESTS: read_value = l2_requests_q;
      INDEX_ILLEGAL:     read_value = illegal_total_q;
      default:           read_value = 32'd0;
    endcase
  end

  // The acknowledge of an invalidate waits until the pulse has passed the
  // hub relay and the bank stations and the banks have taken it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      active_q <= 1'b0;
      invalidate_q <= 1'b0;
      invalidate_track_q <= 2'd0;
    end else begin
      if (!req_sync) begin
        armed_q <= 1'b1;
      end
      invalidate_q <= start_invalidate;
      invalidate_track_q <= {invalidate_track_q[0], invalidate_q};
      if (start_invalidate) begin
        active_q <= 1'b1;
      end else if (invalidate_track_q[1]) begin
        active_q <= 1'b0;
      end
      if ((start && !start_invalidate) || invalidate_track_q[1]) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // The read data stay out of the core reset: a reset that clears the acknowledge still
  // finds its earlier high level in the APB side's synchronizer, and the APB side then
  // takes these data. They are written only when an access starts outside the reset.
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      rdata_q <= apb_write ? 32'd0 : read_value;
    end
  end

  assign invalidate = invalidate_q;
  assign core_ack = ack_q;
  assign core_rdata = rdata_q;

  // ERROR CAPTURE

  // An illegal request that lands in the cycle of a clear is kept, because
  // it arrived after the clear was asked for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
      error_sm_q <= 3'd0;
      error_fmt_q <= 3'd0;
      error_id_q <= 11'd0;
    end else if (illegal_valid_q && (!error_valid_q || clear_error)) begin
      error_valid_q <= 1'b1;
      error_sm_q <= illegal_sm_q;
      error_fmt_q <= illegal_fmt_q;
      error_id_q <= illegal_id_q;
    end else if (clear_error) begin
      error_valid_q <= 1'b0;
      error_sm_q <= 3'd0;
      error_fmt_q <= 3'd0;
      error_id_q <= 11'd0;
    end
  end

  // RESET FLAG FOR THE APB DOMAIN

  logic [5:0] busy_count_q;
  logic       busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count_q <= BUSY_STRETCH;
      busy_q <= 1'b1;
    end else begin
      if (busy_count_q != 6'd0) begin
        busy_count_q <= busy_count_q - 6'd1;
      end
      busy_q <= busy_count_q != 6'd0;
    end
  end

  assign core_busy = busy_q;

  // ASSERTIONS
  // Checked only once the reset has been held for 8 cycles, because gate-level runs start from
  // random states, and a random reset pipeline can let a short reset through first.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8) reset_seen <= 1'b1;
  end

  a_one_access_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    start |-> !active_q && !ack_q);

endmodule
