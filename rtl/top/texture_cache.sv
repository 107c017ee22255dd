// Top level of the texture cache: SM and bank stations, crossbar hub, east region and eight bank partitions.
module texture_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out,

  // SM 0
  output logic [3:0]   sm0_req_open,
  input  logic         sm0_req_valid,
  input  logic [47:0]  sm0_req_data,
  output logic         sm0_req_ready,
  output logic         sm0_rsp_valid,
  output logic         sm0_rsp_beat,
  output logic [10:0]  sm0_rsp_id,
  output logic [255:0] sm0_rsp_data,
  input  logic         sm0_rsp_credit,

  // SM 1
  output logic [3:0]   sm1_req_open,
  input  logic         sm1_req_valid,
  input  logic [47:0]  sm1_req_data,
  output logic         sm1_req_ready,
  output logic         sm1_rsp_valid,
  output logic         sm1_rsp_beat,
  output logic [10:0]  sm1_rsp_id,
  output logic [255:0] sm1_rsp_data,
  input  logic         sm1_rsp_credit,

  // SM 2
  output logic [3:0]   sm2_req_open,
  input  logic         sm2_req_valid,
  input  logic [47:0]  sm2_req_data,
  output logic         sm2_req_ready,
  output logic         sm2_rsp_valid,
  output logic         sm2_rsp_beat,
  output logic [10:0]  sm2_rsp_id,
  output logic [255:0] sm2_rsp_data,
  input  logic         sm2_rsp_credit,

  // SM 3
  output logic [3:0]   sm3_req_open,
  input  logic         sm3_req_valid,
  input  logic [47:0]  sm3_req_data,
  output logic         sm3_req_ready,
  output logic         sm3_rsp_valid,
  output logic         sm3_rsp_beat,
  output logic [10:0]  sm3_rsp_id,
  output logic [255:0] sm3_rsp_data,
  input  logic         sm3_rsp_credit,

  // SM 4
  output logic [3:0]   sm4_req_open,
  input  logic         sm4_req_valid,
  input  logic [47:0]  sm4_req_data,
  output logic         sm4_req_ready,
  output logic         sm4_rsp_valid,
  output logic         sm4_rsp_beat,
  output logic [10:0]  sm4_rsp_id,
  output logic [255:0] sm4_rsp_data,
  input  logic         sm4_rsp_credit,

  // SM 5
  output logic [3:0]   sm5_req_open,
  input  logic         sm5_req_valid,
  input  logic [47:0]  sm5_req_data,
  output logic         sm5_req_ready,
  output logic         sm5_rsp_valid,
  output logic         sm5_rsp_beat,
  output logic [10:0]  sm5_rsp_id,
  output logic [255:0] sm5_rsp_data,
  input  logic         sm5_rsp_credit,

  // SM 6
  output logic [3:0]   sm6_req_open,
  input  logic         sm6_req_valid,
  input  logic [47:0]  sm6_req_data,
  output logic         sm6_req_ready,
  output logic         sm6_rsp_valid,
  output logic         sm6_rsp_beat,
  output logic [10:0]  sm6_rsp_id,
  output logic [255:0] sm6_rsp_data,
  input  logic         sm6_rsp_credit,

  // SM 7
  output logic [3:0]   sm7_req_open,
  input  logic         sm7_req_valid,
  input  logic [47:0]  sm7_req_data,
  output logic         sm7_req_ready,
  output logic         sm7_rsp_valid,
  output logic         sm7_rsp_beat,
  output logic [10:0]  sm7_rsp_id,
  output logic [255:0] sm7_rsp_data,
  input  logic         sm7_rsp_credit,

  // L2
  input  logic [3:0]   l2_cluster_id,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [47:0]  l2_req_data,
  input  logic         l2_rsp_valid,
  input  logic [6:0]   l2_rsp_tag,
  input  logic [127:0] l2_rsp_data,
  output logic         l2_rsp_credit,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // RESETS

  logic [29:0] core_rst_n;                 // SM stations, bank stations and banks, hub, L2 port, core registers
  logic        apb_domain_rst_n;
  logic [7:0]  sm_rst_n;
  logic [7:0]  bank_rst_n;
  logic [11:0] hub_rst_n;
  logic        east_rst_n;
  logic        registers_rst_n;

  reset_sync #(
    .COPIES (30),
    .RELAY  (1'b1)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  assign sm_rst_n = core_rst_n[7:0];
  assign bank_rst_n = core_rst_n[15:8];
  assign hub_rst_n = core_rst_n[27:16];
  assign east_rst_n = core_rst_n[28];
  assign registers_rst_n = core_rst_n[29];

  reset_sync #(
    .COPIES (1),
    .RELAY  (1'b0)
  ) u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_domain_rst_n)
  );

  // SM side
  logic [7:0][3:0]   sm_req_open;
  logic [7:0]        sm_req_valid;
  logic [7:0][47:0]  sm_req_data;
  logic [7:0]        sm_req_ready;
  logic [7:0]        sm_rsp_valid;
  logic [7:0]        sm_rsp_beat;
  logic [7:0][10:0]  sm_rsp_id;
  logic [7:0][255:0] sm_rsp_data;
  logic [7:0]        sm_rsp_credit;

  // SM stations and hub
  logic [7:0]        hub_req_valid;
  logic [7:0]        hub_req_permit;
  logic [7:0][47:0]  hub_req_data;
  logic [7:0]        hub_rsp_valid;
  logic [7:0]        hub_rsp_beat;
  logic [7:0][10:0]  hub_rsp_id;
  logic [7:0][255:0] hub_rsp_data;
  logic [7:0][7:0]   hub_hold;              // [sm][bank]
  logic [7:0][7:0]   hub_fill_pending;      // [sm][bank]

  // hub and bank stations
  logic [7:0]        station_req_valid;
  logic [7:0]        station_req_permit;
  logic [7:0][2:0]   station_req_sm;
  logic [7:0][10:0]  station_req_id;
  logic [7:0][2:0]   station_req_fmt;
  logic [7:0][30:0]  station_req_addr;
  logic [7:0]        station_rsp_valid;
  logic [7:0]        station_rsp_beat;
  logic [7:0][10:0]  station_rsp_id;
  logic [7:0][255:0] station_rsp_data;
  logic [7:0]        station_hold;
  logic [7:0][7:0]   station_fill_pending;  // [bank][sm]
  logic [7:0]        station_l2req_valid;
  logic [7:0][37:0]  station_l2req_payload;
  logic [7:0]        station_l2req_credit;
  logic [7:0]        station_l2rsp_valid;
  logic [3:0]        station_l2rsp_entry;
  logic [127:0]      station_l2rsp_data;
  logic [7:0]        station_l2rsp_credit;
  logic              station_invalidate;
  logic [7:0]        station_stat_hit;
  logic [7:0]        station_stat_miss;
  logic [7:0]        station_stat_merge;
  logic [7:0]        station_stat_fill;
  logic [7:0]        station_stat_l2req;
  logic [7:0]        station_stat_marked;

  // bank stations and banks
  logic [7:0]        slot_phase;
  logic [7:0][2:0]   slot_sm;
  logic [7:0]        slot_permit;
  logic [7:0]        req_valid;
  logic [7:0][10:0]  req_id;
  logic [7:0][2:0]   req_fmt;
  logic [7:0][30:0]  req_addr;
  logic [7:0]        rsp_valid;
  logic [7:0]        rsp_beat;
  logic [7:0][10:0]  rsp_id;
  logic [7:0][255:0] rsp_data;
  logic [7:0]        req_hold;
  logic [7:0][7:0]   fill_pending;
  logic [7:0]        l2req_valid;
  logic [7:0]        l2req_ready;
  logic [7:0][3:0]   l2req_entry;
  logic [7:0][2:0]   l2req_fmt;
  logic [7:0][30:0]  l2req_addr;
  logic [7:0]        l2rsp_valid;
  logic [7:0]        l2rsp_ready;
  logic [7:0][3:0]   l2rsp_entry;
  logic [7:0][127:0] l2rsp_data;
  logic [7:0]        cfg_invalidate;
  logic [7:0]        stat_hit;
  logic [7:0]        stat_miss;
  logic [7:0]        stat_merge;
  logic [7:0]        stat_fill;
  logic [7:0]        stat_l2req;
  logic [7:0]        stat_marked;

  // hub and east region
  logic              east_l2req_valid;
  logic [2:0]        east_l2req_bank;
  logic [37:0]       east_l2req_payload;
  logic              east_l2req_credit;
  logic              east_l2rsp_valid;
  logic [2:0]        east_l2rsp_bank;
  logic [3:0]        east_l2rsp_entry;
  logic [127:0]      east_l2rsp_data;
  logic [7:0]        east_l2rsp_credit;
  logic              east_invalidate;
  logic [7:0]        east_stat_hit;
  logic [7:0]        east_stat_miss;
  logic [7:0]        east_stat_merge;
  logic [7:0]        east_stat_fill;
  logic [7:0]        east_stat_l2req;
  logic [7:0]        east_stat_marked;
  logic [7:0]        east_hold;
  logic [3:0]        east_illegal_count;
  logic              east_illegal_valid;
  logic [2:0]        east_illegal_sm;
  logic [2:0]        east_illegal_fmt;
  logic [10:0]       east_illegal_id;

  // register handshake
  logic              apb_req;
  logic              apb_write;
  logic [3:0]        apb_index;
  logic              apb_control;
  logic              core_ack;
  logic [31:0]       core_rdata;
  logic              core_busy;

  // SM PORTS

  assign sm0_req_open = sm_req_open[0];
  assign sm_req_valid[0] = sm0_req_valid;
  assign sm_req_data[0] = sm0_req_data;
  assign sm0_req_ready = sm_req_ready[0];
  assign sm0_rsp_valid = sm_rsp_valid[0];
  assign sm0_rsp_beat = sm_rsp_beat[0];
  assign sm0_rsp_id = sm_rsp_id[0];
  assign sm0_rsp_data = sm_rsp_data[0];
  assign sm_rsp_credit[0] = sm0_rsp_credit;

  assign sm1_req_open = sm_req_open[1];
  assign sm_req_valid[1] = sm1_req_valid;
  assign sm_req_data[1] = sm1_req_data;
  assign sm1_req_ready = sm_req_ready[1];
  assign sm1_rsp_valid = sm_rsp_valid[1];
  assign sm1_rsp_beat = sm_rsp_beat[1];
  assign sm1_rsp_id = sm_rsp_id[1];
  assign sm1_rsp_data = sm_rsp_data[1];
  assign sm_rsp_credit[1] = sm1_rsp_credit;

  assign sm2_req_open = sm_req_open[2];
  assign sm_req_valid[2] = sm2_req_valid;
  assign sm_req_data[2] = sm2_req_data;
  assign sm2_req_ready = sm_req_ready[2];
  assign sm2_rsp_valid = sm_rsp_valid[2];
  assign sm2_rsp_beat = sm_rsp_beat[2];
  assign sm2_rsp_id = sm_rsp_id[2];
  assign sm2_rsp_data = sm_rsp_data[2];
  assign sm_rsp_credit[2] = sm2_rsp_credit;

  assign sm3_req_open = sm_req_open[3];
  assign sm_req_valid[3] = sm3_req_valid;
  assign sm_req_data[3] = sm3_req_data;
  assign sm3_req_ready = sm_req_ready[3];
  assign sm3_rsp_valid = sm_rsp_valid[3];
  assign sm3_rsp_beat = sm_rsp_beat[3];
  assign sm3_rsp_id = sm_rsp_id[3];
  assign sm3_rsp_data = sm_rsp_data[3];
  assign sm_rsp_credit[3] = sm3_rsp_credit;

  assign sm4_req_open = sm_req_open[4];
  assign sm_req_valid[4] = sm4_req_valid;
  assign sm_req_data[4] = sm4_req_data;
  assign sm4_req_ready = sm_req_ready[4];
  assign sm4_rsp_valid = sm_rsp_valid[4];
  assign sm4_rsp_beat = sm_rsp_beat[4];
  assign sm4_rsp_id = sm_rsp_id[4];
  assign sm4_rsp_data = sm_rsp_data[4];
  assign sm_rsp_credit[4] = sm4_rsp_credit;

  assign sm5_req_open = sm_req_open[5];
  assign sm_req_valid[5] = sm5_req_valid;
  assign sm_req_data[5] = sm5_req_data;
  assign sm5_req_ready = sm_req_ready[5];
  assign sm5_rsp_valid = sm_rsp_valid[5];
  assign sm5_rsp_beat = sm_rsp_beat[5];
  assign sm5_rsp_id = sm_rsp_id[5];
  assign sm5_rsp_data = sm_rsp_data[5];
  assign sm_rsp_credit[5] = sm5_rsp_credit;

  assign sm6_req_open = sm_req_open[6];
  assign sm_req_valid[6] = sm6_req_valid;
  assign sm_req_data[6] = sm6_req_data;
  assign sm6_req_ready = sm_req_ready[6];
  assign sm6_rsp_valid = sm_rsp_valid[6];
  assign sm6_rsp_beat = sm_rsp_beat[6];
  assign sm6_rsp_id = sm_rsp_id[6];
  assign sm6_rsp_data = sm_rsp_data[6];
  assign sm_rsp_credit[6] = sm6_rsp_credit;

  assign sm7_req_open = sm_req_open[7];
  assign sm_req_valid[7] = sm7_req_valid;
  assign sm_req_data[7] = sm7_req_data;
  assign sm7_req_ready = sm_req_ready[7];
  assign sm7_rsp_valid = sm_rsp_valid[7];
  assign sm7_rsp_beat = sm_rsp_beat[7];
  assign sm7_rsp_id = sm_rsp_id[7];
  assign sm7_rsp_data = sm_rsp_data[7];
  assign sm_rsp_credit[7] = sm7_rsp_credit;

  // SM STATIONS

  for (genvar k = 0; k < 8; k++) begin : g_sm
    sm_station #(
      .SM (k)
    ) u_station (
      .clk              (clk),
      .rst_n            (sm_rst_n[k]),
      .test_enable      (test_enable),
      .req_open         (sm_req_open[k]),
      .req_valid        (sm_req_valid[k]),
      .req_data         (sm_req_data[k]),
      .req_ready        (sm_req_ready[k]),
      .rsp_valid        (sm_rsp_valid[k]),
      .rsp_beat         (sm_rsp_beat[k]),
      .rsp_id           (sm_rsp_id[k]),
      .rsp_data         (sm_rsp_data[k]),
      .rsp_credit       (sm_rsp_credit[k]),
      .hub_req_valid    (hub_req_valid[k]),
      .hub_req_permit   (hub_req_permit[k]),
      .hub_req_data     (hub_req_data[k]),
      .hub_rsp_valid    (hub_rsp_valid[k]),
      .hub_rsp_beat     (hub_rsp_beat[k]),
      .hub_rsp_id       (hub_rsp_id[k]),
      .hub_rsp_data     (hub_rsp_data[k]),
      .hub_hold         (hub_hold[k]),
      .hub_fill_pending (hub_fill_pending[k])
    );
  end

  // CROSSBAR HUB

  crossbar_hub u_hub (
    .clk                (clk),
    .rst_n              (hub_rst_n),
    .test_enable        (test_enable),
    .sm_req_valid       (hub_req_valid),
    .sm_req_permit      (hub_req_permit),
    .sm_req_data        (hub_req_data),
    .sm_rsp_valid       (hub_rsp_valid),
    .sm_rsp_beat        (hub_rsp_beat),
    .sm_rsp_id          (hub_rsp_id),
    .sm_rsp_data        (hub_rsp_data),
    .sm_hold            (hub_hold),
    .sm_fill_pending    (hub_fill_pending),
    .bank_req_valid     (station_req_valid),
    .bank_req_permit    (station_req_permit),
    .bank_req_sm        (station_req_sm),
    .bank_req_id        (station_req_id),
    .bank_req_fmt       (station_req_fmt),
    .bank_req_addr      (station_req_addr),
    .bank_rsp_valid     (station_rsp_valid),
    .bank_rsp_beat      (station_rsp_beat),
    .bank_rsp_id        (station_rsp_id),
    .bank_rsp_data      (station_rsp_data),
    .bank_hold          (station_hold),
    .bank_fill_pending  (station_fill_pending),
    .bank_l2req_valid   (station_l2req_valid),
    .bank_l2req_payload (station_l2req_payload),
    .bank_l2req_credit  (station_l2req_credit),
    .bank_l2rsp_valid   (station_l2rsp_valid),
    .bank_l2rsp_entry   (station_l2rsp_entry),
    .bank_l2rsp_data    (station_l2rsp_data),
    .bank_l2rsp_credit  (station_l2rsp_credit),
    .bank_invalidate    (station_invalidate),
    .bank_stat_hit      (station_stat_hit),
    .bank_stat_miss     (station_stat_miss),
    .bank_stat_merge    (station_stat_merge),
    .bank_stat_fill     (station_stat_fill),
    .bank_stat_l2req    (station_stat_l2req),
    .bank_stat_marked   (station_stat_marked),
    .east_l2req_valid   (east_l2req_valid),
    .east_l2req_bank    (east_l2req_bank),
    .east_l2req_payload (east_l2req_payload),
    .east_l2req_credit  (east_l2req_credit),
    .east_l2rsp_valid   (east_l2rsp_valid),
    .east_l2rsp_bank    (east_l2rsp_bank),
    .east_l2rsp_entry   (east_l2rsp_entry),
    .east_l2rsp_data    (east_l2rsp_data),
    .east_l2rsp_credit  (east_l2rsp_credit),
    .east_invalidate    (east_invalidate),
    .east_stat_hit      (east_stat_hit),
    .east_stat_miss     (east_stat_miss),
    .east_stat_merge    (east_stat_merge),
    .east_stat_fill     (east_stat_fill),
    .east_stat_l2req    (east_stat_l2req),
    .east_stat_marked   (east_stat_marked),
    .east_hold          (east_hold),
    .east_illegal_count (east_illegal_count),
    .east_illegal_valid (east_illegal_valid),
    .east_illegal_sm    (east_illegal_sm),
    .east_illegal_fmt   (east_illegal_fmt),
    .east_illegal_id    (east_illegal_id)
  );

  // BANK STATIONS

  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_station u_station (
      .clk               (clk),
      .rst_n             (bank_rst_n[b]),
      .test_enable       (test_enable),
      .hub_req_valid     (station_req_valid[b]),
      .hub_req_permit    (station_req_permit[b]),
      .hub_req_sm        (station_req_sm[b]),
      .hub_req_id        (station_req_id[b]),
      .hub_req_fmt       (station_req_fmt[b]),
      .hub_req_addr      (station_req_addr[b]),
      .hub_rsp_valid     (station_rsp_valid[b]),
      .hub_rsp_beat      (station_rsp_beat[b]),
      .hub_rsp_id        (station_rsp_id[b]),
      .hub_rsp_data      (station_rsp_data[b]),
      .hub_hold          (station_hold[b]),
      .hub_fill_pending  (station_fill_pending[b]),
      .hub_l2req_valid   (station_l2req_valid[b]),
      .hub_l2req_payload (station_l2req_payload[b]),
      .hub_l2req_credit  (station_l2req_credit[b]),
      .hub_l2rsp_valid   (station_l2rsp_valid[b]),
      .hub_l2rsp_entry   (station_l2rsp_entry),
      .hub_l2rsp_data    (station_l2rsp_data),
      .hub_l2rsp_credit  (station_l2rsp_credit[b]),
      .hub_invalidate    (station_invalidate),
      .hub_stat_hit      (station_stat_hit[b]),
      .hub_stat_miss     (station_stat_miss[b]),
      .hub_stat_merge    (station_stat_merge[b]),
      .hub_stat_fill     (station_stat_fill[b]),
      .hub_stat_l2req    (station_stat_l2req[b]),
      .hub_stat_marked   (station_stat_marked[b]),
      .slot_phase        (slot_phase[b]),
      .slot_sm           (slot_sm[b]),
      .slot_permit       (slot_permit[b]),
      .req_valid         (req_valid[b]),
      .req_id            (req_id[b]),
      .req_fmt           (req_fmt[b]),
      .req_addr          (req_addr[b]),
      .rsp_valid         (rsp_valid[b]),
      .rsp_beat          (rsp_beat[b]),
      .rsp_id            (rsp_id[b]),
      .rsp_data          (rsp_data[b]),
      .req_hold          (req_hold[b]),
      .fill_pending      (fill_pending[b]),
      .l2req_ready       (l2req_ready[b]),
      .l2req_valid       (l2req_valid[b]),
      .l2req_entry       (l2req_entry[b]),
      .l2req_fmt         (l2req_fmt[b]),
      .l2req_addr        (l2req_addr[b]),
      .l2rsp_valid       (l2rsp_valid[b]),
      .l2rsp_ready       (l2rsp_ready[b]),
      .l2rsp_entry       (l2rsp_entry[b]),
      .l2rsp_data        (l2rsp_data[b]),
      .cfg_invalidate    (cfg_invalidate[b]),
      .stat_hit          (stat_hit[b]),
      .stat_miss         (stat_miss[b]),
      .stat_merge        (stat_merge[b]),
      .stat_fill         (stat_fill[b]),
      .stat_l2req        (stat_l2req[b]),
      .stat_marked       (stat_marked[b])
    );
  end

  // BANK PARTITIONS

  texture_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .slot_phase     (slot_phase[0]),
    .slot_sm        (slot_sm[0]),
    .slot_permit    (slot_permit[0]),
    .req_valid      (req_valid[0]),
    .req_id         (req_id[0]),
    .req_fmt        (req_fmt[0]),
    .req_addr       (req_addr[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_beat       (rsp_beat[0]),
    .rsp_id         (rsp_id[0]),
    .rsp_data       (rsp_data[0]),
    .req_hold       (req_hold[0]),
    .fill_pending   (fill_pending[0]),
    .l2req_valid    (l2req_valid[0]),
    .l2req_ready    (l2req_ready[0]),
    .l2req_entry    (l2req_entry[0]),
    .l2req_fmt      (l2req_fmt[0]),
    .l2req_addr     (l2req_addr[0]),
    .l2rsp_valid    (l2rsp_valid[0]),
    .l2rsp_ready    (l2rsp_ready[0]),
    .l2rsp_entry    (l2rsp_entry[0]),
    .l2rsp_data     (l2rsp_data[0]),
    .cfg_invalidate (cfg_invalidate[0]),
    .stat_hit       (stat_hit[0]),
    .stat_miss      (stat_miss[0]),
    .stat_merge     (stat_merge[0]),
    .stat_fill      (stat_fill[0]),
    .stat_l2req     (stat_l2req[0]),
    .stat_marked    (stat_marked[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  texture_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .slot_phase     (slot_phase[1]),
    .slot_sm        (slot_sm[1]),
    .slot_permit    (slot_permit[1]),
    .req_valid      (req_valid[1]),
    .req_id         (req_id[1]),
    .req_fmt        (req_fmt[1]),
    .req_addr       (req_addr[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_beat       (rsp_beat[1]),
    .rsp_id         (rsp_id[1]),
    .rsp_data       (rsp_data[1]),
    .req_hold       (req_hold[1]),
    .fill_pending   (fill_pending[1]),
    .l2req_valid    (l2req_valid[1]),
    .l2req_ready    (l2req_ready[1]),
    .l2req_entry    (l2req_entry[1]),
    .l2req_fmt      (l2req_fmt[1]),
    .l2req_addr     (l2req_addr[1]),
    .l2rsp_valid    (l2rsp_valid[1]),
    .l2rsp_ready    (l2rsp_ready[1]),
    .l2rsp_entry    (l2rsp_entry[1]),
    .l2rsp_data     (l2rsp_data[1]),
    .cfg_invalidate (cfg_invalidate[1]),
    .stat_hit       (stat_hit[1]),
    .stat_miss      (stat_miss[1]),
    .stat_merge     (stat_merge[1]),
    .stat_fill      (stat_fill[1]),
    .stat_l2req     (stat_l2req[1]),
    .stat_marked    (stat_marked[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  texture_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .slot_phase     (slot_phase[2]),
    .slot_sm        (slot_sm[2]),
    .slot_permit    (slot_permit[2]),
    .req_valid      (req_valid[2]),
    .req_id         (req_id[2]),
    .req_fmt        (req_fmt[2]),
    .req_addr       (req_addr[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_beat       (rsp_beat[2]),
    .rsp_id         (rsp_id[2]),
    .rsp_data       (rsp_data[2]),
    .req_hold       (req_hold[2]),
    .fill_pending   (fill_pending[2]),
    .l2req_valid    (l2req_valid[2]),
    .l2req_ready    (l2req_ready[2]),
    .l2req_entry    (l2req_entry[2]),
    .l2req_fmt      (l2req_fmt[2]),
    .l2req_addr     (l2req_addr[2]),
    .l2rsp_valid    (l2rsp_valid[2]),
    .l2rsp_ready    (l2rsp_ready[2]),
    .l2rsp_entry    (l2rsp_entry[2]),
    .l2rsp_data     (l2rsp_data[2]),
    .cfg_invalidate (cfg_invalidate[2]),
    .stat_hit       (stat_hit[2]),
    .stat_miss      (stat_miss[2]),
    .stat_merge     (stat_merge[2]),
    .stat_fill      (stat_fill[2]),
    .stat_l2req     (stat_l2req[2]),
    .stat_marked    (stat_marked[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  texture_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .slot_phase     (slot_phase[3]),
    .slot_sm        (slot_sm[3]),
    .slot_permit    (slot_permit[3]),
    .req_valid      (req_valid[3]),
    .req_id         (req_id[3]),
    .req_fmt        (req_fmt[3]),
    .req_addr       (req_addr[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_beat       (rsp_beat[3]),
    .rsp_id         (rsp_id[3]),
    .rsp_data       (rsp_data[3]),
    .req_hold       (req_hold[3]),
    .fill_pending   (fill_pending[3]),
    .l2req_valid    (l2req_valid[3]),
    .l2req_ready    (l2req_ready[3]),
    .l2req_entry    (l2req_entry[3]),
    .l2req_fmt      (l2req_fmt[3]),
    .l2req_addr     (l2req_addr[3]),
    .l2rsp_valid    (l2rsp_valid[3]),
    .l2rsp_ready    (l2rsp_ready[3]),
    .l2rsp_entry    (l2rsp_entry[3]),
    .l2rsp_data     (l2rsp_data[3]),
    .cfg_invalidate (cfg_invalidate[3]),
    .stat_hit       (stat_hit[3]),
    .stat_miss      (stat_miss[3]),
    .stat_merge     (stat_merge[3]),
    .stat_fill      (stat_fill[3]),
    .stat_l2req     (stat_l2req[3]),
    .stat_marked    (stat_marked[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  texture_bank u_bank4 (
    .clk            (clk),
    .rst_n          (bank_rst_n[4]),
    .slot_phase     (slot_phase[4]),
    .slot_sm        (slot_sm[4]),
    .slot_permit    (slot_permit[4]),
    .req_valid      (req_valid[4]),
    .req_id         (req_id[4]),
    .req_fmt        (req_fmt[4]),
    .req_addr       (req_addr[4]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_beat       (rsp_beat[4]),
    .rsp_id         (rsp_id[4]),
    .rsp_data       (rsp_data[4]),
    .req_hold       (req_hold[4]),
    .fill_pending   (fill_pending[4]),
    .l2req_valid    (l2req_valid[4]),
    .l2req_ready    (l2req_ready[4]),
    .l2req_entry    (l2req_entry[4]),
    .l2req_fmt      (l2req_fmt[4]),
    .l2req_addr     (l2req_addr[4]),
    .l2rsp_valid    (l2rsp_valid[4]),
    .l2rsp_ready    (l2rsp_ready[4]),
    .l2rsp_entry    (l2rsp_entry[4]),
    .l2rsp_data     (l2rsp_data[4]),
    .cfg_invalidate (cfg_invalidate[4]),
    .stat_hit       (stat_hit[4]),
    .stat_miss      (stat_miss[4]),
    .stat_merge     (stat_merge[4]),
    .stat_fill      (stat_fill[4]),
    .stat_l2req     (stat_l2req[4]),
    .stat_marked    (stat_marked[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  texture_bank u_bank5 (
    .clk            (clk),
    .rst_n          (bank_rst_n[5]),
    .slot_phase     (slot_phase[5]),
    .slot_sm        (slot_sm[5]),
    .slot_permit    (slot_permit[5]),
    .req_valid      (req_valid[5]),
    .req_id         (req_id[5]),
    .req_fmt        (req_fmt[5]),
    .req_addr       (req_addr[5]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_beat       (rsp_beat[5]),
    .rsp_id         (rsp_id[5]),
    .rsp_data       (rsp_data[5]),
    .req_hold       (req_hold[5]),
    .fill_pending   (fill_pending[5]),
    .l2req_valid    (l2req_valid[5]),
    .l2req_ready    (l2req_ready[5]),
    .l2req_entry    (l2req_entry[5]),
    .l2req_fmt      (l2req_fmt[5]),
    .l2req_addr     (l2req_addr[5]),
    .l2rsp_valid    (l2rsp_valid[5]),
    .l2rsp_ready    (l2rsp_ready[5]),
    .l2rsp_entry    (l2rsp_entry[5]),
    .l2rsp_data     (l2rsp_data[5]),
    .cfg_invalidate (cfg_invalidate[5]),
    .stat_hit       (stat_hit[5]),
    .stat_miss      (stat_miss[5]),
    .stat_merge     (stat_merge[5]),
    .stat_fill      (stat_fill[5]),
    .stat_l2req     (stat_l2req[5]),
    .stat_marked    (stat_marked[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  texture_bank u_bank6 (
    .clk            (clk),
    .rst_n          (bank_rst_n[6]),
    .slot_phase     (slot_phase[6]),
    .slot_sm        (slot_sm[6]),
    .slot_permit    (slot_permit[6]),
    .req_valid      (req_valid[6]),
    .req_id         (req_id[6]),
    .req_fmt        (req_fmt[6]),
    .req_addr       (req_addr[6]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_beat       (rsp_beat[6]),
    .rsp_id         (rsp_id[6]),
    .rsp_data       (rsp_data[6]),
    .req_hold       (req_hold[6]),
    .fill_pending   (fill_pending[6]),
    .l2req_valid    (l2req_valid[6]),
    .l2req_ready    (l2req_ready[6]),
    .l2req_entry    (l2req_entry[6]),
    .l2req_fmt      (l2req_fmt[6]),
    .l2req_addr     (l2req_addr[6]),
    .l2rsp_valid    (l2rsp_valid[6]),
    .l2rsp_ready    (l2rsp_ready[6]),
    .l2rsp_entry    (l2rsp_entry[6]),
    .l2rsp_data     (l2rsp_data[6]),
    .cfg_invalidate (cfg_invalidate[6]),
    .stat_hit       (stat_hit[6]),
    .stat_miss      (stat_miss[6]),
    .stat_merge     (stat_merge[6]),
    .stat_fill      (stat_fill[6]),
    .stat_l2req     (stat_l2req[6]),
    .stat_marked    (stat_marked[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  texture_bank u_bank7 (
    .clk            (clk),
    .rst_n          (bank_rst_n[7]),
    .slot_phase     (slot_phase[7]),
    .slot_sm        (slot_sm[7]),
    .slot_permit    (slot_permit[7]),
    .req_valid      (req_valid[7]),
    .req_id         (req_id[7]),
    .req_fmt        (req_fmt[7]),
    .req_addr       (req_addr[7]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_beat       (rsp_beat[7]),
    .rsp_id         (rsp_id[7]),
    .rsp_data       (rsp_data[7]),
    .req_hold       (req_hold[7]),
    .fill_pending   (fill_pending[7]),
    .l2req_valid    (l2req_valid[7]),
    .l2req_ready    (l2req_ready[7]),
    .l2req_entry    (l2req_entry[7]),
    .l2req_fmt      (l2req_fmt[7]),
    .l2req_addr     (l2req_addr[7]),
    .l2rsp_valid    (l2rsp_valid[7]),
    .l2rsp_ready    (l2rsp_ready[7]),
    .l2rsp_entry    (l2rsp_entry[7]),
    .l2rsp_data     (l2rsp_data[7]),
    .cfg_invalidate (cfg_invalidate[7]),
    .stat_hit       (stat_hit[7]),
    .stat_miss      (stat_miss[7]),
    .stat_merge     (stat_merge[7]),
    .stat_fill      (stat_fill[7]),
    .stat_l2req     (stat_l2req[7]),
    .stat_marked    (stat_marked[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // Chains 32 to 36 are the top's own and are stitched after placement.
  assign scan_out[36:32] = 5'd0;

  // EAST REGION

  l2_port u_l2_port (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .test_enable       (test_enable),
    .l2_cluster_id     (l2_cluster_id),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_data       (l2_req_data),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_tag        (l2_rsp_tag),
    .l2_rsp_data       (l2_rsp_data),
    .l2_rsp_credit     (l2_rsp_credit),
    .hub_l2req_valid   (east_l2req_valid),
    .hub_l2req_bank    (east_l2req_bank),
    .hub_l2req_payload (east_l2req_payload),
    .hub_l2req_credit  (east_l2req_credit),
    .hub_l2rsp_valid   (east_l2rsp_valid),
    .hub_l2rsp_bank    (east_l2rsp_bank),
    .hub_l2rsp_entry   (east_l2rsp_entry),
    .hub_l2rsp_data    (east_l2rsp_data),
    .hub_l2rsp_credit  (east_l2rsp_credit)
  );

  // STATUS RELAY

  // The hold bits only feed STATUS, so they take an extra register half way
  // between the hub and the core registers.
  logic [7:0] east_hold_relay_q;

  always_ff @(posedge clk) begin
    east_hold_relay_q <= east_hold;
  end

  core_regs u_core_regs (
    .clk           (clk),
    .rst_n         (registers_rst_n),
    .stat_hit      (east_stat_hit),
    .stat_miss     (east_stat_miss),
    .stat_merge    (east_stat_merge),
    .stat_fill     (east_stat_fill),
    .stat_l2req    (east_stat_l2req),
    .stat_marked   (east_stat_marked),
    .bank_hold     (east_hold_relay_q),
    .illegal_count (east_illegal_count),
    .illegal_valid (east_illegal_valid),
    .illegal_sm    (east_illegal_sm),
    .illegal_fmt   (east_illegal_fmt),
    .illegal_id    (east_illegal_id),
    .invalidate    (east_invalidate),
    .apb_req       (apb_req),
    .apb_write     (apb_write),
    .apb_index     (apb_index),
    .apb_control   (apb_control),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_busy     (core_busy)
  );

  apb_regs u_apb_regs (
    .apb_clk     (apb_clk),
    .rst_n       (apb_domain_rst_n),
    .port_rst_n  (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_req     (apb_req),
    .apb_write   (apb_write),
    .apb_index   (apb_index),
    .apb_control (apb_control),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_busy   (core_busy)
  );

endmodule
