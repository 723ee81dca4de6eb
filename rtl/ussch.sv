// ===========================================================================
// ussch.sv    Upstream scheduler and MAP builder, top level
// ===========================================================================

module ussch #(
  parameter int PACKER_WINDOW = 16
) (
  input  logic         clk_core,
  input  logic         clk_ts,
  input  logic         rst_core_n,
  input  logic         rst_ts_n,
  input  logic [31:0]  ts_value,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,

  output logic         grant_valid,
  input  logic         grant_ready,
  output logic [63:0]  grant_data,

  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_last,

  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_last,

  output logic         map_valid,
  input  logic         map_ready,
  output logic [63:0]  map_data,
  output logic         map_first,
  output logic         map_last,

  input  logic         thru_in_valid,
  input  logic [143:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [143:0] thru_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------

  logic         rst_n;
  logic         rst_ts_sync_n;

  logic         rq_valid;
  logic         rq_ready;
  logic [8:0]   rq_flow;
  logic [19:0]  rq_bytes;
  logic         req_drop;

  logic         rf_valid;
  logic         rf_ready;
  logic [8:0]   rf_flow;
  logic         rf_late;
  logic         refill_start;
  logic         sweep_busy;

  logic         vi_valid;
  logic         vi_ready;
  logic [8:0]   vi_flow;
  logic         vi_pass;
  logic [1:0]   vi_kind;
  logic [2:0]   vi_prio;
  logic [3:0]   popped_valid;
  logic [35:0]  popped_flow;

  logic         vr_valid;
  logic         vr_grant;
  logic [8:0]   vr_flow;
  logic [13:0]  vr_sid;
  logic [1:0]   vr_profile;
  logic         vr_pass;
  logic [2:0]   vr_prio;
  logic [15:0]  vr_bytes;

  logic         rt_valid;
  logic         rt_ready;
  logic [8:0]   rt_flow;
  logic [15:0]  rt_bytes;
  logic         rt_pass;

  logic         acc_valid;
  logic         acc_ready;
  logic [1:0]   acc_op;
  logic [8:0]   acc_flow;
  logic [63:0]  acc_wdata;
  logic         acc_done;
  logic [63:0]  acc_rdata;

  logic         push_valid;
  logic [8:0]   push_flow;
  logic [2:0]   push_prio;
  logic         clear_valid;
  logic [8:0]   clear_addr;
  logic         pop_valid;
  logic [2:0]   pop_prio;
  logic         pop_sub;
  logic [8:0]   pop_flow;
  logic [159:0] list_length;

  logic         map_start;
  logic [7:0]   map_seq;
  logic [31:0]  map_ts;
  logic         pg_valid;
  logic         pg_ready;
  logic [8:0]   pg_flow;
  logic [13:0]  pg_sid;
  logic [1:0]   pg_profile;
  logic         pg_pass;
  logic [2:0]   pg_prio;
  logic [15:0]  pg_bytes;
  logic         walk_end;
  logic         pk_closed;
  logic         pk_done;
  logic         pk_idle;
  logic         ie_valid;
  logic         ie_ready;
  logic [31:0]  ie_data;
  logic         ie_last;
  logic         gd_valid;
  logic         gd_ready;
  logic [63:0]  gd_data;
  logic         mb_free;
  logic         returned_valid;
  logic [8:0]   returned_flow;
  logic [2:0]   returned_prio;

  logic         cfg_map_en;
  logic         cfg_refill_en;
  logic         cfg_table_update;
  logic [31:0]  cfg_map_next;
  logic [11:0]  cfg_map_minislots;
  logic [7:0]   cfg_cont_len;
  logic [7:0]   cfg_rang_len;
  logic [8:0]   cfg_frame_len;
  logic [15:0]  cfg_deficit_max;
  logic         map_next_advance;
  logic         cap_valid;
  logic         cap_ready;
  logic         cap_write;
  logic [7:0]   cap_addr;
  logic [63:0]  cap_wdata;
  logic         cap_done;
  logic [63:0]  cap_rdata;

  logic         init_done;
  logic         ts_take;
  logic [31:0]  ts_word;
  logic         ts_valid;
  logic [31:0]  ts_last;
  logic         map_busy;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets and timestamp
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_ts_reset (
    .clk       (clk_ts),
    .rst_in_n  (rst_ts_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ts_sync_n)
  );

  ts_sync u_ts_sync (
    .clk_ts     (clk_ts),
    .rst_ts_n   (rst_ts_sync_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_n),
    .ts_value   (ts_value),
    .ts_take    (ts_take),
    .ts_word    (ts_word)
  );

  // ---------------------------------------------------------------------------
  // Requests and flow state
  // ---------------------------------------------------------------------------

  req_intake u_req_intake (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .init_done (init_done),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .rq_valid  (rq_valid),
    .rq_ready  (rq_ready),
    .rq_flow   (rq_flow),
    .rq_bytes  (rq_bytes),
    .req_drop  (req_drop)
  );

  refill_sweep u_refill_sweep (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .refill_start (refill_start),
    .rf_valid     (rf_valid),
    .rf_ready     (rf_ready),
    .rf_flow      (rf_flow),
    .rf_late      (rf_late),
    .sweep_busy   (sweep_busy)
  );

  flow_engine u_flow_engine (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .cfg_deficit_max (cfg_deficit_max),
    .init_done       (init_done),
    .clear_valid     (clear_valid),
    .clear_addr      (clear_addr),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_flow         (rq_flow),
    .rq_bytes        (rq_bytes),
    .rf_valid        (rf_valid),
    .rf_ready        (rf_ready),
    .rf_flow         (rf_flow),
    .rf_late         (rf_late),
    .vi_valid        (vi_valid),
    .vi_ready        (vi_ready),
    .vi_flow         (vi_flow),
    .vi_pass         (vi_pass),
    .vi_kind         (vi_kind),
    .vi_prio         (vi_prio),
    .popped_valid    (popped_valid),
    .popped_flow     (popped_flow),
    .vr_valid        (vr_valid),
    .vr_grant        (vr_grant),
    .vr_flow         (vr_flow),
    .vr_sid          (vr_sid),
    .vr_profile      (vr_profile),
    .vr_pass         (vr_pass),
    .vr_prio         (vr_prio),
    .vr_bytes        (vr_bytes),
    .rt_valid        (rt_valid),
    .rt_ready        (rt_ready),
    .rt_flow         (rt_flow),
    .rt_bytes        (rt_bytes),
    .rt_pass         (rt_pass),
    .acc_valid       (acc_valid),
    .acc_ready       (acc_ready),
    .acc_op          (acc_op),
    .acc_flow        (acc_flow),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_rdata       (acc_rdata),
    .push_valid      (push_valid),
    .push_flow       (push_flow),
    .push_prio       (push_prio)
  );

  active_lists u_active_lists (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .clear_valid (clear_valid),
    .clear_addr  (clear_addr),
    .push_valid  (push_valid),
    .push_flow   (push_flow),
    .push_prio   (push_prio),
    .pop_valid   (pop_valid),
    .pop_prio    (pop_prio),
    .pop_sub     (pop_sub),
    .pop_flow    (pop_flow),
    .list_length (list_length)
  );

  // ---------------------------------------------------------------------------
  // MAP build
  // ---------------------------------------------------------------------------

  allocator u_allocator (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .ts_take          (ts_take),
    .ts_word          (ts_word),
    .cfg_map_en       (cfg_map_en),
    .cfg_refill_en    (cfg_refill_en),
    .cfg_table_update (cfg_table_update),
    .cfg_map_next     (cfg_map_next),
    .map_next_advance (map_next_advance),
    .refill_start     (refill_start),
    .ts_valid         (ts_valid),
    .ts_last          (ts_last),
    .map_busy         (map_busy),
    .map_start        (map_start),
    .map_seq          (map_seq),
    .map_ts           (map_ts),
    .pg_valid         (pg_valid),
    .pg_ready         (pg_ready),
    .pg_flow          (pg_flow),
    .pg_sid           (pg_sid),
    .pg_profile       (pg_profile),
    .pg_pass          (pg_pass),
    .pg_prio          (pg_prio),
    .pg_bytes         (pg_bytes),
    .walk_end         (walk_end),
    .pk_closed        (pk_closed),
    .pk_done          (pk_done),
    .pk_idle          (pk_idle),
    .mb_free          (mb_free),
    .returned_valid   (returned_valid),
    .returned_flow    (returned_flow),
    .returned_prio    (returned_prio),
    .vi_valid         (vi_valid),
    .vi_ready         (vi_ready),
    .vi_flow          (vi_flow),
    .vi_pass          (vi_pass),
    .vi_kind          (vi_kind),
    .vi_prio          (vi_prio),
    .popped_valid     (popped_valid),
    .popped_flow      (popped_flow),
    .vr_valid         (vr_valid),
    .vr_grant         (vr_grant),
    .vr_flow          (vr_flow),
    .vr_sid           (vr_sid),
    .vr_profile       (vr_profile),
    .vr_pass          (vr_pass),
    .vr_prio          (vr_prio),
    .vr_bytes         (vr_bytes),
    .pop_valid        (pop_valid),
    .pop_prio         (pop_prio),
    .pop_sub          (pop_sub),
    .pop_flow         (pop_flow),
    .list_length      (list_length)
  );

  packer #(
    .PACKER_WINDOW (PACKER_WINDOW)
  ) u_packer (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_map_minislots (cfg_map_minislots),
    .cfg_cont_len      (cfg_cont_len),
    .cfg_rang_len      (cfg_rang_len),
    .cfg_frame_len     (cfg_frame_len),
    .map_start         (map_start),
    .map_seq           (map_seq),
    .pg_valid          (pg_valid),
    .pg_ready          (pg_ready),
    .pg_flow           (pg_flow),
    .pg_sid            (pg_sid),
    .pg_profile        (pg_profile),
    .pg_pass           (pg_pass),
    .pg_prio           (pg_prio),
    .pg_bytes          (pg_bytes),
    .walk_end          (walk_end),
    .pk_closed         (pk_closed),
    .pk_done           (pk_done),
    .pk_idle           (pk_idle),
    .ie_valid          (ie_valid),
    .ie_ready          (ie_ready),
    .ie_data           (ie_data),
    .ie_last           (ie_last),
    .gd_valid          (gd_valid),
    .gd_ready          (gd_ready),
    .gd_data           (gd_data),
    .rt_valid          (rt_valid),
    .rt_ready          (rt_ready),
    .rt_flow           (rt_flow),
    .rt_bytes          (rt_bytes),
    .rt_pass           (rt_pass),
    .returned_valid    (returned_valid),
    .returned_flow     (returned_flow),
    .returned_prio     (returned_prio),
    .cap_valid         (cap_valid),
    .cap_ready         (cap_ready),
    .cap_write         (cap_write),
    .cap_addr          (cap_addr),
    .cap_wdata         (cap_wdata),
    .cap_done          (cap_done),
    .cap_rdata         (cap_rdata)
  );

  map_builder u_map_builder (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .map_start         (map_start),
    .map_seq           (map_seq),
    .map_ts            (map_ts),
    .cfg_map_minislots (cfg_map_minislots),
    .ie_valid          (ie_valid),
    .ie_ready          (ie_ready),
    .ie_data           (ie_data),
    .ie_last           (ie_last),
    .mb_free           (mb_free),
    .map_valid         (map_valid),
    .map_ready         (map_ready),
    .map_data          (map_data),
    .map_first         (map_first),
    .map_last          (map_last)
  );

  grant_out u_grant_out (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .gd_valid    (gd_valid),
    .gd_ready    (gd_ready),
    .gd_data     (gd_data),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .grant_data  (grant_data)
  );

  // ---------------------------------------------------------------------------
  // Configuration and through bus
  // ---------------------------------------------------------------------------

  cfg_port u_cfg_port (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_last       (cfg_in_last),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_last      (cfg_out_last),
    .cfg_map_en        (cfg_map_en),
    .cfg_refill_en     (cfg_refill_en),
    .cfg_table_update  (cfg_table_update),
    .cfg_map_next      (cfg_map_next),
    .cfg_map_minislots (cfg_map_minislots),
    .cfg_cont_len      (cfg_cont_len),
    .cfg_rang_len      (cfg_rang_len),
    .cfg_frame_len     (cfg_frame_len),
    .cfg_deficit_max   (cfg_deficit_max),
    .map_next_advance  (map_next_advance),
    .acc_valid         (acc_valid),
    .acc_ready         (acc_ready),
    .acc_op            (acc_op),
    .acc_flow          (acc_flow),
    .acc_wdata         (acc_wdata),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .cap_valid         (cap_valid),
    .cap_ready         (cap_ready),
    .cap_write         (cap_write),
    .cap_addr          (cap_addr),
    .cap_wdata         (cap_wdata),
    .cap_done          (cap_done),
    .cap_rdata         (cap_rdata),
    .init_done         (init_done),
    .ts_valid          (ts_valid),
    .ts_last           (ts_last),
    .map_busy          (map_busy),
    .sweep_busy        (sweep_busy),
    .pk_done           (pk_done),
    .req_drop          (req_drop)
  );

  thru_pipe u_thru_pipe (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data)
  );

endmodule
