module tb_scoreboard
  import bc_reference_pkg::*;
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [3:0]   cluster_id,
  input  logic [3:0]   req_open [SMS],
  input  logic         req_valid [SMS],
  input  logic [47:0]  req_data [SMS],
  input  logic         req_ready [SMS],
  input  logic         rsp_valid [SMS],
  input  logic         rsp_beat [SMS],
  input  logic [10:0]  rsp_id [SMS],
  input  logic [255:0] rsp_data [SMS],
  input  logic         rsp_credit [SMS],
  input  logic         l2_req_valid,
  input  logic         l2_req_ready,
  input  logic [47:0]  l2_req_data,
  input  logic         l2_rsp_valid,
  input  logic [6:0]   l2_rsp_tag,
  input  logic [127:0] l2_rsp_data,
  input  logic         l2_rsp_credit
);

  localparam int SLOT_MEMORY = 16;
  localparam longint RESIDENT_MARGIN = 24;

  typedef struct {
    longint      accept;
    logic [10:0] id;
    logic [2:0]  fmt;
    logic [33:0] addr;
    bit          illegal;
    bit          missed;                   // return position passed empty
    bit          contested;                // another line of the set was busy at acceptance
    longint      min_issue;                // oldest L2 fetch that may serve it
  } request_record_t;

  typedef struct {
    longint      first;
    logic [2:0]  bank;
    bit          open;
    bit          sampled_valid;
    logic [47:0] sampled_data;
    bit          used;
  } slot_record_t;

  typedef struct {
    longint       issue;
    longint       delivered;
    logic [511:0] texels;
  } delivery_t;

  typedef struct {
    bit         active;
    block_key_t key;
    longint     issue;
  } fetch_record_t;

  typedef struct {
    int         sm;
    block_key_t key;
    longint     accept;
    longint     first_beat;
    bit         hit;
  } return_log_t;

  typedef struct {
    block_key_t key;
    longint     issue;
  } fetch_log_t;

  // REQUEST AND SLOT STATE
  request_record_t outstanding [SMS][$];
  slot_record_t slots [SMS][$];
  logic [3:0] previous_open [SMS];
  longint last_change [SMS];
  bit locked [SMS];
  bit beat1_due [SMS];
  logic [10:0] beat1_id [SMS];
  logic [255:0] beat1_texels [SMS];
  bit beat1_known [SMS];                   // beat 0 matched, so beat 1 has an expected value
  int buffer_blocks [SMS];
  longint open_positions [SMS][$];

  // L2 STATE
  fetch_record_t fetch_by_tag [128];
  delivery_t deliveries [block_key_t][$];
  bit requested [block_key_t];
  int fetches_in_flight [block_key_t];
  bit previous_l2_stall;
  logic [47:0] previous_l2_data;

  // RESIDENCY
  // A line counts as resident from a return of it until another line of the
  // same bank and set shows any activity, because that activity may take its way.
  longint resident_from [block_key_t];
  block_key_t set_last_key [512];
  longint set_last_time [512];
  longint set_other_time [512];
  int set_busy [512];
  int key_busy [block_key_t];

  // RESET AND INVALIDATE
  logic rst_at_start;
  int cycles_since_reset;
  int cycles_in_reset;
  bit powered_up;                          // rst_n has been seen high once
  bit reset_reported [6];
  longint invalidate_start;
  longint invalidate_done;
  longint completed_start;
  int invalidates_since_reset;

  // FIGURES AND LOGS
  longint blocks_returned;
  longint hits;
  longint fills;
  longint illegal_hits;
  longint accepted_legal;
  longint accepted_illegal;
  longint l2_requests;
  longint l2_deliveries;
  longint l2_credits;
  longint must_hits;
  longint slots_open;
  longint slots_closed;
  longint slots_used;
  longint fills_in_open;
  longint fills_in_closed;
  int max_hit_latency;
  int pair_hits [SMS][BANKS];
  longint first_open_after_reset [SMS];
  longint first_accept_after_reset [SMS];
  bit logging;
  int trace_set;                           // +trace_set=N prints the events of addr[8:0] == N, 512 of all
  return_log_t return_log [$];
  fetch_log_t fetch_log [$];
  request_record_t illegal_log [$];

  function automatic int set_index(logic [33:0] addr);
    return int'(addr[8:0]);
  endfunction

  function automatic void clear_state();
    for (int k = 0; k < SMS; k++) begin
      outstanding[k].delete();
      slots[k].delete();
      locked[k] = 0;
      beat1_due[k] = 0;
      buffer_blocks[k] = 0;
      open_positions[k].delete();
      first_open_after_reset[k] = -1;
      first_accept_after_reset[k] = -1;
    end
    for (int t = 0; t < 128; t++)
      fetch_by_tag[t].active = 0;
    deliveries.delete();
    requested.delete();
    fetches_in_flight.delete();
    resident_from.delete();
    key_busy.delete();
    for (int s = 0; s < 512; s++) begin
      set_last_time[s] = -1000;
      set_other_time[s] = -1000;
      set_last_key[s] = '0;
      set_busy[s] = 0;
    end
    previous_l2_stall = 0;
    invalidate_start = -1;
    invalidate_done = -1;
    completed_start = -1;
    invalidates_since_reset = 0;
    hits = 0;
    fills = 0;
    illegal_hits = 0;
    accepted_legal = 0;
    accepted_illegal = 0;
    l2_requests = 0;
    l2_deliveries = 0;
    l2_credits = 0;
  endfunction

  initial begin
    clear_state();
    rst_at_start = 1'b0;                    // the bench holds rst_n low from time 0
    cycles_since_reset = 0;
    cycles_in_reset = 0;
    powered_up = 0;
    blocks_returned = 0;
    must_hits = 0;
    slots_open = 0;
    slots_closed = 0;
    slots_used = 0;
    fills_in_open = 0;
    fills_in_closed = 0;
    max_hit_latency = 0;
    logging = 0;
    trace_set = -1;
    void'($value$plusargs("trace_set=%d", trace_set));
    for (int k = 0; k < SMS; k++)
      for (int b = 0; b < BANKS; b++)
        pair_hits[k][b] = 0;
  end

  function automatic void trace(logic [33:0] addr, string message);
    if (set_index(addr) == trace_set || trace_set == 512)
      $display("trace cycle %0d: %s", cycle, message);
  endfunction

  // QUERIES FOR THE TEST
  function automatic bit quiet();
    for (int k = 0; k < SMS; k++)
      if (outstanding[k].size() != 0 || beat1_due[k])
        return 0;
    for (int t = 0; t < 128; t++)
      if (fetch_by_tag[t].active)
        return 0;
    return 1;
  endfunction

  function automatic int outstanding_count();
    int total;
    total = 0;
    for (int k = 0; k < SMS; k++)
      total += outstanding[k].size();
    return total;
  endfunction

  function automatic int fetch_count(block_key_t key);
    int total;
    total = 0;
    foreach (fetch_log[i])
      if (fetch_log[i].key == key)
        total++;
    return total;
  endfunction

  // Fetches issued before the given cycle and not yet delivered.
  function automatic int fetches_pending_from_before(longint limit);
    int total;
    total = 0;
    for (int t = 0; t < 128; t++)
      if (fetch_by_tag[t].active && fetch_by_tag[t].issue < limit)
        total++;
    return total;
  endfunction

  function automatic void note_invalidate_start(longint at);
    invalidate_start = at;
    invalidates_since_reset++;
    resident_from.delete();
  endfunction

  function automatic void note_invalidate_done(longint at);
    invalidate_done = at;
    completed_start = invalidate_start;
  endfunction

  // RESIDENCY
  function automatic void set_activity(logic [33:0] addr, block_key_t key, longint at);
    int s;
    s = set_index(addr);
    if (key == set_last_key[s]) begin
      set_last_time[s] = at;
    end else begin
      set_other_time[s] = set_last_time[s];
      set_last_key[s] = key;
      set_last_time[s] = at;
    end
  endfunction

  function automatic longint other_activity(logic [33:0] addr, block_key_t key);
    int s;
    s = set_index(addr);
    return key == set_last_key[s] ? set_other_time[s] : set_last_time[s];
  endfunction

  // False for a request accepted while a CONTROL write was under way.
  function automatic bit after_invalidates(longint accept);
    if (invalidate_start < 0)
      return 1;
    return invalidate_done >= invalidate_start && accept > invalidate_done;
  endfunction

  function automatic void mark_resident(request_record_t r, longint at);
    block_key_t key;
    key = key_of(r.fmt, r.addr);
    if (r.illegal || !after_invalidates(r.accept))
      return;
    if (!resident_from.exists(key) || other_activity(r.addr, key) >= resident_from[key] - RESIDENT_MARGIN)
      resident_from[key] = at;
  endfunction

  function automatic bit must_hit(request_record_t r);
    block_key_t key;
    key = key_of(r.fmt, r.addr);
    if (r.illegal || r.contested || !after_invalidates(r.accept) || !resident_from.exists(key))
      return 0;
    if (resident_from[key] >= r.accept)
      return 0;
    return other_activity(r.addr, key) < resident_from[key] - RESIDENT_MARGIN;
  endfunction

  function automatic void busy_change(request_record_t r, int delta);
    block_key_t key;
    int s;
    if (r.illegal)
      return;
    key = key_of(r.fmt, r.addr);
    s = set_index(r.addr);
    set_busy[s] += delta;
    if (!key_busy.exists(key))
      key_busy[key] = 0;
    key_busy[key] += delta;
  endfunction

  // DATA
  function automatic bit find_texels(request_record_t r, logic [255:0] beat0, output logic [511:0] texels);
    block_key_t key;
    delivery_t list [$];
    texels = '0;
    if (r.illegal)
      return beat0 == '0;
    key = key_of(r.fmt, r.addr);
    if (!deliveries.exists(key))
      return 0;
    list = deliveries[key];
    foreach (list[i]) begin
      if (list[i].issue >= r.min_issue && list[i].texels[255:0] == beat0) begin
        texels = list[i].texels;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string expected_text(request_record_t r);
    block_key_t key;
    delivery_t list [$];
    if (r.illegal)
      return "zero texels";
    key = key_of(r.fmt, r.addr);
    if (!deliveries.exists(key))
      return "no L2 fetch of this block delivered";
    list = deliveries[key];
    foreach (list[i])
      if (list[i].issue >= r.min_issue)
        return $sformatf("beat 0 %h (fetch issued in cycle %0d)", list[i].texels[255:0], list[i].issue);
    return $sformatf("a fetch issued in cycle %0d or later", r.min_issue);
  endfunction

  function automatic void close_request(int sm, int index, longint first_beat, bit hit, bit matched,
                                       logic [255:0] upper);
    request_record_t r;
    r = outstanding[sm][index];
    outstanding[sm].delete(index);
    busy_change(r, -1);
    beat1_due[sm] = 1;
    beat1_id[sm] = r.id;
    beat1_texels[sm] = upper;
    beat1_known[sm] = matched;
    blocks_returned++;
    if (hit) begin
      if (r.illegal) begin
        illegal_hits++;
      end else begin
        hits++;
        pair_hits[sm][r.addr[2:0]]++;
      end
      if (first_beat - r.accept > longint'(max_hit_latency))
        max_hit_latency = int'(first_beat - r.accept);
    end else begin
      fills++;
      set_activity(r.addr, key_of(r.fmt, r.addr), first_beat);
    end
    mark_resident(r, hit ? r.accept : first_beat);
    if (trace_set >= 0)
      trace(r.addr, $sformatf("sm%0d return (hit %0d) of %s id 0x%03h accepted in cycle %0d", sm, hit,
                              key_text(key_of(r.fmt, r.addr)), r.id, r.accept));
    if (logging)
      return_log.push_back('{sm: sm, key: key_of(r.fmt, r.addr), accept: r.accept, first_beat: first_beat, hit: hit});
  endfunction

  // SM PORT, ONE CYCLE
  task automatic sm_cycle(int k, bit quiet_window);
    logic [3:0] open;
    int slot_index;

    open = req_open[k];

    // announcements
    if (open[2:0] != previous_open[k][2:0]) begin
      if (locked[k] && !quiet_window) begin
        if (cycle != last_change[k] + 2)
          report_error(cycle, $sformatf("sm%0d_req_open: slot boundary %0d cycles after the last, expected 2",
                                        k, cycle - last_change[k]));
        if (open[2:0] != previous_open[k][2:0] + 3'd1)
          report_error(cycle, $sformatf("sm%0d_req_open: bank %0d follows %0d, expected %0d", k, open[2:0],
                                        previous_open[k][2:0], previous_open[k][2:0] + 3'd1));
      end
      locked[k] = 1;
      last_change[k] = cycle;
      if (!quiet_window) begin
        if (open[3])
          slots_open++;
        else
          slots_closed++;
      end

      if (open[3] && !quiet_window) begin
        while (open_positions[k].size() != 0 && open_positions[k][0] < cycle)
          void'(open_positions[k].pop_front());
        if (open_positions[k].size() + buffer_blocks[k] + 1 > RETURN_PLACES)
          report_error(cycle, $sformatf("sm%0d_req_open: slot announced open with %0d blocks in the L1 and %0d open slots pending, %0d places",
                                        k, buffer_blocks[k], open_positions[k].size(), RETURN_PLACES));
        open_positions[k].push_back(cycle + 3 + HIT_LATENCY);
        if (first_open_after_reset[k] < 0)
          first_open_after_reset[k] = cycle + 2;
      end

      slots[k].push_back('{first: cycle + 2, bank: open[2:0], open: open[3], sampled_valid: 0, sampled_data: '0, used: 0});
      if (slots[k].size() > SLOT_MEMORY)
        void'(slots[k].pop_front());
    end else if (locked[k] && !quiet_window) begin
      if (cycle == last_change[k] + 1 && open != previous_open[k])
        report_error(cycle, $sformatf("sm%0d_req_open: changed from %h to %h inside a slot", k, previous_open[k], open));
      if (cycle > last_change[k] + 1)
        report_error(cycle, $sformatf("sm%0d_req_open: no slot boundary for %0d cycles", k, cycle - last_change[k]));
    end
    previous_open[k] = open;

    // request sampling and acceptance
    slot_index = -1;
    for (int i = 0; i < slots[k].size(); i++) begin
      if (slots[k][i].first == cycle) begin
        slots[k][i].sampled_valid = req_valid[k];
        slots[k][i].sampled_data = req_data[k];
      end
      if (slots[k][i].first + 1 == cycle)
        slot_index = i;
    end

    if (req_ready[k] === 1'b1) begin
      if (slot_index < 0) begin
        report_error(cycle, $sformatf("sm%0d_req_ready: high outside the second cycle of a slot", k));
      end else begin
        slot_record_t s;
        s = slots[k][slot_index];
        if (!s.open)
          report_error(cycle, $sformatf("sm%0d_req_ready: accepted in a slot announced closed (bank %0d)", k, s.bank));
        else if (!s.sampled_valid)
          report_error(cycle, $sformatf("sm%0d_req_ready: accepted without valid in the first cycle of the slot", k));
        else if (s.sampled_data[2:0] != s.bank)
          report_error(cycle, $sformatf("sm%0d_req_ready: accepted a request for bank %0d in a slot of bank %0d",
                                        k, s.sampled_data[2:0], s.bank));
      end
    end

    if (slot_index >= 0) begin
      slot_record_t s;
      s = slots[k][slot_index];
      if (s.open && s.sampled_valid && s.sampled_data[2:0] == s.bank && req_valid[k] && req_data[k] == s.sampled_data
          && req_ready[k] !== 1'b1)
        report_error(cycle, $sformatf("sm%0d_req_ready: low for a request held through an open slot of bank %0d", k, s.bank));

      if (req_ready[k] === 1'b1 && req_valid[k]) begin
        request_record_t r;
        block_key_t key;
        slots[k][slot_index].used = 1;
        slots_used++;
        r.accept = cycle;
        r.id = s.sampled_data[47:37];
        r.fmt = s.sampled_data[36:34];
        r.addr = s.sampled_data[33:0];
        r.illegal = !format_legal(r.fmt);
        r.missed = 0;
        r.min_issue = completed_start;
        key = key_of(r.fmt, r.addr);
        r.contested = 0;
        if (!r.illegal) begin
          r.contested = set_busy[set_index(r.addr)] - (key_busy.exists(key) ? key_busy[key] : 0) > 0;
          requested[key] = 1;
          set_activity(r.addr, key, cycle);
          accepted_legal++;
        end else begin
          accepted_illegal++;
          illegal_log.push_back(r);
        end
        busy_change(r, 1);
        outstanding[k].push_back(r);
        if (trace_set >= 0)
          trace(r.addr, $sformatf("sm%0d accepted %s id 0x%03h, set busy %0d", k, key_text(key), r.id, r.contested));
        if (first_accept_after_reset[k] < 0)
          first_accept_after_reset[k] = cycle;
      end
    end

    // returns
    if (beat1_due[k]) begin
      beat1_due[k] = 0;
      if (rsp_valid[k] !== 1'b1)
        report_error(cycle, $sformatf("sm%0d_rsp_valid: beat 1 missing after beat 0 of id 0x%03h", k, beat1_id[k]));
      else if (rsp_beat[k] !== 1'b1 || rsp_id[k] !== beat1_id[k])
        report_error(cycle, $sformatf("sm%0d_rsp: expected beat 1 of id 0x%03h, got beat %0d id 0x%03h",
                                      k, beat1_id[k], rsp_beat[k], rsp_id[k]));
      else if (beat1_known[k] && rsp_data[k] !== beat1_texels[k])
        report_error(cycle, $sformatf("sm%0d_rsp_data: beat 1 of id 0x%03h expected %h, got %h",
                                      k, beat1_id[k], beat1_texels[k], rsp_data[k]));
    end else if (rsp_valid[k] === 1'b1) begin
      take_block(k);
    end

    // return positions that passed empty
    for (int i = 0; i < outstanding[k].size(); i++) begin
      if (!outstanding[k][i].missed && outstanding[k][i].accept + HIT_LATENCY == cycle) begin
        outstanding[k][i].missed = 1;
        if (outstanding[k][i].illegal)
          report_error(cycle, $sformatf("sm%0d_rsp: illegal format %0d (id 0x%03h, accepted in cycle %0d) not returned in cycle 11",
                                        k, outstanding[k][i].fmt, outstanding[k][i].id, outstanding[k][i].accept));
        else if (must_hit(outstanding[k][i]))
          report_error(cycle, $sformatf("sm%0d_rsp: no hit in cycle 11 for %s (id 0x%03h, accepted in cycle %0d), resident since cycle %0d",
                                        k, key_text(key_of(outstanding[k][i].fmt, outstanding[k][i].addr)),
                                        outstanding[k][i].id, outstanding[k][i].accept,
                                        resident_from[key_of(outstanding[k][i].fmt, outstanding[k][i].addr)]));
      end
    end

    // credits
    if (rsp_credit[k] === 1'b1)
      buffer_blocks[k]--;
  endtask

  // Beat 0 must sit in the return position of a slot of this SM: the slot's
  // own request if it had one, else a fill for a miss of the same pair.
  task automatic take_block(int k);
    int slot_index;
    bit matched;
    logic [511:0] texels;
    logic [255:0] beat0;

    beat0 = rsp_data[k];
    buffer_blocks[k]++;

    if (rsp_beat[k] !== 1'b0) begin
      report_error(cycle, $sformatf("sm%0d_rsp_beat: beat 1 (id 0x%03h) without beat 0", k, rsp_id[k]));
      return;
    end

    slot_index = -1;
    for (int i = 0; i < slots[k].size(); i++)
      if (slots[k][i].first + 1 + HIT_LATENCY == cycle)
        slot_index = i;
    if (slot_index < 0) begin
      report_error(cycle, $sformatf("sm%0d_rsp_valid: beat 0 of id 0x%03h outside any return position", k, rsp_id[k]));
      return;
    end

    if (slots[k][slot_index].used) begin
      int index;
      index = -1;
      for (int i = 0; i < outstanding[k].size(); i++)
        if (outstanding[k][i].accept == cycle - HIT_LATENCY)
          index = i;
      if (index < 0) begin
        report_error(cycle, $sformatf("sm%0d_rsp: block in the position of a request already answered", k));
        return;
      end
      if (rsp_id[k] !== outstanding[k][index].id) begin
        report_error(cycle, $sformatf("sm%0d_rsp_id: position of id 0x%03h (%s) carries id 0x%03h",
                                      k, outstanding[k][index].id,
                                      key_text(key_of(outstanding[k][index].fmt, outstanding[k][index].addr)), rsp_id[k]));
        return;
      end
      matched = find_texels(outstanding[k][index], beat0, texels);
      if (!matched)
        report_error(cycle, $sformatf("sm%0d_rsp_data: hit for %s id 0x%03h: expected %s, got beat 0 %h",
                                      k, key_text(key_of(outstanding[k][index].fmt, outstanding[k][index].addr)),
                                      rsp_id[k], expected_text(outstanding[k][index]), beat0));
      if (must_hit(outstanding[k][index]))
        must_hits++;
      close_request(k, index, cycle, 1, matched, texels[511:256]);
      return;
    end

    begin
      int candidate;
      int chosen;
      slot_record_t s;
      s = slots[k][slot_index];
      if (s.open)
        fills_in_open++;
      else
        fills_in_closed++;
      candidate = -1;
      chosen = -1;
      for (int i = 0; i < outstanding[k].size(); i++) begin
        if (chosen < 0 && outstanding[k][i].missed && outstanding[k][i].id == rsp_id[k]
            && outstanding[k][i].addr[2:0] == s.bank && outstanding[k][i].accept < s.first) begin
          if (candidate < 0)
            candidate = i;
          if (find_texels(outstanding[k][i], beat0, texels))
            chosen = i;
        end
      end
      if (candidate < 0) begin
        report_error(cycle, $sformatf("sm%0d_rsp: fill of id 0x%03h in a slot of bank %0d matches no waiting miss of that pair",
                                      k, rsp_id[k], s.bank));
        return;
      end
      matched = chosen >= 0;
      if (!matched) begin
        report_error(cycle, $sformatf("sm%0d_rsp_data: fill for %s id 0x%03h: expected %s, got beat 0 %h",
                                      k, key_text(key_of(outstanding[k][candidate].fmt, outstanding[k][candidate].addr)),
                                      rsp_id[k], expected_text(outstanding[k][candidate]), beat0));
        chosen = candidate;
      end
      close_request(k, chosen, cycle, 0, matched, texels[511:256]);
    end
  endtask

  // L2 PORT, ONE CYCLE
  task automatic l2_cycle(bit quiet_window);
    if (previous_l2_stall && !quiet_window) begin
      if (l2_req_valid !== 1'b1)
        report_error(cycle, "l2_req_valid: dropped before l2_req_ready");
      else if (l2_req_data !== previous_l2_data)
        report_error(cycle, $sformatf("l2_req_data: changed from %h to %h before l2_req_ready", previous_l2_data, l2_req_data));
    end
    previous_l2_stall = l2_req_valid === 1'b1 && l2_req_ready !== 1'b1;
    previous_l2_data = l2_req_data;

    if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      block_key_t key;
      logic [6:0] tag;
      key = key_of(l2_req_data[36:34], l2_req_data[33:0]);
      tag = l2_req_data[43:37];
      l2_requests++;
      if (l2_req_data[47:44] !== cluster_id)
        report_error(cycle, $sformatf("l2_req_data: cluster %0d, expected %0d", l2_req_data[47:44], cluster_id));
      if (l2_req_data[43:41] !== l2_req_data[2:0])
        report_error(cycle, $sformatf("l2_req_data: bank field %0d for %s", l2_req_data[43:41], key_text(key)));
      if (!format_legal(l2_req_data[36:34]))
        report_error(cycle, $sformatf("l2_req_data: fetch with illegal format %0d", l2_req_data[36:34]));
      if (!requested.exists(key))
        report_error(cycle, $sformatf("l2_req_data: fetch of %s, which no accepted request asked for", key_text(key)));
      if (fetch_by_tag[tag].active)
        report_error(cycle, $sformatf("l2_req_data: tag %02h (bank %0d, entry %0d) is still outstanding",
                                      tag, tag[6:4], tag[3:0]));
      if (fetches_in_flight.exists(key) && fetches_in_flight[key] > 0 && invalidates_since_reset == 0)
        report_error(cycle, $sformatf("l2_req_data: second fetch of %s while one is outstanding", key_text(key)));
      fetch_by_tag[tag] = '{active: 1, key: key, issue: cycle};
      if (!fetches_in_flight.exists(key))
        fetches_in_flight[key] = 0;
      fetches_in_flight[key]++;
      set_activity(l2_req_data[33:0], key, cycle);
      if (trace_set >= 0)
        trace(l2_req_data[33:0], $sformatf("L2 request for %s, tag %02h", key_text(key), tag));
      fetch_log.push_back('{key: key, issue: cycle});
    end

    if (l2_rsp_valid === 1'b1) begin
      if (!fetch_by_tag[l2_rsp_tag].active) begin
        report_error(cycle, $sformatf("l2_rsp_tag: return for tag %02h with no fetch outstanding", l2_rsp_tag));
      end else begin
        block_key_t key;
        key = fetch_by_tag[l2_rsp_tag].key;
        fetch_by_tag[l2_rsp_tag].active = 0;
        fetches_in_flight[key]--;
        if (trace_set >= 0)
          trace(key[33:0], $sformatf("L2 return for %s", key_text(key)));
        deliveries[key].push_back('{issue: fetch_by_tag[l2_rsp_tag].issue, delivered: cycle,
                                    texels: decode_block(key[36:34], l2_rsp_data)});
        l2_deliveries++;
      end
    end

    if (l2_rsp_credit === 1'b1) begin
      l2_credits++;
      if (l2_credits > l2_deliveries)
        report_error(cycle, $sformatf("l2_rsp_credit: %0d credits for %0d blocks delivered", l2_credits, l2_deliveries));
    end
  endtask

  // RESET WINDOW
  function automatic string window_text();
    if (cycles_in_reset > 0)
      return $sformatf("in cycle %0d of the core reset", cycles_in_reset);
    return $sformatf("%0d cycles after rst_n rose", cycles_since_reset);
  endfunction

  task automatic idle_checks();
    for (int k = 0; k < SMS; k++) begin
      if (req_open[k][3] !== 1'b0 && !reset_reported[0]) begin
        report_error(cycle, $sformatf("sm%0d_req_open: slot announced open %s", k, window_text()));
        reset_reported[0] = 1;
      end
      if (req_ready[k] !== 1'b0 && !reset_reported[1]) begin
        report_error(cycle, $sformatf("sm%0d_req_ready: high %s", k, window_text()));
        reset_reported[1] = 1;
      end
      if (rsp_valid[k] !== 1'b0 && !reset_reported[2]) begin
        report_error(cycle, $sformatf("sm%0d_rsp_valid: block returned %s", k, window_text()));
        reset_reported[2] = 1;
      end
    end
    if (l2_req_valid !== 1'b0 && !reset_reported[3]) begin
      report_error(cycle, $sformatf("l2_req_valid: high %s", window_text()));
      reset_reported[3] = 1;
    end
    if (l2_rsp_credit !== 1'b0 && !reset_reported[4]) begin
      report_error(cycle, $sformatf("l2_rsp_credit: high %s", window_text()));
      reset_reported[4] = 1;
    end
  endtask

  // CYCLE
  // Each edge closes the cycle that the old value of cycle names.
  always @(posedge clk) begin
    bit quiet_window;

    if (rst_at_start === 1'b0) begin
      cycles_since_reset = 0;
      cycles_in_reset++;
      clear_state();
    end else if (rst_at_start === 1'b1) begin
      cycles_since_reset++;
      cycles_in_reset = 0;
      powered_up = 1;
    end

    // The power-up state is unknown until the reset has acted, so the first
    // eight cycles of the power-up reset are not judged. A reset in traffic
    // is judged from its first cycle.
    // The core reset takes hold 4 cycles after rst_n falls, through its synchronizer.
    quiet_window = (rst_at_start === 1'b0 && cycles_in_reset > 4) ||
                   (rst_at_start === 1'b1 && cycles_since_reset <= RESET_CLOSED_CYCLES);
    if (rst_at_start !== 1'bx) begin
      if (quiet_window && (powered_up || cycles_in_reset > 8))
        idle_checks();
      else
        for (int i = 0; i < 6; i++)
          reset_reported[i] = 0;
      if (rst_at_start === 1'b1) begin
        l2_cycle(quiet_window);
        for (int k = 0; k < SMS; k++)
          sm_cycle(k, quiet_window);
        for (int k = 1; k < SMS; k++)
          if (locked[0] && locked[k] && !quiet_window && req_open[k][2:0] != req_open[0][2:0] + 3'(k))
            report_error(cycle, $sformatf("sm%0d_req_open: bank %0d while sm0 has bank %0d", k, req_open[k][2:0], req_open[0][2:0]));
      end
    end

    rst_at_start = rst_n;
  end

endmodule
