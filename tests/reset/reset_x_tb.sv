// Holds both resets with idle inputs and checks that no control output of the top is X or Z.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int SMS = 8;
  localparam real PERIOD_NS = 0.69;
  localparam real APB_PERIOD_NS = 8.0;
  localparam int RESET_CYCLES = 24;       // clk cycles with rst_n low, as the bench's power-up
  localparam int APB_RESET_CYCLES = 4;    // apb_clk edges with apb_rst_n low
  localparam int TAKE_HOLD = 5;           // first clk cycle after rst_n falls with the core in reset
  localparam int APB_TAKE_HOLD = 4;       // first apb_clk cycle after apb_rst_n falls with the APB side in reset
  localparam int AFTER_CYCLES = 96;       // clk cycles checked after rst_n rises

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  bit   no_reset;

  initial begin
    #(PERIOD_NS * 0.5);
    forever #(PERIOD_NS * 0.5) clk = ~clk;
  end

  initial begin
    #1.13;
    forever #(APB_PERIOD_NS * 0.5) apb_clk = ~apb_clk;
  end

  // PORTS
  wire [36:0]  scan_out;
  wire [3:0]   sm_req_open [SMS];
  wire         sm_req_ready [SMS];
  wire         sm_rsp_valid [SMS];
  wire         sm_rsp_beat [SMS];
  wire [10:0]  sm_rsp_id [SMS];
  wire [255:0] sm_rsp_data [SMS];
  wire         l2_req_valid;
  wire [47:0]  l2_req_data;
  wire         l2_rsp_credit;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // DEVICE
  // Every input is idle: no request, no credit, no L2 return, no APB access, no test mode.
  texture_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (37'd0),
    .scan_out       (scan_out),
    .sm0_req_open   (sm_req_open[0]), .sm0_req_valid(1'b0), .sm0_req_data(48'd0), .sm0_req_ready(sm_req_ready[0]),
    .sm0_rsp_valid  (sm_rsp_valid[0]), .sm0_rsp_beat(sm_rsp_beat[0]), .sm0_rsp_id(sm_rsp_id[0]),
    .sm0_rsp_data   (sm_rsp_data[0]), .sm0_rsp_credit(1'b0),
    .sm1_req_open   (sm_req_open[1]), .sm1_req_valid(1'b0), .sm1_req_data(48'd0), .sm1_req_ready(sm_req_ready[1]),
    .sm1_rsp_valid  (sm_rsp_valid[1]), .sm1_rsp_beat(sm_rsp_beat[1]), .sm1_rsp_id(sm_rsp_id[1]),
    .sm1_rsp_data   (sm_rsp_data[1]), .sm1_rsp_credit(1'b0),
    .sm2_req_open   (sm_req_open[2]), .sm2_req_valid(1'b0), .sm2_req_data(48'd0), .sm2_req_ready(sm_req_ready[2]),
    .sm2_rsp_valid  (sm_rsp_valid[2]), .sm2_rsp_beat(sm_rsp_beat[2]), .sm2_rsp_id(sm_rsp_id[2]),
    .sm2_rsp_data   (sm_rsp_data[2]), .sm2_rsp_credit(1'b0),
    .sm3_req_open   (sm_req_open[3]), .sm3_req_valid(1'b0), .sm3_req_data(48'd0), .sm3_req_ready(sm_req_ready[3]),
    .sm3_rsp_valid  (sm_rsp_valid[3]), .sm3_rsp_beat(sm_rsp_beat[3]), .sm3_rsp_id(sm_rsp_id[3]),
    .sm3_rsp_data   (sm_rsp_data[3]), .sm3_rsp_credit(1'b0),
    .sm4_req_open   (sm_req_open[4]), .sm4_req_valid(1'b0), .sm4_req_data(48'd0), .sm4_req_ready(sm_req_ready[4]),
    .sm4_rsp_valid  (sm_rsp_valid[4]), .sm4_rsp_beat(sm_rsp_beat[4]), .sm4_rsp_id(sm_rsp_id[4]),
    .sm4_rsp_data   (sm_rsp_data[4]), .sm4_rsp_credit(1'b0),
    .sm5_req_open   (sm_req_open[5]), .sm5_req_valid(1'b0), .sm5_req_data(48'd0), .sm5_req_ready(sm_req_ready[5]),
    .sm5_rsp_valid  (sm_rsp_valid[5]), .sm5_rsp_beat(sm_rsp_beat[5]), .sm5_rsp_id(sm_rsp_id[5]),
    .sm5_rsp_data   (sm_rsp_data[5]), .sm5_rsp_credit(1'b0),
    .sm6_req_open   (sm_req_open[6]), .sm6_req_valid(1'b0), .sm6_req_data(48'd0), .sm6_req_ready(sm_req_ready[6]),
    .sm6_rsp_valid  (sm_rsp_valid[6]), .sm6_rsp_beat(sm_rsp_beat[6]), .sm6_rsp_id(sm_rsp_id[6]),
    .sm6_rsp_data   (sm_rsp_data[6]), .sm6_rsp_credit(1'b0),
    .sm7_req_open   (sm_req_open[7]), .sm7_req_valid(1'b0), .sm7_req_data(48'd0), .sm7_req_ready(sm_req_ready[7]),
    .sm7_rsp_valid  (sm_rsp_valid[7]), .sm7_rsp_beat(sm_rsp_beat[7]), .sm7_rsp_id(sm_rsp_id[7]),
    .sm7_rsp_data   (sm_rsp_data[7]), .sm7_rsp_credit(1'b0),
    .l2_cluster_id  (4'd5),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (1'b0),
    .l2_req_data    (l2_req_data),
    .l2_rsp_valid   (1'b0),
    .l2_rsp_tag     (7'd0),
    .l2_rsp_data    (128'd0),
    .l2_rsp_credit  (l2_rsp_credit),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // CHECKS
  // Control outputs must be 0 or 1 in every checked cycle. Data outputs must be known while
  // their valid is high, and their unknown cycles with valid low are only counted.
  bit   core_checked = 1'b0;
  bit   apb_checked = 1'b0;
  int   control_errors = 0;
  int   control_samples = 0;
  int   data_unknown_idle = 0;
  int   idle_unknown [string];
  int   data_errors = 0;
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
      data_unknown_idle++;
      idle_unknown[name] = idle_unknown.exists(name) ? idle_unknown[name] + 1 : 1;
    end
  endtask

  always @(negedge clk) if (core_checked) begin
    for (int k = 0; k < SMS; k++) begin
      control($sformatf("sm%0d_req_open", k), sm_req_open[k]);
      control($sformatf("sm%0d_req_ready", k), sm_req_ready[k]);
      control($sformatf("sm%0d_rsp_valid", k), sm_rsp_valid[k]);
      data($sformatf("sm%0d_rsp_beat", k), $isunknown(sm_rsp_beat[k]), sm_rsp_valid[k]);
      data($sformatf("sm%0d_rsp_id", k), $isunknown(sm_rsp_id[k]), sm_rsp_valid[k]);
      data($sformatf("sm%0d_rsp_data", k), $isunknown(sm_rsp_data[k]), sm_rsp_valid[k]);
    end
    control("l2_req_valid", l2_req_valid);
    control("l2_rsp_credit", l2_rsp_credit);
    data("l2_req_data", $isunknown(l2_req_data), l2_req_valid);
    control("scan_out", scan_out);
  end

  always @(negedge apb_clk) if (apb_checked) begin
    control("apb_pready", apb_pready);
    control("apb_pslverr", apb_pslverr);
    data("apb_prdata", $isunknown(apb_prdata), apb_pready);
  end

  // RESET SEQUENCE
  // +no_reset leaves both resets high throughout, and must fail.
  initial begin
    no_reset = $test$plusargs("no_reset");
    if (!no_reset) begin
      rst_n = 1'b0;
      apb_rst_n = 1'b0;
    end
    $display("reset x: resets %s, %0d clk cycles in reset, %0d after", no_reset ? "never asserted" : "asserted",
             RESET_CYCLES, AFTER_CYCLES);

    fork
      begin
        repeat (TAKE_HOLD) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (APB_TAKE_HOLD) @(posedge apb_clk);
        apb_checked = 1'b1;
      end
    join_none

    // Each reset is released off its clock's edges, as a reset from outside arrives.
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(PERIOD_NS * 0.37);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #(APB_PERIOD_NS * 0.41);
        apb_rst_n = 1'b1;
      end
    join
    repeat (AFTER_CYCLES) @(posedge clk);
    repeat (3) @(posedge apb_clk);
    @(negedge clk);

    $display("reset x: %0d control samples, %0d unknown", control_samples, control_errors);
    $display("reset x: data outputs unknown with valid high %0d times, with valid low %0d times",
             data_errors, data_unknown_idle);
    foreach (idle_unknown[name]) $display("reset x: %s unknown with its valid low in %0d samples", name, idle_unknown[name]);
    if (control_samples == 0) $error("RESET X FAIL nothing was checked");
    else if (control_errors || data_errors) $error("RESET X FAIL first: %s", first_error);
    else $display("RESET X PASS");
    $finish;
  end

endmodule
