// ===========================================================================
// reset_sync.sv    Reset synchronizer with scan bypass
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_one;
  logic stage_two;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      stage_two <= stage_one;
    end
  end

  // The port drives the reset directly in test mode, so that neither shift
  // nor capture resets the logic behind the two flops. scan_en would not do,
  // because it falls for each capture.
  assign rst_out_n = scan_mode ? rst_in_n : stage_two;

endmodule
