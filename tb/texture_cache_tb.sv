`timescale 1ns/1ps

module texture_cache_tb;

  import bc_reference_pkg::*;
  import bench_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 0.69;
  real apb_period_ns = 8.0;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * 0.5);
    forever #(period_ns * 0.5) clk = ~clk;
  end

  // The APB clock starts off the core clock's grid, and 8 / 0.69 is not an integer.
  initial begin
    #1.13;
    forever #(apb_period_ns * 0.5) apb_clk = ~apb_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // SM PORTS
  logic [3:0]   sm_req_open [SMS];
  logic         sm_req_valid [SMS];
  logic [47:0]  sm_req_data [SMS];
  logic         sm_req_ready [SMS];
  logic         sm_rsp_valid [SMS];
  logic         sm_rsp_beat [SMS];
  logic [10:0]  sm_rsp_id [SMS];
  logic [255:0] sm_rsp_data [SMS];
  logic         sm_rsp_credit [SMS];
  logic         l1_idle [SMS];

  // Inputs can be flipped between clock edges to look for combinational paths.
  logic         flip_valid [SMS];
  logic [47:0]  flip_data [SMS];
  logic         flip_credit [SMS];
  logic         dut_req_valid [SMS];
  logic [47:0]  dut_req_data [SMS];
  logic         dut_rsp_credit [SMS];

  for (genvar k = 0; k < SMS; k++) begin : gen_sm
    assign dut_req_valid[k] = sm_req_valid[k] ^ flip_valid[k];
    assign dut_req_data[k] = sm_req_data[k] ^ flip_data[k];
    assign dut_rsp_credit[k] = sm_rsp_credit[k] ^ flip_credit[k];

    tb_l1_model #(.SM(k)) u_l1 (
      .clk        (clk),
      .rst_n      (rst_n),
      .cycle      (cycle),
      .req_open   (sm_req_open[k]),
      .req_valid  (sm_req_valid[k]),
      .req_data   (sm_req_data[k]),
      .req_ready  (sm_req_ready[k]),
      .rsp_valid  (sm_rsp_valid[k]),
      .rsp_beat   (sm_rsp_beat[k]),
      .rsp_id     (sm_rsp_id[k]),
      .rsp_credit (sm_rsp_credit[k]),
      .idle       (l1_idle[k])
    );
  end

  // L2, APB AND TEST PORTS
  logic [3:0]   cluster_id;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [47:0]  l2_req_data;
  logic         l2_rsp_valid;
  logic [6:0]   l2_rsp_tag;
  logic [127:0] l2_rsp_data;
  logic         l2_rsp_credit;
  logic         l2_idle;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [36:0]  scan_out;

  // DESIGN
  texture_cache dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (37'd0),
    .scan_out         (scan_out),
    .sm0_req_open     (sm_req_open[0]),
    .sm0_req_valid    (dut_req_valid[0]),
    .sm0_req_data     (dut_req_data[0]),
    .sm0_req_ready    (sm_req_ready[0]),
    .sm0_rsp_valid    (sm_rsp_valid[0]),
    .sm0_rsp_beat     (sm_rsp_beat[0]),
    .sm0_rsp_id       (sm_rsp_id[0]),
    .sm0_rsp_data     (sm_rsp_data[0]),
    .sm0_rsp_credit   (dut_rsp_credit[0]),
    .sm1_req_open     (sm_req_open[1]),
    .sm1_req_valid    (dut_req_valid[1]),
    .sm1_req_data     (dut_req_data[1]),
    .sm1_req_ready    (sm_req_ready[1]),
    .sm1_rsp_valid    (sm_rsp_valid[1]),
    .sm1_rsp_beat     (sm_rsp_beat[1]),
    .sm1_rsp_id       (sm_rsp_id[1]),
    .sm1_rsp_data     (sm_rsp_data[1]),
    .sm1_rsp_credit   (dut_rsp_credit[1]),
    .sm2_req_open     (sm_req_open[2]),
    .sm2_req_valid    (dut_req_valid[2]),
    .sm2_req_data     (dut_req_data[2]),
    .sm2_req_ready    (sm_req_ready[2]),
    .sm2_rsp_valid    (sm_rsp_valid[2]),
    .sm2_rsp_beat     (sm_rsp_beat[2]),
    .sm2_rsp_id       (sm_rsp_id[2]),
    .sm2_rsp_data     (sm_rsp_data[2]),
    .sm2_rsp_credit   (dut_rsp_credit[2]),
    .sm3_req_open     (sm_req_open[3]),
    .sm3_req_valid    (dut_req_valid[3]),
    .sm3_req_data     (dut_req_data[3]),
    .sm3_req_ready    (sm_req_ready[3]),
    .sm3_rsp_valid    (sm_rsp_valid[3]),
    .sm3_rsp_beat     (sm_rsp_beat[3]),
    .sm3_rsp_id       (sm_rsp_id[3]),
    .sm3_rsp_data     (sm_rsp_data[3]),
    .sm3_rsp_credit   (dut_rsp_credit[3]),
    .sm4_req_open     (sm_req_open[4]),
    .sm4_req_valid    (dut_req_valid[4]),
    .sm4_req_data     (dut_req_data[4]),
    .sm4_req_ready    (sm_req_ready[4]),
    .sm4_rsp_valid    (sm_rsp_valid[4]),
    .sm4_rsp_beat     (sm_rsp_beat[4]),
    .sm4_rsp_id       (sm_rsp_id[4]),
    .sm4_rsp_data     (sm_rsp_data[4]),
    .sm4_rsp_credit   (dut_rsp_credit[4]),
    .sm5_req_open     (sm_req_open[5]),
    .sm5_req_valid    (dut_req_valid[5]),
    .sm5_req_data     (dut_req_data[5]),
    .sm5_req_ready    (sm_req_ready[5]),
    .sm5_rsp_valid    (sm_rsp_valid[5]),
    .sm5_rsp_beat     (sm_rsp_beat[5]),
    .sm5_rsp_id       (sm_rsp_id[5]),
    .sm5_rsp_data     (sm_rsp_data[5]),
    .sm5_rsp_credit   (dut_rsp_credit[5]),
    .sm6_req_open     (sm_req_open[6]),
    .sm6_req_valid    (dut_req_valid[6]),
    .sm6_req_data     (dut_req_data[6]),
    .sm6_req_ready    (sm_req_ready[6]),
    .sm6_rsp_valid    (sm_rsp_valid[6]),
    .sm6_rsp_beat     (sm_rsp_beat[6]),
    .sm6_rsp_id       (sm_rsp_id[6]),
    .sm6_rsp_data     (sm_rsp_data[6]),
    .sm6_rsp_credit   (dut_rsp_credit[6]),
    .sm7_req_open     (sm_req_open[7]),
    .sm7_req_valid    (dut_req_valid[7]),
    .sm7_req_data     (dut_req_data[7]),
    .sm7_req_ready    (sm_req_ready[7]),
    .sm7_rsp_valid    (sm_rsp_valid[7]),
    .sm7_rsp_beat     (sm_rsp_beat[7]),
    .sm7_rsp_id       (sm_rsp_id[7]),
    .sm7_rsp_data     (sm_rsp_data[7]),
    .sm7_rsp_credit   (dut_rsp_credit[7]),
    .l2_cluster_id    (cluster_id),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_data      (l2_req_data),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_tag       (l2_rsp_tag),
    .l2_rsp_data      (l2_rsp_data),
    .l2_rsp_credit    (l2_rsp_credit),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // BENCH MODELS
  tb_l2_model u_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_tag    (l2_rsp_tag),
    .l2_rsp_data   (l2_rsp_data),
    .l2_rsp_credit (l2_rsp_credit),
    .idle          (l2_idle)
  );

  tb_apb_master u_apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  tb_scoreboard u_scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .cluster_id    (cluster_id),
    .req_open      (sm_req_open),
    .req_valid     (dut_req_valid),
    .req_data      (dut_req_data),
    .req_ready     (sm_req_ready),
    .rsp_valid     (sm_rsp_valid),
    .rsp_beat      (sm_rsp_beat),
    .rsp_id        (sm_rsp_id),
    .rsp_data      (sm_rsp_data),
    .rsp_credit    (dut_rsp_credit),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_tag    (l2_rsp_tag),
    .l2_rsp_data   (l2_rsp_data),
    .l2_rsp_credit (l2_rsp_credit)
  );

  // REGIONS OF THE BLOCK INDEX
  localparam logic [33:0] LATENCY_BASE = 34'h0_1000_0000;
  localparam logic [33:0] WALK_BASE = 34'h0_2000_0000;
  localparam logic [33:0] RANDOM_BASE = 34'h0_3000_0000;
  localparam logic [33:0] FOOTPRINT_BASE = 34'h0_4000_0000;
  localparam logic [33:0] VECTOR_BASE = 34'h0_5000_0000;
  localparam logic [33:0] EDGE_BASE = 34'h0_5000_1000;
  localparam logic [33:0] FORMAT_RANDOM_BASE = 34'h0_5000_2000;
  localparam logic [33:0] TWO_FORMAT_INDEX = 34'h0_5000_3003;
  localparam logic [33:0] TAG_BASE = 34'h1_5a5a_5ab5;
  localparam logic [33:0] COLD_BASE = 34'h0_6000_0000;
  localparam logic [33:0] COLUMN_BASE = 34'h0_6100_008D;   // bank 5, set 17
  localparam logic [33:0] MERGE_BASE = 34'h0_7000_0000;
  localparam logic [33:0] INVALIDATE_BASE = 34'h0_8000_0000;
  localparam logic [33:0] FRESH_BASE = 34'h0_8100_0000;
  localparam logic [33:0] RESET_BASE = 34'h0_9000_0000;
  localparam logic [33:0] ILLEGAL_BASE = 34'h0_A000_0000;
  localparam logic [33:0] RULES_BASE = 34'h0_B000_0000;
  localparam logic [33:0] STARVE_BASE = 34'h0_C000_0000;
  localparam logic [33:0] GRANT_BASE = 34'h0_D000_0000;
  localparam logic [33:0] WAITING_BASE = 34'h0_E000_0000;
  localparam logic [33:0] REQUEST_BASE = 34'h0_F000_0000;

  localparam logic [31:0] ERROR_FIELDS = 32'h87E0_07FF;

  string test_name;
  int unsigned seed;
  logic [63:0] test_random;
  bit status_polling;
  bit status_poll_busy;
  logic [7:0] status_holds_seen;
  int status_reads;
  int status_hold_bits;
  longint watchdog_cycles;
  bit probing;
  bit probe_busy;
  int probes;

  function automatic int unsigned test_draw(int unsigned range);
    test_random = random_step(test_random);
    return random_draw(test_random, range);
  endfunction

  // SETTINGS
  function automatic void default_settings();
    int credit_delay_max;
    credit_delay_max = 4;
    void'($value$plusargs("credit_delay_max=%d", credit_delay_max));
    for (int k = 0; k < SMS; k++) begin
      l1_config[k] = '{window: 16, max_outstanding: MAX_OUTSTANDING, credit_delay_min: 1,
                       credit_delay_max: credit_delay_max, hold_credits: 0, break_percent: 0};
      flip_valid[k] = 1'b0;
      flip_data[k] = '0;
      flip_credit[k] = 1'b0;
    end
    l2_latency = 150;
    l2_jitter = 0;
    l2_flight = 16;
    l2_credit_delay = 0;
    l2_ready_percent = 100;
    l2_ready_period = 0;
    l2_version = 0;
  endfunction

  // STREAMS
  function automatic void push(int sm, logic [2:0] fmt, logic [33:0] addr);
    request_t request;
    request.fmt = fmt;
    request.addr = addr;
    request.fixed_id = 1'b0;
    request.id = '0;
    l1_stream[sm].push_back(request);
  endfunction

  function automatic void push_with_id(int sm, logic [2:0] fmt, logic [33:0] addr, logic [10:0] id);
    request_t request;
    request.fmt = fmt;
    request.addr = addr;
    request.fixed_id = 1'b1;
    request.id = id;
    l1_stream[sm].push_back(request);
  endfunction

  function automatic logic [2:0] format_of(logic [33:0] addr);
    return 3'(1 + int'(addr[12:3]) % 5);
  endfunction

  function automatic int stream_total();
    int total;
    total = 0;
    for (int k = 0; k < SMS; k++)
      total += l1_stream[k].size();
    return total;
  endfunction

  function automatic bit all_idle();
    if (!l2_idle || !u_scoreboard.quiet())
      return 0;
    for (int k = 0; k < SMS; k++)
      if (!l1_idle[k] || l1_stream[k].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(string what, int limit);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 4) begin
      @(posedge clk);
      calm = all_idle() ? calm + 1 : 0;
      waited++;
      if (waited > limit) begin
        report_error(cycle, $sformatf("%s: not drained after %0d cycles, %0d requests outstanding, %0d not yet presented",
                                      what, limit, u_scoreboard.outstanding_count(), stream_total()));
        return;
      end
    end
  endtask

  task automatic wait_accepted(string what, int limit);
    int waited;
    waited = 0;
    while (stream_total() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error(cycle, $sformatf("%s: %0d requests not accepted after %0d cycles", what, stream_total(), limit));
        return;
      end
    end
  endtask

  // RESETS
  task automatic power_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    @(posedge apb_clk);
    #(apb_period_ns * 0.41);
    apb_rst_n = 1'b1;
    // Core registers answer pslverr until 52 clk and 3 apb_clk cycles after the core reset rises.
    repeat (64) @(posedge clk);
    repeat (3) @(posedge apb_clk);
  endtask

  // APB
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error, output int waits);
    bit completed;
    u_apb.access(1'b0, address, 32'd0, data, error, waits, completed);
    if (!completed)
      report_error(cycle, $sformatf("apb: read of 0x%03h did not complete", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error, output int waits);
    logic [31:0] unused;
    bit completed;
    u_apb.access(1'b1, address, data, unused, error, waits, completed);
    if (!completed)
      report_error(cycle, $sformatf("apb: write of 0x%03h did not complete", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_read(address, data, error, waits);
    if (error)
      report_error(cycle, $sformatf("apb: read of 0x%03h answered pslverr", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit error;
    int waits;
    apb_write(address, data, error, waits);
    if (error)
      report_error(cycle, $sformatf("apb: write of 0x%03h answered pslverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      report_error(cycle, $sformatf("apb_prdata: %s at 0x%03h, expected %08h under mask %08h, got %08h",
                                    what, address, expected, mask, data));
  endtask

  // An access that must finish in its first access cycle.
  task automatic expect_at_once(logic [11:0] address, bit error_expected, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    int waits;
    apb_read(address, data, error, waits);
    if (error != error_expected || waits != 0)
      report_error(cycle, $sformatf("apb: %s at 0x%03h, expected pslverr %0d in the first access cycle, got pslverr %0d after %0d wait cycles",
                                    what, address, error_expected, error, waits));
    if (!error_expected && data !== expected)
      report_error(cycle, $sformatf("apb_prdata: %s, expected %08h, got %08h", what, expected, data));
  endtask

  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] merges;
    logic [31:0] fills;
    logic [31:0] requests;
    logic [31:0] illegal;

    read_register(REG_HITS, hits);
    read_register(REG_MISSES, misses);
    read_register(REG_MERGES, merges);
    read_register(REG_FILLS, fills);
    read_register(REG_L2_REQUESTS, requests);
    read_register(REG_ILLEGAL, illegal);
    $display("counters: HITS %0d MISSES %0d MERGES %0d FILLS %0d L2_REQUESTS %0d ILLEGAL %0d", hits, misses, merges,
             fills, requests, illegal);
    $display("observed: hits %0d fill returns %0d L2 requests %0d L2 returns %0d L2 credits %0d illegal %0d",
             u_scoreboard.hits, u_scoreboard.fills, u_scoreboard.l2_requests, u_scoreboard.l2_deliveries,
             u_scoreboard.l2_credits, u_scoreboard.accepted_illegal);

    if (longint'(hits) != u_scoreboard.hits)
      report_error(cycle, $sformatf("HITS: %0d, expected %0d legal hits seen at the ports", hits, u_scoreboard.hits));
    if (longint'(fills) != u_scoreboard.fills)
      report_error(cycle, $sformatf("FILLS: %0d, expected %0d fill returns seen", fills, u_scoreboard.fills));
    if (longint'(misses) + longint'(merges) != u_scoreboard.fills)
      report_error(cycle, $sformatf("MISSES + MERGES: %0d, expected one for each of %0d fill returns",
                                    misses + merges, u_scoreboard.fills));
    if (longint'(requests) != u_scoreboard.l2_requests)
      report_error(cycle, $sformatf("L2_REQUESTS: %0d, expected %0d seen on l2_req", requests, u_scoreboard.l2_requests));
    if (misses != requests)
      report_error(cycle, $sformatf("MISSES: %0d, expected one L2 request for each, %0d", misses, requests));
    if (longint'(illegal) != u_scoreboard.accepted_illegal)
      report_error(cycle, $sformatf("ILLEGAL: %0d, expected %0d", illegal, u_scoreboard.accepted_illegal));
  endtask

  task automatic poll_status();
    logic [31:0] data;
    status_poll_busy = 1;
    while (status_polling) begin
      read_register(REG_STATUS, data);
      status_holds_seen |= data[15:8];
      status_reads++;
      status_hold_bits += $countones(data[15:8]);
    end
    status_poll_busy = 0;
  endtask

  // LATENCY
  task automatic run_latency();
    for (int b = 0; b < BANKS; b++)
      push(0, FMT_BC1, LATENCY_BASE + 34'(b));
    wait_drained("one line in every bank", 2000);

    for (int k = 0; k < SMS; k++)
      for (int b = 0; b < BANKS; b++)
        push(k, FMT_BC1, LATENCY_BASE + 34'(b));
    wait_drained("one hit on every pair", 2000);

    for (int k = 0; k < SMS; k++)
      for (int b = 0; b < BANKS; b++)
        if (u_scoreboard.pair_hits[k][b] == 0)
          report_error(cycle, $sformatf("latency: no hit seen from sm%0d to bank %0d", k, b));
    if (u_scoreboard.must_hits < SMS * BANKS)
      report_error(cycle, $sformatf("latency: %0d of %0d pairs hit a known resident line", u_scoreboard.must_hits, SMS * BANKS));
    $display("FIGURE max_hit_latency %0d", u_scoreboard.max_hit_latency);
    check_counters();
  endtask

  // WORKLOAD
  // The texture walk is the one defined in Throughput of the rotating slots,
  // section Workloads. Its blocks are drawn at the falling edge, for the SMs in
  // a fixed order, because the L1 models all act at the rising edge and a seed
  // must give the same walk in every simulator.
  localparam int WALK_QUEUE = 8;
  localparam int WALK_RECENT = 10;         // the last eight spans and the two newest
  localparam int WALK_NEW = 800;           // in 10,000 spans
  localparam int WALK_SHARED = 500;
  localparam int WALK_WARM = 3000;
  localparam int WALK_CYCLES = 11000;

  bit walk_on;
  logic [63:0] walk_random;
  logic [33:0] walk_base;
  int walk_next_span;
  int walk_spans [SMS][$];
  int walk_group [SMS][$];

  function automatic int unsigned walk_draw(int unsigned range);
    walk_random = random_step(walk_random);
    return random_draw(walk_random, range);
  endfunction

  function automatic void walk_start(int walk_seed, int index);
    walk_random = mix64(64'(walk_seed) * 64'd7919 + 64'd5);
    if (walk_random == '0)
      walk_random = 64'd1;
    walk_base = WALK_BASE + (34'(index) << 22);
    walk_next_span = 1;
    for (int k = 0; k < SMS; k++) begin
      walk_spans[k].delete();
      walk_group[k].delete();
    end
  endfunction

  // A neighbour's newest spans may be taken, as their blocks can still be in
  // flight and merge.
  function automatic int walk_span(int k);
    int unsigned roll;
    int span;
    roll = walk_draw(10000);
    if (roll >= WALK_NEW && walk_spans[k].size() > 2) begin
      if (roll < WALK_NEW + WALK_SHARED) begin
        int neighbour;
        neighbour = walk_draw(2) == 0 ? (k + 1) % SMS : (k + SMS - 1) % SMS;
        if (walk_spans[neighbour].size() != 0)
          return walk_spans[neighbour][walk_draw(walk_spans[neighbour].size())];
      end
      return walk_spans[k][walk_draw(walk_spans[k].size() - 2)];
    end

    span = walk_next_span;
    walk_next_span++;
    walk_spans[k].push_back(span);
    if (walk_spans[k].size() > WALK_RECENT)
      void'(walk_spans[k].pop_front());
    return span;
  endfunction

  function automatic bit walk_in_flight(int k, block_key_t key);
    if (l1_in_flight[k].exists(key))
      return 1;
    for (int i = 0; i < l1_stream[k].size(); i++)
      if (key_of(l1_stream[k][i].fmt, l1_stream[k][i].addr) == key)
        return 1;
    return 0;
  endfunction

  // The request on the port is not counted among the eight waiting.
  function automatic void walk_refill(int k);
    while (l1_stream[k].size() < WALK_QUEUE + int'(l1_presenting[k])) begin
      int block;
      logic [2:0] fmt;
      logic [33:0] addr;
      if (walk_group[k].size() == 0) begin
        int span;
        span = walk_span(k);
        for (int b = 0; b < BANKS; b++)
          walk_group[k].push_back(8 * span + b);
      end
      block = walk_group[k].pop_front();
      fmt = 3'(1 + (block / 8) % 5);
      addr = walk_base + 34'(block);
      if (!walk_in_flight(k, key_of(fmt, addr)))
        push(k, fmt, addr);
    end
  endfunction

  always @(negedge clk)
    if (walk_on)
      for (int k = 0; k < SMS; k++)
        walk_refill(k);

  // Random blocks of a 1024-block window that slides by one block for every
  // ten requests of the cluster.
  function automatic void build_random(logic [33:0] base, int per_sm);
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < per_sm; i++) begin
        logic [33:0] addr;
        addr = base + 34'((i * 8) / 10) + 34'(test_draw(1024));
        push(k, format_of(addr), addr);
      end
  endfunction

  function automatic logic [33:0] footprint_block(int x, int y);
    return FOOTPRINT_BASE + 34'(((y / 8) * 4 + x / 8) * 64 + (y % 8) * 8 + x % 8);
  endfunction

  // 2x2 footprints in a block-linear texture 32 blocks wide, in rows that
  // advance so that a tenth of the blocks are new.
  function automatic void build_footprint(int per_sm);
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < per_sm; i++) begin
        int x;
        int y;
        x = int'(test_draw(31));
        y = i / 10 + int'(test_draw(7));
        push(k, FMT_BC3, footprint_block(x, y));
        push(k, FMT_BC3, footprint_block(x + 1, y));
        push(k, FMT_BC3, footprint_block(x, y + 1));
        push(k, FMT_BC3, footprint_block(x + 1, y + 1));
      end
  endfunction

  typedef struct {
    real rate;
    real fill_percent;
    real closed_percent;
    real closed_empty_percent;
    real held_percent;
    int  max_hit;
  } measured_t;

  // STATUS is read throughout the window, and each read adds its eight hold bits.
  task automatic measure(string name, int warm, int length, output measured_t result);
    longint blocks_start;
    longint fills_start;
    longint open_start;
    longint closed_start;
    longint used_start;
    longint fills_closed_start;
    longint blocks;
    longint fills;
    longint open_slots;
    longint closed_slots;
    longint closed_fills;
    int max_before;

    repeat (warm) @(posedge clk);
    blocks_start = u_scoreboard.blocks_returned;
    fills_start = u_scoreboard.fills;
    open_start = u_scoreboard.slots_open;
    closed_start = u_scoreboard.slots_closed;
    used_start = u_scoreboard.slots_used;
    fills_closed_start = u_scoreboard.fills_in_closed;
    max_before = u_scoreboard.max_hit_latency;
    u_scoreboard.max_hit_latency = 0;
    status_reads = 0;
    status_hold_bits = 0;
    status_polling = 1;
    repeat (length) @(posedge clk);
    status_polling = 0;
    blocks = u_scoreboard.blocks_returned - blocks_start;
    fills = u_scoreboard.fills - fills_start;
    open_slots = u_scoreboard.slots_open - open_start;
    closed_slots = u_scoreboard.slots_closed - closed_start;
    closed_fills = u_scoreboard.fills_in_closed - fills_closed_start;
    result.max_hit = u_scoreboard.max_hit_latency;
    if (max_before > u_scoreboard.max_hit_latency)
      u_scoreboard.max_hit_latency = max_before;
    wait (!status_poll_busy);

    for (int k = 0; k < SMS; k++)
      if (l1_stream[k].size() == 0)
        report_error(cycle, $sformatf("%s: sm%0d ran out of requests inside the measurement window", name, k));
    result.rate = real'(blocks) / real'(length);
    result.fill_percent = blocks == 0 ? 0.0 : 100.0 * real'(fills) / real'(blocks);
    result.closed_percent = 100.0 * real'(closed_slots) / real'(open_slots + closed_slots);
    result.closed_empty_percent = 100.0 * real'(closed_slots - closed_fills) / real'(open_slots + closed_slots);
    result.held_percent = status_reads == 0 ? 0.0 : 100.0 * real'(status_hold_bits) / real'(8 * status_reads);
    $display("%s: slots %0d open (%0d used), %0d closed (%0d carried a fill)", name, open_slots,
             u_scoreboard.slots_used - used_start, closed_slots, closed_fills);
    $display("%s: %0d blocks in %0d cycles, %.3f lines per cycle, %.1f%% fill returns, largest hit %0d, %.1f%% of banks on hold in %0d reads of STATUS",
             name, blocks, length, result.rate, result.fill_percent, result.max_hit, result.held_percent, status_reads);
  endtask

  task automatic run_walk(int walk_seed, int index, output measured_t result);
    for (int k = 0; k < SMS; k++) begin
      l1_config[k].window = WALK_QUEUE;
      l1_config[k].credit_delay_min = 2;
      l1_config[k].credit_delay_max = 2;
    end
    walk_start(walk_seed, index);
    walk_on = 1;
    measure($sformatf("walk seed %0d", walk_seed), WALK_WARM, WALK_CYCLES, result);
    walk_on = 0;
    wait_drained($sformatf("walk seed %0d", walk_seed), 20000);
    default_settings();
  endtask

  // The walks take seeds from +seed on and run one after another, each with its own warm-up and drain.
  task automatic run_workload();
    measured_t walk;
    measured_t random_banks;
    measured_t footprint;
    real total;
    real mean;
    real lowest;
    real highest;
    int walks;
    int done;

    walks = 6;
    void'($value$plusargs("walks=%d", walks));
    if (watchdog_cycles < cycle + longint'(walks) * 20000 + 100000)
      watchdog_cycles = cycle + longint'(walks) * 20000 + 100000;
    total = 0.0;
    done = 0;
    lowest = 100.0;
    highest = 0.0;
    for (int w = 0; w < walks && error_count == 0; w++) begin
      run_walk(int'(seed) + w, w, walk);
      done++;
      total += walk.rate;
      if (walk.rate < lowest)
        lowest = walk.rate;
      if (walk.rate > highest)
        highest = walk.rate;
      $display("WALK seed %0d lines_per_cycle %.3f fill_percent %.1f max_hit %0d slots_closed_percent %.1f closed_without_fill_percent %.1f banks_on_hold_percent %.1f",
               int'(seed) + w, walk.rate, walk.fill_percent, walk.max_hit, walk.closed_percent,
               walk.closed_empty_percent, walk.held_percent);
    end
    mean = done == 0 ? 0.0 : total / real'(done);
    $display("walk: %0d seeds from %0d, mean %.3f lines per cycle, lowest %.3f, highest %.3f", done, seed, mean,
             lowest, highest);

    for (int i = 0; i < 1024; i++)
      push(i % SMS, format_of(RANDOM_BASE + 34'(i)), RANDOM_BASE + 34'(i));
    wait_drained("random-bank warm-up", 20000);
    build_random(RANDOM_BASE, 700);
    measure("random", 500, 1200, random_banks);
    wait_drained("random banks", 20000);

    for (int i = 0; i < 256; i++)
      push(i % SMS, FMT_BC3, footprint_block(i % 32, i / 32));
    wait_drained("footprint warm-up", 20000);
    build_footprint(200);
    measure("footprint", 500, 1200, footprint);
    wait_drained("footprints", 20000);

    if (u_scoreboard.hits == 0)
      report_error(cycle, "workload: no hit measured");
    $display("FIGURE lines_per_cycle %.3f", mean);
    $display("FIGURE max_hit_latency %0d", u_scoreboard.max_hit_latency);
    $display("FIGURE lines_per_cycle_random %.3f", random_banks.rate);
    $display("FIGURE lines_per_cycle_footprint %.3f", footprint.rate);
    $display("FIGURE cycles %0d", cycle);
    check_counters();
  endtask

  // FORMATS
  function automatic void colour_edge(int n, output logic [15:0] c0, output logic [15:0] c1);
    case (n)
      0: begin c0 = 16'h0000; c1 = 16'h0000; end
      1: begin c0 = 16'hFFFF; c1 = 16'hFFFF; end
      2: begin c0 = 16'hFFFF; c1 = 16'h0000; end
      3: begin c0 = 16'h0000; c1 = 16'hFFFF; end
      4: begin c0 = 16'h7BF0; c1 = 16'h7BEF; end
      default: begin c0 = 16'h7BEF; c1 = 16'h7BF0; end
    endcase
  endfunction

  function automatic void alpha_edge(int n, output logic [7:0] a0, output logic [7:0] a1);
    case (n)
      0: begin a0 = 8'h00; a1 = 8'h00; end
      1: begin a0 = 8'hFF; a1 = 8'hFF; end
      2: begin a0 = 8'hFF; a1 = 8'h00; end
      3: begin a0 = 8'h00; a1 = 8'hFF; end
      4: begin a0 = 8'h80; a1 = 8'h7F; end
      default: begin a0 = 8'h7F; a1 = 8'h80; end
    endcase
  endfunction

  task automatic load_decode_vectors(output int cases);
    logic [31:0] words [0:1023];
    int position;

    for (int i = 0; i < 1024; i++)
      words[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/decode_vectors.hex", words);
    cases = int'(words[0]);
    if (cases < 1 || cases > 40 || words[1 + 21 * cases] !== 32'hE0D0_E0D0) begin
      report_error(cycle, "formats: tests/cases/decode_vectors.hex missing or malformed");
      cases = 0;
      return;
    end

    for (int v = 0; v < cases; v++) begin
      logic [2:0] fmt;
      logic [127:0] raw;
      logic [511:0] decoded;

      position = 1 + 21 * v;
      fmt = words[position][2:0];
      raw = {words[position + 1], words[position + 2], words[position + 3], words[position + 4]};
      decoded = decode_block(fmt, raw);
      for (int t = 0; t < 16; t++)
        if (decoded[32 * t +: 32] !== words[position + 5 + t])
          report_error(cycle, $sformatf("reference decoder: case %0d (fmt %0d) texel %0d, expected %08h, decoded %08h",
                                        v, fmt, t, words[position + 5 + t], decoded[32 * t +: 32]));
      special_block[key_of(fmt, VECTOR_BASE + 34'(v))] = raw;
      push(v % SMS, fmt, VECTOR_BASE + 34'(v));
    end
  endtask

  task automatic run_formats();
    int cases;
    int order_count [6][4];
    int pushed;
    block_key_t key;

    load_decode_vectors(cases);

    // edge endpoints in every format
    pushed = 0;
    for (int f = 1; f <= 5; f++)
      for (int e = 0; e < 6; e++) begin
        logic [127:0] raw;
        logic [15:0] c0;
        logic [15:0] c1;
        logic [7:0] a0;
        logic [7:0] a1;
        logic [33:0] addr;

        raw = {mix64(64'(f * 100 + e)), mix64(64'(f * 100 + e + 50))};
        colour_edge(e, c0, c1);
        alpha_edge(e, a0, a1);
        case (f)
          1: raw[31:0] = {c1, c0};
          2: raw[95:64] = {c1, c0};
          3: begin
            raw[95:64] = {c1, c0};
            raw[15:0] = {a1, a0};
          end
          4: raw[15:0] = {a1, a0};
          default: begin
            raw[15:0] = {a1, a0};
            alpha_edge((e + 3) % 6, a0, a1);
            raw[79:64] = {a1, a0};
          end
        endcase
        addr = EDGE_BASE + 34'(pushed);
        special_block[key_of(3'(f), addr)] = raw;
        push(pushed % SMS, 3'(f), addr);
        pushed++;
      end

    // random contents, both palette orders
    for (int f = 1; f <= 5; f++)
      for (int i = 0; i < 24; i++)
        push(int'(test_draw(SMS)), 3'(f), FORMAT_RANDOM_BASE + 34'(64 * f + i));
    wait_drained("format blocks", 6000);

    for (int f = 0; f < 6; f++)
      for (int b = 0; b < 4; b++)
        order_count[f][b] = 0;
    for (int f = 1; f <= 5; f++) begin
      for (int i = 0; i < 24 + pushed; i++) begin
        logic [127:0] raw;
        logic [63:0] colour;
        logic [63:0] alpha;
        raw = i < 24 ? l2_block(3'(f), FORMAT_RANDOM_BASE + 34'(64 * f + i), 0)
                     : l2_block(3'(f), EDGE_BASE + 34'(i - 24), 0);
        if (i >= 24 && !special_block.exists(key_of(3'(f), EDGE_BASE + 34'(i - 24))))
          continue;
        colour = f == 1 ? raw[63:0] : raw[127:64];
        alpha = f == 5 ? raw[127:64] : raw[63:0];
        if (f <= 3)
          order_count[f][colour[15:0] > colour[31:16] ? 0 : 1]++;
        if (f >= 3)
          order_count[f][alpha[7:0] > alpha[15:8] ? 2 : 3]++;
      end
      for (int b = 0; b < 4; b++)
        if (((f <= 3 && b < 2) || (f >= 3 && b >= 2)) && order_count[f][b] == 0)
          report_error(cycle, $sformatf("formats: no block of format %0d with %s", f,
                                        b == 0 ? "c0 > c1" : b == 1 ? "c0 <= c1" : b == 2 ? "a0 > a1" : "a0 <= a1"));
    end

    // tag bits: blocks that differ in one tag bit share a set and must never hit each other
    for (int bit_index = 9; bit_index < 34; bit_index++) begin
      logic [33:0] alias_addr;
      alias_addr = TAG_BASE ^ (34'd1 << bit_index);
      push(bit_index % SMS, FMT_BC1, TAG_BASE);
      wait_drained("tag base block", 2000);
      push((bit_index + 3) % SMS, FMT_BC1, alias_addr);
      wait_drained("block one tag bit away", 2000);
      if (u_scoreboard.fetch_count(key_of(FMT_BC1, alias_addr)) != 1)
        report_error(cycle, $sformatf("formats: block 0x%09h, one tag bit from 0x%09h, fetched %0d times, expected 1",
                                      alias_addr, TAG_BASE, u_scoreboard.fetch_count(key_of(FMT_BC1, alias_addr))));
    end

    // one index read in two formats
    push(0, FMT_BC1, TWO_FORMAT_INDEX);
    wait_drained("first format of one index", 2000);
    push(1, FMT_BC3, TWO_FORMAT_INDEX);
    wait_drained("second format of one index", 2000);
    key = key_of(FMT_BC3, TWO_FORMAT_INDEX);
    if (u_scoreboard.fetch_count(key) != 1)
      report_error(cycle, $sformatf("formats: %0d fetches of %s after reading the index as BC1 and BC3, expected 1",
                                    u_scoreboard.fetch_count(key), key_text(key)));
    push(2, FMT_BC1, TWO_FORMAT_INDEX);
    push(3, FMT_BC3, TWO_FORMAT_INDEX);
    push(4, FMT_BC2, TWO_FORMAT_INDEX);
    push(5, FMT_BC4, TWO_FORMAT_INDEX);
    push(6, FMT_BC5, TWO_FORMAT_INDEX);
    wait_drained("one index in five formats", 2000);
    for (int f = 1; f <= 5; f++)
      if (u_scoreboard.fetch_count(key_of(3'(f), TWO_FORMAT_INDEX)) == 0)
        report_error(cycle, $sformatf("formats: index 0x%09h never fetched as format %0d", TWO_FORMAT_INDEX, f));
    check_counters();
  endtask

  // COLD START AND PINNED SET
  task automatic check_column(int blocks);
    int max_pinned;
    longint max_wait;

    max_pinned = 0;
    foreach (u_scoreboard.fetch_log[f]) begin
      block_key_t x;
      int pinned;
      x = u_scoreboard.fetch_log[f].key;
      if (x[33:0] < COLUMN_BASE || x[8:0] != COLUMN_BASE[8:0])
        continue;
      pinned = 0;
      for (int j = 0; j < blocks; j++) begin
        block_key_t y;
        longint issue_y;
        longint next_y;
        y = key_of(FMT_BC1, COLUMN_BASE + 34'(512 * j));
        if (y == x)
          continue;
        issue_y = -1;
        next_y = 64'h7FFF_FFFF_FFFF_FFFF;
        foreach (u_scoreboard.fetch_log[g])
          if (u_scoreboard.fetch_log[g].key == y && u_scoreboard.fetch_log[g].issue < u_scoreboard.fetch_log[f].issue)
            issue_y = u_scoreboard.fetch_log[g].issue;
        if (issue_y < 0)
          continue;
        foreach (u_scoreboard.fetch_log[g])
          if (u_scoreboard.fetch_log[g].key == y && u_scoreboard.fetch_log[g].issue > issue_y && u_scoreboard.fetch_log[g].issue < next_y)
            next_y = u_scoreboard.fetch_log[g].issue;
        foreach (u_scoreboard.return_log[r])
          if (u_scoreboard.return_log[r].key == y && !u_scoreboard.return_log[r].hit
              && u_scoreboard.return_log[r].first_beat > u_scoreboard.fetch_log[f].issue + 24
              && u_scoreboard.return_log[r].first_beat < next_y) begin
            pinned++;
            break;
          end
      end
      if (pinned >= 4)
        report_error(u_scoreboard.fetch_log[f].issue,
                     $sformatf("l2_req: %s fetched while %0d other lines of its set still had waiters to serve",
                               key_text(x), pinned));
      if (pinned > max_pinned)
        max_pinned = pinned;
    end

    max_wait = 0;
    for (int j = 0; j < blocks; j++) begin
      block_key_t y;
      longint first_accept;
      longint first_issue;
      y = key_of(FMT_BC1, COLUMN_BASE + 34'(512 * j));
      first_accept = -1;
      first_issue = -1;
      foreach (u_scoreboard.return_log[r])
        if (u_scoreboard.return_log[r].key == y && (first_accept < 0 || u_scoreboard.return_log[r].accept < first_accept))
          first_accept = u_scoreboard.return_log[r].accept;
      foreach (u_scoreboard.fetch_log[g])
        if (u_scoreboard.fetch_log[g].key == y && first_issue < 0)
          first_issue = u_scoreboard.fetch_log[g].issue;
      if (first_accept >= 0 && first_issue >= 0 && first_issue - first_accept > max_wait)
        max_wait = first_issue - first_accept;
    end
    $display("column walk: at most %0d other lines pinned at a fetch, longest wait from request to fetch %0d cycles",
             max_pinned, max_wait);
    if (max_wait < 100)
      report_error(cycle, $sformatf("column walk: no miss waited for a way (longest wait %0d cycles)", max_wait));
  endtask

  task automatic run_cold();
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < 150; i++)
        push(k, 3'(1 + test_draw(5)), COLD_BASE + 34'((k * 1024 + i) * 8) + 34'(test_draw(8)));
    status_holds_seen = '0;
    status_polling = 1;
    wait (status_poll_busy);
    wait_drained("cold start", 20000);
    status_polling = 0;
    wait (!status_poll_busy);
    $display("cold start: STATUS showed holds %08b", status_holds_seen);
    if (status_holds_seen != '1)
      report_error(cycle, $sformatf("STATUS: banks %08b never showed req_hold during a cold start with misses in every bank",
                                    ~status_holds_seen));

    u_scoreboard.logging = 1;
    u_scoreboard.return_log.delete();
    u_scoreboard.fetch_log.delete();
    for (int k = 0; k < SMS; k++)
      for (int j = 0; j < 20; j++)
        push(k, FMT_BC1, COLUMN_BASE + 34'(512 * ((j + 2 * k) % 20)));
    wait_drained("column walk", 20000);
    check_column(20);
    check_counters();
  endtask

  // MERGES
  function automatic int returns_of(block_key_t key, bit hit_wanted);
    int total;
    total = 0;
    foreach (u_scoreboard.return_log[r])
      if (u_scoreboard.return_log[r].key == key && u_scoreboard.return_log[r].hit == hit_wanted)
        total++;
    return total;
  endfunction

  task automatic run_merge();
    block_key_t key;
    longint issue;
    longint first_hit;
    longint last_fill;
    int hits_while_draining;
    int waited;

    u_scoreboard.logging = 1;

    // eight SMs miss on one block, one of them three times with one id
    key = key_of(FMT_BC2, MERGE_BASE + 34'd2);
    for (int i = 0; i < 3; i++)
      push_with_id(0, FMT_BC2, MERGE_BASE + 34'd2, 11'h123);
    for (int k = 1; k < SMS; k++)
      push(k, FMT_BC2, MERGE_BASE + 34'd2);
    wait_drained("eight SMs on one block", 3000);
    if (u_scoreboard.fetch_count(key) != 1)
      report_error(cycle, $sformatf("merge: %0d fetches of %s, expected 1", u_scoreboard.fetch_count(key), key_text(key)));
    if (returns_of(key, 0) + returns_of(key, 1) != 10)
      report_error(cycle, $sformatf("merge: %0d returns of %s, expected 10", returns_of(key, 0) + returns_of(key, 1), key_text(key)));

    // requests in every slot of the bank around the fill
    key = key_of(FMT_BC3, MERGE_BASE + 34'h205);
    push(0, FMT_BC3, MERGE_BASE + 34'h205);
    waited = 0;
    while (u_scoreboard.fetch_count(key) == 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    issue = u_scoreboard.fetch_log[$].issue;
    while (cycle < issue + longint'(l2_latency) - 40)
      @(posedge clk);
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < 7; i++)
        push(k, FMT_BC3, MERGE_BASE + 34'h205);
    wait_drained("requests around a fill", 3000);
    if (u_scoreboard.fetch_count(key) != 1)
      report_error(cycle, $sformatf("merge: %0d fetches of %s, expected 1", u_scoreboard.fetch_count(key), key_text(key)));
    first_hit = -1;
    foreach (u_scoreboard.return_log[r])
      if (u_scoreboard.return_log[r].key == key && u_scoreboard.return_log[r].hit
          && (first_hit < 0 || u_scoreboard.return_log[r].accept < first_hit))
        first_hit = u_scoreboard.return_log[r].accept;
    foreach (u_scoreboard.return_log[r])
      if (u_scoreboard.return_log[r].key == key && !u_scoreboard.return_log[r].hit && first_hit >= 0
          && u_scoreboard.return_log[r].accept > first_hit)
        report_error(u_scoreboard.return_log[r].accept,
                     $sformatf("sm%0d: request for %s accepted after a hit on it was merged, not hit",
                               u_scoreboard.return_log[r].sm, key_text(key)));
    $display("merge: around the fill %0d requests merged and %0d hit", returns_of(key, 0), returns_of(key, 1));
    if (returns_of(key, 0) < 2 || returns_of(key, 1) < 1)
      report_error(cycle, "merge: the requests did not straddle the fill");

    // hits while the waiters of the line still drain
    key = key_of(FMT_BC5, MERGE_BASE + 34'h406);
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < 3; i++)
        if (k == 0)
          push_with_id(0, FMT_BC5, MERGE_BASE + 34'h406, 11'h2B2);
        else
          push(k, FMT_BC5, MERGE_BASE + 34'h406);
    waited = 0;
    while (returns_of(key, 0) == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < 3; i++)
        push(k, FMT_BC5, MERGE_BASE + 34'h406);
    wait_drained("hits while waiters drain", 3000);
    last_fill = -1;
    foreach (u_scoreboard.return_log[r])
      if (u_scoreboard.return_log[r].key == key && !u_scoreboard.return_log[r].hit
          && u_scoreboard.return_log[r].first_beat > last_fill)
        last_fill = u_scoreboard.return_log[r].first_beat;
    hits_while_draining = 0;
    foreach (u_scoreboard.return_log[r])
      if (u_scoreboard.return_log[r].key == key && u_scoreboard.return_log[r].hit && u_scoreboard.return_log[r].accept < last_fill)
        hits_while_draining++;
    $display("merge: %0d hits accepted while fill returns of the line were still due", hits_while_draining);
    if (hits_while_draining == 0)
      report_error(cycle, "merge: no request hit while the line's waiters drained");
    if (u_scoreboard.fetch_count(key) != 1)
      report_error(cycle, $sformatf("merge: %0d fetches of %s, expected 1", u_scoreboard.fetch_count(key), key_text(key)));
    check_counters();
  endtask

  // INVALIDATE
  task automatic invalidate_all(output longint start, output longint done);
    start = cycle;
    u_scoreboard.note_invalidate_start(start);
    write_register(REG_CONTROL, 32'd1);
    done = cycle + 1;
    u_scoreboard.note_invalidate_done(done);
  endtask

  task automatic run_invalidate();
    longint start;
    longint done;
    logic [31:0] status;
    block_key_t in_flight [$];

    l2_latency = 300;
    for (int i = 0; i < 64; i++)
      push(i % SMS, format_of(INVALIDATE_BASE + 34'(i)), INVALIDATE_BASE + 34'(i));
    wait_drained("warm lines", 3000);
    expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS bit 0 before any invalidate");

    // invalidate during fills
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < 80; i++) begin
        logic [33:0] addr;
        if (test_draw(2) == 0)
          addr = INVALIDATE_BASE + 34'(test_draw(64));
        else
          addr = FRESH_BASE + 34'((k * 80 + i) * 8) + 34'(test_draw(8));
        push(k, format_of(addr), addr);
      end
    repeat (400) @(posedge clk);
    l2_version = 1;
    invalidate_all(start, done);
    for (int t = 0; t < 128; t++)
      if (u_scoreboard.fetch_by_tag[t].active && u_scoreboard.fetch_by_tag[t].issue < start)
        in_flight.push_back(u_scoreboard.fetch_by_tag[t].key);
    read_register(REG_STATUS, status);
    if (u_scoreboard.fetches_pending_from_before(start) == 0)
      report_error(cycle, "invalidate: no fetch from before the write was still outstanding after it");
    else if (!status[0])
      report_error(cycle, "STATUS: bit 0 low while an entry fetched before the invalidate is still outstanding");
    $display("invalidate: %0d fetches in flight at the write, CONTROL write took cycles %0d to %0d", in_flight.size(), start, done);

    foreach (in_flight[i])
      push(i % SMS, in_flight[i][36:34], in_flight[i][33:0]);
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < 8; i++)
        push(k, format_of(INVALIDATE_BASE + 34'(8 * i + k)), INVALIDATE_BASE + 34'(8 * i + k));
    wait_drained("requests after the invalidate", 8000);
    if (in_flight.size() == 0)
      report_error(cycle, "invalidate: no block with its old fetch in flight was requested again");
    repeat (40) @(posedge clk);
    expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS bit 0 after every marked entry drained");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL read");

    // invalidate while idle
    l2_version = 2;
    invalidate_all(start, done);
    expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS bit 0 after an invalidate with no entry active");
    for (int i = 0; i < 64; i++)
      push((i + 3) % SMS, format_of(INVALIDATE_BASE + 34'(i)), INVALIDATE_BASE + 34'(i));
    wait_drained("lines after an idle invalidate", 3000);
    check_counters();
  endtask

  // CORE RESET
  function automatic void build_reset_traffic(int per_sm, int offset);
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < per_sm; i++)
        push(k, format_of(RESET_BASE + 34'(i % 160)), RESET_BASE + 34'(256 * k + offset + i % 160));
  endfunction

  task automatic run_reset_core();
    logic [31:0] data;
    bit error;
    int waits;
    bit cut_in_access;
    longint fall;
    int owed_resets;

    build_reset_traffic(320, 0);
    repeat (700) @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b0;
    fall = cycle;
    repeat (4) @(posedge apb_clk);
    expect_at_once(REG_HITS, 1, 0, "HITS read in core reset");
    expect_at_once(REG_ID, 0, ID_VALUE, "ID read in core reset");
    expect_at_once(REG_STATUS, 1, 0, "STATUS read in core reset");
    expect_at_once(12'h100, 1, 0, "read of an unused offset");
    while (cycle < fall + 200)
      @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;

    repeat (120) @(posedge clk);
    for (int k = 0; k < SMS; k++) begin
      if (u_scoreboard.first_open_after_reset[k] < 0)
        report_error(cycle, $sformatf("sm%0d_req_open: no slot opened within 120 cycles of the core reset", k));
      else if (u_scoreboard.first_accept_after_reset[k] != u_scoreboard.first_open_after_reset[k] + 1)
        report_error(cycle, $sformatf("sm%0d_req_ready: request in the first open slot after reset (cycle %0d) not accepted",
                                      k, u_scoreboard.first_open_after_reset[k]));
    end
    $display("core reset: first open slot %0d cycles after rst_n rose", u_scoreboard.first_open_after_reset[0] - fall - 200);
    wait_drained("traffic after a core reset", 8000);
    check_counters();

    // a core reset that cuts an access to a core register
    build_reset_traffic(200, 64);
    repeat (300) @(posedge clk);
    cut_in_access = 0;
    fork
      apb_read(REG_HITS, data, error, waits);
      begin
        wait (u_apb.in_access);
        #(apb_period_ns * 0.3);
        cut_in_access = u_apb.in_access;
        rst_n = 1'b0;
        fall = cycle;
      end
    join
    $display("core reset during a HITS read: pslverr %0d after %0d wait cycles", error, waits);
    if (!cut_in_access)
      report_error(cycle, "reset_core: the HITS read ended before the reset could cut it");
    while (cycle < fall + 150)
      @(posedge clk);
    #(period_ns * 0.44);
    rst_n = 1'b1;
    wait_drained("traffic after the second core reset", 8000);
    check_counters();

    // resets at eight phases of a burst of L2 returns
    owed_resets = 0;
    for (int i = 0; i < 8; i++) begin
      int owed;
      for (int k = 0; k < SMS; k++)
        for (int n = 0; n < 20; n++)
          push(k, FMT_BC1, RESET_BASE + 34'h10_0000 * 34'(i + 1) + 34'((k * 20 + n) * 8 + n % 8));
      @(posedge clk iff l2_rsp_valid === 1'b1);
      repeat (2 + 3 * i) @(posedge clk);
      #(period_ns * (0.15 + 0.1 * i));
      owed = int'(u_scoreboard.l2_deliveries - u_scoreboard.l2_credits);
      if (owed > 0)
        owed_resets++;
      rst_n = 1'b0;
      fall = cycle;
      while (cycle < fall + 40)
        @(posedge clk);
      for (int k = 0; k < SMS; k++)
        l1_stream[k].delete();
      #(period_ns * 0.52);
      rst_n = 1'b1;
      repeat (80) @(posedge clk);
      $display("core reset %0d: %0d L2 credits owed at the fall, the L2 holds %0d credits after it", i, owed, u_l2.credits);
      if (u_l2.credits != L2_CREDITS || u_l2.credit_arrival.size() != 0)
        report_error(cycle, $sformatf("l2_rsp_credit: the L2 holds %0d credits and %0d on their way after core reset %0d, expected exactly %0d",
                                      u_l2.credits, u_l2.credit_arrival.size(), i, L2_CREDITS));
    end
    if (owed_resets < 4)
      report_error(cycle, $sformatf("reset_core: only %0d of 8 resets fell while L2 credits were owed", owed_resets));
    build_reset_traffic(40, 128);
    wait_drained("traffic after the resets in an L2 burst", 8000);
    check_counters();

    // register reads cut by a core reset at swept delays
    reset_read_sweeps();
  endtask

  // APB RESET
  task automatic run_reset_apb();
    logic [31:0] error_word;
    logic [31:0] data;
    bit error;
    int waits;
    bit completed;
    bit cut_in_access;

    push_with_id(2, 3'd7, ILLEGAL_BASE + 34'h13, 11'h5A5);
    wait_drained("illegal request", 2000);
    error_word = 32'h8000_0000 | (32'd2 << 24) | (32'd7 << 21) | 32'h5A5;
    expect_register(REG_ERROR, ERROR_FIELDS, error_word, "ERROR before the APB reset");

    build_random(RANDOM_BASE, 300);
    repeat (300) @(posedge clk);

    // reset in the middle of an access to a core register
    cut_in_access = 0;
    fork
      u_apb.access(1'b0, REG_HITS, 32'd0, data, error, waits, completed);
      begin
        wait (u_apb.in_access);
        #(apb_period_ns * 0.55);
        cut_in_access = u_apb.in_access;
        apb_rst_n = 1'b0;
      end
    join
    if (completed || !cut_in_access)
      report_error(cycle, "reset_apb: the HITS read ended before the APB reset could cut it");
    #(apb_period_ns * 3.3);
    apb_rst_n = 1'b1;

    // accesses from the first apb_clk cycle after it
    apb_read(REG_ERROR, data, error, waits);
    if (error || (data & ERROR_FIELDS) !== error_word)
      report_error(cycle, $sformatf("apb_prdata: ERROR read in the first cycle after the APB reset, expected %08h, got %08h pslverr %0d",
                                    error_word, data, error));
    expect_at_once(REG_ID, 0, ID_VALUE, "ID read after the APB reset");
    read_register(REG_HITS, data);

    // reset while idle, then a write in its first cycle
    #(apb_period_ns * 2.2);
    apb_rst_n = 1'b0;
    #(apb_period_ns * 2.7);
    apb_rst_n = 1'b1;
    apb_write(REG_ERROR, 32'd0, error, waits);
    if (error)
      report_error(cycle, "apb: ERROR write in the first cycle after the APB reset answered pslverr");
    expect_register(REG_ERROR, 32'h8000_0000, 32'h0, "ERROR after its clear");

    wait_drained("traffic across APB resets", 8000);
    check_counters();

    // APB resets that cut ID and core-register reads in their access phase
    apb_cut_sweeps();
  endtask

  // ILLEGAL FORMATS
  task automatic run_illegal();
    logic [31:0] captured;

    expect_register(REG_ERROR, 32'h8000_0000, 32'h0, "ERROR after reset");
    push_with_id(3, 3'd6, ILLEGAL_BASE + 34'd1, 11'h2A1);
    wait_drained("first illegal request", 2000);
    captured = 32'h8000_0000 | (32'd3 << 24) | (32'd6 << 21) | 32'h2A1;
    expect_register(REG_ERROR, ERROR_FIELDS, captured, "ERROR after format 6 from sm3");

    push_with_id(5, 3'd0, ILLEGAL_BASE + 34'd2, 11'h155);
    wait_drained("second illegal request", 2000);
    expect_register(REG_ERROR, ERROR_FIELDS, captured, "ERROR keeps the first capture");

    write_register(REG_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'h8000_0000, 32'h0, "ERROR after its clear");
    push_with_id(6, 3'd7, ILLEGAL_BASE + 34'd4, 11'h7FE);
    wait_drained("illegal request after the clear", 2000);
    captured = 32'h8000_0000 | (32'd6 << 24) | (32'd7 << 21) | 32'h7FE;
    expect_register(REG_ERROR, ERROR_FIELDS, captured, "ERROR after format 7 from sm6");

    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < 48; i++) begin
        logic [33:0] addr;
        if (test_draw(5) == 0) begin
          addr = ILLEGAL_BASE + 34'h100 + 34'(k * 48 + i);
          push(k, test_draw(3) == 0 ? 3'd0 : test_draw(2) == 0 ? 3'd6 : 3'd7, addr);
        end else begin
          addr = ILLEGAL_BASE + 34'h1000 + 34'(test_draw(256));
          push(k, format_of(addr), addr);
        end
      end
    wait_drained("mixed legal and illegal requests", 6000);
    expect_register(REG_ERROR, ERROR_FIELDS, captured, "ERROR keeps the first capture after more illegal requests");
    check_counters();
  endtask

  // SM RULES
  // Inputs flip between edges. An SM output that follows within the same
  // cycle shows a path from an SM input to an SM output.
  task automatic probe_paths();
    logic [3:0] open [SMS];
    logic ready [SMS];
    logic valid [SMS];
    logic [10:0] id [SMS];
    logic [255:0] data [SMS];

    probe_busy = 1;
    while (probing) begin
      @(negedge clk);
      #(period_ns * 0.1);
      for (int k = 0; k < SMS; k++) begin
        open[k] = sm_req_open[k];
        ready[k] = sm_req_ready[k];
        valid[k] = sm_rsp_valid[k];
        id[k] = sm_rsp_id[k];
        data[k] = sm_rsp_data[k];
        flip_valid[k] = 1'b1;
        flip_data[k] = {test_draw(65536) == 0 ? 16'hFFFF : 16'(test_draw(65536)), 32'(test_draw(32'hFFFF_FFFF))} | 48'h7;
        flip_credit[k] = 1'b1;
      end
      #(period_ns * 0.05);
      for (int k = 0; k < SMS; k++)
        if (sm_req_open[k] !== open[k] || sm_req_ready[k] !== ready[k] || sm_rsp_valid[k] !== valid[k]
            || sm_rsp_id[k] !== id[k] || sm_rsp_data[k] !== data[k])
          report_error(cycle, $sformatf("sm%0d: an output changed between clock edges when the SM inputs changed", k));
      for (int k = 0; k < SMS; k++) begin
        flip_valid[k] = 1'b0;
        flip_data[k] = '0;
        flip_credit[k] = 1'b0;
      end
      probes++;
      repeat (1 + test_draw(6)) @(posedge clk);
    end
    probe_busy = 0;
  endtask

  task automatic run_rules();
    int totals [4];

    for (int k = 0; k < SMS; k++) begin
      l1_config[k].break_percent = 30;
      if (k < 4) begin
        l1_config[k].credit_delay_min = 30;
        l1_config[k].credit_delay_max = 60;
      end
      for (int i = 0; i < 120; i++) begin
        logic [33:0] addr;
        addr = RULES_BASE + 34'(test_draw(320));
        push(k, format_of(addr), addr);
      end
    end
    probes = 0;
    probing = 1;
    wait (probe_busy);
    wait_drained("rule-breaking L1s", 20000);
    probing = 0;
    wait (!probe_busy);

    for (int kind = 0; kind < 4; kind++) begin
      totals[kind] = 0;
      for (int k = 0; k < SMS; k++)
        totals[kind] += rule_presentations[k][kind];
    end
    $display("rules: %0d legal, %0d in closed slots, %0d for another bank, %0d valid late; %0d path probes",
             totals[PRESENT_NORMAL], totals[PRESENT_CLOSED], totals[PRESENT_WRONG_BANK], totals[PRESENT_LATE], probes);
    if (totals[PRESENT_CLOSED] < 20 || totals[PRESENT_WRONG_BANK] < 20 || totals[PRESENT_LATE] < 20 || probes < 100)
      report_error(cycle, "rules: too few rule-breaking presentations or probes to judge");
    check_counters();
  endtask

  // CREDIT STARVATION
  task automatic run_starve();
    int full_buffers;

    for (int k = 0; k < SMS; k++) begin
      if (k < 4) begin
        l1_config[k].credit_delay_min = 150;
        l1_config[k].credit_delay_max = 300;
      end else begin
        l1_config[k].hold_credits = 1;
      end
      for (int i = 0; i < 100; i++) begin
        logic [33:0] addr;
        addr = STARVE_BASE + 34'(test_draw(384));
        push(k, format_of(addr), addr);
      end
    end
    // Credits that waiting fill returns need are kept for them, so every SM
    // that holds its credits must end with all 12 places full.
    repeat (3000) @(posedge clk);
    full_buffers = 0;
    for (int k = 4; k < SMS; k++) begin
      $display("starve: sm%0d holds %0d blocks without returning credits, %0d requests outstanding, %0d not yet presented",
               k, l1_max_buffer[k], l1_outstanding[k], l1_stream[k].size());
      if (l1_max_buffer[k] == RETURN_PLACES)
        full_buffers++;
    end
    if (full_buffers != SMS - 4)
      report_error(cycle, $sformatf("starve: %0d of %0d SMs that hold their credits filled all places", full_buffers, SMS - 4));
    for (int k = 0; k < SMS; k++)
      l1_config[k].hold_credits = 0;
    wait_drained("slow and held return credits", 20000);

    for (int k = 0; k < SMS; k++) begin
      l1_config[k].credit_delay_min = 1;
      l1_config[k].credit_delay_max = 4;
    end
    l2_ready_percent = 20;
    l2_credit_delay = 60;
    l2_jitter = 120;
    for (int k = 0; k < SMS; k++)
      for (int i = 0; i < 100; i++) begin
        logic [33:0] addr;
        addr = STARVE_BASE + 34'h10000 + 34'(test_draw(2048));
        push(k, format_of(addr), addr);
      end
    wait_drained("L2 back-pressure and a slow credit loop", 20000);
    $display("starve: l2_req_valid waited %0d cycles for l2_req_ready", u_l2.ready_low_cycles);
    if (u_l2.ready_low_cycles < 200)
      report_error(cycle, "starve: too little L2 back-pressure to judge");
    grant_order();
    request_order();
    return_order();
    check_counters();
  endtask

  // L2 REQUEST ORDER
  // Every SM sends misses of new blocks to one bank, in consecutive sets so that no miss
  // waits for a way, while the L2 takes one request in every 100 cycles. Of a bank's misses
  // that are ready to send, the one allocated first sends first, so a miss has at most the
  // 15 misses already in its bank's table before it, and its request leaves by the 16th
  // cycle of l2_req_ready after its acceptance. The misses are accepted in the order in
  // which they reach the bank, and their requests must leave in that order.
  localparam int REQUEST_PERIOD = 100;
  localparam int REQUEST_TRAFFIC = 6000;
  localparam int REQUEST_PIPELINE = 40;      // acceptance to the miss table and the port

  task automatic request_order();
    int bank;
    int per_sm;
    longint accept_of [block_key_t];
    longint longest;
    block_key_t longest_key;
    int sent;
    int late;
    int passed;
    longint last_accept;

    bank = int'(seed % BANKS);
    per_sm = 40;
    l2_ready_period = REQUEST_PERIOD;
    l2_jitter = 0;
    l2_credit_delay = 0;
    repeat (4) @(posedge clk);
    u_scoreboard.logging = 1;
    u_scoreboard.fetch_log.delete();
    u_scoreboard.return_log.delete();

    for (int n = 0; n < per_sm * SMS; n++) begin
      logic [33:0] addr;
      addr = REQUEST_BASE + 34'(n * BANKS + bank);
      push(n % SMS, format_of(addr), addr);
    end
    repeat (REQUEST_TRAFFIC) @(posedge clk);
    if (stream_total() == 0)
      report_error(cycle, "request order: the SMs ran out of misses before the traffic ended");
    for (int k = 0; k < SMS; k++)
      l1_stream[k].delete();
    l2_ready_period = 0;
    l2_ready_percent = 100;
    wait_drained("request order", 20000);

    foreach (u_scoreboard.return_log[i])
      if (!accept_of.exists(u_scoreboard.return_log[i].key))
        accept_of[u_scoreboard.return_log[i].key] = u_scoreboard.return_log[i].accept;
    longest = -1;
    sent = 0;
    late = 0;
    passed = 0;
    last_accept = -1;
    foreach (u_scoreboard.fetch_log[i]) begin
      block_key_t key;
      longint wait_cycles;
      key = u_scoreboard.fetch_log[i].key;
      if (!accept_of.exists(key)) begin
        report_error(u_scoreboard.fetch_log[i].issue, $sformatf("request order: L2 request for %s, which no return answered", key_text(key)));
        continue;
      end
      sent++;
      wait_cycles = u_scoreboard.fetch_log[i].issue - accept_of[key];
      if (wait_cycles > longest) begin
        longest = wait_cycles;
        longest_key = key;
      end
      if (accept_of[key] < last_accept)
        passed++;
      if (accept_of[key] > last_accept)
        last_accept = accept_of[key];
      if (wait_cycles > 16 * REQUEST_PERIOD + REQUEST_PIPELINE) begin
        if (late < 4)
          report_error(u_scoreboard.fetch_log[i].issue,
                       $sformatf("l2_req_data: %s sent %0d cycles after its acceptance, beyond 16 cycles of l2_req_ready",
                                 key_text(key), wait_cycles));
        late++;
      end
    end
    $display("request order: bank %0d, %0d misses sent, the longest from acceptance to its L2 request %0d cycles (%s), %0d later than %0d cycles, %0d sent after a newer miss",
             bank, sent, longest, key_text(longest_key), late, 16 * REQUEST_PERIOD + REQUEST_PIPELINE, passed);
    if (sent < 40)
      report_error(cycle, $sformatf("request order: %0d misses, too few to judge", sent));
    if (passed != 0)
      report_error(cycle, $sformatf("request order: %0d misses sent after a newer miss of the same bank", passed));

    l2_ready_percent = 100;
    l2_credit_delay = 0;
    l2_jitter = 0;
  endtask

  // L2 RETURN ORDER
  // Every SM misses on new blocks of banks RETURN_X and RETURN_Y only, and the L2 holds
  // each request until the step answers the oldest it holds of the bank named. It answers
  // Y, then X two cycles later, then Y, X and X again in three consecutive cycles while
  // both banks are still busy, and from then on one request at each l2_rsp_credit, Y and
  // X in turn, for RETURN_TRAFFIC cycles. Each bank's new return then lands beside older
  // ones of its bank in the return buffer, and must leave after them. So every block
  // answered must reach its SM within RETURN_LIMIT cycles of its arrival at the port, the
  // L2's round trip.
  localparam logic [33:0] RETURN_BASE = 34'h1_1000_0000;
  localparam int RETURN_X = 5;
  localparam int RETURN_Y = 2;
  localparam int RETURN_BLOCKS = 200;
  localparam int RETURN_LIMIT = 150;
  localparam int RETURN_TRAFFIC = 1000;
  localparam int RETURN_FLIGHT = 1;

  function automatic int oldest_held(int bank);
    foreach (u_l2.held[i])
      if (u_l2.held[i].tag[6:4] == 3'(bank) && l2_hold.exists(u_l2.held[i].key))
        return i;
    return -1;
  endfunction

  function automatic int held_of(int bank);
    int total;
    total = 0;
    foreach (u_l2.held[i])
      if (u_l2.held[i].tag[6:4] == 3'(bank))
        total++;
    return total;
  endfunction

  function automatic void answer_oldest(int bank, ref block_key_t answered [logic [6:0]]);
    int i;
    i = oldest_held(bank);
    if (i < 0)
      return;
    answered[u_l2.held[i].tag] = u_l2.held[i].key;
    l2_hold.delete(u_l2.held[i].key);
  endfunction

  task automatic return_order();
    block_key_t all_blocks [$];
    block_key_t key;
    block_key_t answered [logic [6:0]];
    longint landed [block_key_t];
    longint delivered [block_key_t];
    int order [5];
    int waited;
    int turn;
    int late;
    longint longest;
    block_key_t longest_key;

    l2_flight = RETURN_FLIGHT;
    repeat (4) @(posedge clk);
    u_scoreboard.logging = 1;
    u_scoreboard.return_log.delete();
    u_scoreboard.fetch_log.delete();
    for (int n = 0; n < RETURN_BLOCKS; n++)
      for (int b = 0; b < 2; b++) begin
        key = key_of(FMT_BC1, RETURN_BASE + 34'(512 * (n / 64)) + 34'(index_of(n % 64, b ? RETURN_X : RETURN_Y)));
        l2_hold[key] = 1;
        all_blocks.push_back(key);
        push_key((n + b) % SMS, key);
      end
    waited = 0;
    while ((held_of(RETURN_X) < 8 || held_of(RETURN_Y) < 8) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (held_of(RETURN_X) < 8 || held_of(RETURN_Y) < 8)
      report_error(cycle, $sformatf("return order: the L2 holds %0d requests of bank %0d and %0d of bank %0d after 1000 cycles, expected 8 of each",
                                    held_of(RETURN_X), RETURN_X, held_of(RETURN_Y), RETURN_Y));

    // Y, X, then Y, X and X in consecutive cycles, then one answer at each credit
    order = '{RETURN_Y, RETURN_X, RETURN_Y, RETURN_X, RETURN_X};
    turn = 0;
    for (int i = 0; i < 5 + RETURN_TRAFFIC; i++) begin
      if (i < 5) begin
        answer_oldest(order[i], answered);
        if (i == 0)
          @(posedge clk);
      end else if (l2_rsp_credit) begin
        answer_oldest(turn ? RETURN_X : RETURN_Y, answered);
        turn = 1 - turn;
      end
      @(posedge clk);
      if (l2_rsp_valid && answered.exists(l2_rsp_tag) && !landed.exists(answered[l2_rsp_tag]))
        landed[answered[l2_rsp_tag]] = cycle;
    end

    for (int k = 0; k < SMS; k++)
      l1_stream[k].delete();
    foreach (all_blocks[i])
      l2_hold.delete(all_blocks[i]);
    wait_drained("return order", 20000);
    l2_flight = 16;

    foreach (u_scoreboard.return_log[r])
      if (!u_scoreboard.return_log[r].hit && landed.exists(u_scoreboard.return_log[r].key))
        delivered[u_scoreboard.return_log[r].key] = u_scoreboard.return_log[r].first_beat;
    longest = -1;
    late = 0;
    foreach (landed[k]) begin
      if (!delivered.exists(k)) begin
        report_error(cycle, $sformatf("return order: %s reached the port and never its SM", key_text(k)));
        continue;
      end
      if (delivered[k] - landed[k] > longest) begin
        longest = delivered[k] - landed[k];
        longest_key = k;
      end
      if (delivered[k] - landed[k] > RETURN_LIMIT)
        late++;
    end
    $display("return order: banks %0d and %0d, %0d blocks answered, the longest from the port to its SM %0d cycles (%s), %0d over %0d cycles",
             RETURN_X, RETURN_Y, landed.size(), longest, key_text(longest_key), late, RETURN_LIMIT);
    if (landed.size() < 100)
      report_error(cycle, $sformatf("return order: %0d blocks answered, too few to judge", landed.size()));
    if (late != 0)
      report_error(cycle, $sformatf("return order: %0d blocks reached their SM more than %0d cycles after their return, %s after %0d",
                                    late, RETURN_LIMIT, key_text(longest_key), longest));
  endtask

  // L2 GRANT ORDER
  // The L2 holds l2_req_ready low while bank 0 alone sends four misses, which fill
  // the port's four places, and then while every bank takes three more. Once ready,
  // bank 0's four leave first and the banks must then take turns from bank 1 on.
  task automatic grant_order();
    int remaining [BANKS];
    int last_bank;
    int wrong;
    string order;

    l2_ready_percent = 0;
    l2_credit_delay = 0;
    l2_jitter = 0;
    repeat (4) @(posedge clk);
    u_scoreboard.logging = 1;
    u_scoreboard.fetch_log.delete();

    for (int i = 0; i < 4; i++)
      push(i, FMT_BC1, GRANT_BASE + 34'(8 * i));
    wait_accepted("grant order, bank 0 alone", 400);
    repeat (60) @(posedge clk);

    for (int n = 0; n < 3; n++)
      for (int b = 0; b < BANKS; b++)
        push((b + 3 * n) % SMS, FMT_BC1, GRANT_BASE + 34'h1000 + 34'(8 * (8 * n + b) + b));
    wait_accepted("grant order, every bank", 400);
    repeat (80) @(posedge clk);

    l2_ready_percent = 100;
    wait_drained("grant order", 4000);

    order = "";
    foreach (u_scoreboard.fetch_log[i])
      order = {order, $sformatf("%0d", u_scoreboard.fetch_log[i].key[2:0])};
    $display("grant order: banks %s at l2_req", order);
    if (u_scoreboard.fetch_log.size() != 28) begin
      report_error(cycle, $sformatf("grant order: %0d L2 requests, expected 28", u_scoreboard.fetch_log.size()));
      return;
    end

    for (int i = 0; i < 4; i++)
      if (u_scoreboard.fetch_log[i].key[33:0] >= GRANT_BASE + 34'h1000)
        report_error(u_scoreboard.fetch_log[i].issue,
                     $sformatf("l2_req_data: %s sent before bank 0's four earlier misses", key_text(u_scoreboard.fetch_log[i].key)));

    for (int b = 0; b < BANKS; b++)
      remaining[b] = 3;
    last_bank = 0;
    wrong = 0;
    for (int i = 4; i < 28; i++) begin
      int expected;
      int observed;
      expected = -1;
      for (int step = 1; step <= BANKS && expected < 0; step++)
        if (remaining[(last_bank + step) % BANKS] > 0)
          expected = (last_bank + step) % BANKS;
      observed = int'(u_scoreboard.fetch_log[i].key[2:0]);
      if (observed != expected && wrong < 4) begin
        report_error(u_scoreboard.fetch_log[i].issue,
                     $sformatf("l2_req_data: request %0d of the burst from bank %0d after bank %0d, expected bank %0d",
                               i + 1, observed, last_bank, expected));
        wrong++;
      end
      if (remaining[observed] > 0)
        remaining[observed]--;
      last_bank = observed;
    end

    l2_ready_percent = 100;
    l2_credit_delay = 0;
    l2_jitter = 0;
  endtask

  // REPLACEMENT
  // The bench keeps every set's ways and pseudo-LRU bits as the Replacement
  // rule gives them, and follows each accepted lookup and each L2 return of
  // the sets that it models. Tests keep lookups of one set two slots apart.
  localparam logic [24:0] REPLACE_TAG = 25'h0D2_A000;
  localparam int POOL_BLOCKS = 8;

  bit model_on;
  bit model_active [512];
  block_key_t model_key [512][4];
  logic [3:0] model_valid [512];
  logic [3:0] model_pinned [512];
  logic [2:0] model_bits [512];            // {p2, p1, p0}
  int model_expected [block_key_t];        // fetches that the rule calls for
  int model_fetched [block_key_t];
  block_key_t model_tag_key [128];
  int model_lookups;
  int model_misses;
  int model_pinned_choices;
  int model_dropped;

  function automatic int model_victim(int index);
    logic [3:0] free;
    logic [2:0] p;
    bit left_free;
    bit right_free;
    free = ~model_pinned[index];
    p = model_bits[index];
    left_free = free[0] || free[1];
    right_free = free[2] || free[3];
    if (!left_free && !right_free)
      return -1;
    if (right_free && (p[0] || !left_free))
      return free[3] && (p[2] || !free[2]) ? 3 : 2;
    return free[1] && (p[1] || !free[0]) ? 1 : 0;
  endfunction

  function automatic void model_touch(int index, int way);
    model_bits[index][0] = ~way[1];
    if (way[1])
      model_bits[index][2] = ~way[0];
    else
      model_bits[index][1] = ~way[0];
  endfunction

  function automatic void model_lookup(longint at, int sm, logic [47:0] data);
    block_key_t key;
    int index;
    int victim;
    key = key_of(data[36:34], data[33:0]);
    index = int'(data[8:0]);
    if (!model_active[index] || !format_legal(data[36:34]))
      return;
    model_lookups++;
    for (int w = 0; w < 4; w++)
      if (model_valid[index][w] && model_key[index][w] == key) begin
        model_touch(index, w);
        u_scoreboard.trace(key[33:0], $sformatf("rule: hit on way %0d leaves %s", w, model_text(index)));
        return;
      end
    for (int w = 0; w < 4; w++)
      if (model_pinned[index][w] && !model_valid[index][w] && model_key[index][w] == key)
        return;
    victim = model_victim(index);
    if (victim < 0) begin
      report_error(at, $sformatf("replacement: sm%0d missed on %s with every way of its set pinned, which the test never arranges",
                                 sm, key_text(key)));
      model_active[index] = 0;
      return;
    end
    if (model_pinned[index] != '0)
      model_pinned_choices++;
    model_misses++;
    u_scoreboard.trace(key[33:0], $sformatf("rule: %s takes way %0d of %s", key_text(key), victim, model_text(index)));
    model_key[index][victim] = key;
    model_valid[index][victim] = 1'b0;
    model_pinned[index][victim] = 1'b1;
    if (!model_expected.exists(key))
      model_expected[key] = 0;
    model_expected[key]++;
  endfunction

  function automatic void model_fill(block_key_t key);
    int index;
    index = int'(key[8:0]);
    if (!model_active[index])
      return;
    for (int w = 0; w < 4; w++)
      if (model_pinned[index][w] && !model_valid[index][w] && model_key[index][w] == key) begin
        model_valid[index][w] = 1'b1;
        model_touch(index, w);
        u_scoreboard.trace(key[33:0], $sformatf("rule: tag write of %s leaves %s", key_text(key), model_text(index)));
        return;
      end
  endfunction

  // Pins end once every fill return of the set has gone, which the callers
  // make sure of by draining first.
  function automatic void model_unpin();
    for (int i = 0; i < 512; i++)
      model_pinned[i] = '0;
  endfunction

  function automatic string model_text(int index);
    string text;
    text = $sformatf("p0 %0d p1 %0d p2 %0d,", model_bits[index][0], model_bits[index][1], model_bits[index][2]);
    for (int w = 0; w < 4; w++)
      text = {text, $sformatf(" way %0d %s%s", w, model_valid[index][w] ? "" : "(no line) ", key_text(model_key[index][w]))};
    return text;
  endfunction

  always @(posedge clk) begin
    if (rst_n && model_on) begin
      for (int k = 0; k < SMS; k++)
        if (dut_req_valid[k] === 1'b1 && sm_req_ready[k] === 1'b1)
          model_lookup(cycle, k, dut_req_data[k]);
      if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
        block_key_t key;
        key = key_of(l2_req_data[36:34], l2_req_data[33:0]);
        model_tag_key[l2_req_data[43:37]] = key;
        if (!model_fetched.exists(key))
          model_fetched[key] = 0;
        model_fetched[key]++;
      end
      if (l2_rsp_valid === 1'b1)
        model_fill(model_tag_key[l2_rsp_tag]);
    end
  end

  // A block that the rule keeps must hit with no fetch, and a victim that is
  // read again must be fetched again.
  task automatic check_model(string what);
    foreach (model_expected[key]) begin
      int index;
      int fetched;
      index = int'(key[8:0]);
      fetched = model_fetched.exists(key) ? model_fetched[key] : 0;
      if (model_active[index] && fetched != model_expected[key]) begin
        report_error(cycle, $sformatf("replacement, %s: %s (bank %0d set %0d) fetched %0d times, expected %0d; the rule leaves %s",
                                      what, key_text(key), key[2:0], key[8:3], fetched, model_expected[key], model_text(index)));
        model_active[index] = 0;
        model_dropped++;
      end
    end
    foreach (model_fetched[key]) begin
      int index;
      index = int'(key[8:0]);
      if (model_active[index] && !model_expected.exists(key)) begin
        report_error(cycle, $sformatf("replacement, %s: %s (bank %0d set %0d) fetched, though the rule keeps it or never asked for it; %s",
                                      what, key_text(key), key[2:0], key[8:3], model_text(index)));
        model_active[index] = 0;
        model_dropped++;
      end
    end
  endtask

  function automatic block_key_t pool_key(int index, int n);
    logic [63:0] mixed;
    logic [33:0] addr;
    mixed = mix64(64'(index * POOL_BLOCKS + n) ^ 64'h5EED_0000);
    addr = {REPLACE_TAG ^ {mixed[24:3], 3'(n)}, 9'(index)};
    return key_of(3'(1 + (index + n) % 5), addr);
  endfunction

  function automatic int index_of(int set, int bank);
    return set * 8 + bank;
  endfunction

  function automatic int resident_way(int index, block_key_t key);
    for (int w = 0; w < 4; w++)
      if (model_valid[index][w] && model_key[index][w] == key)
        return w;
    return -1;
  endfunction

  function automatic block_key_t absent_block(int index, int skip);
    int found;
    found = 0;
    for (int n = 0; n < POOL_BLOCKS; n++) begin
      block_key_t key;
      bit present;
      key = pool_key(index, n);
      present = 0;
      for (int w = 0; w < 4; w++)
        if (model_key[index][w] == key && (model_valid[index][w] || model_pinned[index][w]))
          present = 1;
      if (!present) begin
        if (found == skip)
          return key;
        found++;
      end
    end
    return pool_key(index, 0);
  endfunction

  function automatic void push_key(int sm, block_key_t key);
    push(sm, key[36:34], key[33:0]);
  endfunction

  // One lookup in every modelled set, each drained before the next step.
  // Kind 0 to 3 reads pool block 0 to 3, kind 4 a random mix with illegal formats.
  task automatic drained_step(string what, int kind, int step);
    for (int set = 0; set < 64; set++)
      for (int bank = 0; bank < BANKS; bank++) begin
        int index;
        int sm;
        block_key_t key;
        index = index_of(set, bank);
        if (!model_active[index])
          continue;
        sm = (set + bank + step) % SMS;
        if (kind < 4) begin
          key = pool_key(index, kind);
        end else begin
          key = pool_key(index, int'(test_draw(POOL_BLOCKS)));
          if (test_draw(8) == 0)
            key[36:34] = test_draw(3) == 0 ? 3'd0 : test_draw(2) == 0 ? 3'd6 : 3'd7;
        end
        push_key(sm, key);
      end
    wait_drained(what, 20000);
    model_unpin();
    check_model(what);
  endtask

  function automatic bit sms_idle(logic [7:0] group);
    for (int k = 0; k < SMS; k++)
      if (group[k] && (!l1_idle[k] || l1_stream[k].size() != 0))
        return 0;
    return 1;
  endfunction

  task automatic wait_sms(logic [7:0] group, string what, int limit);
    int waited;
    waited = 0;
    repeat (4) @(posedge clk);
    while (!sms_idle(group)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error(cycle, $sformatf("%s: SMs %08b not idle after %0d cycles", what, group, limit));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Fills of one set that return close together may write their tags in
  // either order, which leaves the bits open. A hit in each half, two slots
  // apart or more, sets all three bits again.
  task automatic settle_bits(int indices [$]);
    for (int half = 0; half < 2; half++) begin
      foreach (indices[i])
        if (model_active[indices[i]])
          push_key((indices[i] + 3 * half) % SMS, model_key[indices[i]][2 * (half ^ indices[i][3]) + int'(test_draw(2))]);
      wait_sms('1, "hits that settle the bits", 1000);
    end
  endtask

  // Misses that pin ways at once: one to four new blocks per set from
  // different SMs, landing in consecutive or near slots of the bank, some
  // after a hit two slots or more ahead of them.
  task automatic burst_round(int round);
    int sets [2];
    int burst_sets [$];
    sets[0] = round;
    sets[1] = round + 32;
    for (int bank = 0; bank < BANKS; bank++)
      foreach (sets[j]) begin
        int index;
        index = index_of(sets[j], bank);
        if (model_active[index] && test_draw(2) == 0)
          push_key((bank + j) % SMS, model_key[index][test_draw(4)]);
      end
    wait_sms('1, "burst lead hits", 400);

    for (int bank = 0; bank < BANKS; bank++)
      foreach (sets[j]) begin
        int index;
        int count;
        index = index_of(sets[j], bank);
        if (!model_active[index])
          continue;
        count = round < 2 ? 4 : 1 + int'(test_draw(4));
        for (int n = 0; n < count; n++)
          push_key((bank + 4 * j + n) % SMS, absent_block(index, n));
      end
    wait_drained($sformatf("burst round %0d", round), 4000);
    model_unpin();
    check_model($sformatf("burst round %0d", round));
    burst_sets.delete();
    for (int bank = 0; bank < BANKS; bank++)
      foreach (sets[j])
        burst_sets.push_back(index_of(sets[j], bank));
    settle_bits(burst_sets);
  endtask

  task automatic check_held(int round, int target_sm [$], block_key_t target_key [$], string when);
    foreach (target_key[i]) begin
      bit waiting;
      waiting = 0;
      foreach (u_scoreboard.outstanding[target_sm[i]][r])
        if (key_of(u_scoreboard.outstanding[target_sm[i]][r].fmt, u_scoreboard.outstanding[target_sm[i]][r].addr) == target_key[i])
          waiting = 1;
      if (!waiting)
        report_error(cycle, $sformatf("held round %0d: the fill return of %s to sm%0d was no longer waiting %s",
                                      round, key_text(target_key[i]), target_sm[i], when));
    end
  endtask

  // Fill returns that wait for credits pin their ways. Each held SM leaves
  // two fill returns waiting in every bank, in two sets. Other SMs then hit
  // the ways that make the waiting line the rule's next victim, and miss once
  // in each of those sets.
  task automatic held_round(int round);
    logic [7:0] held;
    logic [7:0] others;
    int target_index [$];
    block_key_t target_key [$];
    int target_returns [$];
    int attacker [$];
    int target_sm [$];

    held = round == 0 ? 8'hF0 : 8'h0F;
    others = ~held;

    for (int k = 0; k < SMS; k++) begin
      if (!held[k])
        continue;
      l1_config[k].hold_credits = 1;
      for (int bank = 0; bank < BANKS; bank++)
        for (int j = 0; j < 2; j++) begin
          int index;
          index = index_of((k % 4) * 16 + round * 8 + (bank % 4) + 4 * j, bank);
          target_index.push_back(index);
          target_key.push_back(absent_block(index, 0));
          target_returns.push_back(u_scoreboard.deliveries.exists(target_key[$]) ? u_scoreboard.deliveries[target_key[$]].size() : 0);
          attacker.push_back((k + 1 + 2 * j) % 4 + (round == 0 ? 0 : 4));
          target_sm.push_back(k);
          push_key(k, target_key[$]);
        end
      // Hits in other sets, three for every bank, take every open slot and so
      // use up the return credits. Those left over go after the release.
      for (int i = 0; i < 3 * BANKS; i++) begin
        int index;
        index = index_of((k % 4) * 16 + (1 - round) * 8 + i % 8, (k + 3 * i) % BANKS);
        push_key(k, model_key[index][i % 4]);
      end
    end

    // wait for the L2 returns of the held misses
    begin
      int waited;
      bit all_back;
      waited = 0;
      all_back = 0;
      while (!all_back && waited < 3000) begin
        @(posedge clk);
        waited++;
        all_back = 1;
        foreach (target_key[i])
          if (!u_scoreboard.deliveries.exists(target_key[i]) || u_scoreboard.deliveries[target_key[i]].size() == target_returns[i])
            all_back = 0;
      end
      if (!all_back)
        report_error(cycle, $sformatf("held round %0d: L2 returns of the held misses missing after %0d cycles", round, waited));
    end
    repeat (40) @(posedge clk);
    check_held(round, target_sm, target_key, "before the hits");

    // two hits that point the rule at the waiting line
    for (int step = 0; step < 2; step++) begin
      foreach (target_index[i]) begin
        int way;
        way = resident_way(target_index[i], target_key[i]);
        if (way < 0) begin
          report_error(cycle, $sformatf("held round %0d: %s has no line after its L2 return; %s", round,
                                        key_text(target_key[i]), model_text(target_index[i])));
          continue;
        end
        push_key(attacker[i], model_key[target_index[i]][step == 0 ? way ^ 1 : way ^ 2]);
      end
      wait_sms(others, $sformatf("held round %0d hits", round), 1000);
    end

    foreach (target_index[i])
      push_key(attacker[i], absent_block(target_index[i], 0));
    wait_sms(others, $sformatf("held round %0d misses", round), 3000);
    check_held(round, target_sm, target_key, "after the misses");

    for (int k = 0; k < SMS; k++)
      l1_config[k].hold_credits = 0;
    wait_drained($sformatf("held round %0d", round), 6000);
    model_unpin();
    check_model($sformatf("held round %0d", round));
  endtask

  // A victim's old block misses from the next slot of its bank on, though its line
  // is overwritten only by the fill. Four sets in each bank take a miss, and the
  // block that it evicts is read again before the new block's L2 return.
  task automatic evict_round();
    int chosen [$];
    block_key_t old_key [$];
    block_key_t new_key [$];
    int reader [$];
    longint reread_from;

    u_scoreboard.logging = 1;
    u_scoreboard.return_log.delete();
    for (int bank = 0; bank < BANKS; bank++)
      for (int j = 0; j < 4; j++) begin
        int index;
        int victim;
        index = index_of(16 * j + 5, bank);
        victim = model_victim(index);
        if (!model_active[index] || victim < 0 || !model_valid[index][victim])
          continue;
        chosen.push_back(index);
        old_key.push_back(model_key[index][victim]);
        new_key.push_back(absent_block(index, 0));
        reader.push_back((bank + j + 3) % SMS);
        push_key((bank + j) % SMS, new_key[$]);
      end
    if (chosen.size() < 16)
      report_error(cycle, $sformatf("evict: only %0d of 32 sets hold a line in their victim way", chosen.size()));

    wait_accepted("evicting misses", 400);
    repeat (8) @(posedge clk);
    reread_from = cycle;
    foreach (chosen[i])
      push_key(reader[i], old_key[i]);
    wait_drained("victims read again before their fills", 4000);

    foreach (chosen[i]) begin
      longint fill_at;
      int reads;
      fill_at = -1;
      if (u_scoreboard.deliveries.exists(new_key[i]))
        fill_at = u_scoreboard.deliveries[new_key[i]][$].delivered;
      reads = 0;
      foreach (u_scoreboard.return_log[r]) begin
        if (u_scoreboard.return_log[r].key != old_key[i] || u_scoreboard.return_log[r].accept < reread_from)
          continue;
        reads++;
        if (fill_at < 0 || u_scoreboard.return_log[r].accept >= fill_at)
          report_error(cycle, $sformatf("evict: %s was read again in cycle %0d, not before the L2 return of %s",
                                        key_text(old_key[i]), u_scoreboard.return_log[r].accept, key_text(new_key[i])));
        else if (u_scoreboard.return_log[r].hit)
          report_error(u_scoreboard.return_log[r].accept,
                       $sformatf("sm%0d_rsp: hit in cycle 11 on %s, whose way %s took as its victim; expected a miss",
                                 u_scoreboard.return_log[r].sm, key_text(old_key[i]), key_text(new_key[i])));
      end
      if (reads != 1)
        report_error(cycle, $sformatf("evict: %0d returns of %s after it was read again, expected 1", reads, key_text(old_key[i])));
    end
    $display("evict: %0d victims read again before their fills", chosen.size());
    model_unpin();
    check_model("victims read again before their fills");
    settle_bits(chosen);
  endtask

  // A miss that waited with every way pinned evicts the block of the way it
  // takes, so that block misses from then on, though its line keeps the old
  // texels until the new fill. In every bank, four misses pin the ways of one
  // set and a fifth waits. The first fill return to leave frees its way, which
  // the waiting miss takes. The three other blocks must then hit and the freed
  // one must miss, all before the waiting block's L2 return.
  task automatic evict_waiting_round();
    block_key_t filled [BANKS][4];
    block_key_t waiting [BANKS];
    int freed [BANKS];
    int waited;
    bit all_returned;
    longint reread_from;

    u_scoreboard.logging = 1;
    u_scoreboard.return_log.delete();
    u_scoreboard.fetch_log.delete();

    // four misses pin every way of the set
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int n = 0; n < 4; n++) begin
        filled[bank][n] = key_of(FMT_BC1, WAITING_BASE + 34'(512 * n) + 34'(index_of(40, bank)));
        push_key((bank + n) % SMS, filled[bank][n]);
      end
      waiting[bank] = key_of(FMT_BC1, WAITING_BASE + 34'(512 * 4) + 34'(index_of(40, bank)));
    end
    wait_accepted("misses that pin a set", 400);

    // a fifth miss in each set waits for a way
    for (int bank = 0; bank < BANKS; bank++)
      push_key((bank + 4) % SMS, waiting[bank]);
    wait_accepted("misses that wait for a way", 400);

    waited = 0;
    all_returned = 0;
    while (!all_returned && waited < 2000) begin
      @(posedge clk);
      waited++;
      all_returned = 1;
      for (int bank = 0; bank < BANKS; bank++)
        for (int n = 0; n < 4; n++)
          if (returns_of(filled[bank][n], 0) == 0)
            all_returned = 0;
    end
    if (!all_returned) begin
      report_error(cycle, "evict waiting: fill returns of the pinning misses missing after 2000 cycles");
      wait_drained("evict waiting", 4000);
      return;
    end

    // the first fill return of each set frees the way that the waiting miss takes
    for (int bank = 0; bank < BANKS; bank++) begin
      longint first;
      freed[bank] = -1;
      first = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (u_scoreboard.return_log[r])
        for (int n = 0; n < 4; n++)
          if (u_scoreboard.return_log[r].key == filled[bank][n] && !u_scoreboard.return_log[r].hit
              && u_scoreboard.return_log[r].first_beat < first) begin
            first = u_scoreboard.return_log[r].first_beat;
            freed[bank] = n;
          end
    end

    reread_from = cycle;
    for (int bank = 0; bank < BANKS; bank++)
      for (int n = 0; n < 4; n++)
        if (n != freed[bank])
          push_key((bank + n + 5) % SMS, filled[bank][n]);
    wait_accepted("blocks kept beside the waiting miss", 400);
    for (int bank = 0; bank < BANKS; bank++)
      push_key((bank + 7) % SMS, filled[bank][freed[bank]]);
    wait_drained("blocks read again beside the waiting miss", 4000);

    for (int bank = 0; bank < BANKS; bank++) begin
      longint waiting_return;
      waiting_return = -1;
      if (u_scoreboard.deliveries.exists(waiting[bank]))
        waiting_return = u_scoreboard.deliveries[waiting[bank]][$].delivered;
      if (u_scoreboard.fetch_count(waiting[bank]) != 1)
        report_error(cycle, $sformatf("evict waiting: %s fetched %0d times, expected 1",
                                      key_text(waiting[bank]), u_scoreboard.fetch_count(waiting[bank])));
      for (int n = 0; n < 4; n++) begin
        int reads;
        reads = 0;
        foreach (u_scoreboard.return_log[r]) begin
          if (u_scoreboard.return_log[r].key != filled[bank][n] || u_scoreboard.return_log[r].accept < reread_from)
            continue;
          reads++;
          if (waiting_return < 0 || u_scoreboard.return_log[r].accept >= waiting_return)
            report_error(cycle, $sformatf("evict waiting: %s was read again in cycle %0d, not before the L2 return of %s",
                                          key_text(filled[bank][n]), u_scoreboard.return_log[r].accept, key_text(waiting[bank])));
          else if (n == freed[bank] && u_scoreboard.return_log[r].hit)
            report_error(u_scoreboard.return_log[r].accept,
                         $sformatf("sm%0d_rsp: hit in cycle 11 on %s, whose way %s took after waiting with every way pinned; expected a miss",
                                   u_scoreboard.return_log[r].sm, key_text(filled[bank][n]), key_text(waiting[bank])));
          else if (n != freed[bank] && !u_scoreboard.return_log[r].hit)
            report_error(u_scoreboard.return_log[r].accept,
                         $sformatf("sm%0d_rsp: miss on %s, which stays in its way while %s takes another; expected a hit",
                                   u_scoreboard.return_log[r].sm, key_text(filled[bank][n]), key_text(waiting[bank])));
        end
        if (reads != 1)
          report_error(cycle, $sformatf("evict waiting: %0d returns of %s after it was read again, expected 1",
                                        reads, key_text(filled[bank][n])));
      end
      if (u_scoreboard.fetch_count(filled[bank][freed[bank]]) != 2)
        report_error(cycle, $sformatf("evict waiting: %s fetched %0d times, expected 2 (once more after its way was taken)",
                                      key_text(filled[bank][freed[bank]]), u_scoreboard.fetch_count(filled[bank][freed[bank]])));
    end
    $display("evict waiting: %0d sets, each with a miss that waited for a way, read again before its fill", BANKS);
  endtask

  task automatic run_replacement();
    int active;
    int empty_sets [$];

    for (int i = 0; i < 512; i++) begin
      model_active[i] = 1;
      model_valid[i] = '0;
      model_pinned[i] = '0;
      model_bits[i] = '0;
      for (int w = 0; w < 4; w++)
        model_key[i][w] = '0;
    end
    model_lookups = 0;
    model_misses = 0;
    model_pinned_choices = 0;
    model_dropped = 0;
    model_on = 1;

    // four misses in consecutive slots of an empty set take ways 0 to 3
    for (int bank = 0; bank < BANKS; bank++)
      for (int n = 0; n < 4; n++)
        push_key((bank + n) % SMS, pool_key(index_of(63, bank), n));
    wait_drained("four misses into an empty set", 2000);
    model_unpin();
    check_model("four misses into an empty set");
    for (int bank = 0; bank < BANKS; bank++)
      empty_sets.push_back(index_of(63, bank));
    settle_bits(empty_sets);

    // four misses into every set, one at a time
    for (int n = 0; n < 4; n++)
      drained_step($sformatf("fill with block %0d", n), n, n);

    for (int step = 0; step < 4; step++)
      drained_step($sformatf("mixed lookups %0d", step), 4, step);

    for (int round = 0; round < 2; round++)
      held_round(round);
    for (int step = 4; step < 7; step++)
      drained_step($sformatf("mixed lookups %0d", step), 4, step);

    l2_jitter = 40;
    for (int round = 0; round < 8; round++)
      burst_round(round);
    l2_jitter = 0;
    for (int step = 7; step < 11; step++)
      drained_step($sformatf("mixed lookups %0d", step), 4, step);
    evict_round();

    active = 0;
    for (int i = 0; i < 512; i++)
      active += model_active[i];
    $display("replacement: %0d lookups followed, %0d misses, %0d victims chosen beside pinned ways, %0d of 512 sets still in step",
             model_lookups, model_misses, model_pinned_choices, active);
    if (model_pinned_choices < 100)
      report_error(cycle, $sformatf("replacement: only %0d victim choices beside pinned ways", model_pinned_choices));

    // the bench's rule has no case for a set with every way pinned
    model_on = 0;
    evict_waiting_round();
    waiting_order_rounds();
    waiting_order_spread();
    retry_beside_request();
    waiting_behind_held_fill();
    check_counters();
  endtask

  // WAITING ORDER
  // Misses of one set that wait with every way pinned take freed ways in the order of their
  // allocation, so each gets a way after at most the misses already waiting for that set.
  // All in bank ORDER_BANK, with the L2 holding every return until the test releases it:
  // four misses of set S pin its ways, a miss Z of set T and a waiting miss W1 of S follow.
  // Each round then releases Z, lets a new miss of S wait, and releases the oldest pinned
  // block of S; the freed way must go to the oldest waiting miss, whose L2 request is the
  // next one of set S. Its return is held in turn, a new Z is looked up, and so on.
  localparam logic [33:0] ORDER_BASE = 34'h0_E100_0000;
  localparam int ORDER_BANK = 3;
  localparam int ORDER_SET_S = 21;
  localparam int ORDER_SET_T = 22;
  localparam int ORDER_ROUNDS = 10;

  function automatic block_key_t order_block(int set, int n);
    return key_of(FMT_BC1, ORDER_BASE + 34'(512 * n) + 34'(index_of(set, ORDER_BANK)));
  endfunction

  function automatic longint first_fetch(block_key_t key);
    foreach (u_scoreboard.fetch_log[i])
      if (u_scoreboard.fetch_log[i].key == key)
        return u_scoreboard.fetch_log[i].issue;
    return -1;
  endfunction

  // A miss whose L2 return is held, accepted in a slot of its own.
  task automatic order_miss(int sm, block_key_t key, string what);
    l2_hold[key] = 1;
    push_key(sm, key);
    wait_accepted(what, 400);
    repeat (24) @(posedge clk);
  endtask

  task automatic order_release(block_key_t key, string what);
    int waited;
    l2_hold.delete(key);
    waited = 0;
    while (returns_of(key, 0) == 0 && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (returns_of(key, 0) == 0)
      report_error(cycle, $sformatf("waiting order: no fill return of %s within 600 cycles of its L2 return (%s)",
                                    key_text(key), what));
  endtask

  task automatic waiting_order_rounds();
    block_key_t pinned [$];                // blocks of S holding a way, oldest first
    block_key_t waiters [$];               // misses of S waiting for a way, in order of acceptance
    longint waiting_since [$];
    int passed [$];
    block_key_t z;
    int next_s;
    int next_t;
    int sm;
    int most_passed;
    int served_in_order;
    block_key_t all_blocks [$];

    u_scoreboard.logging = 1;
    u_scoreboard.return_log.delete();
    u_scoreboard.fetch_log.delete();
    sm = 0;

    // 1. four misses of S, their returns held, pin every way of S
    for (int n = 0; n < 4; n++) begin
      pinned.push_back(order_block(ORDER_SET_S, n));
      all_blocks.push_back(pinned[$]);
      sm = (sm + 1) % SMS;
      order_miss(sm, pinned[$], "misses that pin set S");
    end
    foreach (pinned[i])
      if (first_fetch(pinned[i]) < 0)
        report_error(cycle, $sformatf("waiting order: no L2 request for %s, a miss into a set with a free way", key_text(pinned[i])));
    next_s = 4;
    next_t = 0;

    // 2. a miss Z of set T, its return held
    z = order_block(ORDER_SET_T, next_t++);
    all_blocks.push_back(z);
    sm = (sm + 1) % SMS;
    order_miss(sm, z, "miss Z of set T");

    // 3. a miss W1 of S waits
    waiters.push_back(order_block(ORDER_SET_S, next_s++));
    all_blocks.push_back(waiters[$]);
    waiting_since.push_back(cycle);
    passed.push_back(0);
    sm = (sm + 1) % SMS;
    order_miss(sm, waiters[$], "miss W1 that waits for a way");

    most_passed = 0;
    served_in_order = 0;
    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      longint released_at;
      int served;
      int waited;

      if (round > 0) begin
        z = order_block(ORDER_SET_T, next_t++);
        all_blocks.push_back(z);
        sm = (sm + 1) % SMS;
        order_miss(sm, z, "miss Z of set T");
      end
      // 4. Z returns, and its miss entry is freed with its fill return
      order_release(z, "Z of set T");
      repeat (8) @(posedge clk);

      // 5. a new miss of S waits
      waiters.push_back(order_block(ORDER_SET_S, next_s++));
      all_blocks.push_back(waiters[$]);
      waiting_since.push_back(cycle);
      passed.push_back(0);
      sm = (sm + 1) % SMS;
      order_miss(sm, waiters[$], "new miss of S that waits for a way");
      foreach (waiters[i])
        if (first_fetch(waiters[i]) >= 0)
          report_error(cycle, $sformatf("waiting order round %0d: L2 request for %s while every way of its set is pinned",
                                        round, key_text(waiters[i])));

      // 6. the oldest pinned block of S returns; its way goes to the oldest waiting miss
      released_at = cycle;
      order_release(pinned[0], "the oldest pinned block of S");
      void'(pinned.pop_front());
      served = -1;
      waited = 0;
      while (served < 0 && waited < 600) begin
        @(posedge clk);
        waited++;
        foreach (waiters[i])
          if (served < 0 && first_fetch(waiters[i]) >= 0)
            served = i;
      end
      if (served < 0) begin
        report_error(cycle, $sformatf("waiting order round %0d: no waiting miss of set S took the freed way within 600 cycles", round));
        break;
      end
      if (served != 0) begin
        passed[0]++;
        report_error(cycle, $sformatf("waiting order round %0d: the freed way of set S went to %s (waiting since cycle %0d); %s, waiting since cycle %0d, passed over %0d times",
                                      round, key_text(waiters[served]), waiting_since[served], key_text(waiters[0]),
                                      waiting_since[0], passed[0]));
      end else begin
        served_in_order++;
      end
      for (int i = 1; i < waiters.size(); i++)
        if (i < served)
          passed[i]++;
      foreach (passed[i])
        if (passed[i] > most_passed)
          most_passed = passed[i];
      $display("waiting order round %0d: %s takes the freed way %0d cycles after the release, %0d misses still waiting",
               round, key_text(waiters[served]), first_fetch(waiters[served]) - released_at, waiters.size() - 1);
      pinned.push_back(waiters[served]);
      waiters.delete(served);
      waiting_since.delete(served);
      passed.delete(served);
    end

    // release everything; every block is fetched once and returned
    l2_hold.delete();
    wait_drained("waiting order", 4000);
    foreach (all_blocks[i])
      if (u_scoreboard.fetch_count(all_blocks[i]) != 1 || returns_of(all_blocks[i], 0) != 1)
        report_error(cycle, $sformatf("waiting order: %s fetched %0d times and returned %0d times, expected once each",
                                      key_text(all_blocks[i]), u_scoreboard.fetch_count(all_blocks[i]), returns_of(all_blocks[i], 0)));
    $display("waiting order: %0d of %0d freed ways went to the oldest waiting miss; most times one miss was passed over: %0d",
             served_in_order, ORDER_ROUNDS, most_passed);
  endtask

  // WAITING ORDER ACROSS ENTRIES
  // The rule of the step above in every bank at once, over many pairs of miss entries.
  // Each round fills the table of every bank with held misses in consecutive slots,
  // misses of set S and of other sets, one set each, in a random order. The first four
  // misses of S to be accepted pin its ways and the later ones wait. The misses of other
  // sets are then released in a random order. While the table has room below the hold,
  // each release is followed by a new held miss of S, which waits too. Last, the ways of
  // S are released one at a time, and each must go to the oldest waiting miss of S, whose
  // L2 request is the next one of S in that bank.
  // The check uses only the order of acceptance at the SM ports and the L2 requests. The
  // mix of rounds is there for the pairs of entries that meet: the bank holds its
  // requests from the tenth entry in use on, so only a burst reaches entries 10 to 15.
  // Rounds come in threes. The first bursts 16 misses, 10 to 14 of them of S, for many
  // waiting entries. The second bursts 10, 5 or 6 of S, and follows every release with a
  // new miss of S, so that entries are allocated out of the order of their indices.
  // The third places its misses in chosen entries, for the pairs of entries in which the
  // younger miss is the next to be served after the older. A burst reaches the bank in
  // the order of the slot rotation (bank b meets SM b - s in slot s), so each miss is
  // given to the SM whose slot brings it in at its planned place. Entries 0 to 3 pin the
  // ways of S, up to four entries above them wait, and the others hold misses of other
  // sets. Over the rounds the waiting entries take every pair of entries 4 to 15 as
  // neighbours once, and are then drawn at random. The seven highest entries of other
  // sets are released, which leaves nine entries in use, and a second burst of four
  // misses takes the lowest free entries in its order of arrival. Its miss of S is placed
  // below the last waiting entry, in a pair not yet met; its misses of other sets are not
  // held. The tag of each L2 request names the entry, from which the step counts the
  // pairs of entries compared and the placed misses that took their planned entry.
  localparam logic [33:0] SPREAD_BASE = 34'h0_E200_0000;
  localparam int SPREAD_SET_S = 45;
  localparam int SPREAD_ROUNDS = 18;
  localparam int SPREAD_IN_USE = 10;

  bit spread_on;
  longint spread_accepted [block_key_t];
  int spread_entry [block_key_t];

  always @(posedge clk) begin
    if (rst_n && spread_on) begin
      for (int k = 0; k < SMS; k++)
        if (dut_req_valid[k] === 1'b1 && sm_req_ready[k] === 1'b1)
          spread_accepted[key_of(dut_req_data[k][36:34], dut_req_data[k][33:0])] = cycle;
      if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1)
        spread_entry[key_of(l2_req_data[36:34], l2_req_data[33:0])] = int'(l2_req_data[40:37]);
    end
  end

  function automatic block_key_t spread_block(int bank, int set, int serial);
    return key_of(FMT_BC1, SPREAD_BASE + 34'(512 * serial) + 34'(index_of(set, bank)));
  endfunction

  function automatic longint spread_accept_cycle(block_key_t key);
    return spread_accepted.exists(key) ? spread_accepted[key] : 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic bit spread_fetched(block_key_t key);
    return spread_entry.exists(key);
  endfunction

  function automatic string spread_text(block_key_t key);
    return $sformatf("%s (accepted in cycle %0d, entry %s)", key_text(key),
                     spread_accepted.exists(key) ? spread_accepted[key] : longint'(-1),
                     spread_entry.exists(key) ? $sformatf("%0d", spread_entry[key]) : "not yet known");
  endfunction

  // Offset of the rotation at the push, 0 for the hub as built (+spread_lead=N)
  int spread_lead_offset = 0;

  // A burst is pushed in the cycle after the announcements change, so that every SM
  // takes its first miss of the burst in the same slot of the rotation.
  task automatic spread_lead(output int lead);
    logic [2:0] announced;
    announced = sm_req_open[0][2:0];
    while (sm_req_open[0][2:0] == announced)
      @(posedge clk);
    @(negedge clk);
    lead = (spread_lead_offset + 8 - int'(sm_req_open[0][2:0])) % 8;
  endtask

  function automatic int spread_entry_of(block_key_t key);
    return spread_entry.exists(key) ? spread_entry[key] : -1;
  endfunction

  task automatic spread_miss(int sm, block_key_t key, ref block_key_t all_blocks [$]);
    l2_hold[key] = 1;
    push_key(sm, key);
    all_blocks.push_back(key);
  endtask

  task automatic waiting_order_spread();
    block_key_t older [BANKS][$];          // oldest waiting miss at each release
    block_key_t younger [BANKS][$];        // another miss waiting beside it
    block_key_t next_older [BANKS][$];     // oldest waiting miss at each release
    block_key_t next_younger [BANKS][$];   // the next one to be served
    bit compared [BANKS][16][16];          // [bank][older entry][younger entry]
    bit adjacent [16][16];                 // [older entry][next entry], any bank
    logic [15:0] chains [$];               // waiting entries of the placed bursts
    bit planned_pair [16][16];             // [last waiting entry][entry of the second burst]
    int planned [block_key_t];
    int placed;
    int placed_right;
    int serial;
    int releases;
    int in_order;
    int fewest_pairs;
    int most_pairs;
    int fewest_oriented;
    int rounds;

    rounds = SPREAD_ROUNDS;
    void'($value$plusargs("spread_rounds=%d", rounds));
    void'($value$plusargs("spread_lead=%d", spread_lead_offset));
    placed = 0;
    placed_right = 0;

    // Runs of up to four entries in steps of d, so that every pair of entries 4 to 15
    // is once an oldest waiting miss and the next.
    for (int step = 1; step < 12; step++)
      for (int first = 4; first < 4 + step; first++)
        for (int entry = first; entry + step < 16; entry += 3 * step) begin
          logic [15:0] run;
          run = '0;
          for (int k = 0; k < 4 && entry + k * step < 16; k++)
            run[entry + k * step] = 1'b1;
          chains.push_back(run);
        end
    u_scoreboard.logging = 1;
    spread_accepted.delete();
    spread_entry.delete();
    spread_on = 1;
    serial = 0;
    releases = 0;
    in_order = 0;

    for (int round = 0; round < rounds; round++) begin
      block_key_t all_blocks [$];
      block_key_t fillers [BANKS][$];
      int refills [BANKS];
      block_key_t misses [BANKS][$];       // every miss of S in the round
      block_key_t holders [BANKS][$];      // blocks of S holding a way, oldest first
      block_key_t waiters [BANKS][$];      // in order of acceptance
      int most_fillers;
      bit pending;
      int waited;
      int second_rank [BANKS];             // arrival of the second burst's miss of S, or -1
      int second_entry [BANKS];            // and its planned entry

      // The logs are emptied in every round, because the waits below search them in every cycle.
      u_scoreboard.return_log.delete();
      u_scoreboard.fetch_log.delete();

      // burst of held misses
      if (round % 3 == 2) begin
        logic [15:0] waits [BANKS];
        int lead;
        for (int bank = 0; bank < BANKS; bank++) begin
          int count;
          waits[bank] = '0;
          second_rank[bank] = -1;
          if (round / 3 * BANKS + bank < chains.size()) begin
            waits[bank] = chains[round / 3 * BANKS + bank];
            count = 0;
          end else begin
            count = 1 + int'(test_draw(3));
          end
          while (count > 0) begin
            int entry;
            entry = 4 + int'(test_draw(12));
            if (!waits[bank][entry]) begin
              waits[bank][entry] = 1'b1;
              count--;
            end
          end

          // The seven highest entries of other sets are freed, and the second burst takes
          // the lowest of them in its order of arrival. Its one miss of S arrives so that
          // it lands in an entry below the last waiting one that has not yet followed it.
          if (count == 0) begin
            int last;
            int freed [$];
            for (int entry = 15; entry >= 4 && freed.size() < 7; entry--)
              if (!waits[bank][entry])
                freed.push_front(entry);
            for (int entry = 4; entry < 16; entry++)
              if (waits[bank][entry])
                last = entry;
            for (int rank = 0; rank < 4 && second_rank[bank] < 0; rank++)
              if (freed[rank] < last && !planned_pair[last][freed[rank]]) begin
                planned_pair[last][freed[rank]] = 1;
                second_rank[bank] = rank;
                second_entry[bank] = freed[rank];
              end
            if (second_rank[bank] < 0) begin
              second_rank[bank] = int'(test_draw(4));
              second_entry[bank] = freed[second_rank[bank]];
            end
          end
        end
        spread_lead(lead);
        for (int i = 0; i < 16; i++)
          for (int bank = 0; bank < BANKS; bank++) begin
            block_key_t key;
            int entry;
            entry = (i < 8 ? 0 : 8) + (lead + 8 - i % 8) % 8;
            if (entry < 4 || waits[bank][entry]) begin
              key = spread_block(bank, SPREAD_SET_S, serial++);
              misses[bank].push_back(key);
            end else begin
              key = spread_block(bank, (SPREAD_SET_S + 1 + fillers[bank].size()) % 64, serial++);
              fillers[bank].push_back(key);
            end
            planned[key] = entry;
            spread_miss((bank + i) % SMS, key, all_blocks);
          end
      end else for (int bank = 0; bank < BANKS; bank++) begin
        int size;
        bit is_s [$];
        int s_count;
        size = round % 2 == 0 ? 16 : 10;
        s_count = round % 2 == 0 ? 10 + int'(test_draw(5)) : 5 + int'(test_draw(2));
        for (int i = 0; i < size; i++)
          is_s.push_back(i < s_count);
        for (int i = size - 1; i > 0; i--) begin
          int j;
          bit swap;
          j = int'(test_draw(i + 1));
          swap = is_s[i];
          is_s[i] = is_s[j];
          is_s[j] = swap;
        end
        foreach (is_s[i]) begin
          block_key_t key;
          if (is_s[i]) begin
            key = spread_block(bank, SPREAD_SET_S, serial++);
            misses[bank].push_back(key);
          end else begin
            key = spread_block(bank, (SPREAD_SET_S + 1 + fillers[bank].size()) % 64, serial++);
            fillers[bank].push_back(key);
          end
          spread_miss((bank + i) % SMS, key, all_blocks);
        end
      end
      waited = 0;
      while (stream_total() != 0 && waited < 300) begin
        @(posedge clk);
        waited++;
      end

      // other sets released in random order, or from the highest entry down
      if (round % 3 == 2) begin
        waited = 0;
        pending = 1;
        while (pending && waited < 600) begin
          pending = 0;
          for (int bank = 0; bank < BANKS; bank++)
            foreach (fillers[bank][i])
              if (!spread_fetched(fillers[bank][i]))
                pending = 1;
          if (pending) begin
            @(posedge clk);
            waited++;
          end
        end
        if (pending)
          report_error(cycle, $sformatf("waiting order across entries, round %0d: a miss of another set sent no L2 request within 600 cycles", round));
      end
      most_fillers = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int i = fillers[bank].size() - 1; i > 0; i--) begin
          int j;
          block_key_t swap;
          j = int'(test_draw(i + 1));
          swap = fillers[bank][i];
          fillers[bank][i] = fillers[bank][j];
          fillers[bank][j] = swap;
        end
        if (round % 3 == 2)
          for (int i = 1; i < fillers[bank].size(); i++)
            for (int j = i; j > 0 && spread_entry_of(fillers[bank][j]) > spread_entry_of(fillers[bank][j - 1]); j--) begin
              block_key_t swap;
              swap = fillers[bank][j];
              fillers[bank][j] = fillers[bank][j - 1];
              fillers[bank][j - 1] = swap;
            end
        if (fillers[bank].size() > most_fillers)
          most_fillers = fillers[bank].size();
        refills[bank] = round % 3 == 2 ? 0 : SPREAD_IN_USE - misses[bank].size();
        if (refills[bank] > fillers[bank].size())
          refills[bank] = fillers[bank].size();
        if (refills[bank] < 0)
          refills[bank] = 0;
      end
      for (int n = 0; n < most_fillers; n++) begin
        for (int bank = 0; bank < BANKS; bank++)
          if (n < fillers[bank].size())
            l2_hold.delete(fillers[bank][n]);
        waited = 0;
        pending = 1;
        while (pending && waited < 600) begin
          @(posedge clk);
          waited++;
          pending = 0;
          for (int bank = 0; bank < BANKS; bank++)
            if (n < fillers[bank].size() && returns_of(fillers[bank][n], 0) == 0)
              pending = 1;
        end
        if (pending)
          report_error(cycle, $sformatf("waiting order across entries, round %0d: a released miss of another set has no fill return within 600 cycles", round));
        repeat (4) @(posedge clk);

        for (int bank = 0; bank < BANKS; bank++)
          if (n < fillers[bank].size() && n >= fillers[bank].size() - refills[bank]) begin
            misses[bank].push_back(spread_block(bank, SPREAD_SET_S, serial++));
            spread_miss(int'(test_draw(SMS)), misses[bank][$], all_blocks);
          end

        // second burst into the nine entries in use
        if (round % 3 == 2 && n == 6) begin
          bit is_s [BANKS][4];
          int lead;
          for (int bank = 0; bank < BANKS; bank++) begin
            int count;
            count = 1 + int'(test_draw(3));
            if (count > SPREAD_IN_USE - 1 - misses[bank].size())
              count = SPREAD_IN_USE - 1 - misses[bank].size();
            if (second_rank[bank] >= 0) begin
              is_s[bank][second_rank[bank]] = 1;
              count = 0;
            end
            while (count > 0) begin
              int rank;
              rank = int'(test_draw(4));
              if (!is_s[bank][rank]) begin
                is_s[bank][rank] = 1;
                count--;
              end
            end
          end
          spread_lead(lead);
          for (int rank = 0; rank < 4; rank++)
            for (int bank = 0; bank < BANKS; bank++) begin
              block_key_t key;
              if (is_s[bank][rank]) begin
                key = spread_block(bank, SPREAD_SET_S, serial++);
                misses[bank].push_back(key);
                if (rank == second_rank[bank])
                  planned[key] = second_entry[bank];
                spread_miss((bank + lead + 8 - rank) % SMS, key, all_blocks);
              end else begin
                key = spread_block(bank, (SPREAD_SET_S + 32 + rank) % 64, serial++);
                spread_miss((bank + lead + 8 - rank) % SMS, key, all_blocks);
                l2_hold.delete(key);
              end
            end
        end
        repeat (24) @(posedge clk);
      end
      wait_accepted($sformatf("waiting order across entries, round %0d", round), 2000);
      repeat (24) @(posedge clk);

      // pins and waiters by acceptance
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int i = 1; i < misses[bank].size(); i++)
          for (int j = i; j > 0 && spread_accept_cycle(misses[bank][j]) < spread_accept_cycle(misses[bank][j - 1]); j--) begin
            block_key_t swap;
            swap = misses[bank][j];
            misses[bank][j] = misses[bank][j - 1];
            misses[bank][j - 1] = swap;
          end
        foreach (misses[bank][i]) begin
          if (i < 4) begin
            holders[bank].push_back(misses[bank][i]);
            if (!spread_fetched(misses[bank][i]))
              report_error(cycle, $sformatf("waiting order across entries, round %0d: no L2 request for %s, a miss into a set with a free way",
                                            round, spread_text(misses[bank][i])));
          end else begin
            waiters[bank].push_back(misses[bank][i]);
            if (spread_fetched(misses[bank][i]))
              report_error(cycle, $sformatf("waiting order across entries, round %0d: L2 request for %s while every way of its set is pinned",
                                            round, spread_text(misses[bank][i])));
          end
        end
      end

      // ways of S released one at a time
      pending = 1;
      while (pending) begin
        bit released [BANKS];
        bit served [BANKS];

        for (int bank = 0; bank < BANKS; bank++) begin
          released[bank] = waiters[bank].size() != 0;
          served[bank] = 0;
          if (released[bank]) begin
            l2_hold.delete(holders[bank].pop_front());
            releases++;
            for (int i = 1; i < waiters[bank].size(); i++) begin
              older[bank].push_back(waiters[bank][0]);
              younger[bank].push_back(waiters[bank][i]);
            end
            if (waiters[bank].size() > 1) begin
              next_older[bank].push_back(waiters[bank][0]);
              next_younger[bank].push_back(waiters[bank][1]);
            end
          end
        end

        waited = 0;
        pending = 1;
        while (pending && waited < 600) begin
          @(posedge clk);
          waited++;
          pending = 0;
          for (int bank = 0; bank < BANKS; bank++) begin
            if (released[bank] && !served[bank])
              foreach (waiters[bank][i])
                if (spread_fetched(waiters[bank][i]))
                  served[bank] = 1;
            if (released[bank] && !served[bank])
              pending = 1;
          end
        end
        repeat (8) @(posedge clk);

        for (int bank = 0; bank < BANKS; bank++) begin
          int taken [$];
          if (!released[bank])
            continue;
          foreach (waiters[bank][i])
            if (spread_fetched(waiters[bank][i]))
              taken.push_back(i);
          if (taken.size() == 0) begin
            report_error(cycle, $sformatf("waiting order across entries, round %0d: bank %0d freed a way of set %0d, and no waiting miss took it within 600 cycles; the oldest waiting is %s",
                                          round, bank, SPREAD_SET_S, spread_text(waiters[bank][0])));
            foreach (waiters[bank][i])
              l2_hold.delete(waiters[bank][i]);
            waiters[bank].delete();
            continue;
          end
          if (taken.size() > 1 || taken[0] != 0)
            report_error(cycle, $sformatf("waiting order across entries, round %0d: bank %0d freed one way of set %0d, and it went to %s (%0d waiting misses sent L2 requests); the oldest waiting is %s",
                                          round, bank, SPREAD_SET_S, spread_text(waiters[bank][taken[0]]), taken.size(),
                                          spread_text(waiters[bank][0])));
          else
            in_order++;
          for (int i = taken.size() - 1; i >= 0; i--) begin
            holders[bank].push_back(waiters[bank][taken[i]]);
            waiters[bank].delete(taken[i]);
          end
        end

        pending = 0;
        for (int bank = 0; bank < BANKS; bank++)
          if (waiters[bank].size() != 0)
            pending = 1;
      end

      for (int bank = 0; bank < BANKS; bank++)
        foreach (holders[bank][i])
          l2_hold.delete(holders[bank][i]);
      wait_drained($sformatf("waiting order across entries, round %0d", round), 4000);

      // every block fetched and returned once
      foreach (all_blocks[i])
        if (u_scoreboard.fetch_count(all_blocks[i]) != 1 || returns_of(all_blocks[i], 0) != 1)
          report_error(cycle, $sformatf("waiting order across entries, round %0d: %s fetched %0d times and returned %0d times, expected once each",
                                        round, key_text(all_blocks[i]), u_scoreboard.fetch_count(all_blocks[i]),
                                        returns_of(all_blocks[i], 0)));

      // placed misses in their planned entries
      foreach (planned[key]) begin
        placed++;
        placed_right += spread_entry_of(key) == planned[key];
      end
      planned.delete();
    end

    // pairs of entries compared
    fewest_pairs = 120;
    most_pairs = 0;
    fewest_oriented = 240;
    for (int bank = 0; bank < BANKS; bank++) begin
      int pairs;
      int oriented;
      foreach (older[bank][i])
        if (spread_entry.exists(older[bank][i]) && spread_entry.exists(younger[bank][i]))
          compared[bank][spread_entry[older[bank][i]]][spread_entry[younger[bank][i]]] = 1;
      pairs = 0;
      oriented = 0;
      for (int a = 0; a < 16; a++)
        for (int b = a + 1; b < 16; b++) begin
          pairs += compared[bank][a][b] || compared[bank][b][a];
          oriented += compared[bank][a][b] + compared[bank][b][a];
        end
      $display("waiting order across entries: bank %0d compared %0d of 120 pairs of entries, %0d of 240 counting which was older", bank, pairs, oriented);
      fewest_pairs = pairs < fewest_pairs ? pairs : fewest_pairs;
      most_pairs = pairs > most_pairs ? pairs : most_pairs;
      fewest_oriented = oriented < fewest_oriented ? oriented : fewest_oriented;
    end
    $display("waiting order across entries: %0d of %0d freed ways went to the oldest waiting miss; pairs of entries compared per bank %0d to %0d of 120, at least %0d of 240 counting which was older",
             in_order, releases, fewest_pairs, most_pairs, fewest_oriented);

    // pairs of an oldest miss and the next one served
    begin
      int lower_older;
      int higher_older;
      lower_older = 0;
      higher_older = 0;
      for (int bank = 0; bank < BANKS; bank++)
        foreach (next_older[bank][i])
          if (spread_entry.exists(next_older[bank][i]) && spread_entry.exists(next_younger[bank][i]))
            adjacent[spread_entry[next_older[bank][i]]][spread_entry[next_younger[bank][i]]] = 1;
      for (int a = 0; a < 16; a++)
        for (int b = a + 1; b < 16; b++) begin
          lower_older += adjacent[a][b];
          higher_older += adjacent[b][a];
        end
      $display("waiting order across entries: pairs of the oldest waiting entry and the next, over all banks: %0d of 120 with the lower entry older, %0d of 120 with the higher; %0d of %0d placed misses took their planned entry",
               lower_older, higher_older, placed_right, placed);
      // A miss out of place leaves its pairs unchecked, so it fails the step.
      if (placed_right != placed)
        report_error(cycle, $sformatf("waiting order across entries: %0d of %0d placed misses took another entry than planned",
                                      placed - placed_right, placed));
    end
    spread_on = 0;
  endtask

  // FREED WAY BESIDE A NEW MISS
  // A waiting miss that takes a freed way and a new miss become ready to send their L2
  // requests together when the fill return that frees the way is followed, in the next
  // slot of its bank, by a miss of another set. In every bank b, four held misses pin
  // the ways of set BESIDE_SET, the first from SM b, and a fifth miss waits. SM b - 1
  // then brings a miss of a new set in each of its slots of bank b while the first
  // pinned block is released, so that the slot after its fill return to SM b carries
  // one of them. Each miss must send one L2 request, with a tag that is not outstanding.
  localparam logic [33:0] BESIDE_BASE = 34'h0_E300_0000;
  localparam int BESIDE_SET = 50;
  localparam int BESIDE_STREAM = 6;

  task automatic retry_beside_request();
    longint start;
    block_key_t pinned [BANKS][4];
    block_key_t waiter [BANKS];
    block_key_t stream [BANKS][$];
    block_key_t all_blocks [$];
    int met;
    int waited;
    bit pending;

    start = cycle;
    u_scoreboard.logging = 1;
    u_scoreboard.return_log.delete();
    u_scoreboard.fetch_log.delete();

    // four held misses pin every way of the set, and a fifth waits
    for (int bank = 0; bank < BANKS; bank++)
      for (int n = 0; n < 4; n++) begin
        pinned[bank][n] = key_of(FMT_BC1, BESIDE_BASE + 34'(512 * n) + 34'(index_of(BESIDE_SET, bank)));
        all_blocks.push_back(pinned[bank][n]);
        l2_hold[pinned[bank][n]] = 1;
        push_key((bank + n) % SMS, pinned[bank][n]);
      end
    wait_accepted("misses that pin a set", 400);
    repeat (24) @(posedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      waiter[bank] = key_of(FMT_BC1, BESIDE_BASE + 34'(512 * 4) + 34'(index_of(BESIDE_SET, bank)));
      all_blocks.push_back(waiter[bank]);
      push_key((bank + 4) % SMS, waiter[bank]);
    end
    wait_accepted("misses that wait for a way", 400);
    repeat (24) @(posedge clk);

    // misses of new sets in every slot of SM b - 1 while the first pinned block returns
    for (int bank = 0; bank < BANKS; bank++)
      for (int i = 0; i < BESIDE_STREAM; i++) begin
        stream[bank].push_back(key_of(FMT_BC1, BESIDE_BASE + 34'(512 * 8) + 34'(index_of(BESIDE_SET + 1 + i, bank))));
        all_blocks.push_back(stream[bank][$]);
        push_key((bank + SMS - 1) % SMS, stream[bank][$]);
      end
    for (int bank = 0; bank < BANKS; bank++)
      l2_hold.delete(pinned[bank][0]);

    waited = 0;
    pending = 1;
    while (pending && waited < 1000) begin
      @(posedge clk);
      waited++;
      pending = 0;
      for (int bank = 0; bank < BANKS; bank++)
        if (u_scoreboard.fetch_count(waiter[bank]) == 0)
          pending = 1;
    end
    if (pending)
      report_error(cycle, "freed way beside a new miss: a waiting miss sent no L2 request within 1000 cycles of the release");
    for (int bank = 0; bank < BANKS; bank++)
      for (int n = 1; n < 4; n++)
        l2_hold.delete(pinned[bank][n]);
    wait_drained("freed way beside a new miss", 4000);

    // A return in cycle 11 of the slot before a request's acceptance (two cycles)
    // shows as beat 0 nine cycles after that acceptance.
    met = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bit meets;
      meets = 0;
      foreach (u_scoreboard.return_log[r])
        if (u_scoreboard.return_log[r].key == pinned[bank][0] && !u_scoreboard.return_log[r].hit)
          foreach (u_scoreboard.return_log[s])
            if (u_scoreboard.return_log[s].sm == (bank + SMS - 1) % SMS && !u_scoreboard.return_log[s].hit
                && u_scoreboard.return_log[s].accept + 9 == u_scoreboard.return_log[r].first_beat
                && u_scoreboard.return_log[s].key[2:0] == 3'(bank))
              meets = 1;
      met += meets;
      if (!meets)
        report_error(cycle, $sformatf("freed way beside a new miss: in bank %0d no miss was accepted in the slot after the fill return of %s",
                                      bank, key_text(pinned[bank][0])));
    end
    foreach (all_blocks[i])
      if (u_scoreboard.fetch_count(all_blocks[i]) != 1 || returns_of(all_blocks[i], 0) != 1)
        report_error(cycle, $sformatf("freed way beside a new miss: %s fetched %0d times and returned %0d times, expected once each",
                                      key_text(all_blocks[i]), u_scoreboard.fetch_count(all_blocks[i]), returns_of(all_blocks[i], 0)));
    $display("freed way beside a new miss: %0d of %0d banks took a miss in the slot after the fill return that freed the way, %0d cycles",
             met, BANKS, cycle - start);
  endtask

  // WAITING MISS BEHIND A HELD FILL RETURN
  // Of two fill returns of one line, the one that waits for a credit keeps the way pinned
  // after the other has left. In every bank, SM 0 and SM HELD_PARTNER(b) miss on block A
  // of set HELD_SET, three held misses pin the other ways and a fifth miss waits. SM 0
  // holds its credits and uses them up on hits first. A is then released while the SM
  // before the partner hits a line of another set in each of its slots of the bank. The
  // waiting miss may send its L2 request only after SM 0 has been given its fill return.
  localparam logic [33:0] HELD_BASE = 34'h0_E400_0000;
  localparam int HELD_SET = 52;
  localparam int HELD_HITS = 6;

  function automatic int held_partner(int bank);
    return 2 + bank % 6;
  endfunction

  function automatic int held_hits();
    int total;
    total = 0;
    foreach (u_scoreboard.return_log[r])
      if (u_scoreboard.return_log[r].sm == 0 && u_scoreboard.return_log[r].hit)
        total++;
    return total;
  endfunction

  task automatic wait_others_accepted(string what, int limit);
    int waited;
    waited = 0;
    while (stream_total() != l1_stream[0].size() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (stream_total() != l1_stream[0].size())
      report_error(cycle, $sformatf("%s: %0d requests not accepted after %0d cycles", what,
                                    stream_total() - l1_stream[0].size(), limit));
  endtask

  task automatic waiting_behind_held_fill();
    longint start;
    block_key_t shared_block [BANKS];
    block_key_t pinned [BANKS][3];
    block_key_t waiter [BANKS];
    block_key_t resident [BANKS][2];
    block_key_t all_blocks [$];
    int waited;
    bit pending;

    start = cycle;
    u_scoreboard.logging = 1;
    u_scoreboard.return_log.delete();
    u_scoreboard.fetch_log.delete();

    // lines of another set for the hits
    for (int bank = 0; bank < BANKS; bank++)
      for (int n = 0; n < 2; n++) begin
        resident[bank][n] = key_of(FMT_BC1, HELD_BASE + 34'(512 * (8 + n)) + 34'(index_of(HELD_SET + 1, bank)));
        push_key(1, resident[bank][n]);
      end
    wait_drained("lines for the hits beside a held fill return", 2000);

    // SM 0 misses on A in every bank, then spends its 12 credits on hits
    l1_config[0].hold_credits = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      shared_block[bank] = key_of(FMT_BC1, HELD_BASE + 34'(index_of(HELD_SET, bank)));
      all_blocks.push_back(shared_block[bank]);
      l2_hold[shared_block[bank]] = 1;
      push_key(0, shared_block[bank]);
    end
    for (int i = 0; i < 2 * BANKS; i++)
      push_key(0, resident[i % BANKS][i / BANKS]);
    waited = 0;
    while (held_hits() < RETURN_PLACES && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (held_hits() < RETURN_PLACES)
      report_error(cycle, $sformatf("held fill return: sm0 holds %0d hits after 600 cycles, expected %0d",
                                    held_hits(), RETURN_PLACES));

    // the partner joins A, three held misses pin the other ways, and a fifth waits
    for (int bank = 0; bank < BANKS; bank++) begin
      push_key(held_partner(bank), shared_block[bank]);
      for (int n = 0; n < 3; n++) begin
        pinned[bank][n] = key_of(FMT_BC1, HELD_BASE + 34'(512 * (n + 1)) + 34'(index_of(HELD_SET, bank)));
        all_blocks.push_back(pinned[bank][n]);
        l2_hold[pinned[bank][n]] = 1;
        push_key(1 + (bank + n) % 7, pinned[bank][n]);
      end
    end
    wait_others_accepted("misses that pin a set", 400);
    repeat (24) @(posedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      waiter[bank] = key_of(FMT_BC1, HELD_BASE + 34'(512 * 4) + 34'(index_of(HELD_SET, bank)));
      all_blocks.push_back(waiter[bank]);
      push_key(1 + (bank + 3) % 7, waiter[bank]);
    end
    wait_others_accepted("misses that wait for a way", 400);
    repeat (24) @(posedge clk);

    // A returns beside hits of another set
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int i = 0; i < HELD_HITS; i++)
        push_key(held_partner(bank) - 1, resident[bank][i % 2]);
      l2_hold.delete(shared_block[bank]);
    end
    waited = 0;
    pending = 1;
    while (pending && waited < 600) begin
      @(posedge clk);
      waited++;
      pending = 0;
      for (int bank = 0; bank < BANKS; bank++)
        if (returns_of(shared_block[bank], 0) == 0)
          pending = 1;
    end
    if (pending)
      report_error(cycle, "held fill return: the partner's fill return of a released block missing after 600 cycles");

    // long enough for a wrongly freed way to be fetched into and written
    repeat (400) @(posedge clk);

    // the slot after the partner's fill return carries a hit of another set
    for (int bank = 0; bank < BANKS; bank++) begin
      bit meets;
      meets = 0;
      foreach (u_scoreboard.return_log[r])
        if (u_scoreboard.return_log[r].key == shared_block[bank] && u_scoreboard.return_log[r].sm == held_partner(bank))
          foreach (u_scoreboard.return_log[s])
            if (u_scoreboard.return_log[s].sm == held_partner(bank) - 1 && u_scoreboard.return_log[s].hit
                && u_scoreboard.return_log[s].accept + 9 == u_scoreboard.return_log[r].first_beat
                && u_scoreboard.return_log[s].key[2:0] == 3'(bank))
              meets = 1;
      if (!meets)
        report_error(cycle, $sformatf("held fill return: in bank %0d no hit of another set was accepted in the slot after the fill return of %s to sm%0d",
                                      bank, key_text(shared_block[bank]), held_partner(bank)));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bit waiting;
      waiting = 0;
      foreach (u_scoreboard.outstanding[0][r])
        if (key_of(u_scoreboard.outstanding[0][r].fmt, u_scoreboard.outstanding[0][r].addr) == shared_block[bank])
          waiting = 1;
      if (!waiting)
        report_error(cycle, $sformatf("held fill return: %s reached sm0 before its credits were released", key_text(shared_block[bank])));
      if (u_scoreboard.fetch_count(waiter[bank]) != 0)
        report_error(cycle, $sformatf("held fill return: L2 request for %s while every way of its set is pinned, one by the fill return of %s that waits for an sm0 credit",
                                      key_text(waiter[bank]), key_text(shared_block[bank])));
    end

    l1_config[0].hold_credits = 0;
    for (int bank = 0; bank < BANKS; bank++)
      foreach (pinned[bank][n])
        l2_hold.delete(pinned[bank][n]);
    wait_drained("waiting miss behind a held fill return", 4000);
    foreach (all_blocks[i])
      if (u_scoreboard.fetch_count(all_blocks[i]) != 1)
        report_error(cycle, $sformatf("held fill return: %s fetched %0d times, expected once",
                                      key_text(all_blocks[i]), u_scoreboard.fetch_count(all_blocks[i])));
    $display("held fill return: %0d banks, each with a miss that waited behind a fill return held for a credit, %0d cycles",
             BANKS, cycle - start);
  endtask

  // REGISTER READ CUT BY A CORE RESET
  // The cache is idle and HITS holds 13 (FILLS 3). A read of the counter is set up, and
  // rst_n falls 0 to 38.5 ns after psel rises, in steps of 0.7 ns (1.4 ns for FILLS), and
  // stays low for 20 to 60 clk cycles. A read that the reset cuts completes with pslverr;
  // one that it does not cut returns the count. OKAY with any other value is an error.
  localparam logic [33:0] READ_CUT_BASE = 34'h0_9800_0000;

  task automatic read_cut_counts(logic [11:0] address, string name, logic [31:0] count);
    for (int n = 0; n < 3; n++)
      push(n, FMT_BC1, READ_CUT_BASE + 34'(n));
    wait_drained("misses before the cut read", 2000);
    for (int h = 0; h < 13; h++)
      push(h % SMS, FMT_BC1, READ_CUT_BASE + 34'(h % 3));
    wait_drained("hits before the cut read", 2000);
    expect_register(address, '1, count, $sformatf("%s before the cut read", name));
  endtask

  task automatic read_cut_sweep(logic [11:0] address, string name, logic [31:0] count, int steps, real step_ns,
                                output int errors, output int values, output int wrong);
    errors = 0;
    values = 0;
    wrong = 0;
    for (int i = 0; i < steps; i++) begin
      logic [31:0] data;
      bit error;
      int waits;
      bit completed;
      real delay;
      int length;
      longint fall;

      read_cut_counts(address, name, count);
      delay = step_ns * i;
      length = 20 + (i * 13) % 41;
      fork
        u_apb.access(1'b0, address, 32'd0, data, error, waits, completed);
        begin
          @(posedge apb_psel);
          #(delay);
          rst_n = 1'b0;
          fall = cycle;
        end
      join
      if (!completed) begin
        report_error(cycle, $sformatf("reset read: %s read with rst_n falling %.1f ns after psel did not complete", name, delay));
      end else if (error) begin
        errors++;
      end else if (data === count) begin
        values++;
      end else begin
        wrong++;
        $display("ERROR cycle %0d: apb_prdata: %s read with rst_n falling %.1f ns after psel completed OKAY with %08h, expected pslverr or %0d",
                 cycle, name, delay, data, count);
      end
      while (cycle < fall + length)
        @(posedge clk);
      #(period_ns * 0.43);
      rst_n = 1'b1;
      // core registers answer pslverr until 52 clk and 3 apb_clk cycles after the rise
      repeat (66) @(posedge clk);
      repeat (4) @(posedge apb_clk);
    end
    $display("reset read: %0d %s reads cut by rst_n: %0d pslverr, %0d with %0d, %0d OKAY with another value",
             steps, name, errors, values, count, wrong);
    if (wrong != 0)
      report_error(cycle, $sformatf("reset read: %0d of %0d %s reads cut by a core reset completed OKAY with a value other than %0d",
                                    wrong, steps, name, count));
  endtask

  task automatic reset_read_sweeps();
    int errors;
    int values;
    int wrong;
    l2_latency = 40;
    read_cut_sweep(REG_HITS, "HITS", 32'd13, 56, 0.7, errors, values, wrong);
    if (errors == 0 || values == 0)
      report_error(cycle, $sformatf("reset read: the HITS sweep gave %0d pslverr and %0d values, expected some of each", errors, values));
    read_cut_sweep(REG_FILLS, "FILLS", 32'd3, 28, 1.4, errors, values, wrong);
    l2_latency = 150;
  endtask

  // APB RESET DURING AN ACCESS
  // apb_rst_n may fall at any time; the master, reset by it too, drops psel at once or at
  // its next apb_clk edge, and pready is then free. An ID read is cut in its access phase,
  // and HITS reads are cut from 3 apb_clk cycles before their completion on. No assertion
  // may fire, and the first accesses after each reset complete normally. In the test
  // reset_apb, +apb_cut=id or +apb_cut=core runs one half.
  task automatic apb_cut_one(logic [11:0] address, real after, bit at_edge, int n, logic [31:0] hits,
                             inout int late);
    logic [31:0] data;
    bit error;
    int waits;
    bit completed;
    bit cut;

    u_apb.drop_at_edge = at_edge;
    cut = 0;
    fork
      u_apb.access(1'b0, address, 32'd0, data, error, waits, completed);
      begin
        wait (u_apb.in_access);
        #(after);
        cut = u_apb.in_access;
        apb_rst_n = 1'b0;
        // pready after the fall is free; count the completions that the master no longer sees
        for (int c = 0; c < 4; c++) begin
          @(negedge apb_clk);
          if (apb_pready === 1'b1 && apb_psel !== 1'b1)
            late++;
        end
      end
    join
    if (!cut)
      report_error(cycle, $sformatf("reset apb cut: read of 0x%03h ended before the APB reset %.2f ns into its access phase", address, after));
    #(apb_period_ns * (0.3 + n % 3));
    apb_rst_n = 1'b1;
    u_apb.drop_at_edge = 0;
    // an access started in the first cycle after the reset completes normally
    expect_register(REG_ID, '1, ID_VALUE, "ID read in the first cycle after an APB reset that cut a read");
    expect_at_once(REG_ID, 0, ID_VALUE, "ID read after an APB reset that cut a read");
    expect_register(REG_HITS, '1, hits, "HITS read after an APB reset that cut a read");
  endtask

  task automatic apb_cut_sweeps();
    string part;
    logic [31:0] hits;
    logic [31:0] data;
    bit error;
    int waits;
    int late_id;
    int late_core;
    int resets;

    part = "both";
    void'($value$plusargs("apb_cut=%s", part));
    for (int n = 0; n < 2; n++)
      push(n, FMT_BC1, READ_CUT_BASE + 34'(n));
    wait_drained("misses before the APB resets", 2000);
    for (int h = 0; h < 5; h++)
      push(h, FMT_BC1, READ_CUT_BASE + 34'(h % 2));
    wait_drained("hits before the APB resets", 2000);
    read_register(REG_HITS, hits);
    late_id = 0;
    late_core = 0;
    resets = 0;

    // an ID read in its access phase
    if (part != "core")
      for (int at_edge = 0; at_edge < 2; at_edge++)
        for (int k = 0; k < 7; k++) begin
          apb_cut_one(REG_ID, 0.25 + k, at_edge, resets, hits, late_id);
          resets++;
        end

    // HITS reads cut from 3 apb_clk cycles before their completion to just after it
    if (part != "id") begin
      apb_read(REG_HITS, data, error, waits);
      if (error || data !== hits)
        report_error(cycle, $sformatf("reset apb cut: HITS read before the sweep gave %08h pslverr %0d, expected %0d", data, error, hits));
      for (int at_edge = 0; at_edge < 2; at_edge++)
        for (real t = (waits > 3 ? waits - 3 : 0) * apb_period_ns + 0.25; t < (waits + 1) * apb_period_ns; t += 1.0) begin
          apb_cut_one(REG_HITS, t, at_edge, resets, hits, late_core);
          resets++;
        end
    end
    $display("reset apb cut: %0d APB resets during reads; pready raised after the fall with psel low in %0d ID and %0d HITS cases",
             resets, late_id, late_core);
    wait_drained("after the APB resets", 2000);
    check_counters();
  endtask

  // RUN
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    bench_seed = seed;
    test_random = mix64(64'(seed) + 64'd12345);
    cluster_id = 4'(9 + seed);
    status_polling = 0;
    status_poll_busy = 0;
    probing = 0;
    probe_busy = 0;
    model_on = 0;
    walk_on = 0;
    default_settings();

    $display("test %s, seed %0d, clk %.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "latency": run_latency();
      "workload": run_workload();
      "formats": run_formats();
      "cold": run_cold();
      "merge": run_merge();
      "invalidate": run_invalidate();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "illegal": run_illegal();
      "rules": run_rules();
      "starve": run_starve();
      "replacement": run_replacement();
      default: report_error(cycle, $sformatf("unknown test %s", test_name));
    endcase

    repeat (8) @(posedge clk);
    $display("cycles %0d, blocks returned %0d", cycle, u_scoreboard.blocks_returned);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // BACKGROUND CHECKS
  initial
    forever begin
      wait (status_polling);
      poll_status();
    end

  initial
    forever begin
      wait (probing);
      probe_paths();
    end

  // WATCHDOG
  initial begin
    int limit;
    limit = 200000;
    void'($value$plusargs("watchdog=%d", limit));
    watchdog_cycles = limit;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    $display("ERROR cycle %0d: watchdog, test %s still running", cycle, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
