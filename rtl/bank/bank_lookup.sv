// Slot input register, tag read, line state and the hit, merge or allocate decision of one bank.
module bank_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_invalidate,

  // SLOT PORTS
  input  logic         slot_phase,
  input  logic [2:0]   slot_sm,
  input  logic         slot_permit,
  input  logic         req_valid,
  input  logic [10:0]  req_id,
  input  logic [2:0]   req_fmt,
  input  logic [30:0]  req_addr,

  // INPUT REGISTER
  output logic         phase_a,          // b0, b2 and b4 of a slot
  output logic         in_valid,
  output logic         in_permit,
  output logic [2:0]   in_sm,
  output logic [33:0]  query_key,        // {fmt, addr[33:3]}

  // SNAPSHOT AT B1
  input  logic [15:0]  key_match,
  input  logic [15:0]  free_entry,
  input  logic         retry_take,
  input  logic [5:0]   retry_set,
  input  logic [1:0]   retry_way,
  input  logic         fill_pop,
  input  logic [18:0]  fill_head,        // {id, set, way}

  // PINNED WAYS
  output logic [5:0]   pin_set,          // lookup set in phase B, fill read set in phase A
  input  logic [3:0]   entry_pins,
  input  logic [3:0]   buffer_pins,
  output logic         unpin_valid,
  output logic [5:0]   unpin_set,
  output logic [1:0]   unpin_way,

  // DECISION AT B2
  input  logic [15:0]  matchable,
  output logic [15:0]  alloc_entry,
  output logic         alloc_has_way,
  output logic [1:0]   alloc_way,
  output logic [33:0]  alloc_key,
  output logic [15:0]  merge_entry,
  output logic         record_take,
  output logic [2:0]   record_sm,
  output logic [10:0]  record_id,

  // DECISION REGISTER, B3 AND B4
  output logic         d_valid,
  output logic         d_zero,
  output logic [5:0]   d_set,
  output logic [1:0]   d_way,
  output logic [10:0]  d_id,

  // TAG WRITE, PHASE B
  input  logic         tw_valid,
  input  logic [5:0]   tw_set,
  input  logic [1:0]   tw_way,
  input  logic [27:0]  tw_word,
  input  logic         tw_set_valid,

  // VICTIM CHECKS
  output logic         victim_valid,
  output logic [5:0]   victim_set,
  output logic [1:0]   victim_way,
  output logic         victim_in_flight,
  input  logic         pop_spoiled,

  output logic         stat_hit,
  output logic         stat_miss,
  output logic         stat_merge,
  output logic         stat_fill
);

  // INPUT REGISTER
  logic        in_gated_clk;
  logic [10:0] in_id;
  logic [2:0]  in_fmt;
  logic [30:0] in_addr;
  logic [5:0]  in_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_a <= 1'b0;
      in_valid <= 1'b0;
      in_permit <= 1'b0;
    end else begin
      phase_a <= slot_phase;
      if (slot_phase) begin
        in_valid <= req_valid;
        in_permit <= slot_permit;
      end
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (slot_phase),
    .test_enable (scan_en),
    .gated_clk   (in_gated_clk)
  );

  always_ff @(posedge in_gated_clk) begin
    in_sm <= slot_sm;
    in_id <= req_id;
    in_fmt <= req_fmt;
    in_addr <= req_addr;
  end

  assign in_set = in_addr[5:0];
  assign query_key = {in_fmt, in_addr};

  // TAG MACROS
  logic        tag_read;
  logic [3:0]  tag_write;
  logic [27:0] tag_rdata [4];

  assign tag_read = phase_a & in_valid;

  for (genvar w = 0; w < 4; w++) begin : g_tag
    assign tag_write[w] = tw_valid & (tw_way == 2'(w));

    sram_64x28 u_tag (
      .clk   (clk),
      .ce    (tag_read | tag_write[w]),
      .we    (tag_write[w]),
      .addr  (tag_write[w] ? tw_set : in_set),
      .wdata (tw_word),
      .rdata (tag_rdata[w])
    );
  end

  // LINE VALID AND PLRU STATE
  logic [63:0][3:0] line_valid;
  logic [63:0][2:0] plru;
  logic             hit_touch;
  logic             d_clear;
  logic             d_fill;
  logic             victim_clear;
  logic [5:0]       s2_set;

  // The victim's valid bit is cleared in b3 from the decision register. The next
  // lookup takes its snapshot in that cycle and masks the way itself.
  assign victim_clear = ~phase_a & d_clear;
  assign hit_touch = phase_a & d_valid & ~d_fill & ~d_zero;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_invalidate) begin
      line_valid <= '0;
    end else begin
      if (victim_clear) line_valid[d_set][d_way] <= 1'b0;
      if (retry_take) line_valid[retry_set][retry_way] <= 1'b0;
      if (tw_valid && tw_set_valid) line_valid[tw_set][tw_way] <= 1'b1;
    end
  end

  // Each touch points the tree away from the way used. Hits touch in b4, fills
  // with their tag write in phase B.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plru <= '0;
    end else begin
      if (hit_touch) begin
        plru[d_set][0] <= ~d_way[1];
        if (d_way[1]) plru[d_set][2] <= ~d_way[0];
        else plru[d_set][1] <= ~d_way[0];
      end
      if (tw_valid) begin
        plru[tw_set][0] <= ~tw_way[1];
        if (tw_way[1]) plru[tw_set][2] <= ~tw_way[0];
        else plru[tw_set][1] <= ~tw_way[0];
      end
    end
  end

  // B1 SNAPSHOT
  // Ways cleared in this cycle, by a retry or for the previous lookup's victim, are
  // masked here because the clears are not yet in the state read.
  logic        tag_gated_clk;
  logic [27:0] tag_q [4];
  logic [3:0]  retry_clear;
  logic [3:0]  late_clear;
  logic [3:0]  valid_q;
  logic [2:0]  plru_q;
  logic [3:0]  pinned_q;
  logic [15:0] match_q;
  logic [15:0] free_q;
  logic [3:0]  pins;

  assign retry_clear = (retry_take && retry_set == in_set) ? 4'(1 << retry_way) : 4'b0;
  assign late_clear = (victim_clear && d_set == in_set) ? 4'(1 << d_way) : 4'b0;

  always_ff @(posedge clk) begin
    valid_q <= line_valid[in_set] & ~retry_clear & ~late_clear;
    plru_q <= plru[in_set];
    pinned_q <= pins;
    match_q <= key_match;
    free_q <= free_entry;
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (~phase_a & in_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_gated_clk)
  );

  always_ff @(posedge tag_gated_clk) begin
    for (int w = 0; w < 4; w++) begin
      tag_q[w] <= tag_rdata[w];
    end
  end

  // STAGE 2 REGISTER
  logic        s2_lookup;
  logic        s2_fill;
  logic [2:0]  s2_sm;
  logic [10:0] s2_id;
  logic [2:0]  s2_fmt;
  logic [30:0] s2_addr;
  logic [1:0]  s2_fill_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_lookup <= 1'b0;
      s2_fill <= 1'b0;
    end else begin
      s2_lookup <= ~phase_a & in_valid;
      s2_fill <= fill_pop;
    end
  end

  always_ff @(posedge clk) begin
    s2_sm <= in_sm;
    s2_fmt <= in_fmt;
    s2_addr[30:6] <= in_addr[30:6];
    s2_fill_way <= fill_head[1:0];
    if (fill_pop) begin
      s2_id <= fill_head[18:8];
      s2_addr[5:0] <= fill_head[7:2];
    end else begin
      s2_id <= in_id;
      s2_addr[5:0] <= in_set;
    end
  end

  assign s2_set = s2_addr[5:0];

  // COMPARE
  logic [27:0] s2_word;
  logic        legal;
  logic [3:0]  hit_ways;
  logic        hit;
  logic [1:0]  hit_way;
  logic [15:0] match_now;
  logic        miss;
  logic        merge;
  logic        alloc;

  assign s2_word = {s2_fmt, s2_addr[30:6]};
  assign legal = (s2_fmt != 3'd0) && (s2_fmt <= 3'd5);

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign hit_ways[w] = valid_q[w] & (tag_q[w] == s2_word);
  end

  assign hit = |hit_ways;
  assign hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};
  assign match_now = match_q & matchable;
  assign miss = s2_lookup & legal & ~hit;
  assign merge = miss & (|match_now);
  assign alloc = miss & ~(|match_now);

  // VICTIM
  logic [3:0] usable;
  logic       left_usable;
  logic       right_usable;
  logic       go_right;
  logic       left_pick;
  logic       right_pick;

  assign usable = ~pinned_q;
  assign left_usable = usable[0] | usable[1];
  assign right_usable = usable[2] | usable[3];
  assign go_right = right_usable & (plru_q[0] | ~left_usable);
  assign left_pick = usable[1] & (plru_q[1] | ~usable[0]);
  assign right_pick = usable[3] & (plru_q[2] | ~usable[2]);

  assign alloc_has_way = left_usable | right_usable;
  assign alloc_way = go_right ? {1'b1, right_pick} : {1'b0, left_pick};

  // TABLE UPDATES
  assign alloc_entry = free_q & {16{alloc}};
  assign alloc_key = {s2_fmt, s2_addr};
  assign merge_entry = match_now & {16{merge}};
  assign record_take = merge | alloc;
  assign record_sm = s2_sm;
  assign record_id = s2_id;

  // DECISION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_clear <= 1'b0;
    end else if (phase_a) begin
      d_valid <= (s2_lookup & (hit | ~legal)) | s2_fill;
      d_clear <= alloc & alloc_has_way;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_a) begin
      d_zero <= s2_lookup & ~legal;
      d_fill <= s2_fill;
      d_set <= s2_set;
      if (s2_fill) d_way <= s2_fill_way;
      else if (hit) d_way <= hit_way;
      else d_way <= alloc_way;
      d_id <= s2_id;
    end
  end

  // PINNED WAYS
  // One set is compared per cycle, the lookup's in phase B for its snapshot and the
  // set of a fill in its last data read (b4) in phase A, to see whether that read
  // releases the way. The set is registered so that the compare starts at a flop.
  logic       fill_b3;
  logic       fill_b4;
  logic [3:0] flight_pins;

  always_ff @(posedge clk) begin
    pin_set <= phase_a ? in_set : d_set;
  end

  assign fill_b3 = ~phase_a & d_valid & d_fill;
  assign fill_b4 = phase_a & d_valid & d_fill;

  // A fill pins its line until its b4 read. Phase B sees it in b3, phase A sees
  // the next fill in b2.
  always_comb begin
    flight_pins = 4'b0;
    if (fill_b3 && d_set == pin_set) flight_pins[d_way] = 1'b1;
    if (s2_fill && s2_set == pin_set) flight_pins[s2_fill_way] = 1'b1;
  end

  assign pins = entry_pins | buffer_pins | flight_pins;

  // The release is registered and retried in the following phase B.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpin_valid <= 1'b0;
    end else begin
      unpin_valid <= fill_b4 & ~pins[d_way];
    end
  end

  always_ff @(posedge clk) begin
    unpin_set <= d_set;
    unpin_way <= d_way;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
      stat_merge <= 1'b0;
      stat_fill <= 1'b0;
    end else begin
      stat_hit <= s2_lookup & legal & hit;
      stat_miss <= alloc;
      stat_merge <= merge;
      stat_fill <= s2_fill;
    end
  end

  // VICTIM CHECKS
  // A victim is chosen in b2 by an allocation or in phase B by a retry. The spoiled
  // flag follows a fill from its buffer to its b4 read and feeds only the checks.
  logic hit_s2;
  logic hit_d;
  logic s2_spoiled;
  logic d_spoiled;

  assign victim_valid = (alloc & alloc_has_way) | retry_take;
  assign victim_set = retry_take ? retry_set : s2_set;
  assign victim_way = retry_take ? retry_way : alloc_way;
  assign hit_s2 = victim_valid && s2_fill && victim_set == s2_set && victim_way == s2_fill_way;
  assign hit_d = victim_valid && d_valid && d_fill && victim_set == d_set && victim_way == d_way;
  assign victim_in_flight = hit_s2 | hit_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_spoiled <= 1'b0;
      d_spoiled <= 1'b0;
    end else begin
      s2_spoiled <= fill_pop & pop_spoiled;
      d_spoiled <= phase_a ? s2_spoiled | hit_s2 : d_spoiled | hit_d;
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
  a_fill_line_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (d_valid && d_fill) |-> !(d_spoiled || hit_d))
    else $error("fill return reads a line chosen as a victim after its push");

  a_pin_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (~phase_a & in_valid) ? pin_set == in_set : (fill_b4 -> pin_set == d_set))
    else $error("pinned ways compared for the wrong set");

  a_alloc_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    alloc |-> (free_q != 16'b0))
    else $error("allocation with no free miss entry");

  a_one_hit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    s2_lookup |-> $onehot0(hit_ways))
    else $error("block valid in two ways");

  a_one_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    s2_lookup |-> $onehot0(match_now))
    else $error("two miss entries match one block");

  a_lookup_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (s2_lookup | s2_fill) |-> phase_a)
    else $error("compare outside phase A");

endmodule
