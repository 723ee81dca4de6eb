// ---------------------------------------------------------------
// read_views_top.v    Top that holds the ussch view alone
// ---------------------------------------------------------------

module read_views_top (
  input          clk_core,
  input          clk_ts,
  input          rst_core_n,
  input          rst_ts_n,
  input  [31:0]  ts_value,

  input          req_valid,
  output         req_ready,
  input  [63:0]  req_data,

  output         grant_valid,
  input          grant_ready,
  output [63:0]  grant_data,

  input          cfg_in_valid,
  output         cfg_in_ready,
  input  [31:0]  cfg_in_data,
  input          cfg_in_last,

  output         cfg_out_valid,
  input          cfg_out_ready,
  output [31:0]  cfg_out_data,
  output         cfg_out_last,

  output         map_valid,
  input          map_ready,
  output [63:0]  map_data,
  output         map_first,
  output         map_last,

  input          thru_in_valid,
  input  [143:0] thru_in_data,
  output         thru_out_valid,
  output [143:0] thru_out_data,

  input          scan_en,
  input          scan_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  ussch u_ussch (
    .clk_core       (clk_core),
    .clk_ts         (clk_ts),
    .rst_core_n     (rst_core_n),
    .rst_ts_n       (rst_ts_n),
    .ts_value       (ts_value),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_data     (grant_data),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_last    (cfg_in_last),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_last   (cfg_out_last),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_data       (map_data),
    .map_first      (map_first),
    .map_last       (map_last),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
