// One bank of the texture cache: four ways of 64 sets, 16 miss entries and 64 waiter records.
module texture_bank (
  input  logic         clk,
  input  logic         rst_n,

  // REQUEST SLOT
  input  logic         slot_phase,
  input  logic [2:0]   slot_sm,
  input  logic         slot_permit,
  input  logic         req_valid,
  input  logic [10:0]  req_id,
  input  logic [2:0]   req_fmt,
  input  logic [30:0]  req_addr,

  // RETURN
  output logic         rsp_valid,
  output logic         rsp_beat,
  output logic [10:0]  rsp_id,
  output logic [255:0] rsp_data,
  output logic         req_hold,
  output logic [7:0]   fill_pending,

  // L2
  output logic         l2req_valid,
  input  logic         l2req_ready,
  output logic [3:0]   l2req_entry,
  output logic [2:0]   l2req_fmt,
  output logic [30:0]  l2req_addr,
  input  logic         l2rsp_valid,
  output logic         l2rsp_ready,
  input  logic [3:0]   l2rsp_entry,
  input  logic [127:0] l2rsp_data,

  // CONTROL AND EVENTS
  input  logic         cfg_invalidate,
  output logic         stat_hit,
  output logic         stat_miss,
  output logic         stat_merge,
  output logic         stat_fill,
  output logic         stat_l2req,
  output logic         stat_marked,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         phase_a;
  logic         in_valid;
  logic         in_permit;
  logic [2:0]   in_sm;
  logic [33:0]  query_key;
  logic [15:0]  key_match;
  logic [15:0]  free_entry;
  logic [5:0]   pin_set;
  logic [3:0]   entry_pins;
  logic [3:0]   buffer_pins;
  logic         unpin_valid;
  logic [5:0]   unpin_set;
  logic [1:0]   unpin_way;
  logic         retry_take;
  logic [5:0]   retry_set;
  logic [1:0]   retry_way;
  logic         fill_pop;
  logic [18:0]  fill_head;
  logic [15:0]  matchable;
  logic [15:0]  alloc_entry;
  logic         alloc_has_way;
  logic [1:0]   alloc_way;
  logic [33:0]  alloc_key;
  logic [15:0]  merge_entry;
  logic [5:0]   merge_head;
  logic         record_take;
  logic [2:0]   record_sm;
  logic [10:0]  record_id;
  logic         record_write;
  logic [5:0]   record_index;
  logic         records_low;
  logic         d_valid;
  logic         d_zero;
  logic [5:0]   d_set;
  logic [1:0]   d_way;
  logic [10:0]  d_id;
  logic         walk_want;
  logic [3:0]   walk_entry;
  logic [5:0]   walk_head;
  logic [5:0]   walk_set;
  logic [1:0]   walk_way;
  logic         walk_step;
  logic [3:0]   walk_step_entry;
  logic [5:0]   walk_step_next;
  logic [7:0]   push_full;
  logic         push_valid;
  logic [2:0]   push_sm;
  logic [18:0]  push_data;
  logic         l2rsp_take;
  logic [2:0]   l2rsp_fmt;
  logic [3:0]   info_entry;
  logic [5:0]   info_set;
  logic [1:0]   info_way;
  logic [27:0]  info_word;
  logic         tw_valid;
  logic [5:0]   tw_set;
  logic [1:0]   tw_way;
  logic [27:0]  tw_word;
  logic [3:0]   tw_entry;
  logic         tw_set_valid;
  logic         victim_valid;
  logic [5:0]   victim_set;
  logic [1:0]   victim_way;
  logic         victim_in_flight;
  logic         victim_buffered;
  logic         pop_spoiled;

  // The chains are stitched after placement.
  assign scan_out = 4'b0;

  bank_lookup u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_invalidate   (cfg_invalidate),
    .slot_phase       (slot_phase),
    .slot_sm          (slot_sm),
    .slot_permit      (slot_permit),
    .req_valid        (req_valid),
    .req_id           (req_id),
    .req_fmt          (req_fmt),
    .req_addr         (req_addr),
    .phase_a          (phase_a),
    .in_valid         (in_valid),
    .in_permit        (in_permit),
    .in_sm            (in_sm),
    .query_key        (query_key),
    .key_match        (key_match),
    .free_entry       (free_entry),
    .retry_take       (retry_take),
    .retry_set        (retry_set),
    .retry_way        (retry_way),
    .fill_pop         (fill_pop),
    .fill_head        (fill_head),
    .pin_set          (pin_set),
    .entry_pins       (entry_pins),
    .buffer_pins      (buffer_pins),
    .unpin_valid      (unpin_valid),
    .unpin_set        (unpin_set),
    .unpin_way        (unpin_way),
    .matchable        (matchable),
    .alloc_entry      (alloc_entry),
    .alloc_has_way    (alloc_has_way),
    .alloc_way        (alloc_way),
    .alloc_key        (alloc_key),
    .merge_entry      (merge_entry),
    .record_take      (record_take),
    .record_sm        (record_sm),
    .record_id        (record_id),
    .d_valid          (d_valid),
    .d_zero           (d_zero),
    .d_set            (d_set),
    .d_way            (d_way),
    .d_id             (d_id),
    .tw_valid         (tw_valid),
    .tw_set           (tw_set),
    .tw_way           (tw_way),
    .tw_word          (tw_word),
    .tw_set_valid     (tw_set_valid),
    .victim_valid     (victim_valid),
    .victim_set       (victim_set),
    .victim_way       (victim_way),
    .victim_in_flight (victim_in_flight),
    .pop_spoiled      (pop_spoiled),
    .stat_hit         (stat_hit),
    .stat_miss        (stat_miss),
    .stat_merge       (stat_merge),
    .stat_fill        (stat_fill)
  );

  miss_table u_miss (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_invalidate   (cfg_invalidate),
    .query_key        (query_key),
    .key_match        (key_match),
    .free_entry       (free_entry),
    .pin_set          (pin_set),
    .entry_pins       (entry_pins),
    .matchable        (matchable),
    .alloc_entry      (alloc_entry),
    .alloc_has_way    (alloc_has_way),
    .alloc_way        (alloc_way),
    .alloc_key        (alloc_key),
    .merge_entry      (merge_entry),
    .merge_head       (merge_head),
    .record_write     (record_write),
    .record_index     (record_index),
    .unpin_valid      (unpin_valid),
    .unpin_set        (unpin_set),
    .unpin_way        (unpin_way),
    .retry_take       (retry_take),
    .retry_set        (retry_set),
    .retry_way        (retry_way),
    .walk_want        (walk_want),
    .walk_entry       (walk_entry),
    .walk_head        (walk_head),
    .walk_set         (walk_set),
    .walk_way         (walk_way),
    .walk_step        (walk_step),
    .walk_step_entry  (walk_step_entry),
    .walk_step_next   (walk_step_next),
    .l2req_valid      (l2req_valid),
    .l2req_ready      (l2req_ready),
    .l2req_entry      (l2req_entry),
    .l2req_fmt        (l2req_fmt),
    .l2req_addr       (l2req_addr),
    .stat_l2req       (stat_l2req),
    .l2rsp_take       (l2rsp_take),
    .l2rsp_entry      (l2rsp_entry),
    .l2rsp_fmt        (l2rsp_fmt),
    .info_entry       (info_entry),
    .info_set         (info_set),
    .info_way         (info_way),
    .info_word        (info_word),
    .tw_valid         (tw_valid),
    .tw_entry         (tw_entry),
    .tw_set_valid     (tw_set_valid),
    .records_low      (records_low),
    .req_hold         (req_hold),
    .stat_marked      (stat_marked),
    .victim_buffered  (victim_buffered),
    .victim_in_flight (victim_in_flight)
  );

  waiter_list u_waiters (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase_a         (phase_a),
    .record_take     (record_take),
    .record_sm       (record_sm),
    .record_id       (record_id),
    .record_next     (merge_head),
    .write_valid     (record_write),
    .write_index     (record_index),
    .records_low     (records_low),
    .walk_want       (walk_want),
    .walk_entry      (walk_entry),
    .walk_head       (walk_head),
    .walk_set        (walk_set),
    .walk_way        (walk_way),
    .push_full       (push_full),
    .push_valid      (push_valid),
    .push_sm         (push_sm),
    .push_data       (push_data),
    .walk_step       (walk_step),
    .walk_step_entry (walk_step_entry),
    .walk_step_next  (walk_step_next)
  );

  fill_return u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase_a         (phase_a),
    .in_valid        (in_valid),
    .in_permit       (in_permit),
    .in_sm           (in_sm),
    .pop             (fill_pop),
    .pop_data        (fill_head),
    .push_valid      (push_valid),
    .push_sm         (push_sm),
    .push_data       (push_data),
    .push_full       (push_full),
    .pin_set         (pin_set),
    .buffer_pins     (buffer_pins),
    .victim_valid    (victim_valid),
    .victim_set      (victim_set),
    .victim_way      (victim_way),
    .victim_buffered (victim_buffered),
    .pop_spoiled     (pop_spoiled),
    .fill_pending    (fill_pending)
  );

  data_path u_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .phase_a     (phase_a),
    .slot_phase  (slot_phase),
    .d_valid     (d_valid),
    .d_zero      (d_zero),
    .d_set       (d_set),
    .d_way       (d_way),
    .d_id        (d_id),
    .rsp_valid   (rsp_valid),
    .rsp_beat    (rsp_beat),
    .rsp_id      (rsp_id),
    .rsp_data    (rsp_data),
    .l2rsp_valid (l2rsp_valid),
    .l2rsp_ready (l2rsp_ready),
    .l2rsp_entry (l2rsp_entry),
    .l2rsp_data  (l2rsp_data),
    .l2rsp_take  (l2rsp_take),
    .l2rsp_fmt   (l2rsp_fmt),
    .info_entry  (info_entry),
    .info_set    (info_set),
    .info_way    (info_way),
    .info_word   (info_word),
    .tw_valid    (tw_valid),
    .tw_set      (tw_set),
    .tw_way      (tw_way),
    .tw_word     (tw_word),
    .tw_entry    (tw_entry)
  );

endmodule
