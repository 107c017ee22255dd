module tb_l2_model
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [47:0]  l2_req_data,
  output logic         l2_rsp_valid,
  output logic [6:0]   l2_rsp_tag,
  output logic [127:0] l2_rsp_data,
  input  logic         l2_rsp_credit,
  output logic         idle
);

  typedef struct {
    longint      due;                      // leaves the L2, or reaches the port once flying
    logic [6:0]  tag;
    block_key_t  key;
    logic [127:0] data;
  } fetch_t;

  fetch_t held [$];                        // named in l2_hold
  fetch_t waiting [$];
  fetch_t flying [$];
  longint credit_arrival [$];
  int credits;
  longint returns_sent;
  longint credits_seen;
  longint ready_low_cycles;

  logic [63:0] random_state;
  bit seeded;

  function automatic int unsigned draw(int unsigned range);
    random_state = random_step(random_state);
    return random_draw(random_state, range);
  endfunction

  function automatic void clear_state();
    held.delete();
    waiting.delete();
    flying.delete();
    credit_arrival.delete();
    credits = L2_CREDITS;
    returns_sent = 0;
    credits_seen = 0;
  endfunction

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    idle = 1'b1;
    seeded = 0;
    random_state = 64'd1;
    ready_low_cycles = 0;
    clear_state();
  end

  // Each posedge closes one cycle and drives the next. A return leaves the
  // L2 a flight before it reaches the port, and needs a credit to leave.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state();
      l2_req_ready <= 1'b0;
      l2_rsp_valid <= 1'b0;
      idle <= 1'b1;
    end else begin
      fetch_t fetch;
      longint now;
      int pick;
      bit ready_draw;

      if (!seeded) begin
        random_state = mix64(64'(bench_seed) * 64'd613 + 64'd99);
        seeded = 1;
      end
      now = cycle + 1;

      // requests
      if (l2_req_valid && l2_req_ready) begin
        fetch.tag = l2_req_data[43:37];
        fetch.key = key_of(l2_req_data[36:34], l2_req_data[33:0]);
        fetch.data = l2_block(l2_req_data[36:34], l2_req_data[33:0], l2_version);
        fetch.due = cycle + longint'(l2_latency) + longint'(draw(l2_jitter + 1)) - longint'(l2_flight);
        if (l2_hold.exists(fetch.key))
          held.push_back(fetch);
        else
          waiting.push_back(fetch);
      end

      // held returns whose name has been deleted leave at once
      for (int i = held.size() - 1; i >= 0; i--)
        if (!l2_hold.exists(held[i].key)) begin
          fetch = held[i];
          held.delete(i);
          fetch.due = now;
          waiting.push_back(fetch);
        end
      if (l2_req_valid && !l2_req_ready)
        ready_low_cycles++;

      // credits
      if (l2_rsp_credit) begin
        credits_seen++;
        credit_arrival.push_back(cycle + longint'(l2_flight + l2_credit_delay));
        if (credits_seen > returns_sent)
          report_error(cycle, $sformatf("l2_rsp_credit: %0d credits returned for %0d blocks sent",
                                        credits_seen, returns_sent));
      end
      while (credit_arrival.size() != 0 && credit_arrival[0] <= now) begin
        credits++;
        void'(credit_arrival.pop_front());
      end
      if (credits > L2_CREDITS)
        report_error(cycle, $sformatf("l2_rsp_credit: the L2 holds %0d credits, more than its %0d", credits, L2_CREDITS));

      // departures, earliest due first
      pick = -1;
      for (int i = 0; i < waiting.size(); i++)
        if (waiting[i].due <= now && (pick < 0 || waiting[i].due < waiting[pick].due))
          pick = i;
      if (pick >= 0 && credits > 0) begin
        fetch = waiting[pick];
        waiting.delete(pick);
        credits--;
        fetch.due = now + longint'(l2_flight);
        flying.push_back(fetch);
      end

      // port
      if (flying.size() != 0 && flying[0].due <= now) begin
        fetch = flying.pop_front();
        l2_rsp_valid <= 1'b1;
        l2_rsp_tag <= fetch.tag;
        l2_rsp_data <= fetch.data;
        returns_sent++;
      end else begin
        l2_rsp_valid <= 1'b0;
      end

      ready_draw = draw(100) < l2_ready_percent;
      l2_req_ready <= l2_ready_period > 0 ? now % longint'(l2_ready_period) == 0 : ready_draw;
      idle <= held.size() == 0 && waiting.size() == 0 && flying.size() == 0;
    end
  end

endmodule
