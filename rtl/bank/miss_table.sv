// Sixteen miss entries with their way assignment, L2 requests, fill and drain bookkeeping.
module miss_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_invalidate,

  // LOOKUP SNAPSHOT, B1
  input  logic [33:0]  query_key,
  output logic [15:0]  key_match,
  output logic [15:0]  free_entry,

  // PINNED WAYS
  input  logic [5:0]   pin_set,
  output logic [3:0]   entry_pins,

  // LOOKUP DECISION, B2
  output logic [15:0]  matchable,
  input  logic [15:0]  alloc_entry,
  input  logic         alloc_has_way,
  input  logic [1:0]   alloc_way,
  input  logic [33:0]  alloc_key,
  input  logic [15:0]  merge_entry,
  output logic [5:0]   merge_head,

  // RECORD WRITE, B3
  input  logic         record_write,
  input  logic [5:0]   record_index,

  // WAY RETRY, PHASE B
  input  logic         unpin_valid,
  input  logic [5:0]   unpin_set,
  input  logic [1:0]   unpin_way,
  output logic         retry_take,
  output logic [5:0]   retry_set,
  output logic [1:0]   retry_way,

  // WALK
  output logic         walk_want,
  output logic [3:0]   walk_entry,
  output logic [5:0]   walk_head,
  output logic [5:0]   walk_set,
  output logic [1:0]   walk_way,
  input  logic         walk_step,
  input  logic [3:0]   walk_step_entry,
  input  logic [5:0]   walk_step_next,

  // L2 REQUEST
  output logic         l2req_valid,
  input  logic         l2req_ready,
  output logic [3:0]   l2req_entry,
  output logic [2:0]   l2req_fmt,
  output logic [30:0]  l2req_addr,
  output logic         stat_l2req,

  // L2 RETURN AND LINE WRITE
  input  logic         l2rsp_take,
  input  logic [3:0]   l2rsp_entry,
  output logic [2:0]   l2rsp_fmt,
  input  logic [3:0]   info_entry,
  output logic [5:0]   info_set,
  output logic [1:0]   info_way,
  output logic [27:0]  info_word,
  input  logic         tw_valid,
  input  logic [3:0]   tw_entry,
  output logic         tw_set_valid,

  // HOLD
  input  logic         records_low,
  output logic         req_hold,
  output logic         stat_marked,

  // VICTIM CHECKS
  input  logic         victim_buffered,
  input  logic         victim_in_flight
);

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] WAIT_WAY = 3'd1;
  localparam logic [2:0] NEED_L2  = 3'd2;
  localparam logic [2:0] WAIT_L2  = 3'd3;
  localparam logic [2:0] FILLING  = 3'd4;
  localparam logic [2:0] DRAIN    = 3'd5;

  // ENTRY STATE
  logic [2:0]  state [16];
  logic [33:0] entry_key [16];           // {fmt, addr[33:3]}
  logic [1:0]  entry_way [16];
  logic [5:0]  head [16];
  logic [6:0]  walk_count [16];          // records still on the list
  logic [15:0] marked;

  logic [15:0] active;
  logic [15:0] has_way;
  logic [15:0] draining;
  logic [5:0]  entry_set [16];

  for (genvar e = 0; e < 16; e++) begin : g_flags
    assign active[e] = state[e] != FREE;
    assign has_way[e] = (state[e] != FREE) && (state[e] != WAIT_WAY);
    assign draining[e] = state[e] == DRAIN;
    assign entry_set[e] = entry_key[e][5:0];
  end

  // Entry fields are written only on allocation.
  for (genvar e = 0; e < 16; e++) begin : g_key
    logic        key_gated_clk;
    logic [33:0] key;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (key_gated_clk)
    );

    always_ff @(posedge key_gated_clk) begin
      key <= alloc_key;
    end

    assign entry_key[e] = key;
  end

  // LOOKUP SNAPSHOT
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      key_match[e] = entry_key[e] == query_key;
    end
  end

  assign free_entry = ~active & (active + 16'd1);

  // PINNED WAYS
  // A retry in this cycle has not yet reached the entry's way.
  always_comb begin
    entry_pins = (retry_take && retry_set == pin_set) ? 4'(1 << retry_way) : 4'b0;
    for (int e = 0; e < 16; e++) begin
      if (has_way[e] && entry_set[e] == pin_set) entry_pins[entry_way[e]] = 1'b1;
    end
  end

  // LOOKUP DECISION
  // An entry marked in this cycle is no longer matchable, so no waiter joins it late.
  assign matchable = active & ~draining & ~marked & ~{16{cfg_invalidate}};

  // WAY RETRY AND L2 REQUEST ORDER
  // The entries that wait for a way of the freed set take it in the order in which they
  // were allocated, and of the entries ready to send their L2 request the one allocated
  // first sends first. later[a][b] (a < b) is set when entry a was allocated after entry b:
  // an allocation sets its own row and clears its own column, and nothing else writes
  // them. Only entries that contend together are compared, and all were allocated since
  // the reset, so the bits need no reset. One comparison serves both choices: in a cycle
  // in which a freed way has waiting entries it orders them, and the L2 request waits for
  // the next cycle.
  logic [15:0] waiting;
  logic [15:0] need;
  logic [15:0] contend;
  logic [15:0] behind;
  logic [15:0] retry_pick;
  logic        retry_turn;
  logic        later [16][16];

  for (genvar a = 0; a < 16; a++) begin : g_age_row
    for (genvar b = a + 1; b < 16; b++) begin : g_age_bit
      logic later_q;

      always_ff @(posedge clk) begin
        if (alloc_entry[a]) later_q <= 1'b1;
        else if (alloc_entry[b]) later_q <= 1'b0;
      end

      assign later[a][b] = later_q;
      assign later[b][a] = ~later_q;
    end
    assign later[a][a] = 1'b0;
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      waiting[e] = (state[e] == WAIT_WAY) && (entry_set[e] == unpin_set);
      need[e] = state[e] == NEED_L2;
    end
  end

  assign retry_turn = unpin_valid & (|waiting);
  assign contend = (waiting & {16{retry_turn}}) | (need & {16{~retry_turn}});

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      logic [15:0] row;
      for (int o = 0; o < 16; o++) row[o] = later[e][o];
      behind[e] = |(contend & row);
    end
  end

  assign retry_pick = waiting & ~behind & {16{retry_turn}};
  assign retry_take = |retry_pick;
  assign retry_set = unpin_set;
  assign retry_way = unpin_way;

  // WALK CHOICE
  // An entry leaves DRAIN with its last record, so every draining entry has one left.
  logic [15:0] walk_pick;

  assign walk_pick = draining & ~(draining - 16'd1);
  assign walk_want = |draining;

  always_comb begin
    walk_entry = 4'd0;
    walk_head = 6'd0;
    walk_set = 6'd0;
    walk_way = 2'd0;
    merge_head = 6'd0;
    for (int e = 0; e < 16; e++) begin
      if (walk_pick[e]) begin
        walk_entry = 4'(e);
        walk_head = head[e];
        walk_set = entry_set[e];
        walk_way = entry_way[e];
      end
      if (merge_entry[e]) merge_head = head[e];
    end
  end

  // L2 REQUEST
  logic [15:0] issue_pick;
  logic        l2req_load;
  logic [3:0]  issue_entry;
  logic        l2req_gated_clk;

  assign l2req_load = ~l2req_valid | l2req_ready;
  assign issue_pick = need & ~behind & {16{l2req_load & ~retry_turn}};

  always_comb begin
    issue_entry = 4'd0;
    for (int e = 0; e < 16; e++) begin
      if (issue_pick[e]) issue_entry = 4'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2req_valid <= 1'b0;
      stat_l2req <= 1'b0;
    end else begin
      if (l2req_load) l2req_valid <= (|need) & ~retry_turn;
      stat_l2req <= l2req_valid & l2req_ready;
    end
  end

  clock_gate u_l2req_gate (
    .clk         (clk),
    .enable      (|issue_pick),
    .test_enable (scan_en),
    .gated_clk   (l2req_gated_clk)
  );

  always_ff @(posedge l2req_gated_clk) begin
    l2req_entry <= issue_entry;
    l2req_fmt <= entry_key[issue_entry][33:31];
    l2req_addr <= entry_key[issue_entry][30:0];
  end

  // LINE WRITE
  logic       drain_valid_q;
  logic [3:0] drain_entry_q;

  assign l2rsp_fmt = entry_key[l2rsp_entry][33:31];
  assign info_set = entry_set[info_entry];
  assign info_way = entry_way[info_entry];
  assign info_word = {entry_key[info_entry][33:31], entry_key[info_entry][30:6]};
  assign tw_set_valid = ~marked[tw_entry];

  // The entry stays FILLING until two cycles after its tag write, because a lookup
  // that read the old tag compares one cycle after that write and must merge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= tw_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_entry_q <= tw_entry;
  end

  // ENTRY UPDATE
  // An entry is free once its last record is in a fill buffer. Its way stays
  // pinned by the buffers until the last of those fills has been read.
  logic        freed;
  logic [15:0] marked_next;
  logic [15:0] freed_entry;

  assign freed = walk_step && walk_count[walk_step_entry] == 7'd1;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      freed_entry[e] = freed && walk_step_entry == 4'(e);
      marked_next[e] = marked[e];
      if (alloc_entry[e]) marked_next[e] = cfg_invalidate;
      else if (freed_entry[e]) marked_next[e] = 1'b0;
      else if (cfg_invalidate && active[e]) marked_next[e] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
      stat_marked <= 1'b0;
    end else begin
      marked <= marked_next;
      stat_marked <= |marked_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        state[e] <= FREE;
      end else if (alloc_entry[e]) begin
        state[e] <= alloc_has_way ? NEED_L2 : WAIT_WAY;
      end else if (retry_pick[e]) begin
        state[e] <= NEED_L2;
      end else if (issue_pick[e]) begin
        state[e] <= WAIT_L2;
      end else if (l2rsp_take && l2rsp_entry == 4'(e)) begin
        state[e] <= FILLING;
      end else if (drain_valid_q && drain_entry_q == 4'(e)) begin
        state[e] <= DRAIN;
      end else if (freed_entry[e]) begin
        state[e] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (alloc_entry[e]) entry_way[e] <= alloc_way;
      else if (retry_pick[e]) entry_way[e] <= retry_way;
    end
  end

  // Head and count take a new waiter in b3, with its record write, to keep them off
  // the compare. Nothing reads them in between, because an entry drains no earlier
  // than b3 of its last merge. A free entry has a count of zero, so allocation is
  // an increment too.
  logic [3:0]  taken_entry;
  logic [15:0] joined;

  always_ff @(posedge clk) begin
    taken_entry <= 4'd0;
    for (int e = 0; e < 16; e++) begin
      if (alloc_entry[e] || merge_entry[e]) taken_entry <= 4'(e);
    end
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      joined[e] = record_write && taken_entry == 4'(e);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (joined[e]) head[e] <= record_index;
      else if (walk_step && walk_step_entry == 4'(e)) head[e] <= walk_step_next;
    end
  end

  logic [6:0] walk_more [16];
  logic [6:0] walk_less [16];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      walk_more[e] = walk_count[e] + 7'd1;
      walk_less[e] = walk_count[e] - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        walk_count[e] <= 7'd0;
      end else if (joined[e]) begin
        walk_count[e] <= walk_more[e];
      end else if (walk_step && walk_step_entry == 4'(e)) begin
        walk_count[e] <= walk_less[e];
      end
    end
  end

  // FREE COUNT AND HOLD
  logic [4:0] free_count;
  logic [4:0] free_kept;
  logic       allocating;

  assign free_kept = free_count + 5'(freed);
  assign allocating = |alloc_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 5'd16;
      req_hold <= 1'b0;
    end else begin
      free_count <= allocating ? free_kept - 5'd1 : free_kept;
      req_hold <= (allocating ? free_kept <= 5'd7 : free_kept <= 5'd6) | records_low;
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
  logic [15:0] alloc_clash;
  logic [15:0] retry_clash;
  logic [15:0] walk_live;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      alloc_clash[e] = has_way[e] && entry_set[e] == alloc_key[5:0] && entry_way[e] == alloc_way;
      retry_clash[e] = has_way[e] && entry_set[e] == retry_set && entry_way[e] == retry_way;
      walk_live[e] = walk_count[e] != 7'd0;
    end
  end

  a_victim_unpinned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ((alloc_entry != 16'b0) && alloc_has_way) |-> (alloc_clash == 16'b0 && !victim_buffered && !victim_in_flight))
    else $error("victim way is pinned by a miss entry, a fill buffer or a fill in flight");

  a_retry_unpinned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    retry_take |-> (retry_clash == 16'b0 && !victim_buffered && !victim_in_flight))
    else $error("retried way is pinned by a miss entry, a fill buffer or a fill in flight");

  a_alloc_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (alloc_entry & active) == 16'b0)
    else $error("allocation into an active miss entry");

  a_merge_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (merge_entry & (draining | marked | ~active)) == 16'b0)
    else $error("merge into a drained, marked or free miss entry");

  a_return_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    l2rsp_take |-> state[l2rsp_entry] == WAIT_L2)
    else $error("L2 return for an entry not waiting for one");

  // The walk's record in flight is pinned through its entry, which stays in DRAIN
  // until that record is pushed.
  a_step_drain: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    walk_step |-> (draining[walk_step_entry] && walk_count[walk_step_entry] != 7'd0))
    else $error("walk step for an entry that is not draining");

  a_drain_waiters: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (draining & ~walk_live) == 16'b0)
    else $error("draining entry with no record left");

  a_join_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (joined & ~active) == 16'b0)
    else $error("waiter joins a free miss entry");

  a_retry_one: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(retry_pick) && (unpin_valid && waiting != 16'b0 -> retry_pick != 16'b0))
    else $error("way retry picks no entry or more than one among the waiting entries");

  a_issue_one: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(issue_pick) && (l2req_load && !retry_turn && need != 16'b0 -> issue_pick != 16'b0))
    else $error("L2 request picks no entry or more than one among the entries ready to send");

  a_free_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    free_count == 5'($countones(~active)))
    else $error("free entry count out of step");

endmodule
