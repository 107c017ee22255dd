// Shifts a walking one, a walking zero and random bits through every scan chain of a gate netlist.
`timescale 1ns/1ps

`define SM_IDLE(k) .sm``k``_req_valid(1'b0), .sm``k``_req_data(48'd0), .sm``k``_rsp_credit(1'b0)

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 10.0;      // shift mode clock of both domains
  localparam int MARGIN = 256;            // bits compared beyond the longest chain

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DEVICE
  // Functional inputs stay idle and both resets stay asserted, because the shift path must not depend on them.
`ifdef SCAN_TOP
  texture_cache dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .apb_clk        (clk),
    .apb_rst_n      (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    `SM_IDLE(0), `SM_IDLE(1), `SM_IDLE(2), `SM_IDLE(3),
    `SM_IDLE(4), `SM_IDLE(5), `SM_IDLE(6), `SM_IDLE(7),
    .l2_cluster_id  (4'd0),
    .l2_req_ready   (1'b0),
    .l2_rsp_valid   (1'b0),
    .l2_rsp_tag     (7'd0),
    .l2_rsp_data    (128'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0)
  );
`else
  texture_bank dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .slot_phase     (1'b0),
    .slot_sm        (3'd0),
    .slot_permit    (1'b0),
    .req_valid      (1'b0),
    .req_id         (11'd0),
    .req_fmt        (3'd0),
    .req_addr       (31'd0),
    .l2req_ready    (1'b0),
    .l2rsp_valid    (1'b0),
    .l2rsp_entry    (4'd0),
    .l2rsp_data     (128'd0),
    .cfg_invalidate (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // CHAIN TABLE
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file, chain, stages, parity, count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL no +chains= table given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot open %s", path);
    foreach (length[index]) length[index] = 0;
    count = 0;
    while ($fscanf(file, "%d %d %d\n", chain, stages, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || stages <= 0) $fatal(1, "SCAN FAIL bad line for chain %0d in %s", chain, path);
      length[chain] = stages;
      invert[chain] = parity[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "SCAN FAIL %s holds %0d chains, the netlist has %0d", path, count, CHAINS);
    longest = 0;
    foreach (length[index]) if (length[index] > longest) longest = length[index];
  endtask

  // PATTERN
  // Bits 0 to 63 are zeros around one 1, bits 64 to 127 ones around one 0, then random bits.
  bit stream [CHAINS][];
  int seed = 1;

  task automatic make_pattern(int bits);
    int state;
    void'($value$plusargs("seed=%d", seed));
    state = seed;
    foreach (stream[chain]) begin
      stream[chain] = new[bits];
      for (int t = 0; t < bits; t++) begin
        if (t < 64)       stream[chain][t] = (t == 17 + chain % 16);
        else if (t < 128) stream[chain][t] = (t != 81 + chain % 16);
        else              stream[chain][t] = $random(state);
      end
    end
  endtask

  // SHIFT AND COMPARE
  // After rising edge t, scan_out[c] holds bit t - length + 1 of the chain's input stream,
  // inverted when the chain has an odd number of stages.
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  int compared [CHAINS];

  initial begin
    int bits, failed;
    logic expected;

    read_chains();
    bits = longest + MARGIN;
    make_pattern(bits);
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
      compared[chain] = 0;
    end
    $display("scan shift: %0d chains, longest %0d stages, %0d bits shifted, seed %0d", CHAINS, longest, bits, seed);

    for (int t = 0; t < bits; t++) begin
      foreach (scan_in[chain]) scan_in[chain] = stream[chain][t];
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t < length[chain] - 1) continue;
        expected = stream[chain][t - length[chain] + 1] ^ invert[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) unknowns[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = t - length[chain] + 1;
        end
      end
      #(PERIOD_NS / 4) clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > MARGIN) begin
        $display("chain %2d  length %4d  %s  PASS  %0d bits compared", chain, length[chain],
                 invert[chain] ? "inverting" : "direct   ", compared[chain]);
      end else begin
        failed++;
        $display("chain %2d  length %4d  %s  FAIL  %0d of %0d bits wrong (%0d unknown), first at input bit %0d",
                 chain, length[chain], invert[chain] ? "inverting" : "direct   ", mismatches[chain],
                 compared[chain], unknowns[chain], first_bad[chain]);
      end
    end
    if (failed) $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
