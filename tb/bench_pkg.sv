package bench_pkg;

  import bc_reference_pkg::*;

  // INTERFACE FIGURES
  localparam int SMS = 8;
  localparam int BANKS = 8;
  localparam int HIT_LATENCY = 11;
  localparam int RETURN_PLACES = 12;
  localparam int MAX_OUTSTANDING = 24;
  localparam int L2_CREDITS = 16;
  localparam int RESET_CLOSED_CYCLES = 16;
  localparam logic [31:0] ID_VALUE = 32'h4B54_4331;

  // APB OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_HITS = 12'h010;
  localparam logic [11:0] REG_MISSES = 12'h014;
  localparam logic [11:0] REG_MERGES = 12'h018;
  localparam logic [11:0] REG_FILLS = 12'h01C;
  localparam logic [11:0] REG_L2_REQUESTS = 12'h020;
  localparam logic [11:0] REG_ILLEGAL = 12'h024;

  typedef logic [36:0] block_key_t;        // {fmt, addr}

  // L1 STREAMS
  typedef enum logic [1:0] {
    PRESENT_NORMAL,
    PRESENT_CLOSED,                        // in a slot announced closed
    PRESENT_WRONG_BANK,                    // open slot, another bank
    PRESENT_LATE                           // valid in the second cycle only
  } present_kind_t;

  typedef struct packed {
    logic [2:0]  fmt;
    logic [33:0] addr;
    logic        fixed_id;
    logic [10:0] id;
  } request_t;

  typedef struct {
    int window;                            // pending misses searched for the announced bank
    int max_outstanding;
    int credit_delay_min;
    int credit_delay_max;
    bit hold_credits;
    int break_percent;                     // share of slots used to break the SM rules
  } l1_config_t;

  request_t l1_stream [SMS][$];
  l1_config_t l1_config [SMS];
  int rule_presentations [SMS][4];
  int l1_max_buffer [SMS];
  int l1_outstanding [SMS];
  bit l1_presenting [SMS];
  int l1_in_flight [SMS][block_key_t];   // accepted and not yet returned
  int unsigned bench_seed = 1;

  // L2 SETTINGS
  int l2_latency = 150;
  int l2_jitter = 0;
  int l2_flight = 16;
  int l2_credit_delay = 0;                 // beyond the flight, for a slow credit loop
  int l2_ready_percent = 100;
  int l2_ready_period = 0;                 // when set, l2_req_ready is high one cycle in this many
  int l2_version = 0;
  logic [127:0] special_block [block_key_t];
  // The L2 answers in any order: a request for a block named here is kept in the L2, and
  // leaves it as soon as the name is deleted.
  bit l2_hold [block_key_t];

  // CHECK RESULTS
  int error_count = 0;
  int error_limit = 20;

  function automatic void report_error(longint cycle, string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps a seed's run the same in every simulator.
  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] next;
    next = state;
    next ^= next >> 12;
    next ^= next << 25;
    next ^= next >> 27;
    return next;
  endfunction

  function automatic int unsigned random_draw(logic [63:0] state, int unsigned range);
    logic [63:0] product;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return range == 0 ? 0 : int'(product[63:32] % range);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // L2 CONTENTS
  function automatic logic [127:0] l2_block(logic [2:0] fmt, logic [33:0] addr, int version);
    logic [63:0] seed;
    block_key_t key;
    key = {fmt, addr};
    if (special_block.exists(key))
      return special_block[key];
    seed = 64'(addr) ^ (64'(fmt) << 40) ^ (64'(version) << 48);
    return {mix64(seed ^ 64'hA5A5_0000_0000_0001), mix64(seed ^ 64'h3C3C_0000_0000_0002)};
  endfunction

  function automatic block_key_t key_of(logic [2:0] fmt, logic [33:0] addr);
    return {fmt, addr};
  endfunction

  function automatic string key_text(block_key_t key);
    return $sformatf("fmt %0d addr 0x%09h", key[36:34], key[33:0]);
  endfunction

endpackage
