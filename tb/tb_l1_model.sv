module tb_l1_model
  import bc_reference_pkg::*;
  import bench_pkg::*;
#(
  parameter int SM = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [3:0]  req_open,
  output logic        req_valid,
  output logic [47:0] req_data,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic        rsp_beat,
  input  logic [10:0] rsp_id,
  output logic        rsp_credit,
  output logic        idle
);

  // SLOT TRACKING
  logic [2:0] bank_history [3];
  int history_depth;
  int slot_cycle;                          // 0 in the first cycle of a slot

  // PRESENTATION
  bit presenting;                          // a stream request is on the port
  int presented_index;
  bit late_pending;
  logic [10:0] next_id;
  byte unsigned id_busy [2048];
  block_key_t id_key [2048];

  // RETURN BUFFER
  int outstanding;
  int buffer_blocks;
  int held_blocks;
  int credits_due;
  longint leave_cycle [$];

  logic [63:0] random_state;
  bit seeded;

  function automatic int unsigned draw(int unsigned range);
    random_state = random_step(random_state);
    return random_draw(random_state, range);
  endfunction

  function automatic int credit_delay();
    int low;
    int high;
    low = l1_config[SM].credit_delay_min;
    high = l1_config[SM].credit_delay_max;
    return low + int'(draw(int'(high - low + 1)));
  endfunction

  function automatic logic [10:0] allocate_id();
    for (int tries = 0; tries < 2048; tries++) begin
      next_id = next_id + 11'd1;
      if (id_busy[next_id] == 0)
        return next_id;
    end
    return next_id;
  endfunction

  function automatic void clear_state();
    history_depth = 0;
    slot_cycle = 0;
    presenting = 0;
    l1_presenting[SM] = 0;
    late_pending = 0;
    outstanding = 0;
    buffer_blocks = 0;
    held_blocks = 0;
    credits_due = 0;
    leave_cycle.delete();
    l1_in_flight[SM].delete();
    for (int i = 0; i < 2048; i++)
      id_busy[i] = 0;
  endfunction

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    rsp_credit = 1'b0;
    idle = 1'b1;
    next_id = 11'(SM * 256);
    seeded = 0;
    random_state = 64'd1;
    for (int b = 0; b < 3; b++)
      bank_history[b] = 3'd0;
    clear_state();
  end

  // RETURNS AND CREDITS
  task automatic take_returns();
    if (rsp_valid && !rsp_beat) begin
      if (outstanding > 0)
        outstanding--;
      if (id_busy[rsp_id] != 0)
        id_busy[rsp_id]--;
      if (l1_in_flight[SM].exists(id_key[rsp_id])) begin
        l1_in_flight[SM][id_key[rsp_id]]--;
        if (l1_in_flight[SM][id_key[rsp_id]] <= 0)
          l1_in_flight[SM].delete(id_key[rsp_id]);
      end
      buffer_blocks++;
      if (buffer_blocks > l1_max_buffer[SM])
        l1_max_buffer[SM] = buffer_blocks;
      if (buffer_blocks > RETURN_PLACES)
        report_error(cycle, $sformatf("sm%0d_rsp: block arrived with all %0d return-buffer places full",
                                      SM, RETURN_PLACES));
      if (l1_config[SM].hold_credits)
        held_blocks++;
      else
        leave_cycle.push_back(cycle + longint'(credit_delay()));
    end

    if (!l1_config[SM].hold_credits) begin
      while (held_blocks > 0) begin
        leave_cycle.push_back(cycle + longint'(credit_delay()));
        held_blocks--;
      end
    end

    for (int i = leave_cycle.size() - 1; i >= 0; i--) begin
      if (leave_cycle[i] <= cycle) begin
        credits_due++;
        leave_cycle.delete(i);
      end
    end

    if (credits_due > 0) begin
      credits_due--;
      buffer_blocks--;
      rsp_credit <= 1'b1;
    end else begin
      rsp_credit <= 1'b0;
    end
  endtask

  // SLOT END
  task automatic finish_slot();
    if (presenting && req_ready) begin
      block_key_t key;
      key = req_data[36:0];
      l1_stream[SM].delete(presented_index);
      outstanding++;
      id_busy[req_data[47:37]]++;
      id_key[req_data[47:37]] = key;
      if (l1_in_flight[SM].exists(key))
        l1_in_flight[SM][key]++;
      else
        l1_in_flight[SM][key] = 1;
    end
    presenting = 0;
    late_pending = 0;
    req_valid <= 1'b0;
  endtask

  // SLOT START
  task automatic start_slot(logic [3:0] announced);
    logic [2:0] bank;
    bit break_rule;
    logic [33:0] rule_addr;

    bank = announced[2:0];
    break_rule = l1_config[SM].break_percent > 0 && draw(100) < l1_config[SM].break_percent;
    rule_addr = {14'h3F00, 1'b0, 8'(SM), 8'(draw(256)), 3'd0};

    if (break_rule) begin
      if (!announced[3]) begin
        req_valid <= 1'b1;
        req_data <= {allocate_id(), FMT_BC1, rule_addr | 34'(bank)};
        rule_presentations[SM][PRESENT_CLOSED]++;
      end else if (draw(2) == 0) begin
        req_valid <= 1'b1;
        req_data <= {allocate_id(), FMT_BC1, rule_addr | 34'(bank + 3'(1 + draw(7)))};
        rule_presentations[SM][PRESENT_WRONG_BANK]++;
      end else begin
        req_valid <= 1'b0;
        req_data <= {allocate_id(), FMT_BC1, rule_addr | 34'(bank)};
        late_pending = 1;
        rule_presentations[SM][PRESENT_LATE]++;
      end
      return;
    end

    if (!announced[3] || outstanding >= l1_config[SM].max_outstanding)
      return;

    for (int i = 0; i < l1_stream[SM].size() && i < l1_config[SM].window; i++) begin
      request_t candidate;
      candidate = l1_stream[SM][i];
      if (candidate.addr[2:0] == bank) begin
        presenting = 1;
        presented_index = i;
        req_valid <= 1'b1;
        req_data <= {candidate.fixed_id ? candidate.id : allocate_id(), candidate.fmt, candidate.addr};
        rule_presentations[SM][PRESENT_NORMAL]++;
        break;
      end
    end
  endtask

  // CYCLE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state();
      req_valid <= 1'b0;
      rsp_credit <= 1'b0;
      idle <= l1_stream[SM].size() == 0;
    end else begin
      if (!seeded) begin
        random_state = mix64(64'(bench_seed) * 64'd977 + 64'(SM) + 64'd1);
        seeded = 1;
      end

      take_returns();

      bank_history[2] = bank_history[1];
      bank_history[1] = bank_history[0];
      bank_history[0] = req_open[2:0];
      if (history_depth < 3)
        history_depth++;

      if (history_depth == 3 && bank_history[1] != bank_history[2] && bank_history[0] == bank_history[1]) begin
        finish_slot();
        slot_cycle = 0;
        start_slot(req_open);
      end else begin
        slot_cycle++;
        if (slot_cycle == 1 && late_pending) begin
          req_valid <= 1'b1;
          late_pending = 0;
        end else if (slot_cycle >= 2) begin
          finish_slot();
        end
      end

      l1_outstanding[SM] = outstanding;
      l1_presenting[SM] = presenting;
      idle <= l1_stream[SM].size() == 0 && outstanding == 0 && buffer_blocks == 0
              && held_blocks == 0 && credits_due == 0 && leave_cycle.size() == 0;
    end
  end

endmodule
