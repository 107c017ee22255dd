// Holds the bank's reset with idle inputs and checks its gate netlist for unknown control outputs.
`timescale 1ns/1ps

module reset_x_bank_tb;

  localparam real PERIOD_NS = 0.69;
  localparam int RESET_CYCLES = 24;
  localparam int TAKE_HOLD = 2;           // first cycle checked after rst_n falls
  localparam int AFTER_CYCLES = 96;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  bit   no_reset;

  initial begin
    #(PERIOD_NS * 0.5);
    forever #(PERIOD_NS * 0.5) clk = ~clk;
  end

  // PORTS
  wire         rsp_valid;
  wire         rsp_beat;
  wire [10:0]  rsp_id;
  wire [255:0] rsp_data;
  wire         req_hold;
  wire [7:0]   fill_pending;
  wire         l2req_valid;
  wire [3:0]   l2req_entry;
  wire [2:0]   l2req_fmt;
  wire [30:0]  l2req_addr;
  wire         l2rsp_ready;
  wire         stat_hit, stat_miss, stat_merge, stat_fill, stat_l2req, stat_marked;
  wire [3:0]   scan_out;

  // DEVICE
  // The slot phase runs as the top drives it, with no request, no L2 return and no invalidate.
  logic slot_phase = 1'b0;
  always @(posedge clk) slot_phase <= ~slot_phase;

  texture_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_phase     (slot_phase),
    .slot_sm        (3'd0),
    .slot_permit    (1'b0),
    .req_valid      (1'b0),
    .req_id         (11'd0),
    .req_fmt        (3'd0),
    .req_addr       (31'd0),
    .rsp_valid      (rsp_valid),
    .rsp_beat       (rsp_beat),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .req_hold       (req_hold),
    .fill_pending   (fill_pending),
    .l2req_valid    (l2req_valid),
    .l2req_ready    (1'b0),
    .l2req_entry    (l2req_entry),
    .l2req_fmt      (l2req_fmt),
    .l2req_addr     (l2req_addr),
    .l2rsp_valid    (1'b0),
    .l2rsp_ready    (l2rsp_ready),
    .l2rsp_entry    (4'd0),
    .l2rsp_data     (128'd0),
    .cfg_invalidate (1'b0),
    .stat_hit       (stat_hit),
    .stat_miss      (stat_miss),
    .stat_merge     (stat_merge),
    .stat_fill      (stat_fill),
    .stat_l2req     (stat_l2req),
    .stat_marked    (stat_marked),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // CHECKS
  // scan_out counts as data here: with scan_en low it shows the last flop of each chain.
  bit   checked = 1'b0;
  int   control_errors = 0;
  int   control_samples = 0;
  int   data_errors = 0;
  int   idle_unknown [string];
  string first_error = "";

  task automatic control(string name, logic [63:0] value);
    control_samples++;
    if ($isunknown(value)) begin
      control_errors++;
      if (first_error == "") first_error = $sformatf("%s = 'h%h at %.3f ns", name, value, $realtime);
    end
  endtask

  task automatic data(string name, bit unknown, logic valid);
    if (!unknown) return;
    if (valid === 1'b1) begin
      data_errors++;
      if (first_error == "") first_error = $sformatf("%s unknown with its valid high at %.3f ns", name, $realtime);
    end else begin
      idle_unknown[name] = idle_unknown.exists(name) ? idle_unknown[name] + 1 : 1;
    end
  endtask

  always @(negedge clk) if (checked) begin
    control("rsp_valid", rsp_valid);
    control("req_hold", req_hold);
    control("fill_pending", fill_pending);
    control("l2req_valid", l2req_valid);
    control("l2rsp_ready", l2rsp_ready);
    control("stat", {stat_hit, stat_miss, stat_merge, stat_fill, stat_l2req, stat_marked});
    data("rsp_beat", $isunknown(rsp_beat), rsp_valid);
    data("rsp_id", $isunknown(rsp_id), rsp_valid);
    data("rsp_data", $isunknown(rsp_data), rsp_valid);
    data("l2req_entry", $isunknown(l2req_entry), l2req_valid);
    data("l2req_fmt", $isunknown(l2req_fmt), l2req_valid);
    data("l2req_addr", $isunknown(l2req_addr), l2req_valid);
    data("scan_out", $isunknown(scan_out), 1'b0);
  end

  // RESET SEQUENCE
  initial begin
    no_reset = $test$plusargs("no_reset");
    if (!no_reset) rst_n = 1'b0;
    $display("reset x bank: reset %s, %0d cycles in reset, %0d after", no_reset ? "never asserted" : "asserted",
             RESET_CYCLES, AFTER_CYCLES);
    repeat (TAKE_HOLD) @(posedge clk);
    checked = 1'b1;
    repeat (RESET_CYCLES - TAKE_HOLD) @(posedge clk);
    #(PERIOD_NS * 0.37);
    rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("reset x bank: %0d control samples, %0d unknown", control_samples, control_errors);
    foreach (idle_unknown[name]) $display("reset x bank: %s unknown with its valid low in %0d samples", name, idle_unknown[name]);
    if (control_samples == 0) $error("RESET X FAIL nothing was checked");
    else if (control_errors || data_errors) $error("RESET X FAIL first: %s", first_error);
    else $display("RESET X PASS");
    $finish;
  end

endmodule
